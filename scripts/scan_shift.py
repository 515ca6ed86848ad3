#!/usr/bin/env python3
"""Shift random patterns through every scan chain of a stitched netlist."""

import argparse
import glob
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

PATTERN_BITS = 96
FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
VT_TAGS = {"R": "", "L": "l", "SL": "sl"}


class CheckError(Exception):
    pass


def cell_models(flow_home):
    directory = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    models = sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*.v")))
    if not models:
        raise CheckError(f"no ASAP7 cell models in {directory}")
    return models


def cell_copies(models, folder):
    """Run-time copies of the kit's cell models, one for each Vt.

    The kit ships RVT models only, so the LVT and SLVT cells are renamed
    copies. Every flop and latch output gets 10 ps, because with a zero-delay
    clock tree a simulator may let a flop behind a deeper branch sample its
    neighbour's new value (Verilator does). Clock gate outputs keep no delay.
    """
    os.makedirs(folder, exist_ok=True)
    text = ""
    for model in models:
        with open(model) as handle:
            text += handle.read() + "\n"
    text, delayed = re.subn(r"^(\s*)buf \((QN?), ", r"\1buf #0.01 (\2, ", text, flags=re.M)
    if delayed == 0:
        raise CheckError("no flop outputs found in the cell models")
    copies = []
    for vt, tag in VT_TAGS.items():
        path = os.path.join(folder, f"asap7_cells_{vt}.v")
        copy = text
        if vt != "R":
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", copy)
            copy = re.sub(r"\baltos_", f"altos_{tag}_", copy)
            copy = copy.replace("_udp_def_altos_", f"_udp_def_altos_{tag}_")
        with open(path + ".tmp", "w") as handle:
            handle.write(copy)
        os.replace(path + ".tmp", path)
        copies.append(path)
    return copies


class Level:
    def __init__(self, module, outputs, blocks):
        self.module = module
        self.blocks = blocks
        self.drivers = {}
        self.cells = {}
        for left, right in module.aliases:
            self.drivers[left] = ("assign", None, right)
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in netlist.port_bits(module, port):
                    self.drivers[bit] = ("port", None, bit)
        for cell, name, pins in module.instances:
            self.cells[name] = (cell, pins)
            if cell in blocks:
                block = blocks[cell].level.module
                pin_outputs = {pin for pin, kind in block.directions.items() if kind == "output"}
            elif cell in outputs:
                pin_outputs = outputs[cell]
            else:
                raise CheckError(f"{module.name}: no model of cell {cell} ({name})")
            for pin, bits in pins.items():
                if pin not in pin_outputs:
                    continue
                for index, bit in enumerate(bits):
                    position = len(bits) - 1 - index
                    pin_bit = f"{pin}[{position}]" if len(bits) > 1 or (cell in blocks and pin in blocks[cell].level.module.widths) else pin
                    if bit.startswith("1'b"):
                        continue
                    self.drivers[bit] = ("cell", name, pin_bit)

    def pin_net(self, name, pin_bit):
        cell, pins = self.cells[name]
        match = re.match(r"^(\w+)\[(\d+)\]$", pin_bit)
        if match:
            bits = pins.get(match.group(1), [])
            position = int(match.group(2))
            if position >= len(bits):
                return None
            return bits[len(bits) - 1 - position]
        bits = pins.get(pin_bit, [])
        return bits[0] if len(bits) == 1 else None

    def trace(self, bit):
        """Walk one chain back from scan_out[bit] to its scan input."""
        chain = {"bit": bit, "length": 0, "parity": 0, "flops": [], "through": [], "error": None}
        net = f"scan_out[{bit}]"
        seen = set()
        while True:
            if net is None or net.startswith("1'b"):
                chain["error"] = f"cut: the chain ends at a constant or an open pin after {chain['length']} flops"
                return chain
            if net in seen:
                chain["error"] = f"loop at net {net}"
                return chain
            seen.add(net)
            if net not in self.drivers:
                chain["error"] = f"cut: net {net} has no driver after {chain['length']} flops"
                return chain
            kind, name, source = self.drivers[net]
            if kind == "port":
                if source != f"scan_in[{bit}]":
                    chain["error"] = f"starts at {source}, not at scan_in[{bit}]"
                chain["start"] = source
                return chain
            if kind == "assign":
                net = source
                continue
            cell, pins = self.cells[name]
            if FLOP.match(cell):
                chain["length"] += 1
                chain["parity"] ^= 1
                chain["flops"].append(name)
                net = self.pin_net(name, "SI")
            elif BUFFER.match(cell):
                net = self.pin_net(name, "A")
            elif INVERTER.match(cell):
                chain["parity"] ^= 1
                net = self.pin_net(name, "A")
            elif cell in self.blocks:
                match = re.match(r"^scan_out\[(\d+)\]$", source)
                if not match:
                    chain["error"] = f"passes through {name}/{source}, which is no scan output"
                    return chain
                inner = self.blocks[cell].chains[int(match.group(1))]
                if inner["error"]:
                    chain["error"] = f"passes through {name} chain {match.group(1)}, which is broken"
                    return chain
                chain["length"] += inner["length"]
                chain["parity"] ^= inner["parity"]
                chain["through"].append(f"{name}:{match.group(1)}")
                net = self.pin_net(name, f"scan_in[{match.group(1)}]")
            else:
                chain["error"] = f"passes through {cell} {name} ({source})"
                return chain


