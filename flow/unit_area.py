#!/usr/bin/env python3
"""Standard cells and area by unit of a flat gate-level netlist."""

import argparse
import re
import sys
from collections import Counter, defaultdict, deque

# Units of each level, first match wins. A pattern is a prefix of the
# instance path with the array indices left out, so that "g_lane.u_lane"
# takes every lane, and an empty pattern takes the level's own registers.
# A unit written "group: part" is a part of that group. An instance that no
# pattern takes gets a row of its own under its name.
UNITS = {
    "cpe_slice": [
        ("lanes: epoch accumulators (y)", ["g_lane.u_lane.g_antenna.g_accumulator",
                                           "g_lane.u_lane.g_phase_gate.g_y_gate"]),
        ("lanes: MGS columns and pivots", ["g_lane.u_lane.g_antenna.g_column", "g_lane.u_lane.g_antenna.g_pivot",
                                           "g_lane.u_lane.g_column_gate", "g_lane.u_lane.g_pivot_gate"]),
        ("lanes: complex multipliers", ["g_lane.u_lane.g_mac"]),
        ("lanes: snapshot registers", ["g_lane.u_lane.g_antenna.h_next", "g_lane.u_lane.g_antenna.h_proj",
                                       "g_lane.u_lane.g_antenna.h_acc", "g_lane.u_lane.u_gate_hnext",
                                       "g_lane.u_lane.u_gate_hshift"]),
        ("lanes: operands, update, rounding, beats", ["g_lane.u_lane"]),
        ("lane adder tree", ["u_lane_tree"]),
        ("basis store", ["u_basis_store"]),
        ("working store", ["u_work_store"]),
        ("snapshot buffers", ["u_snap_buffer"]),
        ("exponent table", ["u_exponent_table"]),
        ("coefficients", ["u_coefficients"]),
        ("MGS exponents", ["u_mgs_exponent"]),
        ("ports and command pipeline", ["", "u_gate_part", "u_gate_expn"]),
    ],
    # The slices stand in the boundary unit, so that buffers at their pins count with the boundary registers.
    "cpe_top": [
        ("slice boundary registers", ["g_boundary", "snap_valid_q", "snap_beat_q", "snap_data_q", "cmd_valid_q",
                                      "cmd_data_q", "coef_valid_q", "coef_sel_q", "coef_data_q", "coef_exp_q",
                                      "part_valid_q", "part_data_q", "part_exp_q", "expn_valid_q", "expn_data_q",
                                      "u_slice0", "u_slice1", "u_slice2", "u_slice3"]),
        ("SRS ingest", ["u_ingest"]),
        ("sequencer: MGS scheduler and contexts", ["u_sequencer.u_mgs"]),
        ("sequencer: epoch tracker", ["u_sequencer.u_epochs"]),
        ("sequencer: spill queue", ["u_sequencer.u_queue"]),
        ("sequencer: prediction coefficient store", ["u_sequencer.g_p_store"]),
        ("sequencer: schedule and scoreboard", ["u_sequencer"]),
        ("reciprocal square root", ["u_reduce.u_rsqrt"]),
        ("reduction", ["u_reduce"]),
        ("AR unit: complex MACs", ["u_ar.g_mac", "u_ar.accumulator_i", "u_ar.accumulator_q", "u_ar.p_data",
                                   "u_ar.u_stage1_gate", "u_ar.u_stage2_gate", "u_ar.u_accumulate_gate",
                                   "u_ar.u_round_gate"]),
        ("AR unit: history slot pointers", ["u_ar.pointer"]),
        ("AR unit: history and tap store ports", ["u_ar.g_history", "u_ar.u_taps"]),
        ("AR unit: jobs, operands, tap loading", ["u_ar", "c_valid_q", "c_col_q", "c_data_q", "c_user_q",
                                                  "c_group_q"]),
        ("prediction output: prediction buffers", ["u_pred_out.g_region"]),
        ("prediction output: bus, skid and pin registers", ["u_pred_out"]),
        ("core registers", ["u_core_regs"]),
        ("ring crossing", ["u_crossing"]),
        ("ring node", ["u_ring_node"]),
        ("reset synchronizers", ["u_core_reset", "u_ring_reset"]),
        ("other top registers", [""]),
    ],
}

