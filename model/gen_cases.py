#!/usr/bin/env python3
"""Write the test cases of tests/cases from the reference model."""

import argparse
import cmath
import math
import os
import random
import sys

from channels import Channel, quantize
from cpe_model import (
    ANTENNAS, BEATS, CANONICAL_ONE, COLUMNS, GROUPS, PRED_BEATS, REG_CONFIG, REG_ID, REG_SNAPSHOTS, REG_STATUS,
    REG_TAP_LOAD, REG_TAP_STAGE, RSQRT_TABLE, SLICE_WIDTH, Engine, canonical_basis, cmulc, column_norm, cround,
    mc, orthonormalize, rsqrt, spill,
)

TAP_WINDOW = 20


def q213(value):
    return int(round(value * 8192)) & 0xFFFF


def tap_word(re, im=0.0):
    return (q213(im) << 16) | q213(re)


# Stimulus

class Stimulus:
    """SRS beats and ring operations of one case, in the order the bench applies them."""

    def __init__(self, seed, jitter=0.0):
        self.rng = random.Random(seed)
        self.jitter = jitter
        self.beats = []
        self.ring = []

    def _idle(self, first):
        if self.jitter and self.rng.random() < self.jitter:
            return self.rng.randrange(1, 32 if first else 4)
        return 0

    def frame(self, user, group, samples, epoch_end=False, count=BEATS, last_at=BEATS - 1,
              switch=None, stray_end=(), idle=None, spacing=None):
        """Emit count beats. switch=(beat, user, group) changes the tag from that
        beat on; last_at=None leaves srs_last low on every beat; spacing puts
        that many idle cycles before every beat."""
        for b in range(count):
            tag_user, tag_group = user, group
            if switch is not None and b >= switch[0]:
                tag_user, tag_group = switch[1], switch[2]
            data = 0
            for i in range(4):
                re, im = samples[4 * b + i]
                data |= (((im & 0xFFFF) << 16) | (re & 0xFFFF)) << (32 * i)
            last = last_at is not None and b == last_at
            end = (epoch_end and b == count - 1) or b in stray_end
            wait = self._idle(b == 0)
            if b == 0 and idle is not None:
                wait = idle
            if spacing is not None:
                wait = spacing
            self.beats.append((data, tag_user, tag_group, last, end, wait))

    def snapshot(self, user, group, samples, epoch_end=False, **options):
        self.frame(user, group, samples, epoch_end=epoch_end, **options)

    def ring_op(self, address, data=0, write=True, during=False, window=0):
        index = len(self.beats) if during else 0
        self.ring.append({"during": during, "index": index, "write": write,
                          "address": address, "data": data, "window": window})


# Running the model

def run(stimulus, engine=None):
    engine = engine or Engine()
    ring_lines = []
    pending = {}
    for op in stimulus.ring:
        if op["during"]:
            pending.setdefault(op["index"], []).append(op)
        else:
            ring_lines.append(apply_ring(engine, op))

    predictions = []
    for index, (data, user, group, last, end, _) in enumerate(stimulus.beats, start=1):
        predictions.extend(engine.push_beat(data, user, group, last, end))
        for op in pending.get(index, []):
            ring_lines.append(apply_ring(engine, op))
    return engine, predictions, ring_lines


def apply_ring(engine, op):
    if op["write"]:
        engine.ring_write(op["address"], op["data"], uncertain_for=op["window"])
        data = op["data"]
    else:
        data = engine.ring_read(op["address"])
    when = 1 if op["during"] else 0
    return (when << 72) | (op["index"] << 56) | ((1 if op["write"] else 0) << 48) | (op["address"] << 32) | data


# Files

def write_hex(path, words, digits):
    with open(path, "w") as out:
        out.write(f"{len(words):x}\n")
        for word in words:
            out.write(f"{word:0{digits}x}\n")


def srs_words(stimulus):
    words = []
    for data, user, group, last, end, idle in stimulus.beats:
        words.append((idle << 139) | (int(end) << 138) | (int(last) << 137) | (group << 134) | (user << 128) | data)
    return words


def prediction_words(predictions, alternate=False):
    words = []
    for user, group, h_pred, h_alt in predictions:
        samples = h_alt if alternate and h_alt is not None else h_pred
        for b in range(PRED_BEATS):
            data = 0
            for i in range(8):
                re, im = samples[8 * b + i]
                data |= (((im & 0xFFFF) << 16) | (re & 0xFFFF)) << (32 * i)
            last = b == PRED_BEATS - 1
            words.append((int(last) << 265) | (group << 262) | (user << 256) | data)
    return words


def write_case(root, name, description, stimulus, engine=None):
    engine, predictions, ring_lines = run(stimulus, engine)
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    for stale in ("ring.hex", "pred_alt.hex"):
        if os.path.exists(os.path.join(folder, stale)):
            os.remove(os.path.join(folder, stale))

    write_hex(os.path.join(folder, "srs.hex"), srs_words(stimulus), 36)
    write_hex(os.path.join(folder, "pred.hex"), prediction_words(predictions), 68)
    if any(p[3] is not None for p in predictions):
        write_hex(os.path.join(folder, "pred_alt.hex"), prediction_words(predictions, alternate=True), 68)
    if ring_lines:
        write_hex(os.path.join(folder, "ring.hex"), ring_lines, 20)
    write_hex(os.path.join(folder, "counts.hex"), engine.counts(), 8)

    snapshots, malformed, commits, drops = engine.counts()
    with open(os.path.join(folder, "info.txt"), "w") as out:
        out.write(description.strip() + "\n\n")
        out.write(f"{len(stimulus.beats)} beats, {snapshots} snapshots, {malformed} malformed, "
                  f"{commits} commits, {drops} drops.\n")
    return engine


README = """\
Test cases
==========

Each folder is one case for the testbench, written by ``model/gen_cases.py``
from the reference model and committed together with it. Run ``make model``
to regenerate them after a change to the model or the generator. The model
self-test fails while the committed files differ from a fresh run.

Files are plain hex for ``$readmemh``. Line 0 of every ``.hex`` file holds the
number of entries that follow, in hex, so the entries start at index 1.

.. list-table::
   :header-rows: 1

   * - File
     - Entry
     - Fields
   * - ``srs.hex``
     - one SRS beat, 36 digits
     - [127:0] ``srs_data``, [133:128] ``srs_user``, [136:134] ``srs_group``,
       [137] ``srs_last``, [138] ``srs_epoch_end``, [143:139] idle cycles the
       driver inserts before it offers the beat (0 to 31)
   * - ``pred.hex``
     - one expected prediction beat, 68 digits
     - [255:0] ``pred_data``, [261:256] ``pred_user``, [264:262]
       ``pred_group``, [265] ``pred_last``, [271:266] zero
   * - ``pred_alt.hex``
     - as ``pred.hex``, same line count
     - the other allowed outcome where a case allows two
   * - ``counts.hex``
     - 4 entries of 8 digits
     - ``SNAPSHOTS``, ``MALFORMED``, ``COMMITS`` and ``DROPS`` at the end
   * - ``ring.hex``
     - one ring operation, 20 digits
     - [79:72] when (00 before the SRS stimulus, 01 after the beat whose
       ``srs.hex`` entry index is in [71:56] has been accepted), [55:48] op
       (01 write, 00 read), [47:32] register address, [31:0] data written or
       expected
   * - ``info.txt``
     - plain text
     - what the case exercises, and its counts

``srs.hex`` holds malformed snapshots exactly as they are driven. Where
``pred_alt.hex`` exists, each prediction of eight beats must match the same
lines of either file, all eight from one file. Ring operations run one at a
time in file order. Those before the stimulus start once ``STATUS`` bit 0
(``core_ready``) reads 1, so ``taps`` expects ``STATUS`` to read 3 there.
Every operation in these files answers OK. An epoch still open at the end of
a case is never closed, so its update is in neither ``COMMITS`` nor ``DROPS``.

.. list-table::
   :header-rows: 1

   * - Case
     - Snapshots
     - Malformed
     - Commits
     - Drops
{rows}"""


def write_readme(root, rows):
    lines = []
    for name, counts in rows:
        lines.append(f"   * - ``{name}``")
        lines.extend(f"     - {value}" for value in counts)
    with open(os.path.join(root, "README.rst"), "w") as out:
        out.write(README.format(rows="\n".join(lines) + "\n"))


# Cases

