=========================================
top-place-2: top placed at 941 ps
=========================================

.. image:: top-place-2.png

After top-place-1, the long paths were cut in the RTL at their causes, in two
rounds, with the bench passing after each change:

* The collector was split into a grant stage, which picks one lane slot a
  cycle and returns its credit, and a select stage, whose registered one-hot
  select drives the beat and tag multiplexers. The select is held in five
  copies, one per 32-bit data slice and one for the tag, so that no copy
  fans out along the whole spine.
* The path valid bits follow the tile (a load side and a resolve side)
  instead of the bank, so no bank select sits in front of 512 bits.
* ``m_axis_tready`` reaches only the output queue's pointers and the load
  enable of the ``m_axis`` registers, with a four-beat output queue.
* The path fetch's queue head is a register of its own, loaded with its
  band and flag fields, so reads and adds start from registers.
* The broadcast stall is computed one cycle early and registered in five
  copies, one per group of edge-setup stages.

The lane-to-``m_axis`` latency grew from 6 to 7 cycles. The bench still
gives 8.00 crossings and 16.00 pixels a cycle, and the mutants check passes.

The placement flow, floorplan and settings are those of top-place-1. Report
lines (``summary.txt``):

::

    WNS             -31.4 ps
    TNS             -2566.1 ps
    Violations      0 slew, capacitance or fanout (SI pins excluded)
    Cells           53727 (without taps)
    RVT cells       52334 (97.4%)
    LVT cells       1393 (2.6%)

The change is given in the following table.

=========================  ==============  ==============
Figure                     top-place-1     top-place-2
=========================  ==============  ==============
WNS (ps)                   -479.5          -31.4
TNS (ps)                   -630,849        -2,566
Synthesized own cells      53,767          52,909
Flip-flops                 9,766           10,007
=========================  ==============  ==============

The worst remaining paths run from the loader's record decode
(``u_loader.path_remaining``) into the edge SRAMs' write-data registers,
with about 190 ps in placement buffers, and from ``rst_n`` into the first
synchronizer stage, which its south pin reaches through three buffers. Both
are within the 47 ps allowed before the clock tree. The floorplan check
passes on this database (pins by edge, 3:2 outline, 10.368 um channels,
keep-out free of cells with routing blockages on M1 to M4, SRAMs apart with
their pins facing logic, every flip-flop a scan flip-flop).

The lanes are timed by the placed lane's abstract, so the figures are
estimates until the lane is routed. The summary's "worst start" line names
the ``rst_n`` path although the loader path is worse, because it reports
the first path of the first group.

Not run: timing repair, clock tree, hold at FF, routing.

Figures from commit ea4d312, in the build folder
``build/itapua_vr/try_toptiming2``.
