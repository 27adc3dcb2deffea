===========================================================================
top-cts-3: the input stage's leaf buffers on earlier taps (trial, not kept)
===========================================================================

Question
========

On top-route-10 the stream inputs' hold paths carry 690 of the top's
1,399 hold buffers. Each launches at the SDC's reference register
(``u_output_stage.m_axis_tdata[36]`` at FF) and captures at the input
stage's registers, whose leaves arrive about 26 ps later on the routed
tree (``runs/top-route-10.rst``). Would the same move as the SRAM taps,
applied to the input stage's leaf buffers, take that lateness out?

Change
======

In the clock tree stage, after the SRAM taps: the registers captured from
the binner's stream were taken as the end of the worst hold path from each
``s_axis`` input (132 registers). Each ungated leaf buffer with at least
75% of its loads among them moved to the ungated clock net within 80 um
that brings its registers nearest 20 ps ahead of the top registers' mean
at SS and FF (wire counted at 0.5 ps/um), and the moved nets got their
repeaters. ``m_axis_tready``'s registers were left out, since they also
launch the blender's outputs. The stage was run from top-route-10's
placement with the flow of commit c7486e8 and this step added, at the same
thread count; the code was not kept.

Results
=======

Four leaf buffers qualified (``clkbuf_leaf_126`` to ``_129``). On the
stage's estimated wires their registers stood 3 to 13 ps ahead of the
mean at SS and FF already, except leaf 126 (+34 ps SS, +30 ps FF). Only
leaf 126 found a better net (``clknet_4_4_0_clk_regs``, one level up). The
repeaters that its new wire needed on that net delayed the net's other
loads: leaves 127 to 129 went from 13 ps ahead of the mean to 37 ps
behind it at SS (31 ps at FF), and leaf 126 ended 28 ps ahead at SS, 7 ps
at FF.

==================================  ============  ============
                                    top-cts-2     top-cts-3
==================================  ============  ============
Hold buffers, tree stage            1,235         1,195
Setup after the tree's repair       -21.57 ps     -21.57 ps
Hold buffers, global route stage    48            51
Setup after global route repair     +10.60 ps     +10.60 ps
Hold after global route repair      +12.06 ps     +12.06 ps
==================================  ============  ============

Conclusion
==========

37 hold buffers fewer through global route (3%), with the tree's balance
under leaves 127 to 129 broken by 50 ps, so the step was not kept and the
trial was not routed. On the flow's own estimates the input stage's
leaves are not late; their 26 ps appear on the routed clock wires, which
a topology move on estimated wires does not see. The reference pin's
missing reconvergence credit (about 17 ps of trunk derate) is a property
of the check that the constraints ask for, and stays.
