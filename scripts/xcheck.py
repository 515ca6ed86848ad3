#!/usr/bin/env python3
"""Four-state reset run of the top's RTL: no control signal may stay X after the ports reopen."""

import argparse
import glob
import json
import os
import shlex
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/dwe_top.json")
    parser.add_argument("--bench", default="tb/xcheck_tb.sv")
    parser.add_argument("--files", required=True, help="file list to write")
    parser.add_argument("--replace", action="append", default=[], help="RTL=COPY, a file taken in place of another")
    parser.add_argument("--run", required=True, help="simulator command line, which reads the file list")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    name = "xcheck"

    try:
        with open(args.design) as handle:
            sources = json.load(handle)["files"]
        replacements = dict(item.split("=", 1) for item in args.replace)
        for original in replacements:
            if original not in sources:
                raise ValueError(f"{original} is not a source of {args.design}")
        sources = [replacements.get(path, path) for path in sources]
        models = sorted(glob.glob("tb/models/*.sv"))
        cells = sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"),
                                              "platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v")))
        if not cells:
            raise ValueError("no ASAP7 cell models under $FLOW_HOME")
        for path in sources + models + [args.bench]:
            if not os.path.isfile(path):
                raise ValueError(f"missing {path}")
    except (OSError, ValueError, KeyError) as error:
        print(f"{name}: FAIL (cannot run: {error})")
        return 1

    # the clock gate wrapper instantiates the kit's ICG cell
    os.makedirs(os.path.dirname(os.path.abspath(args.files)), exist_ok=True)
    with open(args.files, "w") as handle:
        for path in sources + models + [args.bench]:
            handle.write(path + "\n")
        for path in cells:
            handle.write(f"-v {path}\n")

    with open(args.log, "w") as handle:
        handle.write(args.run + "\n")
        handle.flush()
        try:
            finished = subprocess.run(shlex.split(args.run), stdout=handle, stderr=subprocess.STDOUT,
                                      timeout=args.timeout)
        except subprocess.TimeoutExpired:
            print(f"{name}: FAIL (cannot run: timed out after {args.timeout} s, log {args.log})")
            return 1
        except OSError as error:
            print(f"{name}: FAIL (cannot run: {error})")
            return 1

    with open(args.log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("xcheck:"):
            print(line)
    passed = "XCHECK PASS" in lines
    failed = any("XCHECK FAIL" in line for line in lines)
    if finished.returncode == 0 and passed and not failed:
        print(f"{name}: PASS (log {args.log})")
        return 0
    if failed:
        print(f"{name}: FAIL (control signals X or Z after reset, or the layer did not pass; log {args.log})")
    else:
        print(f"{name}: FAIL (cannot run: simulator exit {finished.returncode} without a verdict, log {args.log})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
