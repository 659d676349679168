"""Bit-exact reference model of the Siliguri-CPE channel prediction engine."""

from math import isqrt

USERS = 64
GROUPS = 8
ANTENNAS = 64
SLICES = 4
SLICE_WIDTH = 16
COLUMNS = 4
TAPS = 4
BEATS = 16
PRED_BEATS = 8

MU_LIMIT = 22
BOOST_RISE = 2
BOOST_LIMIT = 8
CANONICAL_ONE = 32767

# Register map
REG_ID = 0x00
REG_STATUS = 0x01
REG_CONFIG = 0x02
REG_SNAPSHOTS = 0x03
REG_MALFORMED = 0x04
REG_COMMITS = 0x05
REG_DROPS = 0x06
REG_TAP_STAGE = 0x08
REG_TAP_LOAD = 0x0C
ID_VALUE = 0x43504531

DEFAULT_MU_BASE = 8
DEFAULT_FLOOR = 8


class RangeClaimError(AssertionError):
    """A range that the specification promises does not hold."""


def claim(condition, text):
    if not condition:
        raise RangeClaimError(text)


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# Number formats

def rnd(x, s):
    if s > 0:
        return (x + (1 << (s - 1))) >> s
    return x << -s


def sat16(x):
    return max(-32767, min(32767, x))


def mc(x):
    return x if x >= 0 else -x - 1


def norm_shift(values):
    bits = 0
    for re, im in values:
        bits |= mc(re) | mc(im)
    return max(0, bits.bit_length() - 15)


def cround(v, s):
    return (sat16(rnd(v[0], s)), sat16(rnd(v[1], s)))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmulc(a, b):
    """conj(a) * b"""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Reciprocal square root

