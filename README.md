# itapua-vr

itapua-vr is an edge-function visibility resolver with analytic coverage for
the vector-graphics GPU of a phone application processor. It sits between the
tile binner and the blender, takes one 32 x 32 pixel tile at a time as path
and edge records on a 128-bit AXI4-Stream, and returns 8-bit visible coverage
of each path, front to back, sixteen pixels a beat. It is built on ASAP7 at
1.0625 GHz (941 ps at SS) as a top level, `itapua_vr`, with eight hardened
lane partitions, `vr_lane`, and eight SRAM macros.

![Routed lane](runs/lane-route-1.png)

The routed lane, cells coloured by Vt, M5 in orange (run lane-route-1).

## Status

The lane, `vr_lane`, is signed off: `signoff run signoff/vr_lane.toml` gives
SIGNOFF PASS (run lane-route-1, commit 3d22b67). Rebuilt from the committed
files on a new machine with the flow of commit 6a6cbd1 (`make DESIGN=vr_lane`
and `make DESIGN=itapua_vr lane-views`, 85 min at 8 threads), it came out the
same to the picosecond (setup +22.4 ps at SS, hold +5.7 ps at FF) and passed
its full sign-off run again (27 items, 20 min at 4 jobs).

The top, `itapua_vr`, was last routed to GDS in run top-route-2 (flow of
commit 6423e2b): SIGNOFF FAIL, with slack, clocks, electrical, the RTL
proof, one M4 spacing, the scan ports' func budget, the record and the size
bound open, each a row in `signoff/pending`. The static drop, the combined
drop, the reset crossing and the gate-level simulation pass.

Since then:

- The RTL proof's failure is explained and fixed in the configuration
  (runs/top-clock-1.rst): the scan stitch drives the black-boxed lanes'
  scan_in pins from lockup latches where the RTL ties them to 0, and holding
  those pins at 0 in `[[inserted]]` (the lane reads them only while scan_en
  is 1) makes the stitched placement database pass `--only rtl` (7 of 7)
  and `--only equiv` (6 of 6). A full run on a routed top is still to show
  it.
- The clock: on a trial top, the global route's wires put the clock gates'
  registers up to 100 ps off the top's mean where the tree had balanced them
  within 41 ps, and some leaf nets reached 1,278 ps of clock slew
  (runs/top-clock-1.rst). The tree stage now gives the SRAM clock pins
  buffers of their own and grows leaf buffers over 60 ps of slew (on the
  trial, setup before repair at global route from -740.9 to -609.3 ps, the
  worst clock slew from 1,278 to 175 ps), and a clock balance step after
  global routing moves clock gates to better taps and delays early lanes
  before repair (`CLOCK_BALANCE`, flow/scripts/clock_balance.tcl).
- Run top-route-3, the top with these changes against the rebuilt lane's
  views: in its global route stage the clock balance took setup before
  repair from -707.1 to -437.7 ps at SS and hold from -298.3 to -169.8 ps
  at FF (commit 5af1635), and the repair after it then stopped on an
  estimator state (EST-0104) that commit f4454bc clears: run again, the
  stage came to the same figures and its repair ran past that point, but
  the stage (about 2.5 h) had not finished when this README was written.
  No routed figure of top-route-3 is recorded yet.

The RTL is frozen (specification section 12), with the outline for the next
pass derived from the routed lane. The freeze was declared before the top was
routed, so a change that the top's routed timing calls for is made under its
rule: with the reason from the report that shows it.

