=========================================================================
release-5: make signoff with sustained rates and full view arcs
=========================================================================

.. image:: release-5.png

``make signoff`` was started in the project's checkout at commit e84809e,
on a machine with an empty build folder and the locked limits beside
the checkout, so that sign-off's lock item was judged. Against release-4
it changes no RTL, constraint or flow stage. It changes what the runs
judge and write:

- the workload run gives its crossing and pixel rates as sustained rates
  over back-to-back tiles, which sign-off's goals judge,
- the views are timed with the func constraints, the test pins free and
  the reset's hold check kept, so that they carry the arcs of the test and
  reset pins, and the new step ``model-arcs`` checks them,
- the documents hold the sustained rates and their bounds, and ECO 1's
  patches are made again against the frozen files.

The lane's flow was started by hand with the same flow files before the
run (``make DESIGN=vr_lane final``, 6,853 s beside function runs of the
bench), so the run's ``lane-flow`` step found it built. This machine ran
the flows about 1.5 times slower than release-4's (the lane's synthesis
62 s against 35 s, the top's detailed route 3,323 s against 2,191 s). The
run was stopped once, in the top's patch stage, and ``make signoff`` was
started again on the same build folder, which went on from the last
finished stage. The machine was shut down while the top's sign-off was
running, and its build folder was lost with it. So the run gives no
sign-off verdict for the top, and no flat timing, combined drop or clock
report of the top. The picture is the lane's GDS as this run wrote it
(``make DESIGN=vr_lane gds-image``). The top's GDS picture of this run
(``build/itapua_vr/final/itapua_vr_gds.png``) was byte for byte
``release-4.png``.

Steps
=====

``build/signoff/summary.txt`` of the first start:

::

    lane-flow              pass      0 s
    xprop                  pass     30 s
    vt-lane                pass     44 s
    lane-views             pass     85 s
    scan-lane              pass    162 s
    floorplan-lane         pass     93 s
    lane-signoff           pass   1823 s  SIGNOFF PASS vr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    clock-lane             pass    129 s

and of the second start, as far as it went (the lane's steps were run
again, its flow and views found built):

::

    lane-flow              pass      1 s
    lane-views             pass      0 s
    vt-lane                pass     35 s
    xprop                  pass     38 s
    floorplan-lane         pass     66 s
    scan-lane              pass    150 s
    lane-signoff           pass   1873 s  SIGNOFF PASS vr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    clock-lane             pass    129 s
    top-flow               pass   3738 s
    vt-top                 pass     62 s
    floorplan-top          pass    195 s
    scan-top               pass    433 s
    top-views              pass    487 s
    model-arcs             pass     13 s

``top-signoff`` was running when the machine was shut down; ``drop``,
``flat-timing`` and ``clock-top`` had not started.

Top
===

The top's flow stages took, in seconds: synthesis 83, power grid 174,
placement 691, clock tree 379, global route 717, detailed route 3,323,
repair stage 3,287, leakage recovery 580, patch stage 3,517, final stage
33. They match release-4's where their logs were compared: 106 hold
buffers in the repair stage, which left setup at -4.24 ps on its route
(release-4: -4.2 ps); the trim stage changed one cell, as in release-4
(``_073792_``, OR5x1 from LVT to SLVT); 1,399 hold buffers in the final
netlist. The top's Vt mix, floorplan and scan shift checks passed on the
final database and netlist.

Lane
====

The lane reproduced release-4: every figure that sign-off wrote to
``runs/signoff.csv`` is release-4's but the two workload rates (6.72 and
15.46 in place of 8 and 16). Sign-off of the lane: SIGNOFF PASS, 27 items
passed, lock and goals included, with setup +10.1 ps at SS, hold +4.2 ps
at FF, 7,369 um2 of cells, 12.796 mW at TT, mutants 27 of 30 (90%) and 19
of 20 (95%). Its own checks:

- Four-state simulation: XCHECK PASS on both levels, both damaged copies
  failed.
- Scan shift, gate level: 4 of 4 chains, the damaged netlist failed on
  chains 0 to 2.
- Vt mix: 92.2% RVT, 7.4% LVT, 0.5% SLVT.
- Floorplan check on the routed database: every item passes, the damaged
  copy failed.
- Clock report on sign-off's parasitics: insertion 237.4 ps at SS, 141.6
  ps at FF and 176.1 ps at TT, skew 33.3, 23.6 and 26.5 ps.

Views
=====

