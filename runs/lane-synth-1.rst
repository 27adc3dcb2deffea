=========================================
lane-synth-1: synthesis and sizing
=========================================

The lane was synthesized at the SS corner with flip-flops in RVT and logic in
RVT and LVT. Two adder mappings were tried on the same RTL and placed. With
the kit's full-adder and half-adder cells and the ABC speed script, the lane
had 42,575 cells (5,612 um2) but missed 941 ps by 931 ps after placement,
because the 22 to 36-bit adders of the crossing and resolve stages were
mapped close to ripple chains of about 20 gates. With parallel-prefix adders
and ABC delay mapping the lane has 50,135 cells (6,481 um2) and is within
17 ps after placement (run lane-place-1). The second mapping is kept. The
first run was made in a scratch build folder, so its netlist is not kept.

``PIXELS_PER_CROSSING`` was then synthesized at each usable value, with the
parallel-prefix mapping. The results are given in the following table.

=======================  ============  ======================
PIXELS_PER_CROSSING      Cells         Against 26,000
=======================  ============  ======================
4                        50,135        +93%
5                        52,800        +103%
6                        54,300        +109%
8                        57,300        +120%
=======================  ============  ======================

Every usable value is far from the estimate, so 4 is set and the planned
size is corrected in the specification (section 8). Values below 4 would
halve the crossing rate for four-column crossings.

The top was synthesized with the lane and the SRAMs as black boxes and has
53,767 cells of its own (9,766 flip-flops), against the estimate of 16,000.
That exceeds the locked bound of 1.5 times 32,000 for the synthesized
netlist, which stays open.

Figures from commit 294ca29, ``build/vr_lane/synth/stat.txt`` and
``build/itapua_vr/synth/stat.txt``.
