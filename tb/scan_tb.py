#!/usr/bin/env python3
"""Cell models and chain table for the scan shift testbench (tb/scan_tb.sv)."""

import argparse
import glob
import os
import re
import sys

VTS = ("R", "L", "SL")


# Cell models

def read_kit(kit_dir):
    files = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_*.v")))
    files.append(os.path.join(kit_dir, "empty.v"))
    if len(files) < 2 or not all(os.path.isfile(path) for path in files):
        sys.exit(f"scan_tb: no ASAP7 cell models in {kit_dir}")
    return [(path, open(path).read()) for path in files]


def write_models(kit_dir, out):
    # The platform ships RVT models only; the LVT and SLVT cells differ in name alone.
    with open(out, "w") as stream:
        for path, text in read_kit(kit_dir):
            for vt in VTS:
                stream.write(f"// {os.path.basename(path)}, {vt}\n")
                stream.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
                stream.write("\n")
    print(f"scan_tb: models for {', '.join(VTS)} in {out}")


# Cell functions from the models

GATES = {
    "buf": lambda values: values[0],
    "not": lambda values: None if values[0] is None else 1 - values[0],
    "and": lambda values: 0 if 0 in values else (None if None in values else 1),
    "or": lambda values: 1 if 1 in values else (None if None in values else 0),
}
GATES["nand"] = lambda values: GATES["not"]([GATES["and"](values)])
GATES["nor"] = lambda values: GATES["not"]([GATES["or"](values)])


def model_functions(models):
    """Buffers, inverters and scan flops, with the polarity of SI to the output."""
    kinds = {}
    module_text = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", re.S | re.M)
    gate_line = re.compile(r"^\s*(\w+)\s*\(([^)]*)\);", re.M)
    text = open(models).read()
    for match in module_text.finditer(text):
        name, ports, body = match.group(1), match.group(2), match.group(3)
        ports = [port.strip() for port in ports.split(",")]
        function = body.split("// Function", 1)[-1].split("// Timing", 1)[0]
        gates = [(kind, [net.strip() for net in nets.split(",")])
                 for kind, nets in gate_line.findall(function)]
        if ports == ["Y", "A"] and len(gates) == 1 and gates[0][1] == ["Y", "A"]:
            if gates[0][0] == "buf":
                kinds[name] = ("wire", 0)
            elif gates[0][0] == "not":
                kinds[name] = ("wire", 1)
        elif "SI" in ports and "SE" in ports:
            output = "QN" if "QN" in ports else "Q"
            polarity = scan_polarity(gates, output)
            if polarity is None:
                sys.exit(f"scan_tb: can't tell what {name} shifts from SI")
            kinds[name] = ("flop", polarity, output)
    return kinds


def scan_polarity(gates, output):
    """Evaluates a flop's function with SE high: 0 if the output follows SI, 1 if it inverts."""
    seen = set()
    for scan_in in (0, 1):
        for data in (0, 1):
            values = {"delayed_SE": 1, "delayed_SI": scan_in, "delayed_D": data}
            for _ in range(len(gates)):
                for kind, nets in gates:
                    if kind in GATES:
                        values[nets[0]] = GATES[kind]([values.get(net) for net in nets[1:]])
                    elif kind.startswith("altos_dff") and not kind.endswith("_err"):
                        # state element: the stored value is its data input (q, v, clk, d, ...)
                        values[nets[0]] = values.get(nets[3])
            result = values.get(output)
            if result is None:
                return None
            seen.add(result ^ scan_in)
    return seen.pop() if len(seen) == 1 else None


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\].,;:#=]|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def parse_netlist(path):
    tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S))
    tokens = [token.rstrip() if token.startswith("\\") else token for token in tokens]
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            context = " ".join(tokens[max(0, position - 5):position + 5])
            sys.exit(f"scan_tb: {path}: expected '{value}' near: {context}")
        position += 1

    def expression(module):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            found = []
            while True:
                found += expression(module)
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return found
        if token == ")":
            return []
        position += 1
        if "'" in token:
            width, value = token.split("'")
            return [f"const:{value[1:]}"] * int(width)
        if tokens[position] == "[":
            index = tokens[position + 1]
            if tokens[position + 2] != "]":
                sys.exit(f"scan_tb: {path}: part selects are not read ({token}[{index}...)")
            position += 3
            return [f"{token}[{index}]"]
        return module.bits(token)

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            head = tokens[position]
            if head in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = tokens[position]
                    position += 1
                    if width:
                        module.widths[name] = width
                    if head != "wire":
                        module.ports[name] = head
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif head == "assign":
                sys.exit(f"scan_tb: {path}: assign statements are not read")
            else:
                master, name = tokens[position], tokens[position + 1]
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    pins[pin] = expression(module)
                    expect(")")
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                module.instances.append((master, name, pins))
        position += 1
    return modules


