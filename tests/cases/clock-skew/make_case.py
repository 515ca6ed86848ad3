#!/usr/bin/env python3
"""Two-flop dwe_slice whose second flop is clocked through a chain of buffers, with its parasitics."""

import argparse
import os

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("folder")
parser.add_argument("--chain", type=int, default=0, help="buffers in front of the second flop's clock")
args = parser.parse_args()
os.makedirs(args.folder, exist_ok=True)

# cell, instance and net of each pin
cells = [("BUFx4_ASAP7_75t_R", "clkbuf_0", {"A": "core_clk", "Y": "clk_root"})]
late = "clk_root"
for stage in range(1, args.chain + 1):
    cells.append(("BUFx2_ASAP7_75t_R", f"clkbuf_chain_{stage}", {"A": late, "Y": f"clk_chain_{stage}"}))
    late = f"clk_chain_{stage}"
cells += [("BUFx2_ASAP7_75t_R", "hold1", {"A": "d", "Y": "held"}),
          ("DFFHQNx1_ASAP7_75t_R", "first", {"CLK": "clk_root", "D": "held", "QN": "q[0]"}),
          ("DFFHQNx1_ASAP7_75t_R", "second", {"CLK": late, "D": "q[0]", "QN": "q[1]"})]
inputs = ["core_clk", "d"]

wires = sorted({net for _, _, pins in cells for net in pins.values()} - set(inputs) - {"q[0]", "q[1]"})
with open(os.path.join(args.folder, "dwe_slice.v"), "w") as handle:
    handle.write("module dwe_slice (core_clk, d, q);\n input core_clk;\n input d;\n output [1:0] q;\n\n")
    handle.writelines(f" wire {wire};\n" for wire in wires)
    handle.write("\n")
    for cell, name, pins in cells:
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        handle.write(f" {cell} {name} ({connections});\n")
    handle.write("endmodule\n")

# one lumped wire a net, 1 fF at each end and 20 ohm between them
with open(os.path.join(args.folder, "dwe_slice.spef"), "w") as handle:
    handle.write('*SPEF "ieee 1481-1999"\n*DESIGN "dwe_slice"\n*DATE ""\n*VENDOR ""\n*PROGRAM "make_case.py"\n'
                 '*VERSION "1"\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n'
                 '*BUS_DELIMITER []\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n'
                 '*PORTS\ncore_clk I\nd I\nq[0] O\nq[1] O\n\n')
    for net in sorted({net for _, _, pins in cells for net in pins.values()}):
        ends = [(f"{name}:{pin}", "O" if pin in ("Y", "QN") else "I", cell)
                for cell, name, pins in cells for pin, pinnet in pins.items() if pinnet == net]
        ports = [(net, "I" if net in inputs else "O")] if net in inputs or net.startswith("q[") else []
        handle.write(f"*D_NET {net} 0.002\n*CONN\n")
        handle.writelines(f"*P {port} {direction}\n" for port, direction in ports)
        handle.writelines(f"*I {pin} {direction} *D {cell}\n" for pin, direction, cell in ends)
        nodes = [port for port, _ in ports] + [pin for pin, _, _ in ends]
        handle.write("*CAP\n")
        handle.writelines(f"{index} {node} 0.001\n" for index, node in enumerate(nodes[:2], 1))
        handle.write("*RES\n")
        handle.writelines(f"{index} {nodes[0]} {node} 20\n" for index, node in enumerate(nodes[1:], 1))
        handle.write("*END\n\n")
