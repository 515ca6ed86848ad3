s05: slice placed at 703 ps
===========================

``make place-slice`` placed the netlist of s01 in the 297.0 x 143.1 um outline,
with the pins on the south edge, the memories along the north edge and eight
scan chains stitched after the first global placement. Runs s02 to s05 took
it from -163 ps to -30 ps of setup slack at SS (ideal clocks, 5% derate,
21 ps uncertainty).

===== ========== =========== ============================================
Run   WNS (ps)   TNS (ps)    Change
===== ========== =========== ============================================
s02   -163.1     -71,044     first placement
s03   -145.1     -32,591     pins held to their regions of the south edge
s04   -92.2      -11,201     ``scan_en`` and ``test_mode`` held at 0
s05   -29.9      -924        setup repair after detailed placement
===== ========== =========== ============================================

In s02 the pin regions matched none of the bus pins, because a Tcl list
turned the pattern ``in_data\[*`` into ``in_data[*``. The buses went to the
north edge, which the floorplan check now refuses.

In s03 ``scan_en`` was still timed as data in ``func``, with 140 ps of input
delay into 22,633 scan enables. Functional use holds it at 0, and the
constraints now say so by case analysis.

The failing paths of s04, grouped by their registers:

======== ======= ========================================================== ==================================
WNS      Ends    From                                                       To
======== ======= ========================================================== ==================================
-92.2    156     ``u_reader.rd_addr``                                       ``g_bank[*]`` macro ``wmask_in``
-76.1    36      ``g_vpass[*].u_vpass.acc``                                 ``g_vpass[*].u_vpass.part_low``
-55.7    11      ``u_reader.position``                                      ``g_vpass[*].u_vpass.op_value``
-52.0    171     ``g_vpass[*].u_vpass.op_value``                            ``g_vpass[*].u_vpass.product``
-37.6    14      ``u_ingress.vmult``                                        ``g_vpass[*].u_vpass.part_low``
-34.3    49      ``g_vpass[*].u_vpass.op_tap``                              ``g_vpass[*].u_vpass.product``
-31.3    32      ``g_hpass[*].u_hpass.wr_bank``                             ``g_bank[*]`` macro ``wmask_in``
======== ======= ========================================================== ==================================

The requantization multiply (``vmult`` and ``acc`` into ``part_low`` and
``part_high``) was 15 to 18 gates deep, with a fan-out of 25 on the
descriptor's multiplier bits, and the write mask of the corner-turn banks
depended on the reader's address register in the same cycle. The list went
back to the RTL.

The repair of s05 swapped 1,505 buffers for 1,464 others and left 269 ends
failing, the worst from ``g_vpass[1].u_vpass.op_value[4][2]`` to
``product[4][20]`` (-29.9 ps). Hold was +7.0 ps with ideal clocks, utilization
62.3%, SLVT 6.9%.

Not run: clock tree, routing, hold repair.
