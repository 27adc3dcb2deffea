# itapua-vr

itapua-vr is an edge-function visibility resolver with analytic coverage for
the vector-graphics GPU of a phone application processor. It sits between the
tile binner and the blender, takes one 32 x 32 pixel tile at a time as path
and edge records on a 128-bit AXI4-Stream, and returns 8-bit visible coverage
of each path, front to back, sixteen pixels a beat. It is built on ASAP7 at
1.0625 GHz (941 ps at SS) as a top level, `itapua_vr`, with eight hardened
lane partitions, `vr_lane`, and eight SRAM macros.

![Routed top](runs/release-4.png)

The routed top's GDS down to its cells, M1 to M5: eight lanes in two rows,
the spine with its SRAMs between them, the keep-out north of the spine
east of the middle channel (run release-4, `make gds-image`).

## Status

The block is laid out and signed off at both levels as release 1.2 (run
release-4, commit 7e5cf90), except for its two throughput targets, which
the frozen RTL misses. Since release 1.2 no RTL, constraint or flow stage
has changed. What the runs judge and write has: the workload run gives
sustained rates, the views carry the arcs of the test and reset pins, and
ECO 1's patches apply to the frozen files as they stand.

Run release-6 (`runs/release-6.rst`), a `make signoff` of commit 2af9c8b
(the design, flow and checks of e84809e, which are release 1.2's with the
changes above) with an empty build folder, gave the present verdicts. The
lane, `vr_lane`: SIGNOFF PASS, 27 items (setup +10.1 ps at SS, hold
+4.2 ps at FF, 56.0% utilization, die 13,754.2 um2). The top, `itapua_vr`:
SIGNOFF OPEN, 28 items passed, its goals item open on the two sustained
rates alone (setup +4.4 ps at SS, hold +7.2 ps at FF in func and shift,
port register skew 41.8 ps, clock pin slew 53.1 ps, static drop 0.814%,
DRC, routing and LVS clean). Every recorded figure but the two rates, the
combined drop, flat timing and both clock reports came out as in
release-4, and the top's GDS picture byte for byte; so the figures below
name release-4, which first gave them. The two rates stand in
`signoff/pending`:

| Rate | Target | Sustained | Cause |
|---|---|---|---|
| Crossings | 8.0 a cycle | 6.72 | Each path-band end command takes a broadcast cycle, and 7 cycles pass between paths and 15 between tiles (specification section 4) |
| Pixels | 16.0 a cycle | 15.46 | The collector spends a cycle on each lane's end token and one on the status beat, 9 cycles a tile |

The workload figures count every cycle from the first tile's status beat
to the last one's. Within a path-band the broadcast does send one edge a
cycle, and within a tile the output one beat a cycle.

The hand-off views carry a setup and a hold arc on every test and reset
input (integration notes, section 10.1). `make model-arcs` checks them on
each corner's Liberty (`checks/timing/model_arcs.py`). In release-6 it
passed on the lane's three views, whose unread `test_mode` has no arc,
and on the top's three final views, 35 of 35 pins at each corner. The
slow view that release 1.2's script wrote from the top's global-route
database failed it on 35 arcs (setup of `scan_in[31:0]`, `scan_en` and
`test_mode`, hold of `rst_n`).

The top's hold buffers, 1,399 where the project's own target is hundreds,
are the other open item (`signoff/pending`, row `itapua_vr_hold_buffers`).

