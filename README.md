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

![dbf_top floorplan, slices in two rows about the spine (run dbf_top_place_outline)](runs/dbf_top.png)

The design is not signed off. Both levels are placed at full size on
designed floorplans, and clock trees and global routing have been run on
both; detailed routing, GDS and the full sign-off runs are not done yet.

Targets and results
-------------------

Slice figures are from placement run `dbf_slice_place_5` (RTL of commit
`9f721eb`), top figures from `dbf_top_route_1` (commit `8fd7a93`, on the
views of slice run 3), unless a row names another run. The RTL has moved on
since (filter decision, the top's command and write-channel clock gates), and
no placement of it had finished when this README was written. Runs are listed in
`runs/runs.csv` with their records. Placement figures are at the slow corner
(SS, 0.63 V, 100 C) with placement parasitics, ideal clocks, 5% OCV and
25 ps setup uncertainty.

| target | specification | measured | state |
|---|---|---|---|
| clock, slice | 841.7 ps at SS (trial goal: worst slack no worse than -42 ps at placement) | -139.3 ps, TNS -7.6 ns, all but 31 failing endpoints in the filter's decision stage (`dbf_slice_place_5`); run 4 read -185.4 ps, TNS -100 ns | open |
| clock, top | as above | after the top's clock tree -224.8 ps (`dbf_top_route_1`), led by `cmd_valid` into a clock-gate enable; the +10.1 ps of `dbf_top_place_4` did not hold, since the slice views of run 3 carry clock arcs that ideal clocks subtract from every slice output | open |
| unit time x array lines | at most 4,800 | slice 1,992 x 2 = 3,984; top with eight slices busy 2,546 x 2 = 5,092 | slice met, top open |
| seven-cycle loop | at most 7 cycles | assertion on every segment in every bench run, never fired | met |
| slice bench | every run passes | 13 of 15 (the two 128x128 unit orders fail); runs take 6.4 s | open |
| top bench | every run passes, under 40 s | 8 of 8; runs take 18.5 s (the Verilator build adds about 2 minutes) | met |
| mutants | 26 of 30 and 14 of 20 | slice 28 of 30 and 17 of 20 with the two failing runs left out (the check itself stops on them); top 27 of 30 and 17 of 20 | slice open |
| coverage | 90% of lines and branches | top passes; slice 99.1% of lines and 98.5% of branches with the two failing runs left out (the check stops on them) | slice open |
| cells a slice | 26,000 planned, 52,000 in the limits, check bar 78,000 logic cells | 139,050 after synthesis, 151,338 after placement | open |
| cells at the top | 15,000 planned, 30,000 in the limits | 14,526 after synthesis, 21,494 after placement | met |
| starting utilization | 54% | 54.0% at the start of slice placement, 57.2% after | met |
| die | about 1.7:1 | 919.3 x 523.7 um (1.76:1, `dbf_top_place_4`, on run 3's slice outline), slice 220.8 x 252.5 um (run 5) | met |
| channels | at most 12 um | 11.66 um | met |
| SLVT share | at most 35% | slice 12.0%, top 3.2% | met |
| M6 ownership | no slice M6 shape on a top-owned track | none on the placed slice; routed slice not yet | met so far |
| stage 2 slack for the late change | at least 150 ps at SS | +4.3 ps into `slice_thresh`, gradients -24.0 ps (`dbf_slice_place_5`) | open |
| clock tree | slice pins within 10 ps, top registers within 30 ps of the slices' | 10.1 ps at the eight slice pins, top registers 0.4 ps from the slices' (`dbf_top_route_1`, slice insertion taken as zero on these views); inside the slice 237.1 ps of skew at SS between gated branches and the register tree (`dbf_slice_place_6`) | open |
| routing | no overflow, no DRC | global route before its overflow rounds: slice 1,934, all vertical on M3 and M5 (`dbf_slice_place_6`; 11,867 on run 4's floorplan), top 10,732 on M4 and M6 in the spine (`dbf_top_route_1`); no detailed route finished | open |
| hold at FF, IR drop, power, DRC, LVS | see the specification | not run yet | open |

Open items are listed in `signoff/pending` with their figures and causes.

What is closed and what is open
-------------------------------

Closed: the specification, interface and review table; the reference model
of the five standards; the full RTL of both levels at full size (eight
slices, 80 SRAMs); the testbenches, which pass every raster-order case; the
constraints of both modes at both levels; the flow through detailed
placement of both levels on designed floorplans, and its clock tree, routing,
finish, GDS and view stages as scripts (`make cts route finish views`); the
floorplan check, the flow gates, the M6 ownership check, the top's clock
check, the scan-shift simulation and the four-state simulation, each seen to
fail once on a bad input (the top's track check is written but has only
failed on a database without wires, so it is not yet proven); coverage and mutants in CI; and
`signoff run --early` on both levels (PARTIAL, every early item passing).

Open, each with its figure and cause in `signoff/pending` or `runs/`:

- Slice timing at placement misses by 139 ps, all of it in the filter's
  decision stage: the long flatness sum and the strong decision's fanout
  into its register copies (`runs/slice_place_5.rst`). Stage 2 keeps only
  4 ps of the 150 ps that the late change needs.
- The slice's clock tree has 211 to 237 ps of skew between gated branches
  and the register tree, with or without balanced levels, and hold repair
  then needs 14,000 buffers; it needs a structure of its own, as the top's
  has (`runs/slice_place_6.rst`). Its first global route did not converge,
  with the overflow where the decision memories faced away from their logic
  (`runs/slice_route_1.rst`). With those memories at the west edge the
  horizontal overflow is gone and 1,934 vertical overflows remain on the bank
  read data, before any rounds to remove them.
- Run 8 places the newest RTL (filter decision split from the long filter,
  `3a5fa5d`, slice met without wires in quick timing) on the corrected
  floorplan; it was still placing when these figures were written.
- The top's spine overflows on M4 and M6 in global routing, and detailed
  routing was stopped (`runs/dbf_top_route_1.rst`). Its worst setup path
  after the tree runs from `cmd_valid` into a clock-gate enable. Chain ends
  to `scan_out` miss by 485 ps in mode func; no exception is taken.
- No GDS, no full sign-off run, no flat timing on routed results yet
  (`scripts/flat_timing.tcl` and `make signoff` are in place but not run).
- The slice is over five times its planned size (`runs/slice_synth_1.rst`,
  139,050 cells now); the plan's estimates do not hold for this structure.
- The 128x128 unit orders (VVC CTUs, AV1 superblocks) are not built. Working
  them through the RTL showed that they need three slots of deferred
  decisions and band storage outside both tile regions, an architecture
  change (`doc/design_review.rst`, R4 and S2).
- With all eight slices busy the top takes 2,546 cycles a unit, because the
  slices drain each unit in step and four share one write channel.
- The decision stage's deviations from the standards are listed in
  doc/decision.rst.
- RTL freeze is not declared.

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
