s01: first synthesis of the slice
=================================

The first compiling RTL of ``dwe_slice`` was synthesized at the slow corner
(SS, 0.63 V, 100 C) with LVT, RVT and SLVT cells, the registers kept by name
and polarity (``make synth-slice``, about 15 s on 8 threads).

=========================== ===========
Figure                      s01
=========================== ===========
cells                       108,233
registers                   22,633
standard cell area (um2)    15,587
memories (um2, Liberty)     7,988
SLVT cells                  581 (0.5%)
worst slack, estimate       +2 ps
=========================== ===========

The count is 1.5 times the plan's 72,000 cells and just under the 110,000 at
which LANES would have to drop below 4. LANES stays at 4. The registers are
the bulk of it: the vertical lanes hold about 2,700 flip-flops each and the
horizontal lanes about 2,060.

The outline of the slice was derived from this netlist: 17,727 um2 of cells
after scan swap and placement repair (run s05) and 8,168 um2 of memories need
41,100 um2 of core at 63%, which gave a die of 297.0 x 143.1 um. The plan's
250 x 118 um would have been 88% full.

A test netlist had shown that the stock leakage price leaves about half of
the cells SLVT. With SLVT counted 100% larger (``leak_price 1.0``) the share
fell to 17% on that netlist and to 0.5% here.

Not run: equivalence of this netlist against the RTL.
