#!/usr/bin/env python3
"""Clock-path slew of the final layout of a level, at each corner and mode."""

import argparse
import glob
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

SIGNOFF_TYPICAL_PS = 60.0
MODES = ("func", "shift")


class CheckError(Exception):
    pass


def sdc_limits(folder):
    """Values of set_max_transition -clock_path in each SDC, in the SDC's unit (ps)."""
    limits = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.sdc"))):
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        for line in text.splitlines():
            line = line.split("#", 1)[0]
            if "set_max_transition" not in line or "-clock_path" not in line:
                continue
            words = line.split()
            values = [word for word in words[1:] if re.match(r"^[0-9.]+$", word)]
            if not values:
                raise CheckError(f"{path}: no value in '{line.strip()}'")
            limits.setdefault(path, []).append(float(values[0]))
    return limits


def session(args, script, mode, corner, limit):
    work = os.path.join(args.work, f"{mode}_{corner}")
    os.makedirs(work, exist_ok=True)
    result = os.path.join(work, "result.txt")
    if os.path.exists(result):
        os.remove(result)
    log = os.path.join(work, "openroad.log")
    environment = dict(os.environ, LEVEL=args.level, NETLIST=os.path.abspath(args.netlist),
                       SPEF=os.path.abspath(args.spef), SDC=os.path.abspath(os.path.join(args.sdc_dir, f"{args.level}_{mode}.sdc")),
                       CORNER=corner, LIMIT_PS=str(limit), RESULT=os.path.abspath(result),
                       SLICE_VIEWS=os.path.abspath(args.slice_views))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script]
    with open(log, "w") as handle:
        try:
            finished = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                      timeout=args.timeout, cwd=os.path.dirname(os.path.dirname(script)))
        except subprocess.TimeoutExpired:
            return mode, corner, None, f"timed out after {args.timeout} s (log {log})"
    if finished.returncode != 0:
        return mode, corner, None, f"openroad exit {finished.returncode} (log {log})"
    if not os.path.isfile(result):
        return mode, corner, None, f"no result (log {log})"
    with open(result) as handle:
        lines = handle.read().splitlines()
    match = re.match(r"^pins (\d+) sinks (\d+) worst_ps ([0-9.]+) worst_sink_ps ([0-9.]+) over (\d+) limit_ps", lines[0] if lines else "")
    if not match:
        return mode, corner, None, f"unreadable result {result}"
    figures = {"pins": int(match.group(1)), "sinks": int(match.group(2)), "worst": float(match.group(3)),
               "worst_sink": float(match.group(4)), "over": int(match.group(5)), "worst_pins": lines[1:6]}
    return mode, corner, figures, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["dwe_slice", "dwe_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc-dir", default="constraints")
    parser.add_argument("--slice-views", default="build/dwe_slice/views")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    name = f"clock-slew {args.level}"
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_slew.tcl")

    try:
        for path in (args.netlist, args.spef) + ((os.path.join(args.slice_views, "dwe_slice.lef"),) if args.level == "dwe_top" else ()):
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise CheckError(f"missing {path}")
        for mode in MODES:
            path = os.path.join(args.sdc_dir, f"{args.level}_{mode}.sdc")
            if not os.path.isfile(path):
                raise CheckError(f"missing {path}")
        limits = sdc_limits(args.sdc_dir)
    except (CheckError, OSError) as error:
        print(f"{name}: FAIL (cannot run: {error})")
        return 1

    # The limit of each mode is its own SDC's, else the tightest of any SDC.
    sessions = []
    if limits:
        judged = True
        tightest = min(min(values) for values in limits.values())
        for mode in MODES:
            own = limits.get(os.path.join(args.sdc_dir, f"{args.level}_{mode}.sdc"))
            for corner in ("SS", "FF"):
                sessions.append((mode, corner, min(own) if own else tightest))
        print(f"{name}: clock-path transition limits set in {', '.join(sorted(limits))}")
    else:
        judged = False
        for mode in MODES:
            sessions.append((mode, "TT", SIGNOFF_TYPICAL_PS))
        print(f"{name}: no SDC in {args.sdc_dir}/ sets set_max_transition -clock_path; "
              f"reporting clock slew at TT against the sign-off ceiling of {SIGNOFF_TYPICAL_PS:g} ps, not judged")

    print(f"{name}: reading {args.netlist} and {args.spef}", flush=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: session(args, script, *item), sessions))

    faults = []
    print(f"{'mode':<6} {'corner':<6} {'pins':>6} {'sinks':>6} {'worst ps':>9} {'sink ps':>8} {'limit':>6} {'over':>5}")
    for (mode, corner, figures, error), (_, _, limit) in zip(results, sessions):
        if error:
            faults.append(f"{mode} {corner}: cannot run: {error}")
            print(f"{mode:<6} {corner:<6} {'-':>6}")
            continue
        print(f"{mode:<6} {corner:<6} {figures['pins']:>6} {figures['sinks']:>6} {figures['worst']:>9.1f} "
              f"{figures['worst_sink']:>8.1f} {limit:>6g} {figures['over']:>5}")
        if figures["over"]:
            for line in figures["worst_pins"]:
                print(f"  {line}")
            if judged:
                faults.append(f"{mode} {corner}: {figures['over']} clock pins over {limit:g} ps, worst {figures['worst']:.1f} ps")

    for fault in faults:
        print(f"{name}: {fault}")
    if any("cannot run" in fault for fault in faults):
        print(f"{name}: FAIL (cannot run)")
        return 1
    if faults:
        print(f"{name}: FAIL ({len(faults)} corner and mode pairs over the limit)")
        return 1
    worst = max(figures["worst"] for _, _, figures, _ in results)
    if judged:
        print(f"{name}: PASS (worst clock-path slew {worst:.1f} ps, within the SDC limit)")
    else:
        over = sum(figures["over"] for _, _, figures, _ in results)
        print(f"{name}: REPORT (no SDC limit; worst clock-path slew at TT {worst:.1f} ps, "
              f"{over} pins over {SIGNOFF_TYPICAL_PS:g} ps in both modes together)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
