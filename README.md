Kumamoto-DBF
============

Kumamoto-DBF is the multi-format deblocking cluster of a transcode
accelerator, in ASAP7 at 1.188 GHz. Eight reconstruction pipes each feed one
filter slice (`dbf_slice`, hardened, eight instances `u_slice0` to
`u_slice7`) with 4x4 blocks of one H.264, HEVC, VVC, VP9 or AV1 stream at
4:2:0 and 10 bits. Each slice filters 64x64 units in its standard's order,
returns each unit's unfinished bottom band to the pipe's line store, and
sends finished blocks to the top (`dbf_top`), which routes configuration
packets from one command channel and merges the slices into two 256-bit
frame-buffer write channels.

![dbf_top placement, slices in two rows about the spine (run dbf_top_route_2)](runs/dbf_top_route_2.png)

The design is not signed off. Both levels are placed at full size on
designed floorplans, and clock trees and global routing have been run on
both, with no overflow at either level; the first detailed route of the
slice is running, and no GDS or full sign-off run exists yet.

Targets and results
-------------------

Slice figures are from placement run `dbf_slice_place_8` (RTL of `3a5fa5d`)
and its clock tree (flow of `4298241`), top figures from `dbf_top_route_2`
(`6dc9774`, on the views of slice run 6), unless a row names another run.
The slice RTL has moved on since run 8 (128x128 unit orders, the filter's
long flatness tree, the refusal of H.264 and VP9 in those orders); run 9
places it. Runs are listed in `runs/runs.csv` with their records. Placement
figures are at the slow corner (SS, 0.63 V, 100 C) with placement
parasitics, ideal clocks, 5% OCV and 25 ps setup uncertainty; tree figures
with propagated clocks.

