# itapua-vr

itapua-vr is an edge-function visibility resolver with analytic coverage for
the vector-graphics GPU of a phone application processor. It sits between the
tile binner and the blender, takes one 32 x 32 pixel tile at a time as path
and edge records on a 128-bit AXI4-Stream, and returns 8-bit visible coverage
of each path, front to back, sixteen pixels a beat. It is built on ASAP7 at
1.0625 GHz (941 ps at SS) as a top level, `itapua_vr`, with eight hardened
lane partitions, `vr_lane`, and eight SRAM macros.

![Routed top](runs/top-route-6.png)

The routed top's GDS down to its cells, M1 to M5: eight lanes in two rows,
the spine with its SRAMs between them, the keep-out north of the spine
east of the middle channel (run top-route-6, `make gds-image`).

## Status

Figures of this README come from commit 8c90a1b (flow) unless a row names
another; the records are in `runs/`.

The lane, `vr_lane`, is signed off after leakage recovery:
`signoff run signoff/vr_lane.toml` gives SIGNOFF PASS, 27 items, with setup
+10.1 ps at SS, hold +4.2 ps at FF and 56.0% utilization (run lane-route-3,
flow of commits aa25c18 and 8c90a1b, RTL unchanged since 24a0f2f). Leakage
recovery took its TT leakage from 18.49 to 12.97 uW and RVT from 82.6% to
92.2% of its cells; the cells on its boundary paths keep their cells, so
its views changed only in the last digits.

The top, `itapua_vr`, was passed through the post-route repair stage and
leakage recovery (run top-route-6): setup +20.7 ps and hold +9.6 ps after
repair on the extracted route, +10.3 ps and +10.2 ps after recovery. Its
sign-off run passed every timing item (setup and hold at SS, TT and FF in
both modes), LVS, the gate-level simulation, the RTL proof and
equivalence, static drop and power, but failed routing with 29,890
minimum-area markers on M2 and thousands more: the repair stage wrote its
database after extracting it, which rewrites every net's wires. The stage
now writes before extracting (commit b829c28), and the top is being rebuilt
from it (top-route-7). The top is not signed off; its open items are rows
of `signoff/pending`.

The top was built against the lane's views of lane-route-2 and is signed
off against those of lane-route-3, which differ by at most 0.006 ps in four
values a corner; its stages were not run again for that difference. A
`make signoff` from a clean checkout, which rebuilds the top on the new
views, has not been run, so there is no release 1.0 yet (see Release).

The RTL is frozen (specification section 12). One change has been made
under the freeze since the first pass: the broadcast registers have one copy
for each column of lanes (design review D5).