class Design:
    def __init__(self, module, outputs, blocks):
        self.level = Level(module, outputs, blocks)
        width = module.widths.get("scan_out")
        if width is None:
            raise CheckError(f"{module.name} has no scan_out bus")
        self.chains = [self.level.trace(bit) for bit in range(min(width), max(width) + 1)]


def expected_route(level, chain):
    """Chains of the top that must run through a slice: bit 8s+c is chain c of u_slice<s>."""
    if level != "dwe_top":
        return []
    if chain["bit"] < 32:
        return [f"u_slice{chain['bit'] // 8}:{chain['bit'] % 8}"]
    return []


def static_faults(level, design, module):
    faults = []
    on_chain = {}
    for chain in design.chains:
        if chain["error"]:
            faults.append(f"chain {chain['bit']}: {chain['error']}")
        if chain["through"] != expected_route(level, chain):
            faults.append(f"chain {chain['bit']}: runs through {chain['through'] or 'no slice'}, "
                          f"expected {expected_route(level, chain) or 'no slice'}")
        for flop in chain["flops"]:
            if flop in on_chain:
                faults.append(f"flop {flop} is on chains {on_chain[flop]} and {chain['bit']}")
            on_chain[flop] = chain["bit"]
    flops = [name for cell, name, pins in module.instances if FLOP.match(cell)]
    missing = [name for name in flops if name not in on_chain]
    if missing:
        faults.append(f"{len(missing)} of {len(flops)} scan flops are on no chain (first: {missing[0]})")
    return faults, len(flops)


def simulate(args, sources, top_level, cycles):
    """Runs the simulator command of the make include on a file list of the sources."""
    files = os.path.join(args.work, "files.f")
    defines = os.path.join(args.work, "defines.sv")
    with open(defines, "w") as handle:
        handle.write("`define SCAN_TOP\n" if top_level else "\n")
    with open(files, "w") as handle:
        handle.write("\n".join([defines] + sources) + "\n")
    log = os.path.join(args.work, "sim.log")
    command = shlex.split(args.run.replace("FILES", files)) + [f"+cycles={cycles}", f"+seed={args.seed}"]
    started = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation timed out after {args.timeout} s (log {log})")
    if result.returncode != 0:
        raise CheckError(f"simulation failed, exit {result.returncode} (log {log})")
    return log, time.time() - started


def bits(word):
    """Bit values of a binary word, least significant first, None where unknown."""
    return [int(digit) if digit in "01" else None for digit in reversed(word.lower())]


def read_shift(log, cycles):
    """Scan inputs and outputs of each cycle: slice, then top."""
    streams = [[], [], [], []]
    done = False
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["shift"] and len(words) == 6:
                if int(words[1]) != len(streams[0]):
                    raise CheckError(f"{log}: cycle {words[1]} out of order")
                for stream, word in zip(streams, words[2:]):
                    stream.append(bits(word))
            elif words == ["shift", "done"]:
                done = True
    if not done or len(streams[0]) != cycles:
        raise CheckError(f"{log}: {len(streams[0])} of {cycles} cycles, no end line")
    return streams


def compare(chain, inputs, outputs):
    """Mismatches after the chain's length, and the cycle from which its output stays known."""
    bit = chain["bit"]
    length = chain["length"]
    parity = chain["parity"]
    mismatches = 0
    first = None
    for cycle in range(length, len(outputs)):
        sent = inputs[cycle - length][bit]
        seen = outputs[cycle][bit]
        if seen is None or sent is None or seen != sent ^ parity:
            mismatches += 1
            if first is None:
                first = cycle
    front = len(outputs)
    while front > 0 and outputs[front - 1][bit] is not None:
        front -= 1
    return mismatches, first, front


