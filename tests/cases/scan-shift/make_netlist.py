#!/usr/bin/env python3
"""Writes a small stitched dwe_slice netlist, whole or with one planted fault.

Usage: make_netlist.py OUT.v good|cut|bypass

Eight chains of 3 to 10 flops run on a clock tree of uneven depth, so that a
flop behind a deeper branch follows one behind a shallower branch. Chain 2
holds an inverter and chain 5 a hold buffer. The faults are planted in chain 3:
cut ties the scan input of its fourth flop low, and bypass joins that input to
the third flop's scan input, so that the third flop leaves the chain.
"""

import sys

LENGTHS = [3, 4, 5, 6, 7, 8, 9, 10]
VTS = ["R", "L", "SL"]


def main():
    out, fault = sys.argv[1], sys.argv[2]
    if fault not in ("good", "cut", "bypass"):
        sys.exit(f"unknown fault {fault}")
    lines = [
        "module dwe_slice (core_clk, rst_n, in_valid, in_ready, in_kind, in_data, out_valid, out_ready,",
        "    out_last, out_data, st_idle, scan_en, test_mode, scan_in, scan_out);",
        " input core_clk;", " input rst_n;", " input in_valid;", " output in_ready;", " input [1:0] in_kind;",
        " input [63:0] in_data;", " output out_valid;", " input out_ready;", " output out_last;",
        " output [31:0] out_data;", " output st_idle;", " input scan_en;", " input test_mode;",
        " input [7:0] scan_in;", " output [7:0] scan_out;",
    ]

    # clock tree: leaf d has depth d + 1
    lines.append(" BUFx4_ASAP7_75t_R clock_root (.A(core_clk), .Y(clock_leaf_0));")
    for depth in range(1, 4):
        lines.append(f" BUFx4_ASAP7_75t_R clock_buffer_{depth} (.A(clock_leaf_{depth - 1}), .Y(clock_leaf_{depth}));")
    lines.append(" TIELOx1_ASAP7_75t_R tie_low (.L(tied));")
    for bit in (0, 1, 2):
        lines.append(f" BUFx2_ASAP7_75t_R idle_buffer_{bit} (.A(tied), .Y({['in_ready', 'out_valid', 'out_last'][bit]}));")
    lines.append(" BUFx2_ASAP7_75t_R idle_buffer_3 (.A(tied), .Y(st_idle));")
    for bit in range(32):
        lines.append(f" BUFx2_ASAP7_75t_R data_buffer_{bit} (.A(tied), .Y(out_data[{bit}]));")

    flop = 0
    for chain, length in enumerate(LENGTHS):
        previous = f"scan_in[{chain}]"
        scan_inputs = []
        for position in range(length):
            name = f"chain{chain}_flop{position}"
            vt = VTS[flop % 3]
            leaf = (flop * 7 + chain) % 4
            scan_input = previous
            if chain == 3 and position == 3 and fault == "cut":
                scan_input = "1'b0"
            if chain == 3 and position == 3 and fault == "bypass":
                scan_input = scan_inputs[2]
            scan_inputs.append(scan_input)
            lines.append(f" SDFHx1_ASAP7_75t_{vt} {name} (.CLK(clock_leaf_{leaf}), .D(tied), .SE(scan_en), "
                         f".SI({scan_input}), .QN({name}_qn));")
            previous = f"{name}_qn"
            if chain == 2 and position == 1:
                lines.append(f" INVx1_ASAP7_75t_R chain2_inverter (.A({previous}), .Y(chain2_inverted));")
                previous = "chain2_inverted"
            if chain == 5 and position == 4:
                lines.append(f" HB1xp67_ASAP7_75t_R chain5_hold (.A({previous}), .Y(chain5_held));")
                previous = "chain5_held"
            if chain == 6 and position == 2:
                lines.append(f" CKINVDCx20_ASAP7_75t_R chain6_clock_inverter (.A({previous}), .Y(chain6_inverted));")
                previous = "chain6_inverted"
            flop += 1
        lines.append(f" BUFx2_ASAP7_75t_R scan_out_buffer_{chain} (.A({previous}), .Y(scan_out[{chain}]));")
    lines.append("endmodule")

    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