# Chain trace

class Chains:
    def __init__(self, module, kinds, blocks):
        self.module = module
        self.kinds = kinds
        self.blocks = blocks
        self.loads = {}
        self.driven = {}
        for master, name, pins in module.instances:
            for pin, nets in pins.items():
                if master in blocks:
                    for offset, net in enumerate(nets):
                        self.loads.setdefault(net, []).append((master, name, pin, len(nets) - 1 - offset))
                        self.driven[(name, pin, len(nets) - 1 - offset)] = net
                elif nets:
                    self.loads.setdefault(nets[0], []).append((master, name, pin, None))
                    self.driven[(name, pin, None)] = nets[0]
        self.kind_of = {name: kinds.get(master) for master, name, pins in module.instances}
        self.driver_of = {}
        self.input_of = {}
        for master, name, pins in module.instances:
            if self.kind_of[name] and self.kind_of[name][0] == "wire":
                self.driver_of[pins["Y"][0]] = name
                self.input_of[name] = pins["A"][0]

    def next_stops(self, net, chain):
        """Scan pins that a net reaches through buffers and inverters, with the inversions on the way."""
        stops = []
        pending = [(net, 0)]
        while pending:
            net, inverted = pending.pop()
            if net == f"scan_out[{chain}]":
                stops.append(("out", None, inverted))
            elif net.startswith("scan_out["):
                stops.append(("other", net, inverted))
            for master, name, pin, bit in self.loads.get(net, []):
                kind = self.kind_of.get(name)
                if master in self.blocks and pin == "scan_in":
                    stops.append(("block", (master, name, bit), inverted))
                elif kind and kind[0] == "wire" and pin == "A":
                    pending.append((self.driven[(name, "Y", None)], inverted ^ kind[1]))
                elif kind and kind[0] == "flop" and pin == "SI":
                    stops.append(("flop", name, inverted))
        return stops

    def port_driver(self, net):
        """The scan_in port that drives a net through buffers alone, if any."""
        for _ in range(64):
            if net.startswith("scan_in["):
                return net
            driver = self.driver_of.get(net)
            if driver is None or self.kind_of[driver] != ("wire", 0):
                return None
            net = self.input_of[driver]
        return None

    def trace(self, chain):
        """Follows one chain from scan_in to scan_out: flops, inversions, inverters, problem."""
        net = f"scan_in[{chain}]"
        flops = 0
        inversions = 0
        inverters = 0
        visited = set()
        while True:
            stops = self.next_stops(net, chain)
            if len(stops) != 1:
                where = ", ".join(f"{kind} {what}" for kind, what, _ in stops) or "nothing"
                return flops, inversions, inverters, f"after {flops} flops, net {net} reaches {where}"
            kind, what, inverted = stops[0]
            inversions += inverted
            inverters += inverted
            if kind == "out":
                return flops, inversions, inverters, None
            if kind == "other":
                return flops, inversions, inverters, f"after {flops} flops, reaches {what}"
            if what in visited:
                return flops, inversions, inverters, f"after {flops} flops, comes back to {what}"
            visited.add(what)
            if kind == "flop":
                flop_kind = self.kind_of[what]
                flops += 1
                inversions += flop_kind[1]
                net = self.driven.get((what, flop_kind[2], None))
            else:
                master, name, bit = what
                block_flops, block_inversions, block_inverters, problem = self.blocks[master][bit]
                if problem:
                    return flops, inversions, inverters, f"inside {name}: {problem}"
                flops += block_flops
                inversions += block_inversions
                inverters += block_inverters
                net = self.driven.get((name, "scan_out", bit))
            if net is None:
                return flops, inversions, inverters, f"after {flops} flops, {what} has no scan output"