| target | specification | measured | state |
|---|---|---|---|
| clock, slice | 841.7 ps at SS (trial goal: worst slack no worse than -42 ps at placement) | -90.6 ps, TNS -1.2 ns at placement, 126 of 188 failing endpoints in the filter's long-filter decision (`dbf_slice_place_8`; run 5 read -139.3 ps); -183.6 ps after the tree, led by clock-gate enables | open |
| clock, top | as above | +7.0 ps at placement with ideal clocks, -57.9 ps after the tree, -214.8 ps at global route before repair (`dbf_top_route_2`) | open |
| unit time x array lines | at most 4,800 | slice 1,992 x 2 = 3,984; top with eight slices busy 2,546 x 2 = 5,092 | slice met, top open |
| seven-cycle loop | at most 7 cycles | assertion on every segment in every bench run, never fired | met |
| slice bench | every run passes | 15 of 15, including both 128x128 unit orders | met |
| top bench | every run passes, under 40 s | 8 of 8; runs take 18.5 s on an idle machine (117 s with the flow's runs beside them) | met |
| mutants | 26 of 30 and 14 of 20 | slice 25 of 30 and 19 of 20 (five of the six survivors reasoned equivalent or unreachable in `signoff/pending`); top 27 of 30 and 16 of 20 | slice open |
| coverage | 90% of lines and branches | slice 99.05% and 98.42%; top passes | met |
| cells a slice | 26,000 planned, 52,000 in the limits, check bar 78,000 logic cells | 139,050 after synthesis (run 5), 148,872 after placement (run 8) | open |
| cells at the top | 15,000 planned, 30,000 in the limits | 23,707 after placement (`dbf_top_route_2`) | met |
| starting utilization | 54% | 54.0% at the start of slice placement, 57.0% after (run 8) | met |
| die | about 1.7:1 | 951.6 x 557.0 um (1.71:1, `dbf_top_route_2`, spine 40 um), slice 220.8 x 252.5 um | met |
| channels | at most 12 um | 11.66 um between slices | met |
| SLVT share | at most 35% | slice 12.5% (run 8), top 5.2% | met |
| M6 ownership | no slice M6 shape on a top-owned track | none on the placed slice; routed slice not yet | met so far |
| stage 2 slack for the late change | at least 150 ps at SS | +6.7 ps into `u_thresh.t0` (`make check-stage2` on run 8, which fails) | open |
| clock tree | slice pins within 10 ps, top registers within 30 ps of the slices' | top: 3.5 ps at the slice pins, top registers 2.1 ps from the slices' (`make check-clock` passes, `dbf_top_route_2`); slice: register arrivals 465 to 531 ps at SS after balancing (run 8; the stock tree left 211 to 237 ps of skew) | met so far |
| routing | no overflow, no DRC | global route without overflow on both levels (slice route 2 and 3, top route 2); the first slice detailed route stopped on SRAM pins half an M4 pitch off the tracks, fixed in the floorplan (`runs/slice_cts_8.rst`) | open |
| hold at FF, IR drop, power, DRC, LVS | see the specification | not run yet | open |

Open items are listed in `signoff/pending` with their figures and causes.

What is closed and what is open
-------------------------------

Closed: the specification, interface and review table (R1 to R12, S1 to S5,
and T1 to T5 from the review of the 128x128 orders); the reference model
of the five standards; the full RTL of both levels at full size (eight
slices, 80 SRAMs), with all three unit orders; the testbenches, which pass
every run; the constraints of both modes at both levels; the flow through
detailed placement of both levels on designed floorplans, and its clock
tree, routing, finish, GDS and view stages as scripts (`make cts route
finish views`); the floorplan check, the flow gates, the M6 ownership check,
the top's clock check, the stage-2 check, the scan-shift simulation and the
four-state simulation, each seen to fail once on a bad input (the top's
track check is written but has only failed on a database without wires, so
it is not yet proven); coverage and mutants in CI; and `signoff run --early`
on both levels (PARTIAL, every early item passing).

Open, each with its figure and cause in `signoff/pending` or `runs/`:

- Slice timing at placement misses by 90.6 ps in the filter's long-filter
  decision (`runs/slice_cts_8.rst`). The long flatness tree was rebuilt
  after run 8 (+29 ps without wires); run 9 places it.
- After the slice's tree the worst paths are clock-gate enables computed
  through deep logic, since a gate is clocked early by its own branch
  (-197 ps into `u_dec.u_left`'s gate). The enables must come from
  registers, as the top's do.
- Stage 2 keeps 6.7 ps of the 150 ps that the late change needs.
- No detailed route has finished at either level, so there is no GDS, no
  extracted timing, no full sign-off run and no flat timing yet
  (`scripts/flat_timing.tcl` and `make signoff` are in place but not run).
- The top's setup after global routing misses by 214.8 ps before repair,
  led by a merge stage's select with a fanout of 196
  (`runs/dbf_top_route_2.rst`).
- The slice is over five times its planned size (`runs/slice_synth_1.rst`).
- With all eight slices busy the top takes 2,546 cycles a unit, because the
  slices drain each unit in step and four share one write channel.
- No testbench run covers the refusal of H.264 and VP9 in the 128x128
  orders, and no run measures those orders with every edge filtered.
- The decision stage's deviations from the standards are listed in
  doc/decision.rst.
- RTL freeze is not declared. CI takes far over its 20 minutes, mostly in
  the slice's global placement at full size.

Layout
------

| path | content |
|---|---|
| `doc/spec.rst` | the specification: levels, clock, function, throughput, budgets, power, floorplan |
| `doc/interface.rst` | everything seen at the ports and registers of both levels |
| `doc/decision.rst` | the five decision programs, the model's rules and its deviations from the standards |
| `doc/loop.rst` | tile store slot map, loop schedule, interlock and bank access count |
| `doc/verification.rst` | how the benches check the design, case file formats, the throughput figure |
| `doc/design_review.rst` | the plan's review findings with the test or run that covers each |
| `rtl/` | SystemVerilog, one module per file; `models/` the SRAM behavioural models |
| `model/` | the reference model (Python 3.11, standard library only) and the case generator |
| `tb/`, `tests/` | the slice and top testbenches, unit tests, generated cases (`tests/cases/`) |
| `flow/`, `Makefile` | Yosys and OpenROAD scripts, one per stage, and the SDC files |
| `signoff/` | sign-off configurations, the locked limits and the list of open items |
| `runs/` | run table (`runs/runs.csv`), run records and layout pictures |

Tools
-----

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator 5, Icarus Verilog (four-state run), KLayout's
Python module (`$PYTHON_EXE`, for the GDS), Python 3.11 and the ASAP7
platform files of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.
`build/` is a working folder and is not committed.

Test command
------------

    .ci/run

It runs the lock, design, bench, mutant and coverage checks of both levels,
the slice's flow through global placement with its flow gates, the
floorplan check, and the early sign-off of both levels. The flow stages run
one at a time with

    make LEVEL=dbf_slice synth floorplan pdn place report cts route finish views
    make LEVEL=dbf_top synth floorplan pdn place report cts route finish

and `make signoff` rebuilds both levels to GDS and runs the sign-off command
and the project's own checks (hours; not part of CI). The gate-level checks
run on their own as `python3 scripts/scan_shift.py --level LEVEL` and
`python3 scripts/four_state.py --level LEVEL`, and
`python3 -m model.cases --out tests/cases` regenerates every test case.