The RTL is frozen (specification section 12). ECO 1, the status beat's
bits [127:112] carrying `row_beats`, is held as patches in `eco/` against
the frozen files (`eco/README.rst`), which `make eco1-sources` applies to a
copy in `build/eco1/src` and `make ci` makes first. In a clean checkout
of e84809e the copy's function checks pass (`signoff run
signoff/itapua_vr_eco1.toml --only lock,design,bench,coverage,faults`:
15 bench items with `row_beats` compared on every tile, lines 100% and
branches 99.3%, three planted faults caught). The ECO's layout is not
built.

Targets against measured results are given below. Each figure names its run
(records in `runs/`) and the commit it comes from.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Crossing rate | 8.0 a cycle | 6.72 sustained over back-to-back tiles (1,728 crossings in 257 cycles a tile); the fetch allows at most 7.18 at 24 edges a band (specification section 4) | bench workload, seed 1, bc8a19a | missed, pending `itapua_vr:goals:bench_crossings_per_cycle` |
| Output rate | 16.0 pixels a cycle | 15.46 sustained over back-to-back tiles (256 beats in 265 cycles a tile: one cycle for each lane's end token and one for the status beat) | bench workload, seed 1, bc8a19a | missed, pending `itapua_vr:goals:bench_pixels_per_cycle` |
| Bench runs | all pass | 14 of 14 items on each level | release-4, 7e5cf90 | met |
| Lane mutants | 85% of the draw | 27 of 30 (90%), 19 of 20 (95%) | release-4, 7e5cf90 | met |
| Top mutants | 85% of the draw | 29 of 30 (96.7%), 19 of 20 (95%), equivalent mutants left out; survivors: a lane reset stuck at 0, a hold stuck at 1 (see Open items) | release-4, 7e5cf90 | met |
| Coverage | 90% lines and branches | lane 100% and 100%; top 100% and 99.3% | release-4, 7e5cf90 | met |
| Lane cells | 26,000 (estimate, corrected) | 50,135 synthesized | lane-synth-1, 294ca29 | estimate corrected |
| Top cells | 1.5 x 53,000 = 79,500 | 53,757 synthesized (sign-off count), 58,708 placed | release-4, 7e5cf90 | met |
| Lane setup at SS, hold at FF | met | +10.1 ps, +4.2 ps after leakage recovery (routed, extracted); SIGNOFF PASS, 27 items | release-4, 7e5cf90 (as release-2 and lane-route-3) | met |
| Lane utilization | 56% | 56.0% routed (sign-off's count) | release-4, 7e5cf90 | met |
| Lane static drop | 0.3% | 0.120% (0.84 mV) | release-4, 7e5cf90 | met |
| Lane DRC, LVS, routing | clean | 0 violations, LVS by trace pass | release-4, 7e5cf90 | met |
| Lane clock | slew 60 ps at TT | latency 268 ps, skew 33 ps, slew 27.3 ps | release-4, 7e5cf90 | met |
| Lane insertion delay | a lane target | routed SS 237, TT 176, FF 142 ps | lane-route-3 (clock report on its sign-off parasitics), 8c90a1b | recorded |
| Lane Vt mix and leakage | SLVT at most 35%, RVT at least 30% | after recovery 92.2% RVT, 7.4% LVT, 0.5% SLVT, 12.97 uW at TT; before 82.6%, 16.4%, 1.0%, 18.49 uW | lane-route-3, 8c90a1b; VT PASS in release-4, 7e5cf90 | met |
| Outline | 3:2; in the limits as goals: top die at most 165,831 um2, width 1.49 to 1.51 times height; lane die at most 13,755 um2 | top die 498.528 x 332.640 um (1.4987, 165,830.4 um2), core 494.208 x 328.320 um (162,258.4 um2); lane die 115.776 x 118.800 um (13,754.2 um2), core 113.616 x 116.640 um (13,252.2 um2); outline goals pass on both levels | release-4, 7e5cf90 | met |
| Channels | at most 12 um | 10.368 um | top-route-4, 8e39670 | met |
| Keep-out | 20 x 20 um, north half, no cells, no routing below M5 | 20.088 x 20.250 um, blockages on M1 to M4 | top-route-4 floorplan check, 8e39670 | met at floorplan |
| Spine track demand | (derived) | worst cut 41% over the SRAMs, 29% elsewhere | top-route-4 placement (trial), c62e9dd | recorded |
| Top global route | no overflow | 0 overflow, 44 s; setup +10.1 ps, hold +11.7 ps after repair | top-route-4, 8f727ce | met |
| Top hold buffers | hundreds (few at the boundary) | 1,399 in the final netlist (1,235 after the tree, 48 at global route, 106 in the repair stage, 10 in the patch stage): 690 on input-port paths, 388 on scan inputs, 153 on other data inputs, 151 on paths into the SRAMs, 17 on lane outputs (hold-buffer report); release-2: 2,429 | release-4, 7e5cf90 | open, own pending row |
| Top routed timing | met at SS and FF | every setup and hold item met in func and shift: setup +4.4 ps at SS, hold +7.2 ps at FF; SIGNOFF PASS, 29 items | release-4, 7e5cf90 | met |
| Top clock | lanes level with the top's registers, slew 60 ps at TT | clocks item passes: clock pin slew 53.1 ps at TT, port register skew 41.8 ps (limit 47.05), latency 454.1 ps at SS; top register skew 67.9 ps at SS, SRAM clock pins -39.5 to +8.0 ps from the registers' mean, lanes +2.0 to +46.7 ps after it at SS (clock report) | release-4, 7e5cf90 | met |
| Top DRC, LVS, routing | clean | DRC pass, 0 violations (340 of 1,700 windows judged, as sign-off draws them); routing pass (every rule, 0 opens and shorts); LVS pass, 7 of 7 | release-4, 7e5cf90 | met |
| Top slew and capacitance | within the Liberty limits | electrical item passes, 13 of 13: no pin over the slew, capacitance or fanout limits at SS, TT or FF (top-route-7b: 6 slew pins at SS, worst 351 ps) | release-4, 7e5cf90 | met |
| Top static drop | 1.7% | ir item passes; 0.814% VDD, 0.813% VSS | release-4, 7e5cf90 | met |
| Static drop, combined | 2% per rail | 0.934% VDD, 0.919% VSS (top 0.814 / 0.813, lane 0.120 / 0.106) | release-4, 7e5cf90 | met |
| Top Vt mix and leakage | SLVT at most 35%, RVT at least 30% | final 96.7% RVT, 3.0% LVT, 0.3% SLVT, 12.55 uW at TT (top cells); before recovery 95.3%, 4.3%, 0.5%, 14.10 uW | release-4, 7e5cf90 | met |
| Power | given to the integrator | 177.2 mW at TT on the workload run: top cells 20.2 (clock network 7.2), eight SRAMs 54.7 (estimate: typical-only views and the limits' per-macro figures), eight lanes 102.4 (12.8 each); internal 111.6, switching 39.4, leakage 1.2, per-macro figures 25.0 (integration notes, section 6) | release-4, 7e5cf90 | recorded |
| Flat timing across the hierarchy | met | FLAT TIMING PASS: paths between pins +10.1 ps setup at SS, +3.2 ps hold at FF; crossing paths setup +45.6 ps top to lane, +87.9 ps lane to top at SS, hold +15.6 / +21.7 ps at FF; port paths reported apart (-15.0 ps at SS against a reference moved into a lane) | release-4, 7e5cf90 | met |
| `make signoff` run time | 5 h on this machine | 4 h 20 min (15,616 s), uninterrupted from a clean checkout, both levels SIGNOFF PASS, on release-4's machine; on release-6's machine the steps on the run's path add up to 8 h 44 min (31,468 s; lane flow 11,112 s and top stages 16,734 s against release-4's 4,426 s and 8,577 s) | release-4, 7e5cf90; release-6, 2af9c8b | met on release-4's machine, open on release-6's |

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
| `eco/` | ECO 1: patches against the frozen sources, planted faults, and the copy's make fragment (`eco/README.rst`) |
| `designs/` | Design descriptions for sign-off beyond `design.json` (the lane's, and ECO 1's patched copy) |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs the installed tools of the ASAP7 machine: `signoff` (the
project's sign-off command, required), Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3, with OpenROAD-flow-scripts' ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, used in place.

## Commands

The test command is `make ci`. It makes ECO 1's patched copy
(`make eco1-sources`, which fails when a patch no longer applies exactly to
the frozen files), and runs, side by side:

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
| `make DESIGN=itapua_vr eco` | Post-route repair of the top (`flow/scripts/eco.tcl`): extraction as sign-off extracts, split of clock leaf nets whose registers lie far apart, repair of slew, capacitance (both with a 10% margin), setup and hold, and the whole block routed again on its guides; `ECO_CLOCK=1` adds its clock steps (clock gates on earlier taps, delay ahead of early lanes, larger leaf buffers), which do not yet route well; `ECO_STAGE=` on the command line builds the final stage from the routed database without the stage |
| `make DESIGN=... views` | Hand-off views of a level's final database in `build/DESIGN/views`: GDS (the top's with the lanes merged), LEF, Liberty and SPEF at SS, TT and FF (one corner a session, from the func SDC without its driving cell, with the test pins free and the reset's hold check kept, integration notes section 10.1), netlist, SDC of each mode (`flow/views.mk`); `make signoff` builds both levels' views |
| `make DESIGN=... leakage` | Leakage recovery on the database that the final stage reads (`flow/scripts/leakage.tcl`, settings in `flow/leakage.mk`): Vt steps by slack at SS with setup and hold checked at SS and FF, drive steps with `LEAKAGE_RESIZE=1`; on the final path of both levels, and the lane keeps its boundary-path cells so that its views hold |
| `make DESIGN=... gds-image` | Picture of the level's final GDS down to its cells, M1 to M5 (`flow/scripts/gds_image.py`) |
| `make signoff` | Both levels to GDS, both sign-off runs and every own check, with a summary in `build/signoff/summary.txt` |
| `make check-xprop`, `check-scan-lane`, `check-scan-top` | Four-state simulation, gate-level scan shift |
| `make DESIGN=... check-vt`, `check-floorplan`, `clock-report` | Vt mix and leakage, floorplan and scan targets, clock tree report |
| `make DESIGN=itapua_vr model-arcs` | Setup and hold arcs of `scan_in`, `scan_en`, `test_mode` and `rst_n` in both levels' Liberty views at SS, TT and FF (`checks/timing/model_arcs.py`), and a damaged copy of each level's slow view that must fail |
| `make check-drop`, `flat-timing` | Combined drop of both levels, flat timing from the sign-off outputs (its four sessions, SS and FF in func and shift, side by side) |
| `make DESIGN=itapua_vr hold-chains` | Report of the top's hold buffers: each chain with the worst hold path through it at FF on the sign-off parasitics, classed by start and end with the clock skew that the path sees (`build/checks_timing/hold/chains.txt`) |
| `python3 model/gen_cases.py` | Regenerates `tests/cases` |
| `make eco1-sources` | ECO 1's patched copy of the sources in `build/eco1/src`, every patch of `eco/` applied exactly |

`build/` holds every checkpoint. A stage is redone when the content of its
inputs changes; the top follows the content of the lane's views, so a new
lane database whose views come out the same reruns nothing at the top. `make signoff` runs up to four steps side by side
(`SIGNOFF_STEPS`): the lane's sign-off (4 jobs) and checks while the top is
built, the top's views and checks while it is signed off (12 jobs, since
its DRC windows are the last step on the run's path). Step
times of run release-4 (`runs/release-4.rst`): the lane's flow 74 min
(detailed route 48 min), its views 1 min, its sign-off 18 min; the top's
flow 2.4 h (to global routing 23 min, detailed routing 37 min, repair stage
37 min, patch stage 37 min, recovery, trim and final stages 9 min), its
sign-off 38 min, flat timing 4 min; 4 h 20 min (15,616 s) in all.

## Open items

- Sustained rates (pending rows `itapua_vr:goals:bench_crossings_per_cycle`
  and `itapua_vr:goals:bench_pixels_per_cycle`): 6.72 crossings and 15.46
  pixels a cycle in the workload run against 8.0 and 16.0. The fetch's
  path-band end commands and turnarounds and the collector's end tokens
  and status beat take cycles that carry no edge or pixel beat. The RTL is
  frozen, so neither is mended. With fewer edges a band the output or the
  lane sets the rate (specification section 4).
- Hold buffers (own pending row `itapua_vr_hold_buffers`): 1,399 in the
  top's final netlist where the target is hundreds. The hold-buffer report
  (`make DESIGN=itapua_vr hold-chains`) classes them by the worst path
  through each chain at FF: 690 on the input ports' paths, 388 on scan
  inputs, 153 on other data inputs, 151 on register-to-SRAM paths and 17
  on lane outputs. The input ports' paths launch at the reference
  register's clock pin, where the timer gives no clock reconvergence
  credit, and the input stage's leaves arrive about 26 ps after it on the
  routed clock wires. The attempts are in the run records (top-route-9,
  top-cts-2, top-cts-3, top-route-10).
- Flat timing judges the paths between pins and reports port paths apart,
  since in the flat netlist the SDC refers the port budgets to a lane
  register (verification document, section 4.5). Port paths read -15.0 ps
  at SS there, while sign-off, which times them on the top, meets every
  setup item.
- The leakage stage keeps 25 ps of setup on the top, because its
  three-corner session refers the port budgets to another register than
  sign-off's one-corner sessions.
- The lanes cannot be levelled with the top's registers at both corners by
  one delay chain: the lane's insertion scales 0.60 from SS to FF and the
  register tree's about 0.52 (specification section 10.3). Lane 6's
  registers arrive 46.7 ps after the top registers' mean at SS, and
  sign-off's clock items pass.
- Surviving mutants, none visible under legal input. Lane: two lost resets
  of command valid bits (seen only after a one-cycle lane reset), a
  redundant tile-start condition and an unreachable saturation term. Top:
  a lost reset of one lane pipeline valid bit (`u_lane3.reset` stuck at 0
  for `x4_valid`), seen only after a reset shorter than the minimum, and a
  hold of the left-clip register (`u_segment.hold` stuck at 1 for
  `x5_left_clip`), seen only from an all-zero start.
- The top's `scan_en` is not timed for setup by the flow or by either
  sign-off mode, which hold it constant. Its setup arc in the top's final
  views of release-6 is 4.45 to 4.94 ns at SS (integration notes, section
  10.1), more than one 4.0 ns shift cycle.
- ECO 1: its layout on the final top database (patched specification
  section 13.4) is not built, and `signoff/itapua_vr_eco1.toml` holds only
  the function checks.
- Run time: `make signoff` took 4 h 20 min from a clean checkout in
  release-4, within the 5 h asked for, with little margin. The lane's flow
  and the top's flow follow one another, since the top's floorplan reads
  the routed lane's abstract and its placement the routed lane's Liberty.
  The machine of release-6 runs the flows 2 to 2.5 times slower (the
  lane's flow 11,112 s against 4,426 s, the top's stages 16,734 s against
  8,577 s): there the steps on the run's path add up to 8 h 44 min
  (31,468 s), against the 5 h asked for.

## Release

### Release 1.2

Release 1.2 is commit b9eea71, which added this subsection. Its
design, flow and sign-off configurations are those of commit 7e5cf90: the
flow of release 1.1 with the SRAMs' clock buffers on taps chosen by
arrival (`SRAM_TAPS = 1`) and the trim stage's setup mends by Vt, and the
limits with the outline goals. Its figures come from run release-4, one
uninterrupted `make signoff` from a clean checkout of 7e5cf90 (4 h 20 min, 15,616 s,
`runs/release-4.rst`), in which both levels give SIGNOFF PASS with the
lock item judged and the outline goals passed, and every own check passes.
`runs/signoff.csv` held that run's record of both sign-off runs; releases
5 and 6 rewrote only the two rates, which the workload run now gives
sustained.

The release bars were run on release-4's outputs, each level in a folder
of its own (`signoff run signoff/NAME.toml --release`), and both pass:

| Level | Verdict of `--release` | Items beyond the sign-off run |
|---|---|---|
| vr_lane | SIGNOFF PASS, 28 items passed (frozen, macros, antenna, rebuilt, levels, faults not applicable) | `record`: 18 of 18 figures as `runs/signoff.csv` holds them |
| itapua_vr | SIGNOFF PASS, 30 items passed (frozen, antenna, rebuilt, faults not applicable) | `record`: 20 of 20 figures as `runs/signoff.csv` holds them |

No item fails only under `--release`. A first release run of the top,
started beside the top's sign-off run, ran out of machine memory and was
stopped by the system after its power item; the second, alone, took
2,370 s.

The release contains what release 1.1 contained, with the hold buffers
down from 2,429 to 1,399, the power of each level and of the block in the
integration notes (section 6), and the integration notes brought up to
release-4. The open row of `signoff/pending` is the project's own:

| Level | Item | Figure (release-4) | Cause |
|---|---|---|---|
| itapua_vr | hold buffers (own target: hundreds), `itapua_vr_hold_buffers` | 1,399 in the final netlist | Clock skew against the hold paths: 690 on input-port paths (launched at the SDC's reference pin, no clock reconvergence credit, the input stage's leaves about 26 ps after the reference), 388 on scan inputs, 153 on data inputs, 151 on register-to-SRAM paths, 17 on lane outputs; seven attempts listed in the open items |

### Release 1.1

Release 1.1 is commit d942b30, which added this subsection. Its
design and sign-off configurations are those of commit 3ab2c86, and so is
its flow, with one step added that is off (`SRAM_TAPS = 0` in
`flow/itapua_vr.mk`, trial top-cts-2) and changes no result. Its figures
come from run release-2, one uninterrupted `make signoff` from a clean
checkout of 3ab2c86 (4 h 30 min, `runs/release-2.rst`), in which both
levels give SIGNOFF PASS and every own check passes. `runs/signoff.csv` is
that run's record of both sign-off runs (the same figures as top-route-9's
and lane-route-3's).

The release contains what release 1.0 contained (below), with the top
signed off, the hold-buffer report (`make DESIGN=itapua_vr hold-chains`),
and the integration notes brought up to release-2.
`signoff run --release` was not run. The open row of `signoff/pending` is
the project's own:

| Level | Item | Figure (release-2) | Cause |
|---|---|---|---|
| itapua_vr | hold buffers (own target: hundreds) | 2,429 in the final netlist | Clock skew against the hold paths: 1,139 buffers on register-to-SRAM paths (SRAM clock pins behind repeaters of the register tree), 650 on input-port paths, 615 on scan and data inputs; five attempts listed in the open items; the fourth (top-cts-2) is routed, its later stages and sign-off not yet run |

### Release 1.0

Release 1.0 is commit 266d662, which added this section. Its design, flow and
sign-off configurations are those of commit 458ccea (the flow of ff622fe),
and its figures come from run release-1, one uninterrupted `make signoff`
from a clean checkout of 458ccea (4 h 48 min, `runs/release-1.rst`).
`runs/signoff.csv` is that run's record of both sign-off runs.

The release contains the RTL and bench, the reference model and its test
cases, the flow, the sign-off configurations, the project's own checks,
the integration notes (`doc/integration.rst`), and the hand-off views that
`make DESIGN=itapua_vr views` builds into `build/itapua_vr/views` (GDS with
the lanes merged, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of
each mode), which are built, not committed.

The lane is signed off (SIGNOFF PASS). The top is not: its sign-off is
SIGNOFF OPEN, and `signoff run --release`, under which an open item fails,
was not run. The open row of `signoff/pending`:

| Level | Item | Figure (release-1) | Cause |
|---|---|---|---|
| itapua_vr | electrical | 6 pins over the slew limit of 320 ps at SS (worst `scan_cell_113/A` 351 ps, `wire18039/A` 345 ps, `scan_cell_211/A` 345 ps), 1 at TT and FF (`wire15032/A` 322 and 320.5 ps) | Scan input and repair buffer nets run about 121 um up the middle channel, which has rows only at its foot, behind `BUFx2` drivers; two pins come from leakage recovery; three attempts listed in the row |

Other targets that the release misses are listed under Open items: hold
buffers in the thousands, and the outline, which is not yet in the limits.