def read_chain_list(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or not words[1].isdigit() or not words[2].isdigit():
            sys.exit(f"scan_tb: {path}: unreadable line: {line.rstrip()}")
        chains.append((words[0], int(words[1]), int(words[2])))
    if not chains:
        sys.exit(f"scan_tb: {path} lists no chain")
    return chains


def write_table(args):
    kinds = model_functions(args.models)
    if not any(kind[0] == "flop" for kind in kinds.values()):
        sys.exit("scan_tb: the models hold no scan flop")

    blocks = {}
    block_lists = {}
    for entry in args.block or []:
        name, netlist, chain_list = entry.split(",")
        block = parse_netlist(netlist)[name]
        tracer = Chains(block, kinds, {})
        block_lists[name] = read_chain_list(chain_list)
        blocks[name] = {}
        for _, chain, _ in block_lists[name]:
            blocks[name][chain] = tracer.trace(chain)

    modules = parse_netlist(args.netlist)
    if args.level not in modules:
        sys.exit(f"scan_tb: {args.netlist} holds no module {args.level}")
    module = modules[args.level]
    tracer = Chains(module, kinds, blocks)

    # Chains of the level, then those that run inside blocks and are reached
    # from the level's own scan ports
    expected = read_chain_list(args.chains)
    own = {chain for _, chain, _ in expected}
    through = []
    for master, name, pins in module.instances:
        if master not in blocks:
            continue
        for offset, net in enumerate(pins.get("scan_in", [])):
            bit = len(pins["scan_in"]) - 1 - offset
            driver = tracer.port_driver(net)
            if driver is None:
                print(f"scan_tb: {name}.scan_in[{bit}] is not reached from a scan_in port")
                continue
            chain = int(driver[len("scan_in["):-1])
            if chain in own:
                continue
            for clock, block_chain, length in block_lists[master]:
                if block_chain == bit:
                    expected.append((clock, chain, length))
                    through.append((chain, name, bit))
    for chain, name, bit in sorted(through):
        print(f"scan_tb: chain {chain} runs through {name} chain {bit}")
    expected.sort(key=lambda entry: entry[1])

    failed = 0
    with open(args.out, "w") as table:
        for clock, chain, length in expected:
            flops, inversions, inverters, problem = tracer.trace(chain)
            if problem is None and flops != length:
                problem = f"{flops} flops, {length} listed"
            status = "ok" if problem is None else f"FAIL {problem}"
            failed += problem is not None
            polarity = "inverted" if inversions % 2 else "direct"
            print(f"scan_tb: chain {chain:2} {clock:8} length {length:5} traced {flops:5} "
                  f"inverters {inverters} {polarity:8} {status}")
            table.write(f"{chain} {0 if clock == 'clk' else 1} {length} {inversions % 2}\n")
    print(f"scan_tb: {len(expected)} chains traced, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models", help="kit cell models for every threshold voltage")
    models.add_argument("--kit", required=True)
    models.add_argument("--out", required=True)
    table = commands.add_parser("table", help="trace the chains of a netlist and write the bench's table")
    table.add_argument("--level", required=True)
    table.add_argument("--netlist", required=True)
    table.add_argument("--chains", required=True)
    table.add_argument("--models", required=True)
    table.add_argument("--block", action="append", help="NAME,NETLIST,CHAINS of a hardened block")
    table.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "models":
        write_models(args.kit, args.out)
        return 0
    return write_table(args)


if __name__ == "__main__":
    sys.exit(main())