def _rsqrt_entry(idx):
    # floor(2^15 / sqrt((idx + 0.5) / 32) + 0.5) in integers: the largest r
    # with (2r - 1)^2 * (2 idx + 1) <= 2^38.
    odd = isqrt((1 << 38) // (2 * idx + 1))
    if odd % 2 == 0:
        odd -= 1
    return (odd + 1) // 2


RSQRT_TABLE = {idx: _rsqrt_entry(idx) for idx in range(32, 128)}


def rsqrt(n):
    """Return (r1, j) with 1/sqrt(n) ~ r1 * 2^-(15 + j)."""
    claim(n > 0, "rsqrt of zero")
    z = n.bit_length() - 1
    j = z // 2
    shift = 22 - 2 * j
    xq = n << shift if shift >= 0 else n >> -shift
    claim((1 << 22) <= xq < (1 << 24), "rsqrt: xq outside [2^22, 2^24)")
    idx = xq >> 17
    r0 = RSQRT_TABLE[idx]
    y0 = r0 * r0
    w = (xq * y0) >> 22
    d = 3 * (1 << 30) - w
    r1 = min(max((r0 * d) >> 31, 1), 32767)
    return r1, j


def rsqrt_case_items(name="r0"):
    lines = []
    for idx in range(32, 128):
        lines.append(f"7'd{idx}: {name} = 15'd{RSQRT_TABLE[idx]};")
    return "\n".join(lines)


# Block floating point columns
#
# A working column is a list of SLICES pairs (mantissas, exponent), the
# mantissas being SLICE_WIDTH complex 16-bit values.

def spill(y):
    column = []
    for s in range(SLICES):
        part = y[s * SLICE_WIDTH:(s + 1) * SLICE_WIDTH]
        e = norm_shift(part)
        claim(0 <= e <= 24, "spill exponent outside 0..24")
        column.append(([cround(v, e) for v in part], e))
    return column


def column_norm(column):
    partials = []
    for mantissas, e in column:
        ns = sum(m[0] * m[0] + m[1] * m[1] for m in mantissas)
        claim(fits(ns, 40), "slice norm outside 40 bits")
        partials.append((ns, 2 * e))
    top = max(exponent for _, exponent in partials)
    total = sum(ns >> (top - exponent) for ns, exponent in partials)
    claim(fits(total, 40), "norm outside 40 bits")
    return total, top


def below_floor(after, before, floor):
    """after * 2^(2 floor) < before, exactly."""
    n_after, e_after = after
    n_before, e_before = before
    e_after += 2 * floor
    if e_after >= e_before:
        return (n_after << (e_after - e_before)) < n_before
    return n_after < (n_before << (e_before - e_after))


def scale_column(column, r1, g):
    q = []
    for mantissas, e in column:
        claim(g - e >= 0, "scale shift G - e negative")
        q.extend(cround((m[0] * r1, m[1] * r1), g - e) for m in mantissas)
    return q


def remove_projection(q, column):
    # projection coefficient
    top = max(e for _, e in column)
    r_re = r_im = 0
    for s, (mantissas, e) in enumerate(column):
        ps_re = ps_im = 0
        for n, m in enumerate(mantissas):
            p = cmulc(q[s * SLICE_WIDTH + n], m)
            ps_re += p[0]
            ps_im += p[1]
        claim(fits(ps_re, 40) and fits(ps_im, 40), "slice projection outside 40 bits")
        r_re += ps_re >> (top - e)
        r_im += ps_im >> (top - e)
    claim(fits(r_re, 40) and fits(r_im, 40), "projection sum outside 40 bits")
    f = norm_shift([(r_re, r_im)])
    rm = cround((r_re, r_im), f)
    er = top + f

    # update with a new exponent per slice
    eb = er - 14
    updated = []
    for s, (mantissas, e) in enumerate(column):
        w = max(e, eb) - 8
        shift_b = w - er + 30
        claim(shift_b >= 8, "update shift of B below 8")
        t = []
        for n, m in enumerate(mantissas):
            if e >= w:
                a = (m[0] << (e - w), m[1] << (e - w))
            else:
                a = (m[0] >> (w - e), m[1] >> (w - e))
            p = cmul(rm, q[s * SLICE_WIDTH + n])
            t.append((a[0] - (p[0] >> shift_b), a[1] - (p[1] >> shift_b)))
        f_new = norm_shift(t)
        e_new = w + f_new
        claim(-128 <= e_new <= 127, "working exponent outside eight bits")
        updated.append(([cround(v, f_new) for v in t], e_new))
    return updated, (rm, er)


def orthonormalize(columns, floor, coefficients=None):
    """MGS in right-looking order.

    Returns (basis, failed, norms): basis is None when column `failed` falls
    below the floor, and norms holds the (after, before) norm pairs. A dict
    passed as coefficients receives what the reduction sends: ("norm", k)
    gives (r1, G) and ("projection", k, j) gives (rm, ER)."""
    columns = list(columns)
    if coefficients is None:
        coefficients = {}
    before = [None] + [column_norm(columns[k]) for k in range(1, COLUMNS)]
    basis = []
    norms = []
    for k in range(COLUMNS):
        after = column_norm(columns[k])
        norms.append((after, before[k]))
        if after[0] == 0 or (k >= 1 and below_floor(after, before[k], floor)):
            return None, k, norms
        r1, j = rsqrt(after[0])
        g = j + after[1] // 2
        coefficients[("norm", k)] = (r1, g)
        q = scale_column(columns[k], r1, g)
        basis.append(q)
        for later in range(k + 1, COLUMNS):
            columns[later], coefficients[("projection", k, later)] = remove_projection(q, columns[later])
    return basis, None, norms


# History rotation
#
# The epoch's C = 2^(MU+12) I + sum of u c^H, scaled by 8, goes through the
# MGS column steps with the update's own coefficients. Its columns end as
# M^H in Q1.15, M = Q_new^H Q_old.

def rotation_columns(groups, mu, coefficients):
    """groups holds (c, d) of each group of the epoch, d being the excess
    u - c kept for a saturated group and None for the others."""
    m = []
    e = []
    for k in range(COLUMNS):
        z = []
        for l in range(COLUMNS):
            re = im = 0
            for c, d in groups:
                for operand in (c, d) if d is not None else (c,):
                    p = cmulc(c[k], operand[l])
                    re += p[0]
                    im += p[1]
            if l == k:
                re += 1 << (mu + 12)
            claim(fits(re, 37) and fits(im, 37), "rotation: C outside 37 bits")
            z.append((8 * re, 8 * im))
        shift = norm_shift(z)
        claim(1 <= shift <= 24, "rotation: start exponent outside 1..24")
        m.append([cround(v, shift) for v in z])
        e.append(shift)

    v = [None] * COLUMNS
    for k in range(COLUMNS):
        r1, g = coefficients[("norm", k)]
        v[k] = [cround((x[0] * r1, x[1] * r1), g - e[k]) for x in m[k]]
        for j in range(k + 1, COLUMNS):
            rm, er = coefficients[("projection", k, j)]
            s = max(e[j] - 14, er - 30)
            claim(e[j] >= s, "rotation: column shift negative")
            a = cround(rm, s - er + 30)
            t = []
            for l in range(COLUMNS):
                p = cmul(a, v[k][l])
                t.append(((m[j][l][0] << (e[j] - s)) - p[0], (m[j][l][1] << (e[j] - s)) - p[1]))
                claim(abs(t[-1][0]) < 1 << 32 and abs(t[-1][1]) < 1 << 32, "rotation: T outside 32 bits")
            f = norm_shift(t)
            m[j] = [cround(x, f) for x in t]
            e[j] = s + f
    return v


def rotate_slot(columns, x):
    out = []
    for k in range(COLUMNS):
        re = im = 0
        for l in range(COLUMNS):
            p = cmulc(columns[k][l], x[l])
            re += p[0]
            im += p[1]
        out.append(cround((re, im), 15))
    return out


def rotate_history(slots, pointer, columns):
    """Rotate the readable slots (ptr-1 to ptr-3) of every group in place."""
    for g in range(GROUPS):
        for back in range(1, 4):
            index = (pointer[g] - back) % 4
            slots[g][index] = rotate_slot(columns, slots[g][index])


def canonical_basis():
    return [[(CANONICAL_ONE if n == k else 0, 0) for n in range(ANTENNAS)] for k in range(COLUMNS)]


# SRS framing

class Framer:
    """Splits the SRS beat stream into snapshots and flags malformed ones."""

    def __init__(self):
        self.beat = 0
        self.hunting = False
        self.user = self.group = 0
        self.mismatch = False
        self.samples = []

    def push(self, data, user, group, last, epoch_end):
        """Return None, ("malformed",) or ("snapshot", user, group, samples, epoch_end).

        A snapshot with a user or group mismatch still ends by the srs_last
        rules, so a mismatch combined with a misplaced srs_last ends where
        srs_last alone would end it."""
        # after beat 15 without srs_last, drop up to the next srs_last
        if self.hunting:
            if last:
                self.hunting = False
            return None

        if self.beat == 0:
            self.user, self.group = user, group
            self.mismatch = False
            self.samples = []
        elif user != self.user or group != self.group:
            self.mismatch = True

        for i in range(4):
            word = data >> (32 * i)
            sample = (to_signed(word, 16), to_signed(word >> 16, 16))
            self.samples.append((max(sample[0], -32767), max(sample[1], -32767)))

        final = self.beat == BEATS - 1
        if last and not final:
            self.beat = 0
            return ("malformed",)
        if final and not last:
            self.beat = 0
            self.hunting = True
            return ("malformed",)
        if final:
            self.beat = 0
            if self.mismatch:
                return ("malformed",)
            return ("snapshot", self.user, self.group, self.samples, bool(epoch_end))
        self.beat += 1
        return None


# Engine

class Update:
    """Outcome of one closed epoch, kept for reports and tests."""

    def __init__(self, user, size, mu, committed, failed, norms):
        self.user = user
        self.size = size
        self.mu = mu
        self.committed = committed
        self.failed = failed
        self.norms = norms

    def headroom(self):
        """Smallest after/before norm ratio over columns 1 to 3, as a float."""
        ratios = []
        for after, before in self.norms[1:]:
            if before[0] > 0:
                ratios.append(after[0] * 2.0 ** (after[1] - before[1]) / before[0])
        return min(ratios) if ratios else 1.0


class Epoch:
    def __init__(self, user, mu, floor):
        self.user = user
        self.mu = mu
        self.floor = floor
        self.groups = set()
        self.saturated = set()
        self.y = None
        self.size = 0


class Engine:
    """State of the whole block after a core reset and its initialization sweep."""

    def __init__(self):
        self.mu_base = DEFAULT_MU_BASE
        self.floor = DEFAULT_FLOOR
        self.basis = [canonical_basis() for _ in range(USERS)]
        self.taps = [[(8192, 0), (0, 0), (0, 0), (0, 0)] for _ in range(USERS)]
        self.history = [[[[(0, 0)] * COLUMNS for _ in range(4)] for _ in range(GROUPS)] for _ in range(USERS)]
        self.pointer = [[0] * GROUPS for _ in range(USERS)]
        self.mu_boost = [0] * USERS
        self.snapshots = 0
        self.malformed = 0
        self.commits = 0
        self.drops = 0
        self.taps_defaulted = True
        self.tap_stage = [0] * TAPS
        self.pending_taps = {}
        self.epoch = None
        self.framer = Framer()
        self.events = []

    # SRS input

    def push_beat(self, data, user, group, last, epoch_end):
        """Feed one SRS beat; returns the predictions that it completes."""
        result = self.framer.push(data, user, group, last, epoch_end)
        if result is None:
            return []
        if result[0] == "malformed":
            self.malformed = (self.malformed + 1) & 0xFFFFFFFF
            return []
        _, user, group, samples, epoch_end = result
        return [self.snapshot(user, group, samples, epoch_end)]

    def snapshot(self, user, group, samples, epoch_end=False):
        """Process one well-formed snapshot; returns (user, group, h_pred, h_pred_alt)."""
        self.snapshots = (self.snapshots + 1) & 0xFFFFFFFF
        if self.epoch is not None and (self.epoch.user != user or group in self.epoch.groups):
            self.close_epoch()
        if self.epoch is None:
            mu = min(self.mu_base + self.mu_boost[user], MU_LIMIT)
            self.epoch = Epoch(user, mu, self.floor)
        epoch = self.epoch
        q = self.basis[user]

        # projection
        u = []
        for k in range(COLUMNS):
            s_re = s_im = 0
            for n in range(ANTENNAS):
                p = cmulc(q[k][n], samples[n])
                s_re += p[0]
                s_im += p[1]
            claim(fits(s_re, 40) and fits(s_im, 40), "projection outside 40 bits")
            u.append((rnd(s_re, 18), rnd(s_im, 18)))
            claim(fits(u[-1][0], 17) and fits(u[-1][1], 17), "unsaturated projection outside 17 bits")
        c = [(sat16(re), sat16(im)) for re, im in u]
        excess = [(a[0] - b[0], a[1] - b[1]) for a, b in zip(u, c)]
        claim(all(fits(v[0], 16) and fits(v[1], 16) for v in excess), "projection excess outside 16 bits")

        # accumulation
        if epoch.y is None:
            epoch.y = [[(v[0] << epoch.mu, v[1] << epoch.mu) for v in q[k]] for k in range(COLUMNS)]
        for k in range(COLUMNS):
            row = epoch.y[k]
            for n in range(ANTENNAS):
                p = cmulc(c[k], samples[n])
                v = (row[n][0] + p[0], row[n][1] + p[1])
                claim(fits(v[0], 40) and fits(v[1], 40), "accumulator outside 40 bits")
                row[n] = v
        epoch.groups.add(group)
        if excess != [(0, 0)] * COLUMNS:
            epoch.saturated.add(group)
        epoch.size += 1

        # AR prediction
        slots = self.history[user][group]
        ptr = self.pointer[user][group]
        inputs = [c, slots[(ptr - 1) % 4], slots[(ptr - 2) % 4], slots[(ptr - 3) % 4]]
        p = self._ar(self.taps[user], inputs)
        p_alt = None
        if user in self.pending_taps:
            window = self.pending_taps[user]
            p_alt = self._ar(window[0], inputs)
            window[1] -= 1
            if window[1] == 0:
                self.taps[user] = window[0]
                del self.pending_taps[user]
        # the excess goes to the slot that x4 came from, which no job reads again
        slots[ptr] = c
        slots[(ptr + 1) % 4] = excess
        self.pointer[user][group] = (ptr + 1) % 4

        # expansion
        h_pred = self._expand(q, p)
        h_alt = self._expand(q, p_alt) if p_alt is not None else None

        if epoch_end:
            self.close_epoch()
        return (user, group, h_pred, h_alt)

    @staticmethod
    def _ar(taps, inputs):
        p = []
        for k in range(COLUMNS):
            acc_re = acc_im = 0
            for i in range(TAPS):
                v = cmul(taps[i], inputs[i][k])
                acc_re += v[0]
                acc_im += v[1]
            p.append(cround((acc_re, acc_im), 13))
        return p

    @staticmethod
    def _expand(q, p):
        out = []
        for n in range(ANTENNAS):
            e_re = e_im = 0
            for k in range(COLUMNS):
                v = cmul(q[k][n], p[k])
                e_re += v[0]
                e_im += v[1]
            out.append(cround((e_re, e_im), 12))
        return out

    def close_epoch(self):
        epoch = self.epoch
        self.epoch = None
        columns = [spill(epoch.y[k]) for k in range(COLUMNS)]
        coefficients = {}
        basis, failed, norms = orthonormalize(columns, epoch.floor, coefficients)
        user = epoch.user
        if basis is None:
            self.drops = (self.drops + 1) & 0xFFFFFFFF
            self.mu_boost[user] = min(self.mu_boost[user] + BOOST_RISE, BOOST_LIMIT)
        else:
            # the epoch's own coefficients, since no later snapshot of the user has been projected
            groups = []
            for g in sorted(epoch.groups):
                slots = self.history[user][g]
                ptr = self.pointer[user][g]
                groups.append((slots[(ptr - 1) % 4], slots[ptr] if g in epoch.saturated else None))
            rotation = rotation_columns(groups, epoch.mu, coefficients)
            rotate_history(self.history[user], self.pointer[user], rotation)
            self.basis[user] = basis
            self.commits = (self.commits + 1) & 0xFFFFFFFF
            self.mu_boost[user] = max(self.mu_boost[user] - 1, 0)
        self.events.append(Update(user, epoch.size, epoch.mu, basis is not None, failed, norms))

    # Register ring

    def ring_read(self, address):
        """Return the data of an OK read; raises KeyError for an error response."""
        values = {
            REG_ID: ID_VALUE,
            REG_STATUS: 1 | (2 if self.taps_defaulted else 0),
            REG_CONFIG: self.mu_base | (self.floor << 8),
            REG_SNAPSHOTS: self.snapshots,
            REG_MALFORMED: self.malformed,
            REG_COMMITS: self.commits,
            REG_DROPS: self.drops,
            REG_TAP_LOAD: 0,
        }
        for i in range(TAPS):
            values[REG_TAP_STAGE + i] = self.tap_stage[i]
        return values[address]

    def ring_write(self, address, data, uncertain_for=0):
        """Apply an OK write. With uncertain_for, a TAP_LOAD leaves that many of
        the user's next snapshots free to use the old or the new taps."""
        data &= 0xFFFFFFFF
        if address == REG_STATUS:
            if data & 2:
                self.taps_defaulted = False
        elif address == REG_CONFIG:
            self.mu_base = data & 0x1F
            self.floor = (data >> 8) & 0xF
        elif REG_TAP_STAGE <= address < REG_TAP_STAGE + TAPS:
            self.tap_stage[address - REG_TAP_STAGE] = data
        elif address == REG_TAP_LOAD:
            user = data & 0x3F
            taps = [(to_signed(word, 16), to_signed(word >> 16, 16)) for word in self.tap_stage]
            if uncertain_for:
                self.pending_taps[user] = [taps, uncertain_for]
            else:
                self.taps[user] = taps
        else:
            raise KeyError(address)

    def counts(self):
        return [self.snapshots, self.malformed, self.commits, self.drops]