def case_workload():
    rng = random.Random(11)
    users = range(64)
    channels = {u: Channel(1000 + u, 2 + u % 3, 2.0 ** rng.uniform(11, 13), noise_db=rng.uniform(-30, -20))
                for u in users}
    stimulus = Stimulus(12)
    for rotation in range(2):
        for u in users:
            for g in range(8):
                stimulus.snapshot(u, g, channels[u].sample(rotation, g), epoch_end=g == 7, idle=0)
    text = """
Sustained workload for the throughput figure: 64 users in rotation, each
sending an 8-group epoch closed by srs_epoch_end on group 7, two rotations.
Channels are rank 2 to 4 with per-antenna amplitudes of 2^11 to 2^13 and noise
20 to 30 dB down. No idle cycles. The first rotation moves every basis from the
canonical one to its channel, the second runs on converged bases.
"""
    return "workload", text, stimulus


def case_stalls():
    rng = random.Random(21)
    channels = {u: Channel(2000 + u, 2 + u % 3, 2.0 ** rng.uniform(11, 13)) for u in range(16)}
    clock = [0] * 16
    stimulus = Stimulus(22)
    order = []
    for rotation in range(3):
        for u in range(16):
            order.append((u, 8 if (u + rotation) % 3 else 6))
            # the same user again at once, so the next epoch waits for its commit
            if u % 5 == rotation:
                order.append((u, 8))
    for u, size in order:
        for g in range(size):
            stimulus.snapshot(u, g, channels[u].sample(clock[u], g), epoch_end=g == size - 1, idle=0)
        clock[u] += 1
    text = """
Ordinary traffic for runs with random and long pred_ready stalls added by the
bench: 16 users in rotation with epochs of 8 and 6 groups, each closed by
srs_epoch_end, and some users sending two epochs back to back so that a stall
on an epoch's last snapshot meets the next epoch of the same user.
"""
    return "stalls", text, stimulus


def case_malformed():
    channels = {u: Channel(3000 + u, 3, 3000.0) for u in range(4)}
    stimulus = Stimulus(32, jitter=0.1)
    rng = stimulus.rng
    stimulus.ring_op(REG_CONFIG, 0x81F)
    clock = [0] * 4

    faults = ["early_last", "late_last", "late_last_junk", "user_switch", "group_switch",
              "first_beat_last", "foreign_user_end", "beat15_switch"]
    for rotation in range(9):
        for u in range(4):
            for g in range(8):
                h = channels[u].sample(clock[u], g)
                stimulus.snapshot(u, g, h, epoch_end=g == 7)
                if g in (2, 5):
                    fault = faults[(rotation * 8 + u * 2 + (g == 5)) % len(faults)]
                    other = channels[(u + 1) % 4].sample(clock[u], g)
                    if fault == "early_last":
                        count = rng.randrange(2, 15)
                        stimulus.frame(u, g, other, count=count, last_at=count - 1)
                    elif fault == "first_beat_last":
                        stimulus.frame(u, (g + 1) % 8, other, count=1, last_at=0)
                    elif fault == "late_last":
                        # the next well-formed snapshot is swallowed up to its srs_last
                        stimulus.frame(u, g + 1, other, last_at=None)
                    elif fault == "late_last_junk":
                        stimulus.frame(u, g + 1, other, last_at=None)
                        stimulus.frame((u + 2) % 4, 1, other, count=3, last_at=2)
                    elif fault == "user_switch":
                        stimulus.frame(u, g + 1, other, switch=(rng.randrange(1, 15), (u + 1) % 4, g + 1))
                    elif fault == "group_switch":
                        stimulus.frame(u, g + 1, other, switch=(rng.randrange(1, 15), u, (g + 4) % 8))
                    elif fault == "beat15_switch":
                        stimulus.frame(u, g + 1, other, switch=(15, u, (g + 2) % 8), epoch_end=True)
                    elif fault == "foreign_user_end":
                        # another user's snapshot, malformed, with srs_epoch_end
                        stimulus.frame((u + 3) % 4, 0, other, switch=(7, (u + 3) % 4, 1), epoch_end=True)
            clock[u] += 1
    text = """
Malformed snapshots between well-formed ones: srs_last on an early beat
(including beat 0), srs_last missing on beat 15 (followed either by a
well-formed snapshot, which is then discarded up to its srs_last, or by three
stray beats), and user or group changing within a snapshot (also on beat 15).
Some malformed snapshots carry srs_epoch_end or another user's tag in the
middle of an epoch and must neither close nor open an epoch. Four users with
8-group epochs; some beats have idle cycles before them. CONFIG is written
before the stimulus with MU_BASE 31, so MU is held at its limit of 22 and the
accumulators run near their full 40 bits.
"""
    return "malformed", text, stimulus


def case_taps():
    rng = random.Random(41)
    channels = {u: Channel(4000 + u, 2 + u % 3, 2.0 ** rng.uniform(11.5, 12.5), noise_db=-35.0, doppler=0.05)
                for u in range(8)}
    stimulus = Stimulus(42)

    # before the stimulus
    stimulus.ring_op(REG_ID, write=False)
    stimulus.ring_op(REG_CONFIG, 0x808, write=False)
    stimulus.ring_op(REG_STATUS, 0x3, write=False)
    stimulus.ring_op(REG_STATUS, 0x2)
    stimulus.ring_op(REG_STATUS, 0x1, write=False)
    # odd taps of either sign below 0.42, so that every bit of the AR
    # products toggles and the sum stays clear of saturation
    odd = random.Random(43)

    def odd_tap():
        return (odd.randrange(-3400, 3400) | 1) / 8192.0

    loads = {
        1: [(2.0, 0.0), (-1.0, 0.0), (0.0, 0.0), (0.0, 0.0)],
        2: [(1.25, 0.5), (-0.5, -0.25), (0.125, 0.0), (-0.0625, 0.0)],
        3: [(odd_tap(), odd_tap()) for _ in range(4)],
        6: [(-3.5, 1.75), (3.99987793, -3.99987793), (0.0, 0.0), (0.0, 0.0)],
        7: [(odd_tap(), odd_tap()) for _ in range(4)],
    }
    for user, taps in loads.items():
        for i, (re, im) in enumerate(taps):
            stimulus.ring_op(REG_TAP_STAGE + i, tap_word(re, im))
        if user == 1:
            for i in range(4):
                stimulus.ring_op(REG_TAP_STAGE + i, 0, write=False)
        stimulus.ring_op(REG_TAP_LOAD, user)
    stimulus.ring_op(REG_TAP_LOAD, 0, write=False)
    stimulus.ring_op(REG_SNAPSHOTS, 0, write=False)

    for rotation in range(5):
        for u in range(8):
            if rotation == 1 and u == 0:
                for i, word in enumerate([tap_word(1.0), 0, 0, 0]):
                    stimulus.ring_op(REG_TAP_STAGE + i, word, during=True)
            if rotation == 2 and u == 5:
                # load user 5 during traffic, long after its previous snapshot
                for i, word in enumerate([tap_word(2.0), tap_word(-1.0), 0, 0]):
                    stimulus.ring_op(REG_TAP_STAGE + i, word, during=True)
                stimulus.ring_op(REG_TAP_LOAD, 5, during=True, window=TAP_WINDOW)
            for g in range(8):
                if rotation == 1 and g % 2 == 0:
                    # user 4 gets its own default taps again, at a beat that
                    # moves through the snapshot, so that some loads meet an
                    # AR burst
                    stimulus.ring_op(REG_TAP_LOAD, 4, during=True)
                    stimulus.ring[-1]["index"] += (5 * len(stimulus.ring)) % BEATS
                stimulus.snapshot(u, g, channels[u].sample(rotation, g), epoch_end=g == 7, idle=0)
    text = f"""
AR taps loaded over the ring. Before the stimulus the bench reads ID, CONFIG
and STATUS, clears taps_defaulted, and loads taps for users 1 (2, -1, 0, 0),
2 and 6 (complex, 6 at the ends of the Q2.13 range), and 3 and 7 (odd values
below 0.42 in I and Q, which toggle every bit of the AR products), reading
back the staged taps once. Eight users in rotation with 8-group epochs and a
fast Doppler, five rotations, so the AR filter sees full histories. During traffic,
user 5 gets taps (2, -1, 0, 0) just before its third epoch: its next
{TAP_WINDOW} snapshots may use either set, pred.hex holding the old outcome and
pred_alt.hex the new one. In the second rotation user 4 is given its own
default taps again 32 times, at beats that move through the snapshot, so that
some loads wait for an AR burst; none of them may change a prediction.
"""
    return "taps", text, stimulus