# Rows that no unit pattern gives
CLOCK_TREE = "clock tree"
SCAN = "scan chains and scan enable"
UNATTRIBUTED = "unattributed"
PHYSICAL = "fill and tap"

# The SRAM views mark their clock pin as a signal, so clock pins are also
# known by name. Scan pins are known by name alone.
CLOCK_PINS = {"clk", "CLK"}
SCAN_PINS = {"SE", "SI", "scan_en", "scan_in"}
CLOCK_GATE_PREFIX = "ICG"
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ANTENNACELL", "ENDCAP"}

# LEF sizes are kept in units of 0.1 nm, so every sum is exact.
SCALE = 10000


class InputError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.block = False
        self.physical = False
        self.pins = {}

    def area(self):
        return self.width * self.height


def to_units(text, where):
    value = round(float(text) * SCALE)
    if abs(value - float(text) * SCALE) > 1e-6:
        raise InputError(f"{where}: size {text} is finer than 0.1 nm")
    return value


# LEF

def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            lines = handle.readlines()
        macro = None
        pin = None
        inside = None
        for line_number, line in enumerate(lines, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            where = f"{path}:{line_number}"

            # property definitions also use the word MACRO
            if inside == "PROPERTYDEFINITIONS":
                if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    inside = None
                continue
            if macro is None:
                if words[0] == "PROPERTYDEFINITIONS":
                    inside = "PROPERTYDEFINITIONS"
                elif words[0] == "MACRO":
                    macro = Master(words[1])
                continue

            if inside in ("PORT", "OBS"):
                if words == ["END"]:
                    inside = None
                continue
            if pin is not None:
                if words[0] == "END":
                    pin = None
                elif words[0] == "PORT":
                    inside = "PORT"
                elif words[0] in ("DIRECTION", "USE"):
                    pin[words[0].lower()] = words[1]
                continue

            if words[0] == "END":
                if words[1:2] != [macro.name]:
                    raise InputError(f"{where}: END {' '.join(words[1:])} inside macro {macro.name}")
                if macro.width is None:
                    raise InputError(f"{where}: macro {macro.name} has no SIZE")
                known = masters.get(macro.name)
                if known and (known.width, known.height) != (macro.width, macro.height):
                    raise InputError(f"{where}: macro {macro.name} has another size than in an earlier LEF")
                masters.setdefault(macro.name, macro)
                macro = None
            elif words[0] == "SIZE":
                macro.width = to_units(words[1], where)
                macro.height = to_units(words[3], where)
            elif words[0] == "CLASS":
                macro.block = words[1] in ("BLOCK", "RING", "PAD")
                macro.physical = len(words) > 2 and words[2] in PHYSICAL_CLASSES
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL"}
                macro.pins[words[1]] = pin
            elif words[0] == "OBS":
                inside = "OBS"
        if macro is not None:
            raise InputError(f"{path}: macro {macro.name} has no END")

    # bus pins by base name
    for master in masters.values():
        buses = {}
        for name, bits in master.pins.items():
            if bits["use"] in ("POWER", "GROUND"):
                continue
            match = re.fullmatch(r"(.+)\[(\d+)\]", name)
            base = match.group(1) if match else name
            entry = buses.setdefault(base, {"direction": bits["direction"], "use": bits["use"], "width": 0})
            entry["width"] += 1
            if entry["direction"] != bits["direction"]:
                raise InputError(f"macro {master.name}: bits of pin {base} differ in direction")
        master.buses = buses
    return masters


# Netlist

TOKEN = re.compile(r"""\s*(?:
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<symbol>[()\[\]{},;.:\#])
)""", re.X | re.S)

PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


class Tokens:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.position = 0
        self.kind = None
        self.value = None
        self.start = 0
        self.advance()

    def fail(self, message):
        line = self.text.count("\n", 0, self.start) + 1
        first = self.text.rfind("\n", 0, self.start) + 1
        last = self.text.find("\n", self.start)
        text = self.text[first:last if last >= 0 else len(self.text)]
        raise InputError(f"{self.path}:{line}: {message}\n    {text.strip()[:160]}")

    def advance(self):
        while True:
            match = TOKEN.match(self.text, self.position)
            if match is None or match.end() == self.position:
                rest = self.text[self.position:]
                if rest.strip() == "":
                    self.kind = "end"
                    self.value = None
                    self.start = len(self.text)
                    return
                self.start = self.position + len(rest) - len(rest.lstrip())
                self.fail("can't read this text")
            self.position = match.end()
            kind = match.lastgroup
            if kind == "comment":
                continue
            self.kind = kind
            self.value = match.group(kind)
            self.start = match.start(kind)
            return

    def take(self, kind=None, value=None):
        if (kind and self.kind != kind) or (value and self.value != value):
            self.fail(f"expected {value or kind}, found {self.value or self.kind}")
        taken = self.value
        self.advance()
        return taken

    def peek(self, value):
        return self.kind == "symbol" and self.value == value


def identifier(tokens):
    if tokens.kind == "name":
        return tokens.take()
    if tokens.kind == "escaped":
        name = tokens.take()[1:]
        return name if PLAIN_NAME.fullmatch(name) else "\\" + name
    tokens.fail(f"expected a name, found {tokens.value or tokens.kind}")


def number(tokens):
    text = tokens.take("number")
    if "'" in text:
        tokens.fail("expected a plain number")
    return int(text)


def constant_width(tokens, text):
    size = text.partition("'")[0]
    if not size:
        tokens.fail("a constant without a width can't be counted in bits")
    return int(size)


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.physical = Counter()


def bits_of(tokens, module):
    """Net names of one connection, most significant bit first; None for a constant bit."""
    if tokens.peek("{"):
        tokens.take()
        bits = []
        while True:
            bits.extend(bits_of(tokens, module))
            if tokens.peek("}"):
                tokens.take()
                return bits
            tokens.take("symbol", ",")
    if tokens.kind == "number":
        text = tokens.take()
        return [None] * constant_width(tokens, text)
    name = identifier(tokens)
    if name not in module.ranges:
        tokens.fail(f"net {name} is not declared")
    declared = module.ranges[name]
    if tokens.peek("["):
        tokens.take()
        high = number(tokens)
        low = high
        if tokens.peek(":"):
            tokens.take()
            low = number(tokens)
        tokens.take("symbol", "]")
        if declared is None:
            tokens.fail(f"net {name} is not a vector")
        if not (min(declared) <= min(high, low) and max(high, low) <= max(declared)):
            tokens.fail(f"bits {high}:{low} lie outside {name}[{declared[0]}:{declared[1]}]")
    elif declared is None:
        return [name]
    else:
        high, low = declared
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def declaration(tokens, module, keyword):
    vector = None
    if tokens.peek("["):
        tokens.take()
        high = number(tokens)
        tokens.take("symbol", ":")
        low = number(tokens)
        tokens.take("symbol", "]")
        vector = (high, low)
    while True:
        name = identifier(tokens)
        module.ranges[name] = vector
        if keyword != "wire":
            module.directions[name] = keyword
        if tokens.peek(";"):
            tokens.take()
            return
        tokens.take("symbol", ",")


def instance(tokens, module, master_name, masters):
    master = masters.get(master_name)
    if master is None:
        tokens.fail(f"no LEF gives the size of master {master_name}")
    if tokens.peek("#"):
        tokens.fail("parameters on an instance are not read")
    name = identifier(tokens)
    tokens.take("symbol", "(")
    connections = []
    while not tokens.peek(")"):
        if not tokens.peek("."):
            tokens.fail("connections must be named (.PIN(net))")
        tokens.take()
        pin = identifier(tokens)
        tokens.take("symbol", "(")
        bits = [] if tokens.peek(")") else bits_of(tokens, module)
        tokens.take("symbol", ")")
        if bits:
            bus = master.buses.get(pin)
            if bus is None:
                tokens.fail(f"master {master_name} has no pin {pin}")
            if len(bits) != bus["width"]:
                tokens.fail(f"pin {pin} of {master_name} has {bus['width']} bits, the connection {len(bits)}")
            if bus["direction"] not in ("INPUT", "OUTPUT"):
                tokens.fail(f"pin {pin} of {master_name} has direction {bus['direction']}, which is not read")
            connections.append((pin, bus["direction"] == "OUTPUT", bits))
        if tokens.peek(","):
            tokens.take()
    tokens.take("symbol", ")")
    tokens.take("symbol", ";")
    if master.physical and not connections:
        module.physical[master_name] += 1
    else:
        module.instances.append((master_name, name, connections))


def read_netlist(path, masters):
    tokens = Tokens(path)
    module = None
    word = None
    while tokens.kind != "end":
        if module is None:
            tokens.take("name", "module")
            module = Module(identifier(tokens))
            tokens.take("symbol", "(")
            while not tokens.peek(")"):
                identifier(tokens)
                if tokens.peek(","):
                    tokens.take()
            tokens.take("symbol", ")")
            tokens.take("symbol", ";")
            continue
        if tokens.kind not in ("name", "escaped"):
            tokens.fail(f"expected a statement, found {tokens.value}")
        word = identifier(tokens)
        if word in ("input", "output", "inout", "wire"):
            declaration(tokens, module, word)
        elif word == "endmodule":
            if tokens.kind != "end":
                tokens.fail("the script reads a flat netlist of one module")
            break
        elif word in ("assign", "reg", "supply0", "supply1", "tri", "always", "initial", "module"):
            tokens.fail(f"'{word}' is not read; the script takes cell instances only")
        else:
            instance(tokens, module, word, masters)
    if module is None:
        raise InputError(f"{path}: no module")
    if tokens.kind != "end" or word != "endmodule":
        tokens.fail("the module has no endmodule")
    return module


# Attribution

def path_parts(name):
    """Instance path without array indices or register suffixes: u_a.g_b[3].q[1]$_DFF_P_ -> (u_a, g_b, q)."""
    name = name.lstrip("\\")
    parts = name.split(".")
    parts[-1] = parts[-1].split("$")[0]
    return tuple(re.sub(r"\[[^\]]*\]", "", part) for part in parts)


class Rules:
    def __init__(self, module_name):
        table = UNITS.get(module_name)
        self.rules = []
        self.order = []
        if table is None:
            print(f"note: no unit table for {module_name}; units follow the first level of the instance paths",
                  file=sys.stderr)
        else:
            for unit, patterns in table:
                self.order.append(unit)
                for pattern in patterns:
                    self.rules.append((tuple(pattern.split(".")) if pattern else (), unit))

    def unit(self, name):
        parts = path_parts(name)
        for prefix, unit in self.rules:
            if parts[:len(prefix)] == prefix if prefix else len(parts) == 1:
                return unit
        unit = parts[0] if len(parts) > 1 else "own registers"
        if unit not in self.order:
            self.order.append(unit)
        return unit


class Table:
    def __init__(self):
        self.cells = Counter()
        self.registers = Counter()
        self.gates = Counter()
        self.area = Counter()
        self.macros = Counter()
        self.macro_area = {}
        self.instances = 0
        self.contested = [0, 0]
        self.contested_groups = [0, 0]
        self.ties = [0, 0]
        self.backward = [0, 0]

    def add(self, unit, area, kind=None):
        self.cells[unit] += 1
        self.area[unit] += area
        if kind == "register":
            self.registers[unit] += 1
        elif kind == "gate":
            self.gates[unit] += 1


def attribute(module, masters):
    rules = Rules(module.name)
    table = Table()
    specials = [CLOCK_TREE, SCAN]
    classes = {}

    def class_id(unit):
        if unit not in classes:
            classes[unit] = len(classes)
        return classes[unit]

    for unit in rules.order:
        class_id(unit)
    clock_class = class_id(CLOCK_TREE)
    scan_class = class_id(SCAN)

    # instances and nets
    count = len(module.instances)
    kinds = [None] * count
    fixed_class = [None] * count
    drivers = {}
    loads = defaultdict(list)
    for index, (master_name, name, connections) in enumerate(module.instances):
        master = masters[master_name]
        has_clock = any(bus["use"] == "CLOCK" for bus in master.buses.values())
        if master.block:
            kinds[index] = "macro"
        elif master.physical:
            kinds[index] = "physical"
        elif has_clock:
            kinds[index] = "gate" if master_name.startswith(CLOCK_GATE_PREFIX) else "register"
        else:
            kinds[index] = "logic"
        if kinds[index] in ("macro", "gate", "register"):
            fixed_class[index] = class_id(rules.unit(name))
        for pin, output, bits in connections:
            bus = master.buses[pin]
            if bus["use"] == "CLOCK" or pin in CLOCK_PINS:
                role = clock_class
            elif pin in SCAN_PINS:
                role = scan_class
            else:
                role = None
            for bit in bits:
                if bit is None:
                    continue
                if output:
                    if bit in drivers:
                        raise InputError(f"net {bit} has two drivers, {module.instances[drivers[bit]][1]} and {name}")
                    if module.directions.get(bit.split("[")[0]) == "input" or module.directions.get(bit) == "input":
                        raise InputError(f"input port {bit} is driven by {name}")
                    drivers[bit] = index
                else:
                    loads[bit].append((index, role))

    # Forward, from the registers back: a cell takes the unit that most of its
    # load pins belong to, and a tie goes to the unit listed first.
    decided = [None] * count
    masks = [0] * count
    pending = [0] * count
    for bit, pins in loads.items():
        driver = drivers.get(bit)
        if driver is not None and kinds[driver] == "logic":
            pending[driver] += sum(1 for load, _ in pins if kinds[load] == "logic")
    ready = deque(index for index in range(count) if kinds[index] == "logic" and pending[index] == 0)
    outputs = defaultdict(list)
    for bit, driver in drivers.items():
        outputs[driver].append(bit)
    rank = {class_id(unit): position for position, unit in enumerate(rules.order + specials)}
    group_of = {number: unit.partition(": ")[0] for unit, number in classes.items()}

    finished = 0
    while ready:
        index = ready.popleft()
        finished += 1
        votes = Counter()
        mask = 0
        for bit in outputs[index]:
            for load, role in loads.get(bit, ()):
                if kinds[load] == "logic":
                    if decided[load] is not None:
                        votes[decided[load]] += 1
                    mask |= masks[load]
                elif kinds[load] != "physical":
                    vote = role if role is not None else fixed_class[load]
                    votes[vote] += 1
                    mask |= 1 << vote
        masks[index] = mask
        if votes:
            best = max(votes.values())
            leaders = sorted((rank[vote], vote) for vote, tally in votes.items() if tally == best)
            decided[index] = leaders[0][1]
            if len(leaders) > 1:
                table.ties[0] += 1
                table.ties[1] += masters[module.instances[index][0]].area()
        if mask & (mask - 1):
            area = masters[module.instances[index][0]].area()
            table.contested[0] += 1
            table.contested[1] += area
            if len({group_of[bit] for bit in range(mask.bit_length()) if mask >> bit & 1}) > 1:
                table.contested_groups[0] += 1
                table.contested_groups[1] += area
        for pin, output, bits in module.instances[index][2]:
            if output:
                continue
            for bit in bits:
                driver = drivers.get(bit)
                if bit is not None and driver is not None and kinds[driver] == "logic":
                    pending[driver] -= 1
                    if pending[driver] == 0:
                        ready.append(driver)
    logic_count = sum(1 for kind in kinds if kind == "logic")
    if finished != logic_count:
        stuck = [module.instances[index][1] for index in range(count) if kinds[index] == "logic" and pending[index]]
        raise InputError(f"combinational loop through {len(stuck)} cells, such as {', '.join(stuck[:3])}")

    # backward: a cell that feeds no register or macro goes with what drives it
    undecided = [index for index in range(count) if kinds[index] == "logic" and decided[index] is None]
    changed = True
    while undecided and changed:
        changed = False
        left = []
        for index in undecided:
            votes = Counter()
            for pin, output, bits in module.instances[index][2]:
                if output:
                    continue
                for bit in bits:
                    driver = drivers.get(bit) if bit is not None else None
                    if driver is None:
                        continue
                    vote = fixed_class[driver] if kinds[driver] != "logic" else decided[driver]
                    if vote is not None:
                        votes[vote] += 1
            if votes:
                best = max(votes.values())
                decided[index] = min((rank[vote], vote) for vote, tally in votes.items() if tally == best)[1]
                table.backward[0] += 1
                table.backward[1] += masters[module.instances[index][0]].area()
                changed = True
            else:
                left.append(index)
        undecided = left

    # tally
    names = {class_id_value: unit for unit, class_id_value in classes.items()}
    for index, (master_name, name, _) in enumerate(module.instances):
        master = masters[master_name]
        kind = kinds[index]
        table.instances += 1
        if kind == "macro":
            table.macros[(names[fixed_class[index]], master_name)] += 1
            table.macro_area[master_name] = master.area()
        elif kind == "physical":
            table.add(PHYSICAL, master.area())
        elif kind in ("gate", "register"):
            table.add(names[fixed_class[index]], master.area(), kind)
        elif decided[index] is None:
            table.add(UNATTRIBUTED, master.area())
        else:
            table.add(names[decided[index]], master.area())
    for master_name, number_of in module.physical.items():
        table.instances += number_of
        table.cells[PHYSICAL] += number_of
        table.area[PHYSICAL] += number_of * masters[master_name].area()
    table.order = rules.order + specials + [UNATTRIBUTED, PHYSICAL]
    return table


# Checks against the flow's own counts

def check_cell_counts(path, table, label):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
    if "cells" not in figures or "cell_area" not in figures:
        raise InputError(f"{path}: no cells or cell_area line")
    cells = sum(table.cells.values())
    area = sum(table.area.values()) / SCALE ** 2
    expected_area = float(figures["cell_area"])
    problems = []
    if cells != int(figures["cells"]):
        problems.append(f"{label}: {cells} standard cells against {figures['cells']} in {path}")
    if abs(area - expected_area) > 0.05 + 1e-9:
        problems.append(f"{label}: {area:.3f} um2 of standard cells against {expected_area} in {path}")
    return problems, f"{label}: {cells} cells and {area:.1f} um2, as {path} gives"


def check_def(path, table, label):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                expected = int(words[1])
                break
        else:
            raise InputError(f"{path}: no COMPONENTS line")
    problems = []
    if table.instances != expected:
        problems.append(f"{label}: {table.instances} instances against {expected} components in {path}")
    return problems, f"{label}: {table.instances} instances, as the {expected} components of {path}"


# Report

def um2(value):
    return value / SCALE ** 2


def report(labels, tables, module_name, notes):
    units = []
    for table in tables:
        for unit in table.order:
            if unit not in units and any(t.cells[unit] for t in tables):
                units.append(unit)
    groups = []
    for unit in units:
        group = unit.partition(": ")[0]
        if not groups or groups[-1][0] != group:
            groups.append((group, []))
        groups[-1][1].append(unit)

    logic_area = [sum(area for unit, area in t.area.items() if unit != PHYSICAL) for t in tables]
    width = max(len(unit) for unit in units + ["standard cells without fill and tap"]) + 2
    head = f"{'':{width}}" + "".join(f"{label:>44}" for label in labels)
    columns = f"{'unit':{width}}" + "".join(f"{'cells':>10}{'regs':>8}{'gates':>6}{'area um2':>12}{'share':>8}"
                                            for _ in labels)
    lines = [f"{module_name}: standard cells and area by unit", "", head, columns, "-" * len(columns)]

    def row(title, selected):
        text = f"{title:{width}}"
        for index, table in enumerate(tables):
            cells = sum(table.cells[unit] for unit in selected)
            registers = sum(table.registers[unit] for unit in selected)
            gates = sum(table.gates[unit] for unit in selected)
            area = sum(table.area[unit] for unit in selected)
            share = "" if PHYSICAL in selected else f"{100.0 * area / logic_area[index]:7.1f}%"
            text += f"{cells:>10}{registers:>8}{gates:>6}{um2(area):>12.1f}{share:>8}"
        return text

    for group, members in groups:
        if len(members) == 1 and members[0] == group:
            lines.append(row(group, members))
            continue
        lines.append(row(group, members))
        for unit in members:
            lines.append(row("  " + unit.partition(": ")[2], [unit]))
    lines.append("-" * len(columns))
    lines.append(row("standard cells without fill and tap", [unit for unit in units if unit != PHYSICAL]))
    lines.append(row("standard cells", units))

    keys = sorted({key for table in tables for key in table.macros}, key=lambda key: (key[1], key[0]))
    if keys:
        lines += ["", "Macros, outside the figures above", ""]
        lines.append(f"{'master':20}{'unit of the logic at its pins':{width}}"
                     + "".join(f"{label:>14}{'um2':>12}" for label in labels))
    for unit, master_name in keys:
        text = f"{master_name:20}{unit:{width}}"
        for table in tables:
            number_of = table.macros[(unit, master_name)]
            area = number_of * table.macro_area.get(master_name, 0)
            text += f"{number_of:>14}{um2(area):>12.1f}"
        lines.append(text)

    lines += ["", "Attribution", ""]
    for label, table in zip(labels, tables):
        total_cells = sum(count for unit, count in table.cells.items() if unit != PHYSICAL)
        total_area = sum(area for unit, area in table.area.items() if unit != PHYSICAL)
        for title, (cells, area) in (("fan-out reaches several rows", table.contested),
                                     ("fan-out reaches several units (a unit's parts counted as one)",
                                      table.contested_groups),
                                     ("tied vote, taken by table order", table.ties),
                                     ("feeds no register, taken from its drivers", table.backward)):
            lines.append(f"{label}: {title}: {cells} cells ({100.0 * cells / max(1, total_cells):.1f}%), "
                         f"{um2(area):.1f} um2 ({100.0 * area / max(1, total_area):.1f}%)")
    lines += [""] + notes
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", metavar="NETLIST", help="flat gate-level Verilog, one column each")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the masters' sizes (repeat)")
    parser.add_argument("--out", required=True, help="table to write")
    parser.add_argument("--cell-counts", action="append", default=[], metavar="NETLIST=FILE",
                        help="the synthesis cell counts that a netlist's totals must equal")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="NETLIST=FILE",
                        help="the DEF whose components a netlist's instances must equal")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        labels = []
        tables = []
        module_name = None
        for path in arguments.netlists:
            module = read_netlist(path, masters)
            if module_name not in (None, module.name):
                raise InputError(f"{path} holds {module.name}, not {module_name}")
            module_name = module.name
            labels.append(path.rsplit("/", 1)[-1])
            tables.append(attribute(module, masters))

        problems = []
        notes = []
        for option, check in ((arguments.cell_counts, check_cell_counts), (arguments.defs, check_def)):
            for pair in option:
                netlist, _, report_path = pair.partition("=")
                if netlist not in arguments.netlists or not report_path:
                    raise InputError(f"{pair}: give a netlist of the command line and a file")
                index = arguments.netlists.index(netlist)
                found, note = check(report_path, tables[index], labels[index])
                problems += found
                notes.append(("MISMATCH " + "; ".join(found)) if found else note)
    except (InputError, OSError) as error:
        print(f"unit_area: {error}", file=sys.stderr)
        return 1

    with open(arguments.out, "w") as handle:
        handle.write(report(labels, tables, module_name, notes))
    for problem in problems:
        print(f"unit_area: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
