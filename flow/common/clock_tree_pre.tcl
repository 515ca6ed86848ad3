# clock wires are estimated on M5, where the tree runs
set_wire_rc -clock -layer M5
