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
both with no overflow. No detailed route of either level has finished, so
there is no GDS, no extracted timing and no full sign-off run yet. The
slice's run 11 was routed in detail down to 175 violations, most of them
in one dense corner of the transpose array, and stopped there. It was
being routed again with the bounded route stage at this commit
(`runs/slice_run_11.rst`).

Targets and results
-------------------

The RTL at the head of this branch is that of `fef5986` again: the
per-lane long-filter decision of `7d16c7d` was reverted, because run 12
placed it no better and 280 flops larger. Slice figures are from run
`dbf_slice_run_11` (RTL of `fef5986`) and run `dbf_slice_run_10` (RTL of
`7e70000`), top figures from `dbf_top_run_10` (RTL of `df2b9be`, on the
views of slice run 10's tree), bench, mutant and coverage figures from the RTL and
cases of `7ade41e`, unless a row names another run. Runs are listed in
`runs/runs.csv` with their records. Placement figures are at the slow
corner (SS, 0.63 V, 100 C) with placement parasitics, ideal clocks, 5% OCV
and 25 ps setup uncertainty; tree and global-route figures with propagated
clocks.

| target | specification | measured | state |
|---|---|---|---|
| clock, slice | 841.7 ps at SS (trial goal: worst slack no worse than -42 ps at placement) | -62.0 ps, TNS -1.2 ns at placement (run 11; run 10 -60.6 ps, run 12 -63.6 ps), every endpoint below -36 ps a long-filter allow register; after the tree -63.7 ps, after global-route repair -93.8 ps (run 11) | open: trial goal missed by three attempts |
| clock, top | as above | -16.1 ps at placement, -85.1 ps after the tree, -132.4 ps after global-route repair (`dbf_top_run_10`) | open |
| hold, top | no violation at SS or FF | -77.3 ps at SS after global-route repair: command and write-channel port paths whose window cannot hold both checks at SS (`runs/dbf_top_run_10.rst`) | open |
| unit time x array lines | at most 4,800 | slice 1,955 x 2 = 3,910; top with eight slices busy 2,143 x 2 = 4,286 | met |
| seven-cycle loop | at most 7 cycles | assertion on every segment in every bench run, never fired | met |
| slice bench | every run passes | 15 of 15 | met |
| top bench | every run passes, both levels under 40 s | 8 of 8; about 36 s of simulation for both levels under load | met |
| mutants | 26 of 30 and 14 of 20 | slice 27 of 30 and 19 of 20, top 26 of 30 and 16 of 20 (sign-off command on `7ade41e`); no legal stimulus reaches any other survivor (`doc/verification.rst`, Mutants) | met |
| coverage | 90% of lines and branches | slice 99.21% and 98.62%, top 96.48% and 93.86% (RTL and cases of `7ade41e`) | met |
| cells a slice | 26,000 planned, 52,000 in the limits, check bar 78,000 logic cells | 139,988 after synthesis, 150,355 after placement (run 10) | open |
| cells at the top | 15,000 planned, 30,000 in the limits | 23,487 after placement (`dbf_top_run_10`) | met |
| starting utilization | 54% | 54.0% at the start of slice placement, 56.8% after (run 11) | met |
| die | about 1.7:1 | 951.6 x 557.0 um (1.71:1), slice 220.8 x 252.5 um | met |
| channels | at most 12 um | 11.66 um between slices | met |
| SLVT share | at most 35% | slice 13.1% (run 11), top 5.1% | met |
| M6 ownership | no slice M6 shape on a top-owned track | none on the placed slice; routed slice not yet | met so far |
| stage 2 slack for the late change | at least 150 ps at SS | +286.2 ps into the threshold registers (`make check-stage2` on run 10, which passes) | met |
| clock tree | slice pins within 10 ps, top registers within 30 ps of the slices' | top: 2.3 ps at the slice pins, top registers 0.8 ps from the slices' (`dbf_top_run_10`); slice: group means within 13 ps of 502 ps at SS (run 10) | met so far |
| routing | no overflow, no DRC | global route without overflow on both levels; slice run 11's detailed route went from 103,171 violations after its first pass to 175 after pass 15 (3 h 37 min at twelve threads, 27.2 GB), 400 of 410 of them (pass 10) in a 40 x 20 um window of `u_xpose` select logic, and was stopped there | open |
| hold at FF, IR drop, power, DRC, LVS | see the specification | not run yet | open |

Open items are listed in `signoff/pending` with their figures and causes.

What is closed and what is open
-------------------------------

Closed: the specification, interface and review table (R1 to R12, S1 to S5,
and T1 to T5 from the review of the 128x128 orders); the reference model
of the five standards; the full RTL of both levels at full size (eight
slices, 80 SRAMs), with all three unit orders; the testbenches, which pass
every run; the constraints of both modes at both levels; the flow through
global routing of both levels on designed floorplans, and its
detailed-route, ECO, finish, GDS and view stages as scripts (`make cts
groute route eco finish views`); the floorplan check, the flow gates, the
M6 ownership check, the top's clock check, the stage-2 check, the
scan-shift simulation and the four-state simulation, each seen to fail once
on a bad input (the top's track check is written but has only failed on a
database without wires, so it is not yet proven); coverage and mutants in
CI; `signoff run --early` on both levels (PARTIAL, every early item passing
in the last CI run); and the throughput goal with all eight slices busy,
since the fill follows the drain.

Open, each with its figure and cause in `signoff/pending` or `runs/`:

- Slice timing at placement misses the trial goal of -42 ps by about 20 ps
  in the long-filter decision: -60.6, -62.0 and -63.6 ps in runs 10, 11
  and 12, three RTL attempts on that path. Neither a last gate per allow
  register nor a decision in each lane moved it, because the combine's
  fan-out to the lane's scattered allow registers sets the path
  (`runs/slice_run_12.rst`). Work goes on from run 11, the best on the
  present RTL, and the ECO stage after detailed routing takes the last
  violations.
- After the slice's tree and global route the worst paths are the same
  long-filter allow registers (-63.7 and -93.8 ps in run 11). A global
  route that left more room on M2 and M3 made timing far worse and was
  reverted (`runs/slice_run_11.rst`).
- The slice's detailed route (run 11) needs about 27 GB and more than
  three hours at twelve threads. It cleared most violations in seven
  passes, but the last 175 sit in one dense corner of the transpose
  array's select logic (OA22, OAI22 and OA222 cells at 45% area but high
  pin density), which the router could not resolve. The next placement
  needs padding or a density cap there. The route stage now stops after
  ten passes and saves its database, and the ECO stage's router takes the
  rest (`flow/route.tcl`). The ECO stage was tried only on a small routed
  block, not yet on the slice. The top's route (run 10) was stopped in its
  second pass at 6,797 violations. There is no GDS, no extracted timing,
  no full sign-off run and no flat timing yet (`scripts/flat_timing.tcl`
  and `make signoff` are in place but not run).
