#!/usr/bin/env python3
"""Instances that ECO rounds touched, against the base layout"""
import argparse
import re
import sys

VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def components(path):
    """Name to (master, status, x, y, orientation) for every component but fillers"""
    found = {}
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                break
        else:
            sys.exit(f"{path}: no COMPONENTS section")
        entry = ""
        for line in def_file:
            if line.startswith("END COMPONENTS"):
                break
            entry += " " + line.strip()
            if not entry.rstrip().endswith(";"):
                continue
            tokens = entry.split()
            entry = ""
            name, master = tokens[1], tokens[2]
            if master.startswith("FILLER"):
                continue
            place = (None, None, None, None)
            for status in ("PLACED", "FIXED", "COVER"):
                if status in tokens:
                    at = tokens.index(status)
                    place = (status, int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
            found[name] = (master, *place)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF after the ECO rounds")
    parser.add_argument("--limit", type=float, default=4.0, help="most touched instances, percent of the base's")
    parser.add_argument("--list", help="file that gets every touched instance and how")
    args = parser.parse_args()

    # An instance counts once, however many kinds apply. Fillers are laid
    # again by every round and are left out of both layouts.
    base = components(args.base)
    eco = components(args.eco)
    kinds = {"added": [], "removed": [], "resized": [], "vt_swapped": [], "moved": []}
    for name in eco.keys() - base.keys():
        kinds["added"].append(name)
    for name in base.keys() - eco.keys():
        kinds["removed"].append(name)
    for name in base.keys() & eco.keys():
        old, new = base[name], eco[name]
        if old[0] != new[0]:
            same_cell = VT_SUFFIX.sub("", old[0]) == VT_SUFFIX.sub("", new[0])
            kinds["vt_swapped" if same_cell else "resized"].append(name)
        if old[2:] != new[2:]:
            kinds["moved"].append(name)

    touched = set().union(*kinds.values())
    share = 100.0 * len(touched) / len(base)
    print(f"base {args.base}: {len(base)} instances, fillers left out")
    print(f"eco  {args.eco}: {len(eco)} instances")
    print(f"{'kind':<11} {'instances':>9}")
    for kind, names in kinds.items():
        print(f"{kind:<11} {len(names):>9}")
    verdict = "ok" if share <= args.limit else "MISS"
    print(f"{verdict:<4} touched {len(touched)} instances, {share:.2f}% of the base (at most {args.limit:.1f}%)")

    if args.list:
        with open(args.list, "w") as listing:
            for name in sorted(touched):
                how = [kind for kind, names in kinds.items() if name in names]
                before = base.get(name, ("-",))[0]
                after = eco.get(name, ("-",))[0]
                listing.write(f"{name} {','.join(how)} {before} {after}\n")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