def case_one_user():
    channel = Channel(5000, 3, 4096.0, doppler=0.03)
    stimulus = Stimulus(52, jitter=0.05)
    rng = stimulus.rng
    time = 0
    for epoch in range(28):
        kind = epoch % 4
        size = 8 if kind < 2 else rng.randrange(2, 8)
        if kind == 3:
            # group 0 must be among them, so that the next epoch closes this one
            groups = [0] + rng.sample(range(1, 8), size - 1)
            rng.shuffle(groups)
        else:
            groups = list(range(8))
        for g in groups[:size]:
            # epochs of kind 1 and 3 are closed by the next epoch's repeated group
            stimulus.snapshot(7, g, channel.sample(time, g), epoch_end=(g == groups[size - 1] and kind in (0, 2)))
        time += 1
    text = """
One user (7) only, epochs back to back, so every epoch's projection waits for
the previous epoch's MGS. Epochs of 8 groups and of 2 to 7 groups, closed
either by srs_epoch_end or by the next epoch repeating a group.
"""
    return "one_user", text, stimulus


def case_short_epochs():
    channels = {u: Channel(6000 + u, 2 + u % 3, 3000.0, doppler=0.03) for u in range(6)}
    stimulus = Stimulus(62, jitter=0.1)
    rng = stimulus.rng
    clock = [0] * 6

    # one-snapshot epochs of user 4 alternating groups 3 and 5
    for i in range(24):
        stimulus.snapshot(4, 3 if i % 2 == 0 else 5, channels[4].sample(clock[4], 3 + 2 * (i % 2)), epoch_end=True)
        clock[4] += 1

    # repeated groups close epochs without srs_epoch_end
    groups = rng.sample(range(8), 3)
    for i in range(12):
        for g in groups:
            stimulus.snapshot(2, g, channels[2].sample(clock[2], g))
        clock[2] += 1
        first = rng.choice(groups)
        groups = [first] + rng.sample([g for g in range(8) if g != first], 2)

    # short interleaved epochs, closed in every way
    while len(stimulus.beats) < 300 * 16:
        u = rng.randrange(6)
        size = rng.randrange(1, 5)
        groups = rng.sample(range(8), size)
        style = rng.randrange(4)
        for i, g in enumerate(groups):
            final = i == size - 1
            end = final and style in (0, 1)
            if style == 3:
                # srs_epoch_end on every snapshot: repeated one-snapshot epochs
                end = True
            stray = (rng.randrange(15),) if rng.random() < 0.15 else ()
            stimulus.snapshot(u, g, channels[u].sample(clock[u], g), epoch_end=end, stray_end=stray)
        clock[u] += 1
    text = """
Short epochs: one-snapshot epochs of user 4 alternating groups 3 and 5 (each
group's history must advance on its own), epochs of three snapshots closed
only by a repeated group, then short epochs of six users interleaved and
closed by srs_epoch_end, by a change of user, by a repeated group, or with
srs_epoch_end on every snapshot. Some beats other than beat 15 carry
srs_epoch_end, which must be ignored.
"""
    return "short_epochs", text, stimulus


def case_rank1():
    los = Channel(7000, 1, 28000.0, noise_db=None, doppler=0.01)
    strong = Channel(7001, 2, 30000.0, noise_db=None, doppler=0.0)
    normal = Channel(7002, 3, 4096.0)
    stimulus = Stimulus(72)
    for rotation in range(10):
        for u, channel in ((10, los), (11, None), (12, normal), (13, strong)):
            for g in range(8):
                h = channel.sample(rotation, g) if channel else [(0, 0)] * 64
                stimulus.snapshot(u, g, h, epoch_end=g == 7, idle=0)
    text = """
Rank-deficient users with the default CONFIG. User 10 is a noise-free
line-of-sight channel near full scale and user 13 a noise-free two-path
channel that clips. Their first updates fall below the norm floor (at columns
1 and 3) and are dropped, and with the raised mu_boost later epochs commit.
User 11 is silent (all-zero samples), so its basis must stay as it is and its
predictions are zero. User 12 is an ordinary rank-3 channel. 8-group epochs
in rotation, ten rotations.
"""
    return "rank1", text, stimulus