- The top's hold at the command and write-channel ports cannot be met at
  SS with the present tree. Port budgets count from the mean register
  arrival, which is about 1.2 ns down the tree because the top's registers
  are balanced to the slices' own, and the 5% derates open about 120 ps
  between that reference's early arrival and a port register's late one
  (`runs/dbf_top_run_10.rst`). Only a shorter tree at the top and in the
  slice would widen the window; it has not been tried.
- The slice is over five times its planned size (`runs/slice_synth_1.rst`).
- In unit orders 1 and 2 the longest unit interval is 2,513 and 2,589
  cycles with every edge filtered, against 2,400 (`order2_workload`).
- The decision stage's deviations from the standards are listed in
  doc/decision.rst.
- RTL freeze is not declared. CI took 8,108 s in its last run, far over
  its 20 minutes, mostly in the slice's global placement at full size and
  the two levels' mutants; the function checks now run beside the flow.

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

    make LEVEL=dbf_slice synth floorplan pdn place report cts groute route eco finish views
    make LEVEL=dbf_top synth floorplan pdn place report cts route finish

and `make signoff` rebuilds both levels to GDS and runs the sign-off command
and the project's own checks (hours; not part of CI). The gate-level checks
run on their own as `python3 scripts/scan_shift.py --level LEVEL` and
`python3 scripts/four_state.py --level LEVEL`, and
`python3 -m model.cases --out tests/cases` regenerates every test case.