The lane's slow view written by release 1.2's script (the flow's
exceptions, test pins free) and by this run's are byte for byte the same
Liberty. The lane's SDC has no false path on a test or reset pin, and its
multicycle path on ``scan_en`` does not change the arc that
``write_timing_model`` writes, so the top's flow reads the same lane
views as in release-4. ``checks/timing/model_arcs.py`` on the lane's three
views, with the port loads of the final database:

::

    build/vr_lane/views/vr_lane_ss.lib: 7 pins checked, 6 with both arcs, unread: test_mode
    build/vr_lane/views/vr_lane_tt.lib: 7 pins checked, 6 with both arcs, unread: test_mode
    build/vr_lane/views/vr_lane_ff.lib: 7 pins checked, 6 with both arcs, unread: test_mode
    MODEL ARCS PASS

Its damaged copy, the slow view without the hold arcs of ``rst_n``,
failed (``missing rst_n (hold_rising)``).

The top's final views (step ``top-views``) passed the check at every
corner (step ``model-arcs``): 35 pins checked at SS, TT and FF, 35 with
both arcs, none unread. The top's damaged copy failed. Their arcs, in ps:

==============  =======================  ======================
Pin             Setup                    Hold
==============  =======================  ======================
``scan_en``     SS 4,454 to 4,937;       present at every corner
                TT 3,198 to 3,293;
                FF 2,415 to 2,469
``scan_in[0]``  SS -149.6 to -145.4      SS 194.8 to 203.2
``test_mode``   SS 334.2 to 348.4        SS 121.8 to 138.2
``rst_n``       SS 326.9 to 341.2        SS 313.4 to 325.0
==============  =======================  ======================

Before the top's flow had ended, both scripts were run on its
global-route database (slow corner, estimated wires):

======================  ================================  =====================
Script                  ``model_arcs.py`` on the view      Session's WNS
======================  ================================  =====================
Release 1.2's           FAIL, 35 arcs missing: setup of   +29.5 ps
                        ``scan_in[31:0]``, ``scan_en``
                        and ``test_mode``, hold of
                        ``rst_n``
This run's              PASS, 35 of 35 pins                -5,084.6 ps
======================  ================================  =====================

The new session's negative slack is the top's ``scan_en`` tree, whose
setup arc reads 4,152 to 4,664 ps. The flow false-paths its setup in func
and both sign-off modes hold it constant, so no step has timed it. Its
worst path runs from the port through two channel drivers, the input
buffer and 33 placement repair buffers in series, each driving 28 to 55
loads, and reaches the last select pins (``u_input.beat_data``) 5,347 ps
after the port:

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_input.beat_data[52]$_DFFE_PP_
         1   22.0   25.9   25.5 1079.1 ^ channel_launch_5/Y (BUFx12f_ASAP7_75t_R)
        50   60.7  131.8   78.4 1240.9 ^ input135/Y (BUFx8_ASAP7_75t_R)
        55   70.6  186.9  151.5 1392.3 ^ place14701/Y (BUFx6f_ASAP7_75t_R)
    ...
        55   65.4  174.1  141.6 6392.6 ^ place14613/Y (BUFx6f_ASAP7_75t_R)
                  175.1    7.8 6400.3 ^ u_input.beat_data[52]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R)

The lane's own ``scan_en`` arc is 884 to 960 ps, since the lane's flow
times its select tree over four cycles. On the global-route database the
arcs of the other pins were, at SS: ``scan_in[0]`` setup -157 to -153 ps and hold 203 to 212 ps,
``test_mode`` setup 342 to 364 ps and hold 142 to 157 ps, ``rst_n`` setup
370 to 391 ps and hold 332 to 346 ps.

Sustained rates
===============

The workload run at e84809e gives 6.72 crossings and 15.46 pixels a cycle
(seed 1). ``signoff run signoff/itapua_vr.toml --only
lock,design,bench,goals`` fails the two rate goals against the pending
rows, and cannot judge the outline goals in a run without layout:

::

    fail bench_crossings_per_cycle: 6.72 (at least 8) [open: ...]
    fail bench_pixels_per_cycle: 15.46 (at least 16) [open: ...]

With the same bench, the top's function checks pass
(``--only lock,design,bench,coverage,mutants``): 14 of 14 bench items,
lines 100% (1,170 of 1,170), branches 99.28% (553 of 557), mutants 29 of
30 and 19 of 20, the survivors of release-4.

Not judged
==========

The top's sign-off, flat timing, combined drop and clock report: the
machine was shut down while the top's sign-off was running, and the
build folder was lost with it. The top's sign-off figures stay those of
release-4. ``make signoff`` was started again, at commit 2af9c8b, on a new
machine with an empty build folder: run release-6.
