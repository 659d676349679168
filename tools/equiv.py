#!/usr/bin/env python3
"""Inputs and summary of the equivalence check of one level."""

import argparse
import json
import os
import re
import sys
from collections import deque


def fail(message):
    print(f"equiv: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def write(path, text):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path + ".new", "w") as handle:
        handle.write(text)
    os.replace(path + ".new", path)


def strip_ports(args):
    """Copy of the netlist whose named outputs are plain wires."""
    text = read(args.netlist)
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not header or header.group(1) != args.top:
        fail(f"{args.netlist} does not start with module {args.top}")
    ports = [name.strip() for name in header.group(2).split(",")]
    body = text[header.end():]
    for port in args.ports:
        if port not in ports:
            fail(f"{args.netlist} has no port {port}")
        ports.remove(port)
        if re.search(rf"^\s*wire(\s+\[\d+:\d+\])?\s+{re.escape(port)}\s*;", body, re.M):
            fail(f"{args.netlist} declares {port} twice")
        body, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)}\s*;",
                              rf"\1wire\2 {port};", body, count=1, flags=re.M)
        if count != 1:
            fail(f"{args.netlist} declares no output {port}")
    head = f"module {args.top} ({', '.join(ports)});"
    write(args.output, text[:header.start()] + head + body)


OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
BOXES = re.compile(r"(fakeram|cpe_slice)")
AND2 = re.compile(r"AND2x(2|4|6)_ASAP7_75t_(L|R|SL)$")


def compare_cone_gates(text):
    """AND2 gates that reach a port or box pin, nearest first, through registers too."""
    driver, cells, starts = {}, {}, []
    for match in re.finditer(r"^ (\w+) (\S+)\s+\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        pins = [(pin, [net.strip() for net in re.split(r"[{},]", nets) if net.strip()])
                for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", body)]
        cells[name] = (cell, pins)
        for pin, nets in pins:
            if pin in OUTPUT_PINS:
                for net in nets:
                    driver[net] = name
            elif BOXES.match(cell):
                starts += nets
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", text, re.M):
        high, low, port = match.groups()
        if high is None:
            starts.insert(0, port)
        else:
            starts[:0] = [f"{port}[{bit}]" for bit in range(int(low), int(high) + 1)]

    gates, seen, queue = [], set(), deque(starts)
    while queue:
        name = driver.get(queue.popleft())
        if name is None or name in seen:
            continue
        seen.add(name)
        cell, pins = cells[name]
        if BOXES.match(cell):
            continue
        if AND2.match(cell):
            gates.append(name)
        queue.extend(net for pin, nets in pins if pin not in OUTPUT_PINS for net in nets)
    return gates


def plant_fault(args):
    """Copy of the netlist with one AND2 made an OR2, which the check must find."""
    text = read(args.netlist)
    # The AND2 nearest a compare point is taken. One picked from the middle of
    # the netlist was redundant in the slice, and at the top another kept the
    # search past its budget.
    gates = compare_cone_gates(text)
    if not gates:
        fail(f"{args.netlist} has no AND2 before a port or box pin")
    match = re.search(rf"^ (AND2x\d_ASAP7_75t_\w+) {re.escape(gates[0])}\s", text, re.M)
    start = match.start(1)
    text = text[:start] + "OR2" + text[start + len("AND2"):]
    write(args.output, text)
    print(f"equiv: {gates[0]} is now {match.group(1).replace('AND2', 'OR2')} in {args.output}")


def quoted_list(paths):
    return "[" + ", ".join(f"'{path}'" for path in paths) + "]"


def fill_job(args):
    """Job file from a template, with real paths for the libraries and hints."""
    text = read(args.template)
    paths = {}
    for key, given in (("LIBERTY", args.liberty), ("HINTS", args.hints)):
        real = [os.path.realpath(path) for path in given]
        for path in real:
            if not os.path.exists(path):
                fail(f"{path} is missing")
        paths[key] = quoted_list(real)
    for key, value in paths.items():
        text = text.replace(f"@{key}@", value)
    left = re.findall(r"@\w+@", text)
    if left:
        fail(f"{args.template} leaves {', '.join(left)} unset")
    write(args.output, text)


def summary(args):
    """One line from the report; fails unless it says EQUIVALENT with exit 0."""
    try:
        report = json.loads(read(args.report))
        verdict = report["verdict"]
        code = report["exit_code"]
        used = report["resources"]
        line = (f"{args.level:10s} {verdict} (exit {code}) in {used['wall_s']:.0f} s, "
                f"{used['peak_rss_mb'] / 1024:.1f} GB")
    except (KeyError, TypeError, ValueError) as error:
        fail(f"{args.report} cannot be read ({error})")
    if args.netlist:
        line += f", {args.netlist}"
    print(line)
    if verdict != "EQUIVALENT" or code != 0:
        why = report.get("why") or ""
        if why:
            print(f"{'':10s} {why}")
        sys.exit(1)
    for assumption in report.get("assumes", []):
        print(f"{'':10s} assumes {assumption}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("strip", help=strip_ports.__doc__)
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--top", required=True)
    command.add_argument("--port", dest="ports", action="append", default=[])
    command.set_defaults(run=strip_ports)

    command = commands.add_parser("fault", help=plant_fault.__doc__)
    command.add_argument("netlist")
    command.add_argument("output")
    command.set_defaults(run=plant_fault)

    command = commands.add_parser("job", help=fill_job.__doc__)
    command.add_argument("template")
    command.add_argument("output")
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--hints", nargs="+", required=True)
    command.set_defaults(run=fill_job)

    command = commands.add_parser("summary", help=summary.__doc__)
    command.add_argument("level")
    command.add_argument("report")
    command.add_argument("--netlist")
    command.set_defaults(run=summary)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
