=========================================
itapua-vr runs
=========================================

Each run that decided something is listed in the following table, newest
last. Slack is at SS and hold at FF, with an ideal clock up to placement and
the built tree after it. Overflow is that of global routing, DRC the
router's count.

==============  ===========  ===========  ==========  ==========  =========  ======  =====  =========
Run             Level        Stage        WNS (ps)    TNS (ps)    Hold       Ovfl    DRC    Commit
==============  ===========  ===========  ==========  ==========  =========  ======  =====  =========
lane-synth-1    vr_lane      synthesis    -931 (1)    n/a         n/a        n/a     n/a    294ca29
lane-place-1    vr_lane      placement    -16.8       -120.7      not run    n/a     n/a    294ca29
top-place-1     itapua_vr    placement    -479.5      -630,849    not run    n/a     n/a    c229ea2
top-place-2     itapua_vr    placement    -31.4       -2,566      not run    n/a     n/a    ea4d312
top-place-3     itapua_vr    placement    -12.4       -146.6      -10.0      n/a     n/a    45f6bbb
lane-route-1    vr_lane      sign-off     +22.4       0           +5.7       0       0      3d22b67
top-grt-1       itapua_vr    global rt.   -804.3 (2)  n/a         -296.6     0       n/a    5bb02de
top-route-1     itapua_vr    sign-off     -255.9      -113,100    -117.9     0       0      8a4f868
top-route-2     itapua_vr    sign-off     -302.8      -70,940     -109.8     0       0      6423e2b
top-clock-1     itapua_vr    global rt.   -609.3 (3)  n/a         -227.1     0       n/a    22c6e41
lane-route-2    vr_lane      sign-off     +19.7       0           +4.2       0       0      7589b03
top-route-4     itapua_vr    sign-off     -1.8        -1.8        +0.3       0       (4)    8f727ce
top-route-5     itapua_vr    sign-off     met         0           -2.6       0       (5)    59a77e9
lane-route-3    vr_lane      sign-off     +10.1       0           +4.2       0       0      8c90a1b
top-route-6     itapua_vr    sign-off     met (6)     0           met (6)    0       (6)    8c90a1b
top-route-7     itapua_vr    sign-off     +7.4 (7)    0           +8.0       0       0      ff622fe
release-1       both         sign-off     +7.4 (8)    0           +8.0       0       0      458ccea
top-route-8     itapua_vr    sign-off     -15.4 (9)   -17.5       +4.0       0       n/a    fba405f
top-route-9     itapua_vr    sign-off     +4.3 (10)   0           +1.8       0       0      5826dcb
release-2       both         sign-off     +4.3 (11)   0           +1.8       0       0      3ab2c86
top-route-10    itapua_vr    sign-off     +4.4 (12)   0           +7.2       0       0      5aa14ad
top-cts-3       itapua_vr    global rt.   +10.6 (13)  0           +12.1      0       n/a    c7486e8
release-4       both         sign-off     +4.4 (14)   0           +7.2       0       0      7e5cf90
release-5       vr_lane      sign-off     +10.1 (15)  0           +4.2       0       0      e84809e
release-6       both         sign-off     +4.4 (16)   0           +7.2       0       0      2af9c8b
==============  ===========  ===========  ==========  ==========  =========  ======  =====  =========

(1) The placed slack of the netlist with the kit's adder cells, which was
not kept (see lane-synth-1).

(2) Before repair at global route, which the run did not finish (see
top-grt-1). After the clock tree's repair the top read -100.1 ps and
+9.0 ps.

(3) A trial top against the lane's views after its clock tree, before
repair at global route, with the tree changes of 22c6e41 (-740.9 ps and
-426.7 ps with the flow of 31e6770); see top-clock-1.

(4) The DRC of top-route-4 was not yet judged when it was recorded; its
routing check found no violation.

(5) The DRC of top-route-5 had not finished when it was recorded.

(6) On a database whose wires the repair stage had rewritten by extracting
before writing it: sign-off's routing item failed (29,890 minimum-area
markers on M2), DRC was not judged, and the figures are not kept; see
top-route-6.

(7) top-route-7b, recovered at 25 ps (top-route-7a, at 10 ps, failed
setup by 2.7 ps on a port path). Routing passed; electrical is open with 6
slew pins at SS. DRC is sign-off's, on 340 of 1,700 windows.

(8) One ``make signoff`` from a clean checkout, uninterrupted (4 h 48 min):
the top's figures, as top-route-7b's; the lane's as lane-route-3's
(+10.1 ps, +4.2 ps); see release-1.

(9) Sign-off's electrical and timing groups only, on a trial with M2 and
M3 blocked in the channels (not kept): 6 slew pins at SS, worst 340 ps;
see top-route-8.

(10) Foot rows and channel drivers, scan chains reordered by clock
arrival, and the patch and trim stages after leakage recovery; rebuilt
from the floorplan on lane-route-3. Sign-off: SIGNOFF PASS, 29 items passed (frozen, antenna, rebuilt, faults and record not applicable); see top-route-9.

(11) ``make signoff`` from a clean checkout, uninterrupted, in 4 h 30 min:
SIGNOFF PASS on both levels (lane 26 items, top 29, lock included) with
the figures of lane-route-3 and top-route-9, and every own check passed;
see release-2.

(12) Trial top-cts-2 (SRAM clock buffers on taps chosen by arrival)
carried on from its detailed route to sign-off, rebuilt from release-2's
placement with the flow of 5aa14ad and ``SRAM_TAPS = 1``, the flow's
setting from the commit that added its record: SIGNOFF PASS, 29 items
(lock not compared in its folder), 1,399 hold buffers against release-2's
2,429; see top-route-10.

(13) After repair at global route. A trial of the input stage's leaf
buffers on earlier taps, not kept: 37 fewer hold buffers through global
route, the tree's balance under three leaves broken by 50 ps; see
top-cts-3.

(14) ``make signoff`` from a clean checkout, uninterrupted, in 4 h 20 min:
SIGNOFF PASS on both levels (lane 27 items, top 29, lock and the outline
goals included) with release-2's lane and top-route-10's top (final
netlist and DEF byte for byte), every own check passed, and
``signoff run --release`` passed on both levels' outputs; see release-4.
Run release-3 (the same flow, commit 4e04148) ended with its machine
before the top's trim stage and is not recorded.

(15) ``make signoff`` with the workload's sustained rates and the views'
test-pin arcs, on a machine about 1.5 times slower: the lane reproduced
release-4 (SIGNOFF PASS, 27 items); the top's flow reproduced release-4's
(its GDS picture byte for byte), its views passed ``model-arcs`` at every
corner, and the machine was shut down, with the build folder, during the
top's sign-off; see release-5.

(16) ``make signoff`` of release-5's design, flow and checks on a machine
about twice as slow as release-4's, in two starts on one build folder:
the lane SIGNOFF PASS (27 items), the top SIGNOFF OPEN (28 items passed,
goals open on the two sustained rates alone, listed as pending); every
other recorded figure, the combined drop, flat timing and the clock
reports as release-4's, and the GDS picture byte for byte; see release-6.

Areas: lane-route-1 has 7,394 um2 of cells (50.5% of the core) after
routing. lane-place-1 has 7,066 um2 of cells in a 14,753 um2 core. The top's
die is 484.704 x 324.000 um (157,044 um2), with 134,101 um2 of lanes, SRAMs
and cells in its core in top-place-2.