Targets against measured results are given below. Each figure names its run
(records in `runs/`) and the commit it comes from.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Crossing rate | 8.0 a cycle | 8.00 | bench workload, 3d22b67 | met |
| Output rate | 16.0 pixels a cycle | 16.00 | bench workload, 3d22b67 | met |
| Bench runs | all pass | 11 of 11 | lane sign-off, 3d22b67 | met |
| Lane mutants | 85% of the draw | 26 of 30, 19 of 20 | lane sign-off, 3d22b67 | met |
| Top mutants | 85% of the draw | 29 of 30, 19 of 20 (CI draw) | CI signoff mutants, 031682d | met |
| Coverage | 90% lines and branches | lane 100% and 100%; top 100% and 99.3% | lane sign-off 3d22b67; CI 031682d | met |
| Lane cells | 26,000 (estimate, corrected) | 50,135 synthesized | lane-synth-1, 294ca29 | estimate corrected |
| Top cells | bound 1.5 x 32,000 = 48,000 | 48,813 logic cells (52,909 synthesized) | signoff size, 3d22b67 | open, in signoff/pending |
| Lane setup at SS, hold at FF | met | +22.4 ps, +5.7 ps (routed, extracted) | lane-route-1, 3d22b67 | met |
| Lane static drop | 0.3% | 0.131% (0.92 mV) | lane-route-1, 3d22b67 | met |
| Lane DRC, LVS, routing | clean | 0 violations, LVS by trace pass | lane-route-1, 3d22b67 | met |
| Lane clock | slew 60 ps at TT | latency 267 ps, skew 21 ps, slew 27.5 ps at SS | lane-route-1, 3d22b67 | met |
| Lane insertion delay | a lane target | after the tree SS 244, TT 178, FF 141 ps; routed SS 238, TT 177, FF 143 ps | lane-route-1, 3d22b67 (routed: clock report on its sign-off parasitics) | recorded |
| Lane Vt mix | SLVT at most 35%, RVT at least 30% | 82.7% RVT, 16.5% LVT, 0.8% SLVT; 17.8 uW leakage at TT | lane-route-1, 3d22b67 | met |
| Lane utilization | 56% | 50.5% routed (15% growth allowed, 5% seen) | lane-route-1, 3d22b67 | missed, outline re-derived |
| Outline | 3:2 | 484.704 x 324.000 um (1.496); proposed 465.696 x 311.040 um | top-place-3; specification 12 | met |
| Channels | at most 12 um | 10.368 um | top-place-3, 45f6bbb | met |
| Keep-out | 20 x 20 um, north half, no cells, no routing below M5 | 20.088 x 20.250 um, blockages on M1 to M4 | top-place-3, 45f6bbb | met at placement |
| Top timing after the clock tree | met at SS and FF | setup -55.8 ps at SS, hold +5.7 ps at FF (estimated wires) | top-route-1, 8a4f868 | open |
| Top global route | no overflow | 0 overflow after 28 iterations; setup -577 ps before repair, -240 ps after | top-route-1, 8a4f868 | open (timing) |
| Top routed timing | met at SS and FF | setup -302.8 ps at SS (-248 ps register to register), hold -109.8 ps at FF (sign-off) | top-route-2, 6423e2b | open, in signoff/pending |
| Top clock | lanes level with the top's registers | routed: top skew 213 ps at SS, port register skew 124 ps, clock slew 249 ps at TT | top-route-2, 6423e2b | open, in signoff/pending |
| Top hold buffers | few at the boundary | 7,421 in the final netlist | top-route-2, 6423e2b | recorded |
| Top DRC, LVS, routing | clean | LVS pass; one M4 spacing at (169.91, 179.26) um in DRC and routing | top-route-2, 6423e2b | open, in signoff/pending |
| Top static drop | 1.7% | 0.88% VDD, 1.01% VSS (M8 straps at 5.4 um) | top-route-2, 6423e2b | met |
| Static drop, combined | 2% per rail | 1.01% VDD, 1.15% VSS (make check-drop) | top-route-2, 6423e2b | met |
| Top Vt mix | SLVT at most 35%, RVT at least 30% | 94.3% RVT, 4.8% LVT, 0.9% SLVT; 20.7 uW cell leakage at TT | top-route-2, 6423e2b | met |
| Flat timing across the hierarchy | met | setup -285.6 ps at SS (-169.9 ps broadcast into lanes 3 and 7, -44.1 ps lane to top); boundary hold +4.4 / +6.8 ps at FF, -108.5 ps inside the top | top-route-2, 6423e2b | open (setup, hold inside the top) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels (`rtl/top`, `rtl/lane`, `rtl/common`) and models of the three SRAM macros (`rtl/macros`) |
| `model/` | Bit-exact reference model and the generator of the test cases |
| `tests/cases/` | Generated test cases (input beats, expected beats, per-tile figures) |
| `tb/` | Self-checking top-level testbench |
| `flow/` | Yosys and OpenROAD scripts by stage, constraints by mode, level settings |
| `signoff/` | Sign-off configurations and the locked limits |
| `doc/` | Specification, interface, pipelines, verification and design review |
| `checks/` | The project's own checks: four-state simulation, scan shift, Vt mix, combined drop, flat timing, clock tree report |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs the installed tools of the ASAP7 machine: `signoff` (the
project's sign-off command, required), Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3, with OpenROAD-flow-scripts' ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, used in place.

## Commands

The test command is `make ci`. It runs, side by side:

- `signoff run` with `--only lock,design,bench,coverage,mutants` on the top
  and `--only lock,design,bench,coverage` on the lane,
