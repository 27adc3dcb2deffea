# itapua-vr

itapua-vr is an edge-function visibility resolver with analytic coverage for
the vector-graphics GPU of a phone application processor. It sits between the
tile binner and the blender, takes one 32 x 32 pixel tile at a time as path
and edge records on a 128-bit AXI4-Stream, and returns 8-bit visible coverage
of each path, front to back, sixteen pixels a beat. It is built on ASAP7 at
1.0625 GHz (941 ps at SS) as a top level, `itapua_vr`, with eight hardened
lane partitions, `vr_lane`, and eight SRAM macros.

![Placed top](runs/top-place-3.png)

The placed top, with the eight lanes as their abstracts (run top-place-3).

## Status

The design is not signed off. The RTL, the reference model and the
self-checking testbench are complete, both levels are synthesized at full
size, and both levels are placed at 941 ps on their designed floorplans,
within 47 ps of the period at SS (the top with the placed lane's abstract).
The clock trees, scan chains, routing, GDS and a full sign-off run have not
been done yet.

Targets against measured results are given below. Each figure names its run
(records in `runs/`) and the commit it comes from.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Crossing rate | 8.0 a cycle | 8.00 | bench workload, c7dca09 | met |
| Output rate | 16.0 pixels a cycle | 16.00 | bench workload, c7dca09 | met |
| Bench runs | all pass | 10 of 10 | signoff bench, c7dca09 | met |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff mutants, c7dca09 | met |
| Coverage | 90% lines and branches | 100% lines, 99.1% branches | signoff coverage, c7dca09 | met |
| Lane cells | 26,000 (estimate) | 50,135 synthesized | lane-synth-1, 294ca29 | estimate corrected |
| Top cells | 16,000 (estimate), bound 48,000 | 52,909 synthesized | top-place-2, ea4d312 | open |
| Lane placed WNS at SS | within about -47 ps | -16.8 ps | lane-place-1, 294ca29 | met |
| Top placed WNS at SS | within about -47 ps | -12.4 ps, TNS -146.6 ps (lanes by their placed abstract, estimate) | top-place-3, 45f6bbb | met |
| Top hold at FF | met with 8 ps uncertainty | -10.0 ps before hold repair (SRAM inputs) | top-place-3, 45f6bbb | open |
| Lane utilization | 56% | 47.9% placed, 55.1% with the 15% growth allowance | lane-place-1, 294ca29 | on target |
| Outline | 3:2 | 484.704 x 324.000 um (1.496) | top-place-3, 45f6bbb | met |
| Channels | at most 12 um | 10.368 um | top-place-3, 45f6bbb | met |
| Keep-out | 20 x 20 um, north half, no cells, no routing below M5 | 20.088 x 20.250 um, no cells, routing blockages on M1 to M4 | top-place-3, 45f6bbb | met |
| Vt mix | SLVT at most 35%, RVT at least 30% | lane 84.1% RVT, 0% SLVT; top 97.4% RVT, 0% SLVT (placed) | lane-place-1, top-place-3 | not final |
| Hold at FF, IR drop, DRC, LVS, routing | sign-off | not run | | open |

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
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs the installed tools of the ASAP7 machine: `signoff` (the
project's sign-off command, required), Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3, with OpenROAD-flow-scripts' ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, used in place.

## Commands

The test command is `make ci`. It runs, side by side:

- `signoff run` with `--only lock,design,bench,coverage,mutants` on the top
  and `--only lock,design,bench` on the lane,
- the lane's flow through placement, with the checks of `make ci-flow` in both
  modes (unconstrained endpoints, constraints that match nothing, illegal
  macros, unconnected supplies),
- the floorplan and scan check (`make check-floorplan`) on the placed lane and
  the floorplanned top, each also run on a damaged copy that must fail,
- `signoff run --early` on the placed lane and on the top's netlist.

Other targets:

| Command | Result |
|---|---|
| `make DESIGN=vr_lane place` | Lane synthesized, scan-swapped, floorplanned, gridded and placed |
| `make DESIGN=itapua_vr abstract place` | Lane views, then the top through placement |
| `python3 model/gen_cases.py` | Regenerates `tests/cases` |
| `python3 model/check_model.py` | Checks the model against hand-computed results |

`build/` holds every checkpoint. A stage is redone when the content of its
inputs changes.

## Open items

- The placement-stage drop estimates (lane 2.32 mV against 1.9 mV, top
  14.7 mV against 10.7 mV, at 10% input activity) exceed the shares of the
  2% budget; sign-off's drop check with the workload's activity has not run.
- The top's own synthesized cells (52,909) exceed the sign-off bound of
  1.5 times the locked 32,000.
- Clock trees, scan chain stitching with lockup latches, routing, GDS, the
  full sign-off run, flat timing across the hierarchy and the project's own
  scan, four-state, Vt-mix and drop scripts are not done.
- With random initial state (`+verilator+rand+reset+2`), the RTL assertions in
  `vr_visibility` and `vr_collector` can fire before reset has acted, and the
  collector's row-pairing assertion fires after an `rst_n` pulse shorter than
  the 8-cycle minimum while a row is in flight. Gate-level simulation, which
  has no assertions, is not affected.
- Two mutants of the last draw survive: a lost reset of one lane pipeline
  valid bit, seen only after a reset shorter than the minimum, and a hold of
  the left-clip register, seen only from an all-zero start.