def case_unequal():
    weak_slice3 = [1.0] * 48 + [10.0 ** (-30 / 20)] * 16
    review = [1.0] * 48 + [1.0 / 1024] * 16
    staircase = [10.0 ** (-10 * (n // 16) / 20) for n in range(64)]
    channels = {
        20: Channel(8000, 3, 4096.0, taper=weak_slice3),
        21: Channel(8001, 1, 8192.0, noise_db=None, taper=review),
        22: Channel(8002, 2, 6000.0, noise_db=-45.0, taper=staircase),
        23: Channel(8003, 2, 30000.0, noise_db=-30.0),
    }
    stimulus = Stimulus(82)
    rng = stimulus.rng
    for rotation in range(9):
        for u, channel in channels.items():
            for g in range(8):
                h = channel.sample(rotation, g, lowest=-32768)
                if u == 23 and g in (1, 4):
                    # full-scale negative samples, saturated to -32767 at ingest
                    for n in rng.sample(range(64), 12):
                        h[n] = (-32768, rng.choice([-32768, 32767, 0]))
                stimulus.snapshot(u, g, h, epoch_end=g == 7, idle=0)
    text = """
Unequal power across slices: user 20 has antennas 48 to 63 30 dB weaker,
user 21 a single direction at full strength on antennas 0 to 47 and 1/1024
of it on 48 to 63, user 22 falls by 10 dB per slice. User 23 is near full
scale and clips, and some of its snapshots hold samples of -32768 (I, Q or
both), which are saturated to -32767 at ingest. 8-group epochs in rotation,
nine rotations.
"""
    return "unequal", text, stimulus


def case_two_users():
    channels = {30: Channel(9000, 4, 4096.0, doppler=0.02), 31: Channel(9001, 3, 2500.0, doppler=0.02)}
    stimulus = Stimulus(92)
    for epoch in range(20):
        for u in (30, 31):
            for g in range(8):
                stimulus.snapshot(u, g, channels[u].sample(epoch, g), epoch_end=g == 7, idle=0)
    text = """
Two users (30, rank 4, and 31, rank 3) alternating 8-snapshot epochs closed
by srs_epoch_end, twenty epochs each. Each user's MGS must finish within the
other user's epoch, so the bench measures and prints the rate that two users
reach.
"""
    return "two_users", text, stimulus


def case_config():
    paths = [Channel(10000 + i, 1, 16000.0, noise_db=None, doppler=0.01) for i in range(4)]
    channels = {41: Channel(10010, 2, 6000.0, noise_db=-40.0), 42: Channel(10011, 4, 4096.0)}
    stimulus = Stimulus(102)
    stimulus.ring_op(REG_CONFIG, 0x702)
    stimulus.ring_op(REG_CONFIG, 0, write=False)
    for rotation in range(12):
        for u in (40, 41, 42):
            for g in range(8):
                if u == 40:
                    # the line of sight moves every fourth epoch
                    h = paths[(rotation // 4) % 4].sample(rotation, g)
                else:
                    h = channels[u].sample(rotation, g)
                stimulus.snapshot(u, g, h, epoch_end=g == 7, idle=0)
    text = """
CONFIG written before the stimulus with MU_BASE 2 and FLOOR 7, and read back.
User 40 is a line-of-sight channel whose direction moves every fourth epoch,
so its updates are dropped until mu_boost reaches its limit of 8, then commit
while the boost falls, and drop again after a move (failing at columns 1
and 2). User 41 is a strong rank-2 channel that drops twice before it commits,
user 42 an ordinary rank-4 channel. 8-group epochs in rotation, twelve
rotations.
"""
    return "config", text, stimulus


# Arithmetic corners
#
# The corners case runs with MU_BASE 0, so that a one-snapshot epoch on the
# canonical basis gives working columns that the snapshot alone shapes.

CORNER_CONFIG = 0x800
EXPANSION_USERS = (12, 13, 14, 15)
TAIL_USER = 40
TAIL_SNAPSHOTS = 4
NEWTON_MARGIN = 64
SPILL_CORNER = -(1 << 23)
SATURATION_BITS = 16


def clamp16(value):
    return max(-32767, min(32767, value))


def epoch_columns(basis, mu, snapshots):
    """Spilled working columns of one epoch."""
    y = [[(v[0] << mu, v[1] << mu) for v in basis[k]] for k in range(COLUMNS)]
    for h in snapshots:
        c = []
        for k in range(COLUMNS):
            s_re = s_im = 0
            for q, sample in zip(basis[k], h):
                p = cmulc(q, sample)
                s_re += p[0]
                s_im += p[1]
            c.append(cround((s_re, s_im), 18))
        for k in range(COLUMNS):
            y[k] = [(v[0] + p[0], v[1] + p[1]) for v, p in ((v, cmulc(c[k], sample)) for v, sample in zip(y[k], h))]
    return [spill(column) for column in y]


def newton_margins(n):
    """Smallest rise and fall of w in the Newton step that move r1 by one."""
    j = (n.bit_length() - 1) // 2
    xq = n << (22 - 2 * j) if 2 * j <= 22 else n >> (2 * j - 22)
    r0 = RSQRT_TABLE[xq >> 17]
    product = r0 * (3 * (1 << 30) - ((xq * r0 * r0) >> 22))
    r1 = product >> 31
    assert r1 == rsqrt(n)[0] and 1 < r1 < 32767
    below = product & ((1 << 31) - 1)
    return -(-below // r0), -(-((1 << 31) - below) // r0)


def newton_corners(rng, count):
    """Snapshots whose one-snapshot epoch on the canonical basis normalizes
    column 0 with r1 within NEWTON_MARGIN of a step of w, count of each side."""
    found = {0: [], 1: []}
    while min(len(found[0]), len(found[1])) < count:
        amplitude = rng.uniform(4000.0, 24000.0)
        h = [(clamp16(int(rng.uniform(-amplitude, amplitude))), clamp16(int(rng.uniform(-amplitude, amplitude))))
             for _ in range(ANTENNAS)]
        h[0] = (rng.randrange(8192, 32768), 0)
        h[1] = h[2] = h[3] = (0, 0)
        c0 = cround((CANONICAL_ONE * h[0][0], 0), 18)
        column = [((CANONICAL_ONE if n == 0 else 0) + cmulc(c0, v)[0], cmulc(c0, v)[1]) for n, v in enumerate(h)]
        margins = newton_margins(column_norm(spill(column))[0])
        for side in (0, 1):
            if margins[side] <= NEWTON_MARGIN and len(found[side]) < count:
                found[side].append(h)
                break
    return found[0] + found[1]


def floor_corners(rng, floor, per_bin):
    """Snapshots whose column 1 lands within a factor of two of the norm floor,
    per_bin drops and per_bin commits for each exponent difference D seen."""
    bins = {}
    for _ in range(2000):
        # fewer active antennas give a larger norm exponent after the update
        amplitude = 2.0 ** rng.uniform(10.0, 14.0) * 1.7
        active = {0, 1} | set(rng.sample(range(4, ANTENNAS), rng.choice((2, 4, 8, 16, 32, 60))))
        h = [(clamp16(int(rng.uniform(-amplitude, amplitude))), clamp16(int(rng.uniform(-amplitude, amplitude))))
             if n in active else (0, 0) for n in range(ANTENNAS)]
        _, failed, norms = orthonormalize(epoch_columns(canonical_basis(), 0, [h]), floor)
        if failed not in (None, 1):
            continue
        (n_after, e_after), (n_before, e_before) = norms[1]
        difference = e_after + 2 * floor - e_before
        ratio = n_after * 2.0 ** difference / n_before
        if 0.5 <= ratio < 2.0:
            kept = bins.setdefault((difference, failed is None), [])
            if len(kept) < per_bin:
                kept.append(h)
    return [h for key in sorted(bins) for h in bins[key]], sorted(bins)


def spill_corner_snapshots(user_index):
    """Snapshots that leave -2^23 in I (user_index 0 to 3) or Q (4 to 7) on
    one antenna of every slice in each column, and a probe along the new
    basis. Slice 0 takes antennas 4 to 15 here, because 0 to 3 carry the
    coefficients."""
    part = user_index % 4
    in_q = user_index >= 4
    low = (0, SPILL_CORNER >> 9) if in_q else (SPILL_CORNER >> 9, 0)
    probe = [(0, 0)] * ANTENNAS
    snapshots = []
    for k in range(COLUMNS):
        h = [(0, 0)] * ANTENNAS
        # c[k] = 512, so h * conj(c[k]) = -2^23 where h = -16384
        h[k] = (4096, 0)
        for s in range(ANTENNAS // SLICE_WIDTH):
            slot = 4 * part + k
            antenna = SLICE_WIDTH * s + (slot if s else 4 + slot % 12)
            h[antenna] = low
            probe[antenna] = (0, -32767) if in_q else (-32767, 0)
        snapshots.append(h)
    return snapshots, probe


def spill_corner_head(user_index):
    """As spill_corner_snapshots for antennas 0 to 3: column k takes -2^23 on
    antenna k + 1, and a second snapshot moves column k + 1 away from it, so
    that the norm floor passes."""
    k = user_index % 4
    j = (k + 1) % 4
    in_q = user_index >= 4
    first = [(0, 0)] * ANTENNAS
    first[k] = (4096, 0)
    first[j] = (0, SPILL_CORNER >> 9) if in_q else (SPILL_CORNER >> 9, 0)
    second = [(0, 0)] * ANTENNAS
    second[j] = (16384, 0)
    second[SLICE_WIDTH + user_index] = (16384, 0)
    probe = [(0, 0)] * ANTENNAS
    probe[j] = (0, -32767) if in_q else (-32767, 0)
    return [first, second], probe


def comparator_targets():
    """Halved projection values next to the clamps of c: a flip of bit b of
    the halved value moves each one across its clamp."""
    targets = []
    for part in (0, 1):
        for b in range(SATURATION_BITS):
            targets.append((part, -(1 << 16) + (1 << b)))
            targets.append((part, (1 << 16) - 1 - (1 << b)))
    return targets


def comparator_probe(q0, part, halves):
    """A snapshot whose c[0] on the basis with column q0 has one part with
    exactly this halved value floor(S / 2^17) and the other part zero.
    q0 holds (a, +-a) pairs on antennas 4 to 63 and a real entry on antenna 0."""
    target = halves * (1 << 17) + (1 << 16)
    sign = 1 if halves >= 0 else -1
    unit = 0
    for n in range(4, ANTENNAS):
        unit += abs(q0[n][0]) + abs(q0[n][1])
    level = min(32767, abs(target) // unit)
    h = [(0, 0)] * ANTENNAS
    for n in range(4, ANTENNAS):
        re, im = q0[n]
        # conj(q) h is real for h = q, and imaginary for h = i q
        if part == 0:
            h[n] = ((1 if re >= 0 else -1) * sign * level, (1 if im >= 0 else -1) * sign * level)
        else:
            h[n] = (-(1 if im >= 0 else -1) * sign * level, (1 if re >= 0 else -1) * sign * level)
    s = [0, 0]
    for q, sample in zip(q0, h):
        p = cmulc(q, sample)
        s[0] += p[0]
        s[1] += p[1]
    trim = (target - s[part]) // q0[0][0]
    h[0] = (trim, 0) if part == 0 else (0, trim)
    s[part] += q0[0][0] * trim
    assert abs(trim) <= 32767 and s[1 - part] == 0 and s[part] >> 17 == halves
    return h


def case_corners():
    rng = random.Random(111)
    stimulus = Stimulus(112)
    shadow = Engine()
    newton_users = range(0, 12)
    spill_users = range(16, 24)
    head_users = range(56, 64)
    floor_first = 24
    comparator_users = range(48, 56)

    # MU_BASE 0, and a first tap of 4 for the expansion users
    operations = [(REG_CONFIG, CORNER_CONFIG)]
    operations += [(REG_TAP_STAGE + i, word) for i, word in enumerate([tap_word(32767 / 8192.0), 0, 0, 0])]
    operations += [(REG_TAP_LOAD, user) for user in EXPANSION_USERS]
    for address, data in operations:
        stimulus.ring_op(address, data)
        shadow.ring_write(address, data)
    stimulus.ring_op(REG_CONFIG, CORNER_CONFIG, write=False)

    def send(user, group, h, epoch_end=True):
        stimulus.snapshot(user, group, h, epoch_end=epoch_end, idle=0)
        shadow.snapshot(user, group, h, epoch_end=epoch_end)
        return shadow.events[-1] if epoch_end else None

    # First epochs, each on the canonical basis
    newton = newton_corners(rng, len(newton_users) // 2)
    for user, h in zip(newton_users, newton):
        event = send(user, 0, h)
        assert event.committed and min(newton_margins(event.norms[0][0][0])) <= NEWTON_MARGIN

    spill_probes = []
    for index, user in enumerate(list(spill_users) + list(head_users)):
        if user in spill_users:
            snapshots, probe = spill_corner_snapshots(index)
        else:
            snapshots, probe = spill_corner_head(index - len(spill_users))
        for group, h in enumerate(snapshots):
            event = send(user, group, h, epoch_end=group == len(snapshots) - 1)
        assert event.committed
        spill_probes.append((user, len(snapshots), probe))

    floors, bins = floor_corners(rng, CORNER_CONFIG >> 8, 2)
    for user, h in enumerate(floors, start=floor_first):
        send(user, 0, h)
    assert floor_first + len(floors) <= min(comparator_users)

    expansion_setups = []
    for s, user in enumerate(EXPANSION_USERS):
        h = [(0, 0)] * ANTENNAS
        h[0] = (20000, 0)
        for n in range(max(4, SLICE_WIDTH * s), SLICE_WIDTH * (s + 1)):
            h[n] = rng.choice(((20000, 0), (0, 20000), (-20000, 0), (0, -20000)))
        assert send(user, 0, h).committed
        expansion_setups.append(h)

    for user in comparator_users:
        h = [(0, 0)] * ANTENNAS
        h[0] = (32767, 0)
        for n in range(4, ANTENNAS):
            h[n] = (23170 * rng.choice((-1, 1)), 23170 * rng.choice((-1, 1)))
        assert send(user, 0, h).committed

    # Probes on the new bases
    for user, h in zip(newton_users, newton):
        send(user, 1, h)

    for user, group, probe in spill_probes:
        send(user, group, probe)

    for s, user in enumerate(EXPANSION_USERS):
        h = list(expansion_setups[s])
        if s == 0:
            h[1] = h[2] = h[3] = (16384, 0)
        for turn in range(4):
            send(user, 1 + turn, h, epoch_end=turn == 3)
            h = [(-im, re) for re, im in h]

    for index, (part, halves) in enumerate(comparator_targets()):
        user = comparator_users[index // GROUPS]
        group = index % GROUPS
        send(user, group, comparator_probe(shadow.basis[user][0], part, halves), epoch_end=group == GROUPS - 1)

    # A slow tail whose epoch stays open, so that the MGS queue drains before
    # the counters are read
    for group in range(TAIL_SNAPSHOTS):
        stimulus.frame(TAIL_USER, group, newton[0], spacing=31)

    differences = ", ".join(str(d) for d in sorted(set(d for d, _ in bins)))
    text = f"""
Arithmetic corners. CONFIG is written before the stimulus with MU_BASE 0, so
that a user's first snapshot alone shapes the working columns of its epoch,
and users 12 to 15 get a first tap of 4. Each user sends one epoch on the
canonical basis, and then probes that are projected and expanded on the basis
it committed.

Users 0 to 11: column 0 normalized with r1 within {NEWTON_MARGIN} steps of w of the
next step of the Newton result, six just below a step and six just above.
Users 16 to 23 and 56 to 63: spilled columns that round to -32768 and
saturate to -32767, in I and in Q on every antenna. Users 24 to {floor_first + len(floors) - 1}: column
1 within a factor of two of the norm floor, two drops and two commits for
each exponent difference D of the floor test ({differences}). Users 12 to
15: predictions and AR outputs that saturate both ways in I and Q on every
antenna. Users 48 to 55: projections c whose I or Q part, halved before
rounding, lies at -65536 + 2^b or 65535 - 2^b for b = 0 to {SATURATION_BITS - 1}, where a
flip of bit b moves it across the clamp.

The case ends with {TAIL_SNAPSHOTS} snapshots of user {TAIL_USER}, 31 idle cycles before every
beat and the epoch left open, while the MGS of the earlier epochs finish.
"""
    return "corners", text, stimulus


# Exponent corners
#
# The exponents case starts at MU_BASE 0, like the corners case, with FLOOR 0,
# which drops every update that loses any norm. During traffic MU_BASE rises
# to 22 for the spills that need a large shift.

EXPONENT_CONFIG = 0x000
RAISED_CONFIG = 0x816
SCALE_USERS = (0, 1, 2, 3, 4)
SCALE_SHIFTS = (32, 32, 32, 32, 31)
MASK_USERS = range(8, 16)
MASK_BIT = 35
OPEN_USER = 30
SATURATION_USER = 32
SATURATION_DROPS = 5
EXPONENT_TAIL_USER = 41
EXPONENT_TAIL_SNAPSHOTS = 8


def scale_shifts(basis, h):
    """G - e of every slice when column 0 of a one-snapshot epoch at MU 0 is
    normalized, and the slice's mantissas."""
    columns = epoch_columns(basis, 0, [h])
    n, exponent = column_norm(columns[0])
    _, j = rsqrt(n)
    g = j + exponent // 2
    return [g - e for _, e in columns[0]], [m for m, _ in columns[0]]


def scale_corner(rng, tiny, shift):
    """Two snapshots for column 0 of a user. The first spreads the column over
    every slice but the tiny one, the second makes the column large there and
    leaves the tiny slice only small negative values, so that its
    normalization shift G - e is exactly shift."""
    wide = [n for n in range(4, ANTENNAS) if n // SLICE_WIDTH != tiny]
    signs = {n: rng.choice((-1, 1)) for n in wide}
    # on the canonical basis c[0] comes from antenna 0 alone
    first = [(0, 0)] * ANTENNAS
    first[0] = (512, 0)
    for n in wide:
        first[n] = (32767 * signs[n], 0)
    committed = orthonormalize(epoch_columns(canonical_basis(), 0, [first]), EXPONENT_CONFIG >> 8)[0]
    assert committed is not None
    small = SLICE_WIDTH * tiny + 5
    for amplitude in range(32767, 20000, -16):
        second = [(0, 0)] * ANTENNAS
        for n in wide:
            second[n] = (amplitude * signs[n], 0)
        second[small] = (-1, -1)
        shifts, mantissas = scale_shifts(committed, second)
        if shifts[tiny] == shift:
            low = mantissas[tiny][small % SLICE_WIDTH]
            assert low[0] < 0 and low[1] < 0 and max(abs(v) for v in low) < 1 << 15
            probe = list(second)
            probe[small] = (0, 0)
            return first, second, probe
    raise AssertionError(f"no amplitude gives G - e = {shift} on slice {tiny}")


def mask_corner(index):
    """A snapshot that turns column 0 toward one antenna of every slice, in I
    or in Q, so that at MU 22 that component alone sets bit MASK_BIT of the
    slice's spill mask."""
    antenna = 4 + index
    in_q = index % 2 == 1
    h = [(0, 0)] * ANTENNAS
    h[0] = (8192, 0)
    for s in range(ANTENNAS // SLICE_WIDTH):
        h[SLICE_WIDTH * s + antenna] = (0, 32767) if in_q else (32767, 0)
    return h, antenna, in_q


def check_mask_corner(basis, antenna, in_q):
    """Column 0 at MU 22 has its top mask bit from that component alone, in every slice."""
    y = [(v[0] << 22, v[1] << 22) for v in basis[0]]
    for s in range(ANTENNAS // SLICE_WIDTH):
        part = y[SLICE_WIDTH * s:SLICE_WIDTH * (s + 1)]
        others = 0
        for n, (re, im) in enumerate(part):
            if n != antenna:
                others |= mc(re) | mc(im)
            else:
                others |= mc(re) if in_q else mc(im)
        top = mc(part[antenna][1] if in_q else part[antenna][0])
        assert top.bit_length() == MASK_BIT + 1 and others.bit_length() <= MASK_BIT


def case_exponents():
    rng = random.Random(121)
    stimulus = Stimulus(122)
    shadow = Engine()
    stimulus.ring_op(REG_CONFIG, EXPONENT_CONFIG)
    shadow.ring_write(REG_CONFIG, EXPONENT_CONFIG)
    stimulus.ring_op(REG_CONFIG, EXPONENT_CONFIG, write=False)

    def send(user, group, h, epoch_end=True, **options):
        stimulus.snapshot(user, group, h, epoch_end=epoch_end, idle=0, **options)
        shadow.snapshot(user, group, h, epoch_end=epoch_end)

    # A line of sight that FLOOR 0 drops at every MU up to 8, so that
    # mu_boost rises to its limit and stays there. Its epochs go between the
    # others, because each waits for the MGS of the one before.
    line = Channel(12002, 1, 28000.0, noise_db=None, doppler=0.0).sample(0, 0)
    reveal = list(line)
    reveal[1] = reveal[2] = reveal[3] = (0, 0)
    saturation = [line] * SATURATION_DROPS + [reveal]

    def saturation_epoch():
        if saturation:
            h = saturation.pop(0)
            boost = shadow.mu_boost[SATURATION_USER]
            send(SATURATION_USER, 0, h)
            event = shadow.events[-1]
            assert event.mu == boost and event.committed == (h is reveal)

    # First epochs at MU 0
    scale = [scale_corner(rng, user % 4, shift) for user, shift in zip(SCALE_USERS, SCALE_SHIFTS)]
    for user, (first, _, _) in zip(SCALE_USERS, scale):
        send(user, 0, first)
    saturation_epoch()

    masks = [mask_corner(i) for i in range(len(MASK_USERS))]
    for index, (user, (h, _, _)) in enumerate(zip(MASK_USERS, masks)):
        send(user, 0, h)
        assert shadow.events[-1].committed
        if index % 4 == 3:
            saturation_epoch()

    # Scale corners, then probes on the bases they committed
    for user, (_, second, _) in zip(SCALE_USERS, scale):
        send(user, 1, second)
        assert shadow.events[-1].committed
    saturation_epoch()
    for user, (_, _, probe) in zip(SCALE_USERS, scale):
        send(user, 2, probe)
    saturation_epoch()
    saturation_epoch()
    assert not saturation and shadow.mu_boost[SATURATION_USER] == 7

    # An epoch open across the CONFIG write keeps MU 0. The spaced beats after
    # the write let it be answered before the next epoch opens.
    open_channel = Channel(12000, 3, 6000.0, noise_db=-30.0)
    send(OPEN_USER, 0, open_channel.sample(0, 0), epoch_end=False)
    stimulus.ring_op(REG_CONFIG, RAISED_CONFIG, during=True)
    stimulus.ring_op(REG_CONFIG, RAISED_CONFIG, write=False, during=True)
    shadow.ring_write(REG_CONFIG, RAISED_CONFIG)
    send(OPEN_USER, 1, open_channel.sample(0, 1), spacing=31)
    assert shadow.events[-1].mu == 0

    # Silent epochs at MU 22 spill the bases of the mask users, then probes
    for user, (_, antenna, in_q) in zip(MASK_USERS, masks):
        check_mask_corner(shadow.basis[user], antenna, in_q)
        send(user, 1, [(0, 0)] * ANTENNAS)
        assert shadow.events[-1].committed and shadow.events[-1].mu == 22
    for user, (h, _, _) in zip(MASK_USERS, masks):
        send(user, 2, [(re // 2, im // 2) for re, im in h])
    send(OPEN_USER, 2, open_channel.sample(1, 2))
    send(SATURATION_USER, 1, line)

    # A slow tail whose epoch stays open, so that the MGS queue drains before
    # the counters are read
    tail = Channel(12001, 2, 4000.0)
    for group in range(EXPONENT_TAIL_SNAPSHOTS):
        stimulus.frame(EXPONENT_TAIL_USER, group, tail.sample(0, group), spacing=31)

    shifts = ", ".join(str(shift) for shift in SCALE_SHIFTS)
    text = f"""
Exponent corners of the spill and of the normalization. CONFIG is written
before the stimulus with MU_BASE 0 and FLOOR 0, so that every update that
loses any norm is dropped, and with MU_BASE 22 and FLOOR 8 during traffic.

Users {SCALE_USERS[0]} to {SCALE_USERS[-1]}: a first epoch spreads column 0 over three slices, and a
second one makes it large there while the fourth slice holds only small
negative values, so that its normalization shift G - e is {shifts}
(the small slice is slice 0, 1, 2, 3 and 0). A probe along the column follows.
Users {MASK_USERS[0]} to {MASK_USERS[-1]}: a first epoch turns column 0 toward one antenna of every
slice (antennas 4 to {3 + len(MASK_USERS)} of the slice, I and Q in turn), then a silent epoch at
MU 22 spills it with that component alone in bit {MASK_BIT} of the slice's
magnitude mask, and a probe follows. User {OPEN_USER} opens an epoch before the
CONFIG write and closes it after the write has been answered, so the epoch
keeps MU 0 and FLOOR 0. User {SATURATION_USER}, a line of sight, is dropped {SATURATION_DROPS} times, the
last time with mu_boost already at its limit of 8, then commits an epoch at
MU 8 that leaves antennas 1 to 3 out, and sends a probe.

The case ends with {EXPONENT_TAIL_SNAPSHOTS} snapshots of user {EXPONENT_TAIL_USER}, 31 idle cycles before every
beat and the epoch left open, while the MGS of the earlier epochs finish.
"""
    return "exponents", text, stimulus


# History rotation
#
# Static channels under taps (2, -1, 0, 0). Once the channel lies in the bases
# that measured a group's last coefficients and that project the new
# snapshot, the rotated history equals the new projection and the prediction
# equals the channel.

ROTATION_TAPS = [tap_word(2.0), tap_word(-1.0), 0, 0]
ROTATION_MAIN_USER = 9
ROTATION_DROP_USER = 20
ROTATION_SPAN_USER = 33
ROTATION_ALONE_EPOCHS = 4
ROTATION_ROUNDS = 8
ROTATION_SHORT_ROUNDS = (2, 5)
ROTATION_SHORT_GROUPS = 6
ROTATION_ERROR = 64
ROTATION_MIN_CHECKED = {ROTATION_MAIN_USER: 40, ROTATION_DROP_USER: 16}

# A flat full-scale channel whose projection runs past 32767 once the basis
# holds it. Antenna 0 is real, so the converged column 0 is real there and
# 2908+2908j elsewhere, and the projection comes out real at 46,163. With a[2]
# alone the prediction expands the group's previous coefficients as rotated.
FULL_USER = 47
FULL_TAPS = [0, tap_word(1.0), 0, 0]
FULL_HALF_GROUP = 2
FULL_GROUPS = ([0, 1, FULL_HALF_GROUP], [3])
FULL_MIN_SATURATED = 6
BASIS_ROUNDING = 2.0 ** -12


def span_tolerance(h):
    """What a converged basis leaves outside its span: the rounding of the
    samples, and of the Q1.15 basis entries against the whole snapshot."""
    return 1.0 + math.sqrt(sum(re * re + im * im for re, im in h)) / 32768.0


def span_residual(basis, h):
    """Largest antenna of h outside the span of a Q1.15 basis, in sample units."""
    matrix = [[complex(*v) / 32768.0 for v in column] for column in basis]
    gram = [[sum(a.conjugate() * b for a, b in zip(x, y)) for y in matrix] for x in matrix]
    inverse = invert(gram)
    target = [complex(*v) for v in h]
    inner = [sum(a.conjugate() * b for a, b in zip(column, target)) for column in matrix]
    weights = [sum(inverse[i][j] * inner[j] for j in range(COLUMNS)) for i in range(COLUMNS)]
    return max(abs(target[n] - sum(weights[k] * matrix[k][n] for k in range(COLUMNS))) for n in range(ANTENNAS))


def invert(matrix):
    size = len(matrix)
    work = [list(row) + [1.0 if i == j else 0.0 for j in range(size)] for i, row in enumerate(matrix)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda row: abs(work[row][col]))
        work[col], work[pivot] = work[pivot], work[col]
        scale = work[col][col]
        work[col] = [v / scale for v in work[col]]
        for row in range(size):
            if row != col:
                factor = work[row][col]
                work[row] = [a - factor * b for a, b in zip(work[row], work[col])]
    return [row[size:] for row in work]


def rotation_static_errors(stimulus, channels):
    """Run the model on the stimulus (every epoch closed by srs_epoch_end) and
    return (user, epoch, largest I or Q error) for every prediction where the
    channel lies in the basis that measured the group's last coefficients and
    in the one that projects the snapshot."""
    engine = Engine()
    for op in stimulus.ring:
        apply_ring(engine, op)
    measured = {}
    epochs = {user: 0 for user in channels}
    results = []
    for data, user, group, last, end, _ in stimulus.beats:
        basis = engine.basis[user]
        for user_out, group_out, h_pred, _ in engine.push_beat(data, user, group, last, end):
            if user_out not in channels:
                continue
            h = channels[user_out].sample(0, group_out)
            earlier = measured.get((user_out, group_out))
            measured[(user_out, group_out)] = basis
            if earlier is not None and max(span_residual(earlier, h), span_residual(basis, h)) <= span_tolerance(h):
                error = max(max(abs(a[0] - b[0]), abs(a[1] - b[1])) for a, b in zip(h_pred, h))
                results.append((user_out, epochs[user_out], error))
        if last and end and user in channels:
            epochs[user] += 1
    return results


def check_rotation_bound(errors, least, every_from=None):
    """Hold the predictions to ROTATION_ERROR; least is the number each user
    must have had checked, every_from maps a user to the epoch from which all
    its predictions must have been checked."""
    for user, count in least.items():
        checked = [error for who, _, error in errors if who == user]
        assert len(checked) >= count, f"user {user}: {len(checked)} predictions held to the bound, {count} expected"
    for user, (first, expected) in (every_from or {}).items():
        checked = [epoch for who, epoch, _ in errors if who == user and epoch >= first]
        assert len(checked) == expected, f"user {user}: {len(checked)} predictions checked from epoch {first}, {expected} sent"
    worst = max(errors, key=lambda item: item[2])
    assert worst[2] <= ROTATION_ERROR, f"user {worst[0]} epoch {worst[1]}: prediction {worst[2]} from the channel, bound {ROTATION_ERROR}"
    return worst


def full_scale_snapshot(group):
    level = 16384 if group == FULL_HALF_GROUP else 32767
    return [(level, 0)] + [(level, level)] * (ANTENNAS - 1)


def full_scale_rotations(stimulus):
    """Run the model on the stimulus and hold every rotated slot of FULL_USER
    to the accuracy of the specification against the exact rotation
    Q_new^H Q_old, clamped to 16 bits. Returns the number of commits with a
    saturated coefficient and the largest error over its bound."""
    engine = Engine()
    for op in stimulus.ring:
        apply_ring(engine, op)
    close = engine.close_epoch
    found = {"saturated": 0, "worst": 0.0}

    def checked_close():
        epoch = engine.epoch
        if epoch.user != FULL_USER:
            close()
            return
        old = engine.basis[FULL_USER]
        history = [[list(slot) for slot in slots] for slots in engine.history[FULL_USER]]
        pointer = list(engine.pointer[FULL_USER])
        latest = [history[g][(pointer[g] - 1) % 4] for g in epoch.groups]
        close()
        if not engine.events[-1].committed:
            return
        found["saturated"] += bool(epoch.saturated)
        new = engine.basis[FULL_USER]
        rotation = [[sum(complex(*a).conjugate() * complex(*b) for a, b in zip(new[k], old[l])) / 2.0 ** 30
                     for l in range(COLUMNS)] for k in range(COLUMNS)]
        c_norm = math.sqrt(sum(re * re + im * im for c in latest for re, im in c))
        for g in range(GROUPS):
            for back in range(1, 4):
                slot = (pointer[g] - back) % 4
                x = [complex(*v) for v in history[g][slot]]
                x_norm = math.sqrt(sum(abs(v) ** 2 for v in x))
                bound = 1.5 + x_norm * (c_norm / 2.0 ** (epoch.mu + 10) + BASIS_ROUNDING)
                for k in range(COLUMNS):
                    exact = sum(rotation[k][l] * x[l] for l in range(COLUMNS))
                    got = engine.history[FULL_USER][g][slot][k]
                    error = max(abs(got[0] - clamp16(exact.real)), abs(got[1] - clamp16(exact.imag)))
                    assert error <= bound, f"user {FULL_USER} group {g}: rotation off by {error:.1f}, bound {bound:.1f}"
                    found["worst"] = max(found["worst"], error / bound)

    engine.close_epoch = checked_close
    run(stimulus, engine)
    return found["saturated"], found["worst"]


def case_history_rotation():
    # antennas 0 to 3 alone keep the channel inside the canonical basis
    corner = [1.0] * COLUMNS + [0.0] * (ANTENNAS - COLUMNS)
    channels = {
        ROTATION_MAIN_USER: Channel(13000, 3, 4096.0, noise_db=None, doppler=0.0),
        ROTATION_DROP_USER: Channel(13001, 1, 18000.0, noise_db=None, doppler=0.0),
        ROTATION_SPAN_USER: Channel(13002, 3, 8192.0, noise_db=None, doppler=0.0, taper=corner),
    }
    stimulus = Stimulus(132)
    for i, word in enumerate(ROTATION_TAPS):
        stimulus.ring_op(REG_TAP_STAGE + i, word)
    for user in channels:
        stimulus.ring_op(REG_TAP_LOAD, user)
    for i, word in enumerate(FULL_TAPS):
        stimulus.ring_op(REG_TAP_STAGE + i, word)
    stimulus.ring_op(REG_TAP_LOAD, FULL_USER)

    def epoch(user, groups):
        for g in groups:
            h = full_scale_snapshot(g) if user == FULL_USER else channels[user].sample(0, g)
            stimulus.snapshot(user, g, h, epoch_end=g == groups[-1], idle=0)

    # one user alone, so each epoch is projected right after the previous commit
    for _ in range(ROTATION_ALONE_EPOCHS):
        epoch(ROTATION_MAIN_USER, list(range(GROUPS)))

    # three users in rotation; short epochs leave groups 6 and 7 to be turned twice
    for round_number in range(ROTATION_ROUNDS):
        size = ROTATION_SHORT_GROUPS if round_number in ROTATION_SHORT_ROUNDS else GROUPS
        epoch(ROTATION_MAIN_USER, list(range(size)))
        epoch(ROTATION_DROP_USER, list(range(GROUPS)))
        epoch(ROTATION_SPAN_USER, list(range(GROUPS)))
        epoch(FULL_USER, FULL_GROUPS[round_number % 2])

    errors = rotation_static_errors(stimulus, channels)
    worst = check_rotation_bound(errors, ROTATION_MIN_CHECKED,
                                 {ROTATION_SPAN_USER: (1, GROUPS * (ROTATION_ROUNDS - 1))})
    saturated, full_worst = full_scale_rotations(stimulus)
    assert saturated >= FULL_MIN_SATURATED, f"user {FULL_USER}: {saturated} commits with a saturated coefficient"

    text = f"""
History rotation under taps (2, -1, 0, 0), loaded before the stimulus for
users {ROTATION_MAIN_USER}, {ROTATION_DROP_USER} and {ROTATION_SPAN_USER}. Every channel is static and noise-free (the same samples
for a group in every epoch), and every basis starts canonical and turns at
each commit.

User {ROTATION_MAIN_USER} (rank 3 over all antennas) first sends {ROTATION_ALONE_EPOCHS} epochs alone, each projected
as soon as the previous one has committed. Then users {ROTATION_MAIN_USER}, {ROTATION_DROP_USER} and {ROTATION_SPAN_USER} take
{ROTATION_ROUNDS} rounds of 8-group epochs, user {ROTATION_MAIN_USER} sending only groups 0 to {ROTATION_SHORT_GROUPS - 1} in rounds
{ROTATION_SHORT_ROUNDS[0]} and {ROTATION_SHORT_ROUNDS[1]}, so that groups {ROTATION_SHORT_GROUPS} and 7 are turned by two commits before they are
used. User {ROTATION_DROP_USER} is a line of sight whose first update is dropped, which must
leave its history as it is. User {ROTATION_SPAN_USER} is a three-path channel on antennas 0 to 3
alone, inside the canonical basis from the start, so its basis turns within
that span.

The generator holds every prediction to {ROTATION_ERROR} in I and in Q on every antenna
where the channel lies in both the basis that measured the group's last
coefficients and the basis that projects the snapshot, to within the
rounding of the samples and of the basis (1 + |h| / 2^15 sample units on
every antenna): every prediction of user {ROTATION_SPAN_USER} from its second epoch on, and
those of users {ROTATION_MAIN_USER} and {ROTATION_DROP_USER} once their bases hold the channel. The largest
error is {worst[2]} (user {worst[0]}, epoch {worst[1]}).

User {FULL_USER} has taps (0, 1, 0, 0), so each prediction expands the group's
previous coefficients as the commits since have rotated them. Its channel is
flat at full scale, (32767, 32767) on antennas 1 to 63 and (32767, 0) on
antenna 0, with half that level in group {FULL_HALF_GROUP}. It takes one epoch a round,
groups 0, 1 and {FULL_HALF_GROUP} and group 3 alone in turn, and its first update is
dropped at the norm floor. Once its basis holds the channel,
column 0 is 2908+2908j on antennas 1 to 63 and the projection is 46,163,
so c saturates in groups 0, 1 and 3 but not in group {FULL_HALF_GROUP}. {saturated} of its
commits rotate an epoch with a saturated coefficient. The generator holds
each of its rotated slots to the accuracy bound of the specification against
the exact rotation, and the largest error is {full_worst:.2f} of the bound.
"""
    return "history_rotation", text, stimulus


ROTATION_QUEUE_USERS = 64
ROTATION_QUEUE_ROUNDS = 8


def case_rotation_queue():
    users = range(ROTATION_QUEUE_USERS)
    channels = {u: Channel(14000 + u, 4, 6000.0) for u in users}
    stimulus = Stimulus(142)
    rng = stimulus.rng
    # one six-snapshot epoch a user, whose rotations end after the next epochs start
    for u in users:
        groups = rng.sample(range(8), 6)
        for i, g in enumerate(groups):
            stimulus.snapshot(u, g, channels[u].sample(0, g), epoch_end=i == 5, idle=0)
    # then eight-snapshot epochs, a user's epochs 512 frames apart
    for rotation in range(ROTATION_QUEUE_ROUNDS):
        for u in users:
            groups = rng.sample(range(8), 8)
            for i, g in enumerate(groups):
                stimulus.snapshot(u, g, channels[u].sample(1 + rotation, g), epoch_end=i == 7, idle=0)
    text = """
Sustained rate after history rotations have queued up: users 0 to 63 in turn
each send one epoch of six distinct groups in random order, closed by
srs_epoch_end on the sixth, then eight rounds in which users 0 to 63 in turn
each send an epoch of all eight groups in random order, closed by
srs_epoch_end on the eighth. Channels are rank 4 at an amplitude of 6,000 a
sample with noise 25 dB down, so that every update commits. No idle cycles.
The six-snapshot epochs end faster than the rotation unit serves their
commits, so rotations queue up before the eight-snapshot rounds, which meet
the interface's conditions for one snapshot every 32 cycles. The bench
measures the rate over rounds 3 to 8.
"""
    return "rotation_queue", text, stimulus


# Saturated rotations
#
# Training on a rank-1 channel turns column 0 of every basis near the flat
# direction, so the flat snapshots that follow project past full scale in
# every group. FLOOR 15 then lets every update commit.

SATURATED_USERS = 64
SATURATED_TRAINING_ROUNDS = 4
SATURATED_ROUNDS = 5
SATURATED_TRAINING_LEVEL = 20000.0
SATURATED_LEVELS = (40000.0, 46400.0)
SATURATED_SPREAD = 0.2
SATURATED_CONFIG = 0xF08


def training_snapshot(rng):
    phi = rng.uniform(0.0, 2.0 * math.pi)
    h = [SATURATED_TRAINING_LEVEL * cmath.exp(1j * phi)]
    h += [SATURATED_TRAINING_LEVEL * cmath.exp(1j * (phi + math.pi / 4))] * (ANTENNAS - 1)
    return quantize(h)


def flat_snapshot(rng):
    level = rng.uniform(*SATURATED_LEVELS)
    theta = math.pi / 4 + rng.uniform(-SATURATED_SPREAD, SATURATED_SPREAD)
    return quantize([level * cmath.exp(1j * theta)] * ANTENNAS)


def saturated_updates(stimulus, first_epoch):
    """Run the model on the stimulus and return, for every epoch from
    first_epoch on, whether it committed and its groups and mask."""
    engine = Engine()
    for op in stimulus.ring:
        apply_ring(engine, op)
    close = engine.close_epoch
    found = []

    def recording_close():
        epoch = engine.epoch
        close()
        found.append((engine.events[-1].committed, set(epoch.groups), set(epoch.saturated)))

    engine.close_epoch = recording_close
    run(stimulus, engine)
    return found[first_epoch:]


def case_rotation_saturated():
    users = range(SATURATED_USERS)
    stimulus = Stimulus(152)
    rng = stimulus.rng
    for _ in range(SATURATED_TRAINING_ROUNDS):
        for u in users:
            for g in range(GROUPS):
                stimulus.snapshot(u, g, training_snapshot(rng), epoch_end=g == GROUPS - 1, idle=0)
    training_epochs = SATURATED_TRAINING_ROUNDS * SATURATED_USERS

    # The bench holds the stimulus here until the write has been answered
    stimulus.ring_op(REG_CONFIG, SATURATED_CONFIG, during=True)
    for _ in range(SATURATED_ROUNDS):
        for u in users:
            groups = rng.sample(range(GROUPS), GROUPS)
            for i, g in enumerate(groups):
                stimulus.snapshot(u, g, flat_snapshot(rng), epoch_end=i == GROUPS - 1, idle=0)

    updates = saturated_updates(stimulus, training_epochs)
    assert len(updates) == SATURATED_ROUNDS * SATURATED_USERS, f"{len(updates)} saturated epochs"
    for index, (committed, groups, saturated) in enumerate(updates):
        assert committed, f"saturated epoch {index} dropped"
        assert len(groups) == GROUPS and saturated == groups, f"saturated epoch {index}: mask {sorted(saturated)}"

    text = f"""
History rotations of eight saturated groups. Users 0 to 63 in turn first send
{SATURATED_TRAINING_ROUNDS} rounds of training epochs, groups 0 to 7 in order and closed by
srs_epoch_end on group 7, at the default CONFIG. Each training snapshot is
{SATURATED_TRAINING_LEVEL:.0f} e^(j phi) on antenna 0 and {SATURATED_TRAINING_LEVEL:.0f} e^(j (phi + pi/4)) on antennas 1 to 63,
with phi drawn for every snapshot, so column 0 of every basis turns toward
that direction.

Once the last training snapshot has been accepted, CONFIG is written with
MU_BASE 8 and FLOOR 15 (0x{SATURATED_CONFIG:08X}). The bench offers no further beat until the
write has been answered, so every later epoch opens under the new value.
Then come {SATURATED_ROUNDS} rounds in which users 0 to 63 in turn each send all eight groups
in random order, closed by srs_epoch_end on the eighth. Every antenna of such
a snapshot carries A cos(theta) + j A sin(theta), clipped to 16 bits, with A
from {SATURATED_LEVELS[0]:,.0f} to {SATURATED_LEVELS[1]:,.0f} and theta = pi/4 +/- {SATURATED_SPREAD}, drawn for every snapshot. The
generator checks that all {len(updates)} of these epochs commit with every group in the
mask D of saturated coefficients. No idle cycles. The bench measures the
rate of each of these rounds and over rounds 2 to 5.
"""
    return "rotation_saturated", text, stimulus


CASES = [case_workload, case_stalls, case_malformed, case_taps, case_one_user,
         case_short_epochs, case_rank1, case_unequal, case_two_users, case_config, case_corners,
         case_exponents, case_history_rotation, case_rotation_queue, case_rotation_saturated]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    args = parser.parse_args()

    known = {builder.__name__[5:]: builder for builder in CASES}
    names = args.cases or list(known)
    for name in names:
        if name not in known:
            sys.exit(f"unknown case {name}")
    print(f"{'case':14s} {'beats':>6s} {'snapshots':>9s} {'malformed':>9s} {'commits':>7s} {'drops':>5s}")
    rows = []
    for name in names:
        case_name, text, stimulus = known[name]()
        engine = write_case(args.out, case_name, text, stimulus)
        snapshots, malformed, commits, drops = engine.counts()
        rows.append((case_name, engine.counts()))
        print(f"{case_name:14s} {len(stimulus.beats):6d} {snapshots:9d} {malformed:9d} {commits:7d} {drops:5d}")
    if not args.cases:
        write_readme(args.out, rows)


if __name__ == "__main__":
    main()