- the lane's flow through placement with its scan chains, the checks of
  `make ci-flow` in both modes (unconstrained endpoints, constraints that
  match nothing, illegal macros, unconnected supplies), and the gate-level
  scan shift of the placed lane with its damaged copy,
- the floorplan and scan check (`make check-floorplan`) on the placed lane and
  the floorplanned top, each also run on a damaged copy that must fail,
- `signoff run --early` on the placed lane and on the top's netlist.

Other targets:

| Command | Result |
|---|---|
| `make DESIGN=vr_lane` | The lane from RTL to GDS (`build/vr_lane/final`) |
| `make DESIGN=itapua_vr lane-views` | The routed lane's timing views, one corner a session, extracted as sign-off extracts |
| `make DESIGN=itapua_vr` | The top from RTL to GDS, built on the routed lane's views, at 8 threads (detailed routing at 12), with the post-route repair stage: about 4.5 h (top-route-2: global route stage 147 min, detailed route 72 min; the repair stage about 80 min) |
| `make DESIGN=itapua_vr eco` | Post-route repair of the top (`flow/scripts/eco.tcl`): extraction as sign-off extracts, repair of slew, capacitance, setup and hold, and the whole block routed again on its guides; `ECO_CLOCK=1` adds its clock steps (clock gates on earlier taps, delay ahead of early lanes, larger leaf buffers), which do not yet route well; `ECO_STAGE=` on the command line builds the final stage from the routed database without the stage |
| `make signoff` | Both levels to GDS, both sign-off runs and every own check, with a summary in `build/signoff/summary.txt` |
| `make check-xprop`, `check-scan-lane`, `check-scan-top` | Four-state simulation, gate-level scan shift |
| `make DESIGN=... check-vt`, `check-floorplan`, `clock-report` | Vt mix and leakage, floorplan and scan targets, clock tree report |
| `make check-drop`, `flat-timing` | Combined drop of both levels, flat timing from the sign-off outputs |
| `python3 model/gen_cases.py` | Regenerates `tests/cases` |

`build/` holds every checkpoint. A stage is redone when the content of its
inputs changes. Stage times of the lane at 8 threads: synthesis 43 s, global
placement 277 s, clock tree 115 s, global route 513 s, detailed route 56 min;
its sign-off run takes 19 minutes at 4 jobs. `make signoff` has not been run
end to end from a clean checkout; the steps were run one by one in the runs
named above.

## Open items

- The top's routed timing: in run top-route-2, after global routing, the
  gated `u_active_edges` branch was clocked 141 ps late at SS (102 ps at
  FF), the flow's hold buffers then cost setup (-248 ps register to
  register), and hold missed by 110 ps at FF. The tree stage's changes and
  the clock balance after global routing (runs/top-clock-1.rst) are meant
  for this; their routed result (top-route-3) is not yet recorded.
- The top's global route spends about 45 minutes in extra iterations that
  remove overflow, and the repair after it over an hour; a top run from
  the netlist to sign-off takes about 5.5 hours.
- The RTL proof of the top: fixed in the configuration and shown on the
  stitched placement database (runs/top-clock-1.rst); the rows in
  `signoff/pending` stay until a full run on a routed top passes them.
- One M4 spacing between VSS and a signal at (169.91, 179.26) um.
- `make signoff` has not been run end to end; from the stage times it
  would take about eight hours (lane and its views 85 min, lane sign-off
  20 min, top about 5.5 h, top sign-off about 45 min).
- The routed lane fills 50.5% of its core against 56%. The outline for the
  frozen RTL is re-derived from it in specification section 12 (lane
  107.568 x 129.600 um, top 465.696 x 311.040 um) and is to be built in the
  next pass; the lane's own floorplan check fails on utilization until then.
- The top's own logic cells (48,813, buffers and ties aside) exceed the
  sign-off bound of 1.5 times the locked 32,000, which rests on the estimate
  that section 8 of the specification corrects. The item is listed in
  `signoff/pending`; the locked limit misstates the corrected specification.
- Five lane mutants of the draw survive, none visible under legal input: two
  lost resets of command valid bits (seen only after a one-cycle lane reset),
  a redundant tile-start condition, an unreachable saturation term, and a
  shortened same-row interlock that changes timing only. Two top mutants of
  the CI draw survive: a lost reset of one lane pipeline valid bit, seen only
  after a reset shorter than the minimum, and a hold of the left-clip
  register, seen only from an all-zero start.
- No leakage recovery has been run, so the Vt figures before and after it
  are the same.
