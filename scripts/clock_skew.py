#!/usr/bin/env python3
"""Clock insertion delay and skew of each routed level, at each corner of the func mode."""

import argparse
import os
import re
import shlex
import statistics
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

LEVELS = ("dwe_slice", "dwe_top")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
HOLD_BUFFER = re.compile(r"^hold\d+$")
SINK = re.compile(r"^sink (\S+) (register|memory) (\S+) (\S+) (-?[0-9.]+)$")
COUNT = re.compile(r"^clock (\S+) sinks (\d+)$")
UNANNOTATED = re.compile(r"^unannotated (\d+)$")
LISTED = 20


class CheckError(Exception):
    pass


def cell_counts(path, top):
    """Standard cells, hold buffers and other instances (memories, slices) of a level's netlist."""
    modules = netlist.read(path)
    if top not in modules:
        raise CheckError(f"{path}: no module {top}")
    counts = {"cells": 0, "hold": 0, "macros": 0}
    for cell, name, _ in modules[top].instances:
        if STANDARD_CELL.search(cell):
            counts["cells"] += 1
            if HOLD_BUFFER.match(name):
                counts["hold"] += 1
        else:
            counts["macros"] += 1
    return counts


def session(args, script, level, corner):
    work = os.path.join(args.work, f"{level}_{corner}")
    os.makedirs(work, exist_ok=True)
    result = os.path.join(work, "result.txt")
    if os.path.exists(result):
        os.remove(result)
    log = os.path.join(work, "timing.log")
    inputs = vars(args)
    environment = dict(os.environ, LEVEL=level, CORNER=corner, RESULT=os.path.abspath(result),
                       NETLIST=os.path.abspath(inputs[f"{level}_netlist"]),
                       SPEF=os.path.abspath(inputs[f"{level}_spef"]),
                       SDC=os.path.abspath(os.path.join(args.sdc_dir, f"{level}_func.sdc")),
                       SLICE_NETLIST=os.path.abspath(args.dwe_slice_netlist),
                       SLICE_SPEF=os.path.abspath(args.dwe_slice_spef))
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            finished = subprocess.run(shlex.split(args.timer) + [script], stdout=handle, stderr=subprocess.STDOUT,
                                      env=environment, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return None, f"timed out after {args.timeout} s (log {log})", args.timeout
    elapsed = time.monotonic() - start
    if finished.returncode != 0:
        return None, f"timer exit {finished.returncode} (log {log})", elapsed
    if not os.path.isfile(result):
        return None, f"no result (log {log})", elapsed

    figures = {"slices": [], "sinks": [], "counts": {}, "unannotated": None, "unannotated_pins": [],
               "done": False}
    with open(result) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            sink = SINK.match(line)
            count = COUNT.match(line)
            if sink:
                figures["sinks"].append((sink.group(1), sink.group(2), sink.group(3), sink.group(4),
                                         float(sink.group(5))))
            elif count:
                figures["counts"][count.group(1)] = int(count.group(2))
            elif UNANNOTATED.match(line):
                figures["unannotated"] = int(line.split()[1])
            elif line.startswith("unannotated_pin ") and len(line.split()) == 2:
                figures["unannotated_pins"].append(line.split()[1])
            elif line.startswith("slice ") and len(line.split()) == 2:
                figures["slices"].append(line.split()[1])
            elif line == "done":
                figures["done"] = True
            elif line.startswith("noarrival "):
                return None, f"no clock arrival at {line.split()[2]} (result {result})", elapsed
            else:
                return None, f"unparsed line {number} of {result}: '{line}'", elapsed
    if not figures["done"]:
        return None, f"result ends early ({result})", elapsed
    if figures["unannotated"] is None:
        return None, f"no count of drivers without parasitics ({result})", elapsed
    if figures["unannotated"]:
        return None, (f"parasitics missing on {figures['unannotated']} driven nets, such as "
                      f"{', '.join(figures['unannotated_pins'][:3])} (result {result})"), elapsed
    if not figures["counts"]:
        return None, f"no clock in the constraints (result {result})", elapsed
    for clock, expected in figures["counts"].items():
        found = sum(1 for sink in figures["sinks"] if sink[0] == clock)
        if found != expected:
            return None, f"{clock}: {found} clock pins listed against {expected} counted ({result})", elapsed
        if expected == 0:
            return None, f"{clock}: no clock pins found (log {log})", elapsed
    if level == "dwe_top" and not figures["slices"]:
        return None, f"no slice found in the top (result {result})", elapsed
    return figures, None, elapsed


def owner(pin, slices):
    for slice_name in slices:
        if pin.startswith(slice_name + "/"):
            return slice_name
    return None


def module(pin):
    instance = pin.rsplit("/", 1)[0]
    return instance.split(".", 1)[0] if "." in instance else "(top)"


def groups(level, figures, clock):
    """Named lists of (pin, latency) of one clock, in the order of the table."""
    slices = figures["slices"]
    named = {}

    def add(name, pin, latency):
        named.setdefault(name, []).append((pin, latency))

    for sink_clock, kind, pin, _, latency in figures["sinks"]:
        if sink_clock != clock:
            continue
        plural = "registers" if kind == "register" else "memories"
        inside = owner(pin, slices)
        if level == "dwe_top":
            add(f"{'slice' if inside else 'top'} {plural}", pin, latency)
        else:
            add(plural, pin, latency)
        add("all", pin, latency)
        if inside:
            add(f"{inside} {plural}", pin, latency)
            add(f"{inside} all", pin, latency)
    order = ["top registers", "top memories", "slice registers", "slice memories"] if level == "dwe_top" \
        else ["registers", "memories"]
    order.append("all")
    for slice_name in slices:
        order += [f"{slice_name} registers", f"{slice_name} memories", f"{slice_name} all"]
    return [(name, named.get(name, [])) for name in order]


def table_row(name, members):
    if not members:
        return f"{name:<22} {0:>7} {'-':>8} {'-':>8} {'-':>8} {'-':>8}"
    values = [latency for _, latency in members]
    return (f"{name:<22} {len(values):>7} {min(values):>8.1f} {statistics.fmean(values):>8.1f} "
            f"{max(values):>8.1f} {max(values) - min(values):>8.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-netlist", dest="dwe_slice_netlist", required=True)
    parser.add_argument("--slice-spef", dest="dwe_slice_spef", required=True)
    parser.add_argument("--top-netlist", dest="dwe_top_netlist")
    parser.add_argument("--top-spef", dest="dwe_top_spef")
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=list(LEVELS))
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--sdc-dir", default="constraints")
    parser.add_argument("--limit-ps", type=float, required=True, help="largest skew of a clock at a level")
    parser.add_argument("--timer", required=True, help="command line of the timer, which runs the Tcl script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    name = "clock-skew"
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_skew.tcl")
    start = time.monotonic()

    inputs = vars(args)
    try:
        needed = [args.dwe_slice_netlist, args.dwe_slice_spef]
        for level in args.levels:
            needed += [inputs[f"{level}_netlist"], inputs[f"{level}_spef"],
                       os.path.join(args.sdc_dir, f"{level}_func.sdc")]
        for path in needed:
            if path is None:
                raise CheckError("no netlist or parasitics given for the top")
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise CheckError(f"missing {path}")
    except CheckError as error:
        print(f"{name}: FAIL (cannot run: {error})")
        return 1

    sessions = [(level, corner) for level in args.levels for corner in args.corners]
    print(f"{name}: {len(sessions)} sessions, {args.jobs} at a time, limit {args.limit_ps:g} ps", flush=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        running = [pool.submit(session, args, script, level, corner) for level, corner in sessions]
        faults = []
        counts = {}
        for level in dict.fromkeys(["dwe_slice"] + args.levels):
            try:
                counts[level] = cell_counts(inputs[f"{level}_netlist"], level)
            except (CheckError, netlist.NetlistError) as error:
                faults.append(f"{level}: cannot run: {error}")
        results = [future.result() for future in running]

    os.makedirs(args.work, exist_ok=True)
    for level in args.levels:
        lines = [f"{name} {level}: {inputs[f'{level}_netlist']} with {inputs[f'{level}_spef']}"]
        if level == "dwe_top":
            lines[0] += f", the slices from {args.dwe_slice_netlist} with {args.dwe_slice_spef}"
        if level in counts:
            own = counts[level]
            lines.append(f"standard cells {own['cells']}, hold buffers {own['hold']} "
                         f"({100.0 * own['hold'] / max(own['cells'], 1):.1f}%), memories and slices {own['macros']}")
        lines.append("latency is the late arrival of the rising clock edge at the pin, with the constraints' derates, in ps")
        for (session_level, corner), (figures, error, elapsed) in zip(sessions, results):
            if session_level != level:
                continue
            if error:
                faults.append(f"{level} {corner}: cannot run: {error}")
                lines += ["", f"{corner}: cannot run: {error}"]
                continue
            faults += [f"{level} {corner}: cannot run: {fault}" for fault in session_faults(level, figures, counts)]
            for clock in sorted(figures["counts"]):
                lines += ["", f"{level} {corner} {clock} (session {elapsed:.0f} s)",
                          f"{'group':<22} {'pins':>7} {'min':>8} {'mean':>8} {'max':>8} {'skew':>8}"]
                table = groups(level, figures, clock)
                for group_name, members in table:
                    if members or not group_name.startswith("u_"):
                        lines.append(table_row(group_name, members))
                every = dict(table)["all"]
                skew = max(latency for _, latency in every) - min(latency for _, latency in every)
                if skew > args.limit_ps:
                    faults.append(f"{level} {corner} {clock}: skew {skew:.1f} ps over the limit of {args.limit_ps:g} ps")

            if corner != args.corners[0]:
                continue
            for clock in sorted(figures["counts"]):
                own = [(pin, latency) for sink_clock, kind, pin, _, latency in figures["sinks"]
                       if sink_clock == clock and kind == "register" and owner(pin, figures["slices"]) is None]
                if not own:
                    continue
                own.sort(key=lambda item: item[1])
                lines += ["", f"{level} {corner} {clock}: own registers by module",
                          f"{'module':<28} {'pins':>7} {'min':>8} {'mean':>8} {'max':>8}"]
                modules = {}
                for pin, latency in own:
                    modules.setdefault(module(pin), []).append(latency)
                for module_name, values in sorted(modules.items(), key=lambda item: -statistics.fmean(item[1])):
                    lines.append(f"{module_name:<28} {len(values):>7} {min(values):>8.1f} "
                                 f"{statistics.fmean(values):>8.1f} {max(values):>8.1f}")
                listed = min(LISTED, len(own))
                lines += ["", f"{level} {corner} {clock}: {listed} latest own registers"]
                lines += [f"{latency:8.1f}  {pin}" for pin, latency in reversed(own[-listed:])]
                lines += ["", f"{level} {corner} {clock}: {listed} earliest own registers"]
                lines += [f"{latency:8.1f}  {pin}" for pin, latency in own[:listed]]

        report = os.path.join(args.work, f"{level}.txt")
        with open(report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        print(f"{name}: table written to {report}\n", flush=True)

    for fault in faults:
        print(f"{name}: {fault}")
    print(f"{name}: {time.monotonic() - start:.0f} s in all")
    if any("cannot run" in fault for fault in faults):
        print(f"{name}: FAIL (cannot run)")
        return 1
    if faults:
        print(f"{name}: FAIL (skew over {args.limit_ps:g} ps at {len(faults)} level, clock and corner)")
        return 1
    print(f"{name}: PASS (skew within {args.limit_ps:g} ps for every level, clock and corner)")
    return 0


def session_faults(level, figures, counts):
    """Sinks that the netlists promise and the timer did not find."""
    faults = []
    pins = {}
    for _, kind, pin, _, _ in figures["sinks"]:
        pins.setdefault((owner(pin, figures["slices"]), kind), 0)
        pins[(owner(pin, figures["slices"]), kind)] += 1
    if counts.get(level, {}).get("macros", 0) > len(figures["slices"]) and not pins.get((None, "memory")):
        faults.append("the netlist holds memories, but no memory clock pin was found")
    for slice_name in figures["slices"]:
        if not pins.get((slice_name, "register")):
            faults.append(f"no register clock pin found in {slice_name}")
        if counts.get("dwe_slice", {}).get("macros", 0) and not pins.get((slice_name, "memory")):
            faults.append(f"no memory clock pin found in {slice_name}")
    return faults


if __name__ == "__main__":
    sys.exit(main())