Targets against measured results are given below. Each figure names its run
(records in `runs/`) and the commit it comes from.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Crossing rate | 8.0 a cycle | 8.00 | bench workload, 3d22b67 | met |
| Output rate | 16.0 pixels a cycle | 16.00 | bench workload, 3d22b67 | met |
| Bench runs | all pass | 14 of 14 items (lane and top) | lane-route-3, 8c90a1b; top-route-6, 8c90a1b | met |
| Lane mutants | 85% of the draw | 27 of 30, 19 of 20 | lane-route-3, 8c90a1b | met |
| Top mutants | 85% of the draw | 29 of 30 and 19 of 20, equivalent mutants left out (survivors: a lane reset stuck at 0, a hold stuck at 1; see Open items) | top-route-6 sign-off, 8c90a1b | met |
| Coverage | 90% lines and branches | lane 100% and 100%; top 100% and 99.3% | lane-route-2; CI 031682d | met |
| Lane cells | 26,000 (estimate, corrected) | 50,135 synthesized | lane-synth-1, 294ca29 | estimate corrected |
| Top cells | 1.5 x 53,000 = 79,500 | 53,757 synthesized (sign-off count) | `signoff --only lock,size` on top-route-4's netlist, 8e39670 | met |
| Lane setup at SS, hold at FF | met | +10.1 ps, +4.2 ps after leakage recovery (routed, extracted) | lane-route-3, 8c90a1b | met |
| Lane utilization | 56% | 56.0% routed | lane-route-3, 8c90a1b | met |
| Lane static drop | 0.3% | 0.120% (0.84 mV) | lane-route-3, 8c90a1b | met |
| Lane DRC, LVS, routing | clean | 0 violations, LVS by trace pass | lane-route-3, 8c90a1b | met |
| Lane clock | slew 60 ps at TT | latency 268 ps, skew 33 ps, slew 27.3 ps | lane-route-3, 8c90a1b | met |
| Lane insertion delay | a lane target | routed SS 237, TT 176, FF 142 ps | lane-route-3 (clock report on its sign-off parasitics), 8c90a1b | recorded |
| Lane Vt mix and leakage | SLVT at most 35%, RVT at least 30% | after recovery 92.2% RVT, 7.4% LVT, 0.5% SLVT, 12.97 uW at TT; before 82.6%, 16.4%, 1.0%, 18.49 uW | lane-route-3, 8c90a1b | met |
| Outline | 3:2 | 498.528 x 332.640 um (1.499) | top-route-4, 8e39670 | met at floorplan |
| Channels | at most 12 um | 10.368 um | top-route-4, 8e39670 | met |
| Keep-out | 20 x 20 um, north half, no cells, no routing below M5 | 20.088 x 20.250 um, blockages on M1 to M4 | top-route-4 floorplan check, 8e39670 | met at floorplan |
| Spine track demand | (derived) | worst cut 41% over the SRAMs, 29% elsewhere | top-route-4 placement (trial), c62e9dd | recorded |
| Top global route | no overflow | 0 overflow, 44 s; setup +10.1 ps, hold +11.7 ps after repair | top-route-4, 8f727ce | met |
| Top hold buffers | few at the boundary | 2,510 after the tree, 267 more at global route | top-route-4, 8e39670 | open (thousands) |
| Top routed timing | met at SS and FF | every setup and hold item met in func and shift, on a database with rewritten wires (top-route-5: hold -2.6 ps at FF) | top-route-6, 8c90a1b | open: routing failed on the same database |
| Top clock | lanes level with the top's registers, slew 60 ps at TT | port register skew within limit; 4 clock pins at 61.0 ps slew at TT (top-route-6 not judged) | top-route-5, 59a77e9 | open, in signoff/pending |
| Top DRC, LVS, routing | clean | LVS pass; routing FAIL, 29,890 minimum-area markers on M2 and more, from the repair stage's write after extraction; DRC not judged | top-route-6, 8c90a1b | open, in signoff/pending |
| Top static drop | 1.7% | ir item passes | top-route-6, 8c90a1b | met |
| Static drop, combined | 2% per rail | last: 1.01% VDD, 1.15% VSS | top-route-2, 6423e2b | met on the first floorplan |
| Top Vt mix and leakage | SLVT at most 35%, RVT at least 30% | after recovery 97.0% RVT, 2.7% LVT, 0.2% SLVT, 12.11 uW at TT (top cells); before 95.5%, 4.1%, 0.4%, 13.98 uW | top-route-6, 8c90a1b | met |
| Flat timing across the hierarchy | met | crossing paths pass: setup +61.8 ps top to lane, +101.5 ps lane to top at SS; hold +26.7 / +24.2 ps at FF; one top endpoint at -1.8 ps | top-route-4, 8f727ce | open (one endpoint) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels (`rtl/top`, `rtl/lane`, `rtl/common`) and models of the three SRAM macros (`rtl/macros`) |
| `model/` | Bit-exact reference model and the generator of the test cases |
| `tests/cases/` | Generated test cases (input beats, expected beats, per-tile figures) |
| `tb/` | Self-checking top-level testbench |
| `flow/` | Yosys and OpenROAD scripts by stage, constraints by mode, level settings |
| `signoff/` | Sign-off configurations and the locked limits |
| `doc/` | Specification, interface, pipelines, verification, design review and the integration notes |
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
| `make DESIGN=itapua_vr` | The top from RTL to GDS, built on the routed lane's views, at 8 threads (detailed routing at 12), with the post-route repair stage (top-route-4: synthesis to placement 20 min, clock tree 8 min, global route stage 13 min) |
| `make DESIGN=itapua_vr track-demand` | Horizontal track demand across vertical cuts of the spine on the placed top (`TRACK_DB=` for another database) |
| `make DESIGN=itapua_vr eco` | Post-route repair of the top (`flow/scripts/eco.tcl`): extraction as sign-off extracts, repair of slew, capacitance, setup and hold, and the whole block routed again on its guides; `ECO_CLOCK=1` adds its clock steps (clock gates on earlier taps, delay ahead of early lanes, larger leaf buffers), which do not yet route well; `ECO_STAGE=` on the command line builds the final stage from the routed database without the stage |
| `make DESIGN=... views` | Hand-off views of a level's final database in `build/DESIGN/views`: GDS (the top's with the lanes merged), LEF, Liberty and SPEF at SS, TT and FF (one corner a session, from the SDC without its driving cell), netlist, SDC of each mode (`flow/views.mk`); built for the top of top-route-6 |
| `make DESIGN=... leakage` | Leakage recovery on the database that the final stage reads (`flow/scripts/leakage.tcl`, settings in `flow/leakage.mk`): Vt steps by slack at SS with setup and hold checked at SS and FF, drive steps with `LEAKAGE_RESIZE=1`; on the final path of both levels, and the lane keeps its boundary-path cells so that its views hold |
| `make DESIGN=... gds-image` | Picture of the level's final GDS down to its cells, M1 to M5 (`flow/scripts/gds_image.py`) |
| `make signoff` | Both levels to GDS, both sign-off runs and every own check, with a summary in `build/signoff/summary.txt` |
| `make check-xprop`, `check-scan-lane`, `check-scan-top` | Four-state simulation, gate-level scan shift |
| `make DESIGN=... check-vt`, `check-floorplan`, `clock-report` | Vt mix and leakage, floorplan and scan targets, clock tree report |
| `make check-drop`, `flat-timing` | Combined drop of both levels, flat timing from the sign-off outputs |
| `python3 model/gen_cases.py` | Regenerates `tests/cases` |