def judge(level, design, flop_count, faults, inputs, outputs):
    name = f"scan-shift {level}"
    print(f"{name}:")
    print(f"{'chain':>5} {'length':>7} {'parity':>6} {'known from':>10} {'mismatches':>10}  through")
    for chain in design.chains:
        mismatches, first, front = compare(chain, inputs, outputs)
        seen_text = str(front)
        print(f"{chain['bit']:>5} {chain['length']:>7} {chain['parity']:>6} {seen_text:>10} {mismatches:>10}  "
              f"{' '.join(chain['through']) or '-'}")
        if mismatches:
            faults.append(f"chain {chain['bit']}: {mismatches} mismatches from cycle {first}, "
                          f"netlist length {chain['length']} parity {chain['parity']}, output known from cycle {seen_text}")
    for fault in faults:
        print(f"{name}: {fault}")
    total = sum(chain["length"] for chain in design.chains)
    longest = max(chain["length"] for chain in design.chains)
    if faults:
        print(f"{name}: FAIL ({len(faults)} faults in {len(design.chains)} chains)")
        return False
    print(f"{name}: PASS ({len(design.chains)} chains, {total} flops in shift, {flop_count} scan flops of the level, "
          f"longest {longest}, {PATTERN_BITS} pattern bits each)")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-netlist", required=True, help="the slice's routed netlist")
    parser.add_argument("--top-netlist", help="the top's netlist, whose slices take the slice's netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--run", required=True, help="simulator command line, with FILES for the file list")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    name = "scan-shift"

    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise CheckError("FLOW_HOME is not set")
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        macro_models = sorted(glob.glob(os.path.join(root, "tb/models/*.sv")))
        netlists = [args.slice_netlist] + ([args.top_netlist] if args.top_netlist else [])
        for path in netlists:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise CheckError(f"missing netlist {path}")
        print(f"{name} dwe_slice: reading {args.slice_netlist}", flush=True)
        if args.top_netlist:
            print(f"{name} dwe_top: reading {args.top_netlist}", flush=True)

        # copies, since the flow may rewrite a netlist while this runs
        os.makedirs(os.path.join(args.work, "netlists"), exist_ok=True)
        copies = []
        for path in netlists:
            copy = os.path.join(args.work, "netlists", os.path.basename(os.path.dirname(os.path.abspath(path))) + "_" +
                                os.path.basename(path))
            shutil.copyfile(path, copy)
            copies.append(copy)
        netlists = copies

        models = cell_models(flow_home)
        cells = cell_copies(models, os.path.join(args.work, "cells"))
        outputs = netlist.output_pins(cells + macro_models)

        slice_modules = netlist.read(netlists[0])
        if "dwe_slice" not in slice_modules:
            raise CheckError(f"{args.slice_netlist} holds no module dwe_slice")
        slice_module = slice_modules["dwe_slice"]
        slice_design = Design(slice_module, outputs, {})
        slice_faults, slice_flops = static_faults("dwe_slice", slice_design, slice_module)
        levels = [("dwe_slice", slice_design, slice_flops, slice_faults)]
        if args.top_netlist:
            top_modules = netlist.read(netlists[1])
            if "dwe_top" not in top_modules:
                raise CheckError(f"{args.top_netlist} holds no module dwe_top")
            top_module = top_modules["dwe_top"]
            top_design = Design(top_module, outputs, {"dwe_slice": slice_design})
            top_faults, top_flops = static_faults("dwe_top", top_design, top_module)
            levels.append(("dwe_top", top_design, top_flops, top_faults))

        longest = max(chain["length"] for _, design, _, _ in levels for chain in design.chains)
        cycles = longest + PATTERN_BITS
        with open(os.path.join(args.work, "chains.json"), "w") as handle:
            json.dump({level: [{key: chain[key] for key in ("bit", "length", "parity", "through", "error")}
                               for chain in design.chains] for level, design, _, _ in levels}, handle, indent=1)

        bench = os.path.join(root, "tb", "scan_shift_tb.sv")
        sources = cells + macro_models + netlists + [bench]
        log, seconds = simulate(args, sources, bool(args.top_netlist), cycles)
        print(f"{name}: {cycles} shift cycles in {seconds:.0f} s, seed {args.seed} (log {log})")
        streams = read_shift(log, cycles)
    except (CheckError, netlist.NetlistError, OSError) as error:
        print(f"{name}: FAIL (cannot run: {error})")
        return 1

    passed = True
    for index, (level, design, flops, faults) in enumerate(levels):
        passed &= judge(level, design, flops, faults, streams[2 * index], streams[2 * index + 1])
    print(f"{name}: {'PASS' if passed else 'FAIL'} ({', '.join(level for level, _, _, _ in levels)})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
