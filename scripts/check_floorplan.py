#!/usr/bin/env python3
"""Hold a placed level of Giluwe-DWE to its floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}

SLICE_UTILIZATION = 63.0
UTILIZATION_BAND = 3.0
SLICE_CHANNEL_MAX = 12.0
KEEPOUT = 25.0
TOP_SLICES = {"u_slice0": "R0", "u_slice1": "MY", "u_slice2": "MX", "u_slice3": "R180"}


class Report:
    def __init__(self, level, pending=()):
        self.level = level
        self.misses = 0
        self.listed = 0
        self.pending = set(pending)

    def ok(self, text):
        print(f"{self.level}: ok    {text}")

    def miss(self, text):
        print(f"{self.level}: MISS  {text}")
        self.misses += 1

    def check(self, condition, text):
        (self.ok if condition else self.miss)(text)

    # a miss that signoff/pending lists under its key is reported and counted
    # apart, and fails nothing
    def check_listed(self, condition, key, text):
        if condition:
            self.ok(text)
        elif key in self.pending:
            print(f"{self.level}: LISTED {text} ({key} in the pending list)")
            self.listed += 1
        else:
            self.miss(text)


def pending_keys(path):
    keys = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def lef_layers(path):
    with open(path) as handle:
        text = handle.read()
    pins = set()
    for name, body in re.findall(r"\n\s*PIN (\S+)(.*?)\n\s*END \1", text, re.S):
        pins.update(re.findall(r"LAYER (\S+) ;", body))
    obstructions = set()
    for body in re.findall(r"\n\s*OBS(.*?)\n\s*END", text, re.S):
        obstructions.update(re.findall(r"LAYER (\S+) ;", body))
    return pins, obstructions


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        if not re.search(r"\nEND DESIGN\s*$", text):
            raise ValueError(f"{path} ends before END DESIGN")
        for name in ("COMPONENTS", "PINS", "NETS"):
            if not re.search(r"\n%s \d+ ;" % name, text):
                raise ValueError(f"{path} has no {name} section")
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = [self.um(m.group(1), m.group(2)) for m in re.finditer(r"\nROW \S+ \S+ (-?\d+) (-?\d+)", text)]
        self.components = {}
        block = self.section(text, "COMPONENTS")
        for entry in block.split(";"):
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not found:
                continue
            name, master, rest = found.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            location = self.um(place.group(2), place.group(3)) if place else None
            orient = place.group(4) if place else None
            self.components[self.unescape(name)] = (master, location, orient, "SOURCE DIST" in rest)
        self.pins = {}
        for entry in self.section(text, "PINS").split(";"):
            found = re.match(r"\s*-\s+(\S+)\s+\+ NET (\S+)(.*)", entry, re.S)
            if not found:
                continue
            name, net, rest = found.groups()
            use = re.search(r"\+ USE (\S+)", rest)
            layers = re.findall(r"\+ LAYER (\S+)", rest)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
            self.pins[self.unescape(name)] = {
                "net": self.unescape(net),
                "use": use.group(1) if use else "SIGNAL",
                "layers": layers,
                "location": self.um(place.group(2), place.group(3)) if place else None,
            }
        self.placement_blockages = []
        self.routing_blockages = defaultdict(list)
        for entry in self.section(text, "BLOCKAGES").split(";"):
            rects = [tuple(int(v) / self.units for v in r)
                     for r in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
            layer = re.search(r"- LAYER (\S+)", entry)
            if layer:
                self.routing_blockages[layer.group(1)].extend(rects)
            elif "- PLACEMENT" in entry:
                if "+ SOFT" in entry or "+ PARTIAL" in entry:
                    continue
                self.placement_blockages.extend(rects)
        self.nets = {}
        for entry in self.section(text, "NETS").split(";\n"):
            found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if found:
                terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2).split("+")[0])
                self.nets[self.unescape(found.group(1))] = [(self.unescape(i), p) for i, p in terms]
        self.special_layers = set()
        for entry in self.section(text, "SPECIALNETS").split(";"):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d|Pad)\b", entry))
        self.signal_layers = set()
        for entry in self.section(text, "NETS").split(";\n"):
            self.signal_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\b", entry))

    def um(self, x, y):
        return (int(x) / self.units, int(y) / self.units)

    @staticmethod
    def unescape(name):
        return name.replace("\\", "")

    @staticmethod
    def section(text, name):
        found = re.search(r"\n%s \d+ ;(.*?)\nEND %s" % (name, name), text, re.S)
        return found.group(1) if found else ""


def box(location, size):
    return (location[0], location[1], location[0] + size[0], location[1] + size[1])


def overlaps(a, b):
    return a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3 and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3


def check_layers(report, layout, config, top_layer, supply_layer):
    report.check(config.get("MAX_ROUTING_LAYER") == top_layer,
                 f"routing layers M2 to {config.get('MAX_ROUTING_LAYER')} in the flow settings, {top_layer} expected")
    allowed = set(LAYERS[:LAYERS.index(top_layer) + 1])
    high = sorted(layout.signal_layers - allowed)
    report.check(not high, f"no signal wire above {top_layer}" + (f" (found {high})" if high else ""))
    signal_pins = {layer for pin in layout.pins.values() if pin["use"] == "SIGNAL" for layer in pin["layers"]}
    high = sorted(signal_pins - allowed)
    report.check(not high, f"signal pins on {sorted(signal_pins)}, none above {top_layer}")
    supply_pins = {layer for pin in layout.pins.values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    report.check(supply_pins == {supply_layer}, f"supply pins on {sorted(supply_pins)}, {supply_layer} expected")


def check_scan(report, layout, config):
    skip = config.get("SCAN_SKIP", "")
    skip = re.compile(skip.replace("\\.", r"\.")) if skip else None
    plain = []
    scan = []
    for name, (master, _, _, _) in layout.components.items():
        if re.match(r"(DFF|SDF|DHL|DLL)", master):
            if master.startswith("SDFH"):
                scan.append(name)
            elif not (skip and skip.search(name)):
                plain.append(f"{name} ({master})")
    report.check(scan, f"{len(scan)} scan flops")
    report.check(not plain, f"no plain flop outside the synchronizers" + (f" ({len(plain)}, first {plain[0]})" if plain else ""))

    # chains, by the nets of SI and QN, through buffers and inverters, the repair's clock-class inverters too
    si_net = {}
    qn_net = {}
    loads = defaultdict(list)
    outputs = {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            if pin == "SI":
                si_net[inst] = net
            elif pin == "QN":
                qn_net[inst] = net
            elif pin in ("A", "Y"):
                master = layout.components.get(inst, ("",))[0]
                if master.startswith(("BUF", "INV", "CKINV", "HB")):
                    if pin == "A":
                        loads[net].append(inst)
                    else:
                        outputs[inst] = net
    readers = defaultdict(list)
    for inst, net in si_net.items():
        readers[net].append(inst)
    port_of = {data["net"]: pin for pin, data in layout.pins.items()}

    def forward(net):
        nets = [net]
        for net in nets:
            for buffer in loads.get(net, []):
                if buffer in outputs and outputs[buffer] not in nets and len(nets) < 1000:
                    nets.append(outputs[buffer])
        return nets

    stitched = [inst for inst in scan if inst in si_net]
    report.check(len(stitched) == len(scan), f"{len(stitched)} of {len(scan)} scan flops have a scan input")
    in_chain = set()
    for spec in config.get("SCAN_CHAINS", "").split():
        domain, first, count = spec.split(":")
        lengths = []
        for bit in range(int(first), int(first) + int(count)):
            port = f"scan_in[{bit}]"
            if port not in layout.pins:
                report.miss(f"chain {bit}: no port {port}")
                continue
            net = layout.pins[port]["net"]
            length = 0
            seen = set()
            ends = []
            while net is not None:
                nets = forward(net)
                nexts = [inst for n in nets for inst in readers.get(n, []) if inst not in seen]
                if len(nexts) != 1:
                    ends = [port_of[n] for n in nets if n in port_of and port_of[n].startswith("scan_out")]
                    break
                inst = nexts[0]
                seen.add(inst)
                length += 1
                net = qn_net.get(inst)
            report.check(ends == [f"scan_out[{bit}]"] and length > 0,
                         f"chain {bit} on {domain}: {length} flops from scan_in[{bit}] to {ends or 'nowhere'}")
            in_chain |= seen
            lengths.append(length)
        if lengths:
            report.check(max(lengths) <= 1.1 * min(lengths) + 2, f"chains on {domain} hold {min(lengths)} to {max(lengths)} flops")
    missing = [inst for inst in scan if inst not in in_chain]
    report.check(not missing, f"every scan flop in a chain" + (f" ({len(missing)} left out, first {missing[0]})" if missing else ""))


def check_slice(report, layout, config, sizes):
    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0
    report.check(width > height, f"slice outline {width:.2f} x {height:.2f} um, long edge horizontal")

    # utilization: macros, standard cells and taps over the core
    if not layout.rows:
        report.miss("no rows in the DEF")
        return
    core = (min(r[0] for r in layout.rows), min(r[1] for r in layout.rows))
    core_box = (core[0], core[1], x1 - core[0], y1 - core[1])
    core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
    used = 0.0
    unknown = set()
    for name, (master, location, orient, _) in layout.components.items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        used += sizes[master][0] * sizes[master][1]
    if unknown:
        report.miss(f"no LEF size for {sorted(unknown)[:5]}")
    utilization = 100.0 * used / core_area
    report.check_listed(abs(utilization - SLICE_UTILIZATION) <= UTILIZATION_BAND, "open:slice-utilization",
                        f"utilization {utilization:.1f}% of a {core_area:.0f} um2 core (target {SLICE_UTILIZATION:.0f}%)")

    # pins on the long south edge, inputs at the east end and outputs at the west end
    signal = {name: pin for name, pin in layout.pins.items() if pin["use"] == "SIGNAL"}
    off_edge = [name for name, pin in signal.items() if pin["location"] is None or abs(pin["location"][1] - y0) > 0.5]
    report.check(signal and not off_edge, f"{len(signal)} signal pins on the south edge" + (f" ({len(off_edge)} elsewhere, first {off_edge[0]})" if off_edge else ""))
    east = [n for n in signal if n.startswith("in_") and signal[n]["location"] and signal[n]["location"][0] < x0 + width / 2]
    west = [n for n in signal if n.startswith("out_") and signal[n]["location"] and signal[n]["location"][0] > x0 + width / 2]
    report.check(not east and not west, "input word pins in the east half, output word pins in the west half")

    # macros stand R0 or MY along the north edge
    macros = {name: data for name, data in layout.components.items() if data[0].startswith("fake")}
    report.check(len(macros) == 14, f"{len(macros)} memories, 14 expected")
    turned = [f"{n} {ORIENT.get(d[2], d[2])}" for n, d in macros.items() if d[2] not in ("N", "FN")]
    report.check(not turned, "every memory stands R0 or MY" + (f" ({turned})" if turned else ""))
    low = [n for n, d in macros.items() if d[1] and abs(d[1][1] + sizes[d[0]][1] - core_box[3]) > 0.6]
    report.check(not low, "every memory against the north edge of the core" + (f" ({low})" if low else ""))
    for a in macros:
        for b in macros:
            if a < b and overlaps(box(macros[a][1], sizes[macros[a][0]]), box(macros[b][1], sizes[macros[b][0]])):
                report.miss(f"{a} overlaps {b}")


def check_top(report, layout, config, sizes):
    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0
    report.check(abs(width / height - 1.5) < 0.01, f"top outline {width:.2f} x {height:.2f} um, ratio {width / height:.3f}")

    # slices
    slices = {}
    for name, orient in TOP_SLICES.items():
        data = layout.components.get(name)
        if not data or data[1] is None:
            report.miss(f"{name} missing or not placed")
            continue
        report.check(ORIENT.get(data[2]) == orient, f"{name} stands {ORIENT.get(data[2], data[2])}, {orient} expected")
        slices[name] = box(data[1], sizes[data[0]])
    if len(slices) != 4:
        return
    north = (slices["u_slice0"], slices["u_slice1"])
    south = (slices["u_slice2"], slices["u_slice3"])
    report.check(abs(north[0][1] - north[1][1]) < 0.1 and abs(south[0][1] - south[1][1]) < 0.1 and south[0][3] < north[0][1],
                 "slices 0 and 1 in the north row, 2 and 3 in the south row")
    for west, east in (north, south):
        channel = east[0] - west[2]
        report.check(0 < channel <= SLICE_CHANNEL_MAX, f"channel of {channel:.2f} um between the slices of a row (at most {SLICE_CHANNEL_MAX})")
    spine = (x0, south[0][3], x1, north[0][1])
    report.check(spine[3] > spine[1], f"spine from {spine[1]:.2f} to {spine[3]:.2f} um, {spine[3] - spine[1]:.2f} um high")

    # reorder banks in the spine, never turned by 90 degrees, at its ends
    banks = {n: d for n, d in layout.components.items() if d[0] == "fakeram_256x128"}
    report.check(len(banks) == 4, f"{len(banks)} reorder banks, 4 expected")
    for name, (master, location, orient, _) in sorted(banks.items()):
        bank = box(location, sizes[master])
        report.check(orient in ("N", "S", "FN", "FS"), f"{name} stands {ORIENT.get(orient, orient)}")
        report.check(covers(spine, bank), f"{name} inside the spine")
        report.check(min(bank[0] - x0, x1 - bank[2]) < 60, f"{name} at an end of the spine")

    # keep-out
    keepout = (x0 + 0.40 * width - KEEPOUT / 2, y0 + 0.55 * height - KEEPOUT / 2,
               x0 + 0.40 * width + KEEPOUT / 2, y0 + 0.55 * height + KEEPOUT / 2)
    report.check(covers(spine, keepout), f"keep-out ({keepout[0]:.2f}, {keepout[1]:.2f}) to ({keepout[2]:.2f}, {keepout[3]:.2f}) inside the spine")
    inside = []
    for name, (master, location, orient, _) in layout.components.items():
        if location and master in sizes and overlaps(box(location, sizes[master]), keepout):
            inside.append(name)
    report.check(not inside, "no cell in the keep-out" + (f" ({len(inside)}, first {inside[0]})" if inside else ""))
    report.check(any(covers(b, keepout) for b in layout.placement_blockages), "placement blockage over the keep-out")
    for layer in ("M1", "M2", "M3", "M4"):
        report.check(any(covers(b, keepout) for b in layout.routing_blockages.get(layer, [])), f"{layer} blockage over the keep-out")

    # every signal pin on the south edge
    signal = {name: pin for name, pin in layout.pins.items() if pin["use"] == "SIGNAL"}
    off_edge = [name for name, pin in signal.items() if pin["location"] is None or abs(pin["location"][1] - y0) > 0.5]
    report.check(signal and not off_edge, f"{len(signal)} signal pins on the south edge" + (f" ({len(off_edge)} elsewhere, first {off_edge[0]})" if off_edge else ""))

    # slice chains joined to their top ports, through port buffers
    neighbours = defaultdict(set)
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            master = layout.components.get(inst, ("",))[0]
            if master.startswith(("BUF", "INV", "CKINV", "HB")):
                neighbours[net].add(inst)
                neighbours[inst].add(net)
    wrong = []
    for s in range(4):
        for c in range(8):
            for kind in ("scan_in", "scan_out"):
                port = layout.pins.get(f"{kind}[{8 * s + c}]")
                reached = set()
                todo = [port["net"]] if port else []
                while todo and len(reached) < 64:
                    item = todo.pop()
                    if item in reached:
                        continue
                    reached.add(item)
                    todo.extend(neighbours.get(item, ()))
                if not any((f"u_slice{s}", f"{kind}[{c}]") in layout.nets.get(net, []) for net in reached):
                    wrong.append(f"{kind}[{8 * s + c}]")
    report.check(not wrong, "slice chains on top ports 0 to 31" + (f" ({len(wrong)} not joined, first {wrong[0]})" if wrong else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["dwe_slice", "dwe_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--slice-lef")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        report = Report(args.level, pending_keys(args.pending))
    except OSError as error:
        print(f"{args.level}: FAIL (cannot read the pending list: {error})")
        return 1
    try:
        config = read_config(args.config)
        lefs = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
        lefs += [os.path.join(PLATFORM, "lef", f"{m}.lef") for m in ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x256", "fakeram_256x128")]
        if args.slice_lef:
            lefs.append(args.slice_lef)
        sizes = read_lef_sizes(lefs)
        layout = Def(args.def_file)
        if args.level == "dwe_slice":
            check_slice(report, layout, config, sizes)
            check_layers(report, layout, config, "M6", "M6")
        else:
            if not args.slice_lef:
                report.miss("the top needs the slice abstract (--slice-lef)")
            else:
                pins, obstructions = lef_layers(args.slice_lef)
                high = sorted((pins | obstructions) & {"M7", "M8", "M9"})
                report.check(not high, "slice abstract leaves M7 and above free" + (f" (found {high})" if high else ""))
            check_top(report, layout, config, sizes)
            check_layers(report, layout, config, "M7", "M9")
        check_scan(report, layout, config)
    except Exception as error:
        report.miss(f"cannot read the inputs: {type(error).__name__}: {error}")

    listed = f", {report.listed} listed in the pending list" if report.listed else ""
    print(f"{args.level}: {'FAIL' if report.misses else 'PASS'} ({report.misses} misses{listed})")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
