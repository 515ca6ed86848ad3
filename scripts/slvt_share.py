#!/usr/bin/env python3
"""Share of SLVT cells in the placed or routed layout of a level."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

LIMIT_PERCENT = 28.0
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_", re.I)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


class CheckError(Exception):
    pass


def masters_from_def(path):
    masters = []
    expected = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"^\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    expected = int(match.group(1))
                    inside = True
                continue
            if re.match(r"^\s*END\s+COMPONENTS", line):
                break
            match = COMPONENT.match(line)
            if match:
                masters.append(match.group(2))
        else:
            if expected is None:
                raise CheckError(f"{path} has no COMPONENTS section")
            raise CheckError(f"{path} ends inside COMPONENTS")
    if len(masters) != expected:
        raise CheckError(f"{path}: {len(masters)} components read, the section declares {expected}")
    return masters


def masters_from_netlist(path, level):
    modules = netlist.read(path)
    if level not in modules:
        raise CheckError(f"{path} holds no module {level}")
    return [cell for cell, name, pins in modules[level].instances]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--netlist")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT)
    args = parser.parse_args()
    name = f"slvt-share {args.level}"
    path = args.def_file or args.netlist

    try:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CheckError(f"missing layout {path}")
        if args.def_file:
            masters = masters_from_def(path)
        else:
            masters = masters_from_netlist(path, args.level)
    except (CheckError, netlist.NetlistError, OSError) as error:
        print(f"{name}: FAIL (cannot run: {error})")
        return 1

    counts = {"SL": 0, "L": 0, "R": 0}
    physical = 0
    macros = {}
    for master in masters:
        if PHYSICAL.match(master):
            physical += 1
            continue
        match = KIT_CELL.match(master)
        if match:
            counts[match.group(1)] += 1
        else:
            macros[master] = macros.get(master, 0) + 1
    total = sum(counts.values())
    if total == 0:
        print(f"{name}: FAIL (cannot run: no standard cells in {path})")
        return 1

    share = 100.0 * counts["SL"] / total
    print(f"{name}: {path}")
    print(f"{'flavor':<8} {'cells':>8} {'share':>7}")
    for flavor, label in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")):
        print(f"{label:<8} {counts[flavor]:>8} {100.0 * counts[flavor] / total:>6.1f}%")
    print(f"{'total':<8} {total:>8}")
    print(f"left out: {physical} fill, tap and decap cells, "
          f"{sum(macros.values())} macros ({', '.join(f'{count} {master}' for master, count in sorted(macros.items())) or 'none'})")
    if share > args.limit:
        print(f"{name}: FAIL (SLVT {share:.1f}% of {total} cells, above {args.limit:g}%)")
        return 1
    print(f"{name}: PASS (SLVT {share:.1f}% of {total} cells, limit {args.limit:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