`build/` holds every checkpoint. A stage is redone when the content of its
inputs changes. The lane's flow takes 75 min at 8 threads and its sign-off
run 21 minutes at 4 jobs (lane-route-3); the top's repair stage 38 min at
12 threads, its leakage stage 6 min and its sign-off run about 55 minutes
at 8 jobs (top-route-6). `make signoff` has not been run end to end from a
clean checkout; the steps were run one by one in the runs named above.

## Open items

- The top's sign-off: top-route-6 passed every timing item, LVS, the
  gate-level simulation, the RTL proof, equivalence, static drop and power,
  but failed routing on wires that the post-route repair stage had rewritten
  by extracting before it wrote its database (fixed, b829c28). DRC, clock
  and electrical items were not judged on it; top-route-5 had four clock
  pins at 61.0 ps of slew at TT and nine slew misses. The top is being
  rebuilt from the repair stage (top-route-7). Each item is a row of
  `signoff/pending`.
- The floorplan check of top-route-6 failed one item: `wire_layers` finds
  shapes below M2 on two scan-enable nets of the repair stage's new buffers
  (net14473, net14531), whose DEF shows only M1 pin starts. Not settled; it
  is to be read again on the rebuilt top.
- Flat timing on top-route-6 passes every crossing path but fails setup
  by 12.4 ps at SS in func on 58 other endpoints, with 3,956 top drivers
  unannotated; not read out, to be repeated on the rebuilt top. Leakage
  recovery left the lane's setup at +10.1 ps, little room for a lane path
  that is slower in the flat netlist than alone.
- The top was built against the lane views of lane-route-2 and is signed
  off against those of lane-route-3 (four values a corner differ, by at most
  0.006 ps); its stages were kept with `make -o`. A clean `make signoff`
  rebuilds it on the new views. The top's stages also depend on the lane's
  database by date through the lane's abstract stamp, not on the views'
  content, so any new lane database restarts the top from its scan stage.
- Hold buffers: 2,510 after the top's clock tree, 267 more at global route
  and 219 in the repair stage, where the target is hundreds. Most hold
  endpoints before repair are scan inputs (272), SRAM inputs, whose views
  ask about 50 ps of hold at every corner, and input ports (121). Clocking
  the SRAMs 40 ps early cut the buffers by 5% only on a trial and was not
  kept.
- The lanes cannot be levelled with the top's registers at both corners by
  one delay chain: the lane's insertion scales 0.60 from SS to FF and the
  register tree's about 0.52, so the chain leaves the lanes about 25 ps
  early at SS and late at FF (specification section 10.3, design review F3).
- `make signoff` has not been run end to end, and its run time is not
  measured. From the stage times of lane-route-3 and top-route-6: the lane
  75 min with recovery, its sign-off 21 min, the top about 3 h with the
  repair stage (38 min) and recovery (6 min), the top's sign-off about 55
  min at 8 jobs. The combined drop and flat timing were not run on a
  signed-off top in this pass.
- Four lane mutants of the draw survive, none visible under legal input: two
  lost resets of command valid bits (seen only after a one-cycle lane reset),
  a redundant tile-start condition and an unreachable saturation term. The
  shortened same-row interlock, which changes timing only, is caught by the
  timed pairs of the `basic` run (section 3.5 of the verification document).
  Two top mutants of the draw survive: a lost reset of one lane pipeline
  valid bit (`u_lane3.reset` stuck at 0 for `x4_valid`), seen only after a
  reset shorter than the minimum, and a hold of the left-clip register
  (`u_segment.hold` stuck at 1 for `x5_left_clip`), seen only from an
  all-zero start.
- The outline is not yet in the limits: it joins them once a `make signoff`
  on it is signed off (specification section 12).

## Release

There is no release 1.0 yet. It needs one `make signoff` from a clean
checkout with both levels signed off, and its figures in this README. What
it will contain: the RTL and bench, the flow, the sign-off configurations,
the integration notes (`doc/integration.rst`), and the hand-off views that
`make DESIGN=itapua_vr views` builds (`build/itapua_vr/views`: GDS with the
lanes merged, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each
mode), which are built, not committed.
