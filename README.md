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

![dbf_top routed, slices in two rows about the spine (run dbf_top_run_19)](runs/dbf_top_route_19.png)

The design is not signed off. State at the commit that last changed this
section (2026-12-28; slice run 29 is run 28's routed database through the
route-on and ECO stages of `70c8940`, and its own-deck figures come from
`make check-drc` at that flow; slice run 28 is the flow of `1fe5b0a`, its
whole-die design-rule figures come from `make check-drc`'s kit deck at
`272b677` and its own deck at `13f4313`, and its sign-off figures from
`fd8d580`):

- The slice's layout of record is run 29 (`runs/slice_run_29.rst`): slice
  run 28's routed database (the RTL of `a6fd3d1`, placed with a density
  cap over a strip west of the select region, 268 router markers after
  the route stage's eleven passes, 175 of them in one cluster west of the
  select region at x 120 to 140, y 160 to 180 um) routed on by the new
  route-on stage (`flow/route_on.tcl`, one OpenROAD session a try, to
  pass 24), then through the ECO stage's threshold-voltage swaps, which
  route nothing, and finished at -41.3 ps setup (TNS -1.93 ns) and +0.3
  ps hold on the finish stage's extraction. The route-on stage's first two
  tries stopped on scan enables without an access point (DRT-1231), and
  the third cleared those two nets and left 2 router markers: M4 spacing
  where a read-data wire passes the top corner of SRAM banks 0 and 2
  (`bank_rdata[512]` at (17.776, 170.592) um, `bank_rdata[256]` at
  (205.382, 170.592) um), which the route stage had left as well; the
  cluster holds none. The project's own deck finds no marker on its GDS
  over the whole die (gaps under 18 nm on M1 to M3 and the short-edge gaps
  on M2 and M3). The sign-off command's checks run alone on it: lvs
  finds no short or open (7 of 8 items pass; the eighth failed only
  because the `dbf_slice:lvs` row had nothing left to hold, and the row
  is gone), routing
  passes 5 of 6 items and fails M4 metal spacing on the 2 markers at the
  SRAM corners (`dbf_slice:routing`), and drc passes 4 of 5 items (the
  own deck over the whole GDS, the kit's deck in 120 of the die's 598
  windows, the GDS against the database; the fifth failed only because
  the `dbf_slice:drc` row had nothing left to hold, and the row is gone).
  `make check-drc`'s kit deck over the whole die had not ended on run 29
  at this commit; the die-wide markers that it found on run 28 in rules
  that the sign-off command does not judge are listed below.
- Run 28's GDS, the layout before, broke the rules at its markers: the own
  deck found M1.S.1 7, M2.S.1 7, M3.S.1 84, M2.S.3 15, M2.S.4-5 15, M3.S.3
  6 and M3.S.4-5 6, the kit's deck M4.AUX.3 2, M4.S.1 2, M4.S.2 4, M5.S.2
  2, V4.S.1-2-3 3 and V2.M3.AUX.2 6, each within 0.5 um of a router
  marker, and its sign-off drc, routing and lvs checks, run alone, passed
  4 of 15, 4 of 25 and 6 of 7 items (35 shorts) (`runs/slice_run_28.rst`).
  The kit's deck also found there, over the whole die, rules that the
  router's technology LEF does not carry (M4.S.5 25,728, M5.S.5 3,732,
  M4.S.3 284, M4.S.4 216) and V4.M5.AUX.2 110 in the grid's via arrays
  along bank 5's east edge, which the sign-off command counts as broken by
  stock blocks and does not judge; the same wires and grid stand in run
  29 away from the cluster. Run 28 was finished without the ECO stage,
  whose router, retried on DRT-1231 inside the stage's own session, left
  about 680 markers after its first pass where a router in a session of
  its own left 297; why is not examined.
- The top's layout of record, top run 19 (`runs/dbf_top_run_19.rst`),
  holds slice run 27's layout in each slice, whose GDS broke M1.S.1,
  M2.S.1, M3.S.1 and M4.AUX.3 in the same cluster (`dbf_top:drc`). Run
  27's and top run 19's databases are gone, so neither GDS has been
  measured over the whole die, and the top has not been rebuilt on slice
  run 28 or 29.
- Design-rule checks: the sign-off command's drc check runs the kit's deck
  in sampled windows and the project's own deck (`flow/metal_gaps.drc`)
  over the whole GDS, and `make check-drc` runs the own deck and the kit's
  deck on M2 to M9 and V2 to V9 over a level's whole GDS. The own deck
  measures every gap under 18 nm on M1, M2 and M3 whatever the edges'
  lengths, and the design rule manual's larger gaps at short edges on M2
  (S.2 to S.5) and M3 (S.3 to S.5), which the kit's deck passes.
  `make check-drc` fails on a bad test layout (`tests/cases/drc`, in CI)
  on all seven of its faults, where the kit's deck alone finds only the M4
  bend. What the checks leave out is listed under the weaknesses below.

- The slice RTL carries six mends made after freeze, each with a bench
  case that failed before it and passes after it (see RTL freeze below): a
  pipe that restarts in mid-picture no longer hangs the slice, a commit
  admits one picture and a set is released only when its last unit has
  left, a packet to a set in use waits for it, VVC chroma edges follow
  ITU-T H.266, 8.7.1 and 8.8.3.6, and (`a6fd3d1`) a stream start ends
  the commits of the stream before it, so that a commit made ahead for a
  picture that never comes no longer holds its set, and a cut unit no
  longer waits for the new stream's set, so that a program sent after a
  cut is taken. The reference model, the bench (parts 5 to 19 of
  `test=reset`) and the interface document changed with them. Bench,
  coverage and mutants pass at both levels on this RTL.
- Slice run 27, the slice's layout before run 28 (`runs/slice_run_27.rst`),
  gives the slice's whole sign-off figures in the table below: slice
  run 26's routed database (global route -43.3 ps with no overflow, routed
  to 623 markers, `runs/slice_run_26.rst`) taken through the ECO stage of
  `db9f79f` and finished. The stage swaps 3,032 cells' threshold voltage
  for setup and 87 to a slower flavor for hold, changes no net's pins, and
  routes on from the route stage's markers, which it had skipped since `994118b`:
  325 markers are left (284 in the cluster west of the select region, x
  100 to 140, y 160 to 180 um), setup -45.2 ps at SS (TNS -2.07 ns) and
  hold +0.6 ps at FF on the finish stage's extraction. Its whole sign-off
  run says **SIGNOFF OPEN** (run 26's said FAIL): 20 checks pass, ir (0.55%)
  and every hold item among them; size, routing (24 of 28 items), drc, lvs
  (50 shorts, against 67), slack (setup only), clocks, electrical and goals
  are open on their pending rows. `make signoff`'s slice checks pass on it
  except stage 2 (+61.0 ps, listed).
- Top run 19 is the top on the views of run 26 with the same swaps, before
  the ECO stage routed on (`runs/dbf_top_run_19.rst`); its GDS holds
  slice run 27's layout, and its sign-off run reads run 27's views. Routed with no marker and
  finished at -184.2 ps setup (TNS -11.8 ns) and -61.6 ps hold at SS (run
  18: -134.3 and -124.7 ps), the worst setup inside `u_merge0`'s chain,
  whose capture register the tree clocks 119 ps before the launching one
  at SS. `make check-clock` fails at 34.6 ps between the slice clock pins
  (run 18: 60.5 ps); the top's registers span 1,040.6 to 1,122.4 ps. A
  trial that routed the top's clock nets on M5 to M7 only left 30.4 ps and
  a span of 92 ps, so the layers are not the cure, and it is not taken
  into the flow. The other top checks pass. Its whole sign-off run says
  **SIGNOFF FAIL**: 22 checks pass (bench 9 of 9, gate-level simulation,
  equiv, rtl, mutants, coverage, lvs and routing among them); drc (14
  markers, inside the slices at their own cluster), slack, clocks (clock
  slew only; the port register items now pass), electrical, levels and
  goals are open on their rows. It fails ir only because it overlapped the
  slice's sign-off run and so counted the slices with no power (1.63%);
  ir and power run alone afterwards read 13.42%, open on the row as
  before (`runs/dbf_top_run_19.rst`).
- Flat timing (`make flat-timing`, with the script of `dc813f8`, whose
  path searches run once each) on the sign-off results of slice run 27
  and top run 19 fails all four sessions, each ending with its report in
  18 to 23 minutes: setup -69.0 ps at SS from the pipe ports into the
  slices (run 26 with top run 18: -122.3 ps), -184.2 ps over all (the
  top's own chain), hold -69.7 ps at SS from slice 2's output registers
  into `u_merge0`'s taps and -27.0 ps at FF into the slices.
- Unit time, the seven-cycle loop and stage 2's slack miss their targets
  and are listed: the unit time lies above 2,400 cycles on one slice and
  at the top (targets table below); nine cycles for P2 and Q2 of a long
  horizontal segment, against seven; stage 2 keeps +61.0 ps on run 27's
  finished database (its SPEF), against 150 ps.

Targets and results
-------------------

Each figure names its run; the run records under `runs/` name the commit
of each flow, and `runs/runs.csv` lists every run. Slice layout and
sign-off figures are of the current RTL (`a6fd3d1`): the router's markers,
the own deck's figures, the finish stage's timing and the sign-off
routing, lvs and drc checks (run alone from a checkout of `879167c`)
of slice run 29, the layout of record (run 28's routed database through
the route-on and ECO stages of `70c8940`, `runs/slice_run_29.rst`); the
whole-die kit deck figures from slice run 28 (flow of `1fe5b0a`, finished
without the ECO stage; `make check-drc` at `272b677`,
`runs/slice_run_28.rst`), since it had not ended on run 29; the rest from
slice run 27 (run 26's routed database, flow of `7d08f86` up to the route,
through the ECO stage of `db9f79f` and finished, and its whole sign-off
run from a checkout of `dc813f8` with the lock compared,
`runs/slice_run_27.rst`); top layout figures from top run 19 (flow of
`af8d03f` on the views of slice run 26 with its swaps, finished without
ECO, `runs/dbf_top_run_19.rst`) and its whole sign-off run from a
checkout of `dc813f8` with the lock compared, its power and ir from a run
of those two checks alone; bench, mutant and coverage figures from those
sign-off runs; older figures from the runs that they name. CI (`.ci/run`)
last passed at `96a7dee`, in 3,444 s. Its run at `f5e5322` failed after
5,230 s in the design-rule check's test layouts alone, whose report
folder it names relatively, which KLayout reads from the layout's folder;
`272b677` gives KLayout absolute paths. `.ci/run` at `08065a1`, run on
this machine from a clean worktree with an empty build folder and an
empty HOME, passed all 10 of its steps in 4,950 s (2026-12-27); the CI
service has not run since.
SS is 0.63 V and 100 C, with 5% OCV and 25 ps setup uncertainty.

| target | specification | measured | state |
|---|---|---|---|
| clock, slice | 841.7 ps at SS | sign-off, run 27 (RTL of `a6fd3d1`, run 26 with the ECO stage of `db9f79f`): setup -45.2 ps in func at SS, 166 of 45,627 endpoints, TNS -2.075 ns, `u_filter.lane_slot[1][4]` into lane 1's `sum_q_2[10]`; run 26 (no ECO): -118.5 ps, TNS -39.0 ns, the transpose array's writes into bank 1 (the write register clocked 117 ps after the bank's clock pin), which the ECO's threshold-voltage swaps mend; run 25: -114.9 ps; global route, run 26: -43.3 ps | open |
| hold, slice | no violation at SS or FF | sign-off, run 27: every hold item passes (+0.6 ps at FF on the finish stage's extraction); run 26: -3.8 ps at FF (`u_xpose.wr_addr_1` into `u_xpose.last_addr`); run 25: -8.5 ps | met on run 27 |
| clock, top | as above | sign-off, run 19 (on slice run 26 with its swaps): setup -184.2 ps in func at SS, 437 of 14,639 endpoints, TNS -11.83 ns, inside `u_merge0`'s chain, whose capture register routing left 119 ps earlier than the launching one at SS with the derates; run 18 (on slice run 26): -134.3 ps, TNS -37.6 ns, `cmd_data[2]` into `u_cmd.head_word[2]`; run 17: -266.5 ps; run 15: -111.6 ps | open |
| hold, top | no violation at SS or FF | sign-off, run 19: -61.6 ps at SS (530 endpoints, `cmd_data[50]` into `u_cmd.spare_word[50]`), -48.1 ps at TT, -47.6 ps at FF (1,228 endpoints, `fbw1_ready` into `u_fbw1.fbw_data[63]`), both modes; run 18: -124.7 ps at SS, -142.7 ps at FF; run 15: -68.5 ps at SS, -67.9 ps at FF; the derates on the clock path shared by a port's reference and capture registers get no reconvergence credit (`runs/dbf_top_run_15.rst`) | open |
| unit time x array lines | at most 4,800 | slice alone 2,572 x 2 = 5,144 (the slice bench's `test=workload`: H.264 2,572 on both of its pictures, QpY 35 to 41 and 30 to 45, HEVC 2,061, VVC 2,070, VP9 1,973, AV1 2,080, all with every 4x4 edge filtered; `test=av1_zcol` 2,589 in unit order 2 and 2,513 in order 1); a slice inside the cluster with only its pipe busy 2,681 x 2 = 5,362 (the top bench's `test=top_alone`: the same H.264 picture with QpY 30 to 45 on one pipe, both write channels always ready, intervals of 1,612 to 2,681 cycles into units 3 to 11, the longest into unit 10, and the same intervals when the case was moved to each of the other seven pipes), since the slice's tap takes at most one block every second cycle, so a unit's 384 blocks drain in at least 768 cycles where the slice bench's always-ready output drains them in 510 to 850; top 3,095 x 2 = 6,190 with eight slices started together (H.264 on pipe 0), 2,654 with pipe p started 301 x p cycles later (H.264 on pipe 5); bench runs of 2026-12-25 on the RTL before and after the restart mends of `a6fd3d1`, which give the same figures, and `test=top_alone` on `a6fd3d1`'s RTL (2026-12-26) | missed, listed |
| seven-cycle loop | at most 7 cycles | P and Q of every segment 7 cycles; P2 and Q2 of a long horizontal segment 9 cycles (read at edge -1, written at edge 8); the assertion in `slice_xpose` checks every block written back against that schedule | missed, listed |
| slice bench | every run passes | 15 of 15; gate-level 24 of 24 on run 27's netlists (sign-off run) | met |
| top bench | every run passes, both levels under 40 s | 9 of 9 with `test=top_alone`; on both netlists 12 of 12 (top run 19's sign-off run, with slice run 27's netlist) | met |
| mutants | 26 of 30 and 14 of 20 | slice passes (run 27's sign-off run); top passes (run 19's sign-off run) | met |
| coverage | 90% of lines and branches | slice passes (run 27's sign-off run); top passes (run 19's sign-off run) | met |
| netlist against RTL | proved or matched | slice passes on run 27 (equiv 6 of 6; rtl 7 of 7); top passes on run 19 (equiv 6 of 6; rtl 6 of 6) | met |
| cells a slice | 26,000 planned, 52,000 in the limits, check bar 78,000 logic cells | 1.3047e5 logic cells, buffers and ties aside (run 27's sign-off size check) | open |
| cells at the top | 15,000 planned, 30,000 in the limits | sign-off size check passes (run 19) | met |
| starting utilization | 54% | 54.0% at the start of slice placement, 56.8% after (run 11) | met |
| die | about 1.7:1 | top run 19: 960.8 x 563.5 um, 541,427 um2 (1.70:1; `7_final.def`), as runs 17 and 18; run 11: 952.1 x 558.5 um; slice 221.2 x 253.3 um (run 11) | met |
| channels | at most 12 um | 11.664 um between slices (`make check-floorplan` on top run 19's `7_final.odb`) | met |
| SLVT share | at most 35% of cells | slice 19.3% of 170,407 cells (`make check-vt` on slice run 27's `7_final.odb`); top 12.0% of 31,112 cells (top run 19) | met |
| M6 ownership | no slice M6 shape on a top-owned track | none on the finished slice of run 27 (`make check-m6`) | met |
| top routing over slices | no top M5, and M6 only on owned tracks | none on top run 19 (`make check-tracks` on its `7_final.odb`), 30,832 top M6 shapes over the slices all on owned tracks (`make check-floorplan`) | met |
| stage 2 slack for the late change | at least 150 ps at SS | +61.0 ps into `u_thresh.t0_flat_bias` (`make check-stage2` on slice run 27's `7_final.odb` with its SPEF, as run 26); run 25: -8.8 ps, run 24: +19.0 ps; the flatness-bias adder of `e1de9b4` sits in that stage | missed, listed |
| clock tree | slice pins within 10 ps, top registers within 30 ps of the slices' | top run 19 after finish: 34.6 ps at the slice pins, top registers 14.4 ps after the slices' (`make check-clock`, fails; `top_clock_balance`); its trial with clock nets on M5 to M7: 30.4 ps and 4.6 ps; top run 18: 60.5 ps and 26.1 ps; top run 15: 3.2 ps and 1.0 ps | missed, listed |
| routing | no DRC, no open or short | slice run 29 (the layout of record): 2 router markers, M4 spacing between a read-data wire and the top corner of SRAM banks 0 and 2 at y 170.592 um; sign-off routing 5 of 6 items pass (Metal_Spacing/M4 2 fails), lvs 7 of 8 with no short or open (the eighth asked for the `dbf_slice:lvs` row to go, and it is gone); sign-off drc 4 of 5 (the fifth asked for the `dbf_slice:drc` row to go, and it is gone); own deck over the whole GDS: none; kit deck over the whole die (`make check-drc`) had not ended on it. Slice run 28 (finished without ECO): 268 router markers, 175 at x 120 to 140, y 160 to 180 um; sign-off routing 4 of 25 items pass, drc 4 of 15 (own deck over the whole GDS: M3.S.1 84, M1.S.1 7, M2.S.1 7, M2.S.3 15, M2.S.4-5 15, M3.S.3 6, M3.S.4-5 6; kit deck in 120 of 598 windows: M4.AUX.3 2, M4.S.1 2, M4.S.2 2, V4.S.1-2-3 1), lvs 6 of 7 (35 shorts); `make check-drc`'s kit deck over the whole die also M4.S.2 4, M5.S.2 2, V4.S.1-2-3 3, V2.M3.AUX.2 6 at the markers, and M4.S.5 25,728, M5.S.5 3,732, M4.S.3 284, M4.S.4 216 and V4.M5.AUX.2 110 over the die, rules that the sign-off command does not judge (`runs/slice_run_28.rst`); top run 19: sign-off routing 6 of 6 and lvs 7 of 7 pass, drc M4.AUX.3 6, M4.S.2 4, M5.S.2 4 in its windows inside the slices, whose layout (slice run 27) also held gaps under 18 nm on M1 to M3 there, not counted over the whole die (`dbf_top:drc`) | open |
| slew | Liberty's and the SDC's limits | sign-off, slice run 27: 503 pins over 0.32 ns at SS (worst 0.408 ns, the scan enable of `u_xpose.last_data[214]`), clock slew 173.1 ps at TT at 2 pins (`u_xpose.wr_hlong`) against 60 ps; slice run 26: 515 pins; sign-off, top run 19: 324 pins over at SS (worst 0.473 ns), clock slew 98.8 ps at TT at 11 pins (`u_merge0.g_tap[3].u_tap.in_ready` the worst); top run 18: 563 pins, 193.5 ps | open |
| IR drop | 1% in the slice, 2% at the top | slice 0.55% on VDD and 0.54% on VSS (sign-off, runs 26 and 27; run 25 read 2.21% on the same grid, and the cause of the difference has not been examined); top 13.42% on VDD and 13.07% on VSS (run 19, ir and power run alone after the slice's sign-off run; its whole run counted the slices with no power and read 1.63%); run 18: 13.40% and 13.05% | open |
| supply connection | every supply pin on its net | top: the whole run found 4,654 pins of do-not-touch tree cells on no net; with the finish stage of `5765b0c` the grid check passes (rerun on the refinished top) | met |

Open items are listed in `signoff/pending` with their figures and causes.

The build folder with runs 11 and 13 did not survive a change of machine,
so their databases are gone and the figures above stand only in their
records. Run 14 of each level rebuilt them from the frozen RTL in one
session (`runs/slice_run_14.rst`, `runs/dbf_top_run_14.rst`).

| figure | slice run 11 | slice run 14 | top run 11 | top run 14 |
|---|---|---|---|---|
| placement setup | -62.0 ps | -47.0 ps | -2.6 ps | -47.7 ps |
| global route setup, hold | -93.8 ps, +3.4 ps | -96.8 ps, -6.8 ps | -101.2 ps, -85.5 ps | -137.7 ps, -122.3 ps |
| route markers | 410 | 1,132 | 0 | 0 |
| finish setup, hold (extracted) | -105.4 ps, -2.7 ps (sign-off) | -131.6 ps, -27.9 ps | -55.4 ps, -61.1 ps | -181.3 ps, -39.2 ps |

Slice run 14 tried three changes aimed at run 13's findings (the placer's
routability mode, shallower clock-gate branches, less M2 and M3 room in
the congested east half) and kept none, since each made its stage worse.
It routes the layout of run 13's flow, with M5 straps every 2.7 um, which
the project's own grid analysis puts at 1.11% of drop against 2.54% for
the old pitch (estimates, not the sign-off ir check) and which leave more
route markers than run 11. The top of run 14 was placed and routed on the
views of the slice's tree, as the routed slice came only later.

What is closed and what is open
-------------------------------

Closed: the specification, interface and review table (R1 to R12, S1 to S5,
and T1 to T5 from the review of the 128x128 orders); the reference model
of the five standards; the full RTL of both levels at full size (eight
slices, 80 SRAMs), with all three unit orders, now frozen; the testbenches,
which pass every run on the RTL and on both netlists of both levels; the
constraints of both modes at both levels; the whole flow of both levels
on designed floorplans, from synthesis to GDS and the slice's views
(`make ... route route_on eco finish views`); the floorplan check, the flow gates,
the M6 ownership check, the top's clock check, the stage-2 check, the
top's track check, the scan-shift simulation and the four-state
simulation and the whole-die design-rule check (`make check-drc`), each
seen to fail once on a bad input; and coverage and mutants in CI. Both levels' netlists were simulated on the current RTL
in the sign-off runs of slice run 27 and top run 19.

Open, each with its figure and cause in `signoff/pending` or `runs/`:

- Slice timing: on run 27's sign-off run, setup -45.2 ps at SS (166
  endpoints, TNS -2.075 ns) in the filter lanes, after the ECO stage's
  threshold-voltage swaps; every hold item passes. Without the swaps (run
  26) the writes into banks 0, 1 and 3 failed by up to 118.5 ps, their
  write registers clocked up to 117 ps after the bank clock pins, and the
  same banks also missed on the read data that their clock launches, so a
  later bank clock could not mend them (`runs/slice_run_26.rst`).
- Slice routing: run 29, the layout of record, keeps 2 router markers,
  M4 spacing where `bank_rdata[512]` and `bank_rdata[256]` pass the top
  corner of SRAM banks 0 and 2 (`runs/slice_run_29.rst`), left since the
  route stage; the fakerams have no layout, so no deck sees them in the
  GDS, and its sign-off routing check fails on them alone (5 of 6 items
  pass); its lvs check finds no short or open, and its drc check finds
  no marker. `make check-drc`'s kit deck over the whole die had not ended
  on run 29. The route stage alone leaves a
  cluster of markers west of the select region (268 in all on run 28,
  175 there), where the global route fills a band at y 170 to 190 um to
  86 to 91% with the transpose array's own traffic while the cells take
  35 to 45% of the area (`runs/slice_run_28.rst`); the route-on stage
  clears it, in three tries of which the first two stop on scan enables
  without an access point (DRT-1231), about twelve minutes each.
- Slice slew: the scan enable reaches its 22,000 loads through a chain of
  buffers that `repair_design` builds, whose far end breaks the 0.32 ns
  slew limit (503 pins at SS in run 27), and one transpose register's
  clock pin has 173.1 ps of slew at TT. The slice's static drop, 2.21% on
  run 25, reads 0.55% on runs 26 and 27 on the same grid at nearly the
  same power; why is not examined.
- Top timing: top run 19 reads -184.2 ps setup at SS (437 endpoints, TNS
  -11.83 ns) inside `u_merge0`'s chain and -61.6 ps hold at SS, -47.6 ps
  at FF, at the command channel and write-channel ports, in its sign-off
  run. Routing leaves the H-tree's symmetric branches 30 to 60 ps apart in
  every run while the tree stage's estimate has them within a few ps
  (run 19: slice pins 34.6 ps apart, top registers from 1,040.6 to 1,122.4
  ps); with the derates, a chain register on a late branch launches 119 ps
  after its capture register on an early one. Routing the clock nets on M5
  to M7 only did not change that (`runs/dbf_top_run_19.rst`); a balance
  step after detailed routing is the next step. Top run 18, on slice run
  26, finished at -134.3 ps setup and -124.7 ps hold at SS, worst the
  command channel's inputs, with 60.5 ps between the slice clock pins and
  the top registers from 1,095.5 to 1,269.1 ps (`runs/dbf_top_run_18.rst`).
  Top run 17, on slice run 25, finished at -266.5 ps setup
  and -128.3 ps hold at SS (-94.9 ps at FF), worse than run 15 on the old
  slice, since routing pulled the top's tree apart: the east branch of the
  H-tree came out longer than the west's, the slice clock pins 35.9 ps
  apart and the top's registers spread over 117 ps, and nothing after the
  tree stage balances the trunk again (`runs/dbf_top_run_17.rst`; two
  trials of such a balance in `runs/dbf_top_clock_trials_17.rst`, whose
  procedures are kept in `flow/trials/balance_tree.tcl` as they ran at
  `cfafa1d`, outside the flow and CI).
  Earlier: -55.4 ps setup and -61.1 ps hold at SS after run 11's finish,
  -181.3 ps and -39.2 ps after run 14's; top run 15's sign-off run reads
  -111.6 ps setup (inside `u_merge0`'s chain) and -68.5 ps hold at SS,
  -67.9 ps at FF, at the command and write-channel ports. Port budgets
  count from the mean register arrival, about 1.03 ns down the tree
  because the top's registers are balanced to the slices' own, and an
  input delay gets no reconvergence credit, so the 5% derates on the
  clock path that the reference and capture registers share open about
  116 ps at FF; hold repair adds almost no buffers there
  (`runs/dbf_top_run_15.rst`). Only a shorter tree at the top and in the
  slice would widen the window; the slice's stock tree trial clocked it
  about 120 ps earlier (`runs/slice_run_15.rst`). On top run 16 a delay cell
  cost 2.4 to 3 times at SS what it gained at FF, and the port registers'
  branch has more wire than the mean register's, so the worst port inputs
  cannot take a delay at all; the ECO's hold legs halved hold TNS
  (`runs/dbf_top_run_16.rst`).
- Top supply: the power check passes (runs 14 and 15). The ir check of
  top run 15 reads 7.71% against 2%, and its routing and lvs checks a
  VDD-to-VSS short from the grid's overlapping M7 straps over the slices,
  corrected in `3ef44b3`; top run 16 with that grid passes routing, lvs
  and grid, and reads 13.54% in ir (top run 17 the same, with 13.18% on
  VSS), since each slice net now enters through
  every other M5 pin pair with one pad every 84th M6 track: more pads a
  pair are the next step. Its drc keeps 4,563 V6 spacing markers in those
  pads (spaced apart in `de851af`, not yet routed) and one M4/M5 cluster
  at about 394, 167 um, not yet located. Top run 18 read 13.40% on VDD.
  Top run 19's whole sign-off run read 1.63%, but only because it counted
  the slices with no power: the slice's own sign-off run, whose power the
  top's check takes for each slice, was rewriting its results at the time
  (its ir and power checks run again alone after the slice's run had ended
  read 13.42% on VDD and 13.07% on VSS, each slice at 145.1 mW).
- Flat timing across the partition boundary (`make flat-timing` on the
  sign-off results of slice run 27 and top run 19) fails all four
  sessions: setup misses by 69.0 ps at SS from the pipe ports into the
  slices (+38.1 ps out of them), and hold by up to 27.0 ps into the slices
  and 69.7 ps out of them (func and shift, SS and FF;
  `runs/dbf_top_run_19.rst`). On slice run 26 and top run 18 it missed
  setup by 122.3 ps (`runs/dbf_top_run_18.rst`), on slice run 25 and top
  run 17 by 91.4 ps (`runs/dbf_top_run_17.rst`), on runs 14 by 136.4 ps
  (`runs/flat_timing_14.rst`).
- The first whole sign-off run of slice run 14 ended with SIGNOFF FAIL (the
  second, on the same layout, with SIGNOFF OPEN). Besides
  the open items above it fails routing (26 of 30 rule items, on the
  route markers) and clocks (port registers up to 47.3 ps from the mean
  arrival against 42.1 ps, and clock slew up to 119.7 ps at TT against
  60 ps), both now in `signoff/pending`. The top's sign-off runs of run
  14 did not end (the first was killed for memory, the second stopped
  with the machine); top run 15's is described above.
- `make signoff`, the rebuild of both levels from a clean checkout, has
  not been run end to end, so its run time is not known. In this session
  the pieces took 6 min to synthesise the slice, 2 to floorplan, 43 to
  place, 18 for the tree, 17 for global route, 1 h 29 min for the detailed
  route and 6 to finish, and the top 26 min from floorplan to global
  route, 57 for its detailed route and about 18 to finish; with the two
  sign-off runs of over two hours each the whole target exceeds a working
  session.
- The slice is over five times its planned size (`runs/slice_synth_1.rst`).
- Unit time: with every 4x4 edge filtered the longest unit interval is
  above 2,400 cycles on one slice (`dbf_slice:goals`), at the top
  (`dbf_top:goals`) and in unit orders 1 and 2 (`order2_workload`); the
  targets table gives the figures.
- The seven-cycle loop: P2 and Q2 of a long horizontal segment take nine
  cycles (`seven_cycle_loop`).
- Stage 2's slack for the late change: +61.0 ps against 150 ps on slice
  run 27's finished database (`stage2_slack`).
- The decision stage's deviations from the standards are listed in
  doc/decision.rst.
- Weaknesses found in 2026-12-24's work and not yet mended: a new stream
  that reuses a cut picture's tag is admitted under the cut commit (the
  interface forbids it, the slice does not enforce it); a header of a unit
  outside its picture counts as the bottom-right unit and ends the commit;
  VVC luma filters of length 5 are reached only by the filter unit test,
  since the decision programs give lengths 1, 3 and 7; the unit tests take
  the flatness bias from the same formula that they check in
  `slice_thresh`, and `thresh_tb` never changes the configuration while
  valid is high; `front_tb` leaves `cfg_order` unconnected and
  `tests/unit/front_run.sh` and `top_run.sh` do not stop on a missing pin;
  nothing asserts that a loop read and a loop write never meet in one bank
  in one cycle in `slice_tile`; no bench applies a reset pulse of one edge;
  the top's workload mixes the standards across pipes, with no all-H.264
  round and no offsets other than 0 and 301 cycles.
- Weaknesses found in 2026-12-25's work and not yet mended: a new stream
  that opens with the tag of a commit made ahead for the stream before runs
  under that commit (the interface forbids it, the slice does not enforce
  it, and no test drives it); the bench's cut checks bound a cut picture's
  extra blocks and line words from above only, so a slice that skipped the
  cut unit's walk and went on would pass them (a hang is caught by the
  watchdog); the example and unit-time figures of the specification's
  Throughput section and of the loop document are not checked by any run,
  and the loop document's word-access counts of `test=av1_zcol` (7,176)
  and `test=vvc_zrow` (6,964) have not been recounted on the current RTL.
- Weaknesses found in 2026-12-26's work and not yet mended: `make
  check-m6` and `check-stage2` depend on the place stage, whose stamp holds
  THREADS, so running them at another thread count than the flow's starts
  the placement again (seen once and stopped; the checks were then run by
  their scripts); the ECO stage's hold by
  swaps leaves +0.6 ps where its margin is 5 ps, and flat timing reads
  hold inside a block a few ps worse than the block alone; putting the
  wires back leaves the unused copies to be destroyed, which prints a
  warning for each (ODB-0062); the slice's IR drop fell from 2.21% to
  0.55% between runs 25 and 26 on the same grid, not examined.
- Weaknesses found in the second session of 2026-12-26 and not yet
  mended: `test=top_alone` prints its unit intervals but no figure line,
  so no check judges its 2,681 cycles, only its draw of seed 106 was run,
  and no run traced that the slice's blocks never leave in consecutive
  cycles there; on slice run 26's routed database the ECO stage's router
  stops first on DRT-1231 at the scan enable of `u_xpose.last_data[537]`,
  which no repair touched, and goes on only after clearing the 179 nets
  around it, and why that pin loses its access point is not examined; in
  that run the ECO stage's router, retried inside its own session, cut
  the markers by 5% in its last pass, while the route-on stage, a session
  a try, took run 28's markers to 2 (`runs/slice_run_29.rst`); `make LEVEL=dbf_top
  finish` runs the top's ECO stage, which top runs 18 and 19 skipped by
  hand (`dbf_top_ECO=` on the command line; in run 19 the stage was
  started by the full target and stopped), so no signed-off top has used
  it; a top sign-off run that overlaps the slice's takes the slices'
  power as zero (so the two must run one after the other); top run 19
  was placed and routed on views of the slice before the ECO stage routed
  it again, and its sign-off run read run 27's views, which differ in
  timing only; flat timing sessions run one after another, about 20
  minutes each at four threads.
- Weaknesses found on 2026-12-27 and not yet mended: the own deck does
  not judge M1.S.2 to M1.S.5 or M3.S.2, since, read as the manual's short-
  edge rules, the kit's cells break the M1 rules by the ten thousand and
  the grid's M2 to M5 via stacks break M3.S.2 beside signal wires (a
  trial on slice run 28: 23,876 M1.S.2, 17,404 M1.S.4-5 and 18,320 M3.S.2
  markers, `runs/slice_run_28.rst`); the own deck holds the pair of one
  M2 or M3 edge under 24 nm and one of 24 to 36 nm, which the manual does
  not name, to 27 nm; `make check-drc` leaves the kit deck's front-end,
  V0 and M1 rules to the sign-off command's windows, since the kit's own
  cells break some of them as laid, and its V1 rules too, since they read
  M1 and a whole-slice run that kept them was still in them after an
  hour; it does not judge the markers inside via definitions (on run 28's
  GDS one V2.M3.AUX.2, two V4.M5.AUX.2 and one V5.M6.AUX.2, in the
  supply grid's via arrays); it judges every other kit rule of M2 to M9 and V2 to V9, so it
  fails on every routed slice of this flow on M4.S.3 to S.5 and M5.S.5,
  which the router's technology LEF does not carry, and on V4.M5.AUX.2 at
  bank 5's grid; on the routed slice it took 1 h 55 min; the router
  stops on DRT-1231 when started again on run 28's routed database,
  whatever the repair, and why those pins lose their access point is not
  examined; why the router retried
  inside one session leaves about 380 markers more after its first pass
  than one in a new session is not examined either (the route-on stage
  avoids it by starting a session a try, each try paying the router's
  seven minutes of pin access again); slice run 28's place
  stage reached its two-hour time-out in repair while a second placement
  ran beside it on this machine, and was started again from its own
  global-placement checkpoint (`PLACE_FROM_GLOBAL`), so its database comes
  from two sessions of the same script, not from one `make place`, and run
  29 is built on it; runs 28 and 29 have had no whole sign-off run; run 29
  was routed on from run 28's routed database, not from a `make` run from
  the RTL; the top's ECO stage still retries its router inside one
  session; the top has not been rebuilt on this machine.
- CI took 3,444 s in its last passing run (at `96a7dee`), 5,230 s in its
  failed run at `f5e5322` and 4,950 s in a local run at `08065a1`, against
  its aim of 20 minutes, mostly in the slice's global placement at full size and the two
  levels' mutants, which run beside it.

RTL freeze
----------

The RTL is frozen at `dc7b603`. Its logic is that of `fef5986`, the RTL of
slice run 11 and top run 11; `dc7b603` only arms each slice assertion once
its module has seen reset, since the top's gate-level runs start the
slices from random states. Any later RTL change names the report, review
or failing test that calls for it.

Changes after freeze:

- `7306168`, `slice_out`: the line head and skid entries load by enable
  instead of through clock gates. Reason: the enables of
  `u_out.u_line_skid_gate` and `u_line_head_gate` follow the pipe's
  `line_ready` and missed setup by 148.3 ps at slice run 14's tree and
  155.1 ps at slice run 15's global route, and the same path is flat
  timing's worst (-136.4 ps). The slice bench (15 of 15), coverage, equiv
  and mutants and the top bench (8 of 8) and coverage pass on it
  (`signoff run --only`); slice run 16 is its first layout.
- `e1de9b4`, `slice_thresh` and `slice_filter`: the flatness bias
  1 - ((3 * t0) >> 4) is registered in `slice_thresh` beside `t0` instead
  of being added ahead of the filter's flatness compare. Reason: slice run
  16's placement report, whose nine worst endpoints (to -153.9 ps) spent
  390 ps in that adder. The slice bench (15 of 15), coverage and the top
  bench (8 of 8) pass on it; slice run 17 is its first layout.
- `005e9f0`, `slice_filter`: the VVC chroma long decision gets a qualifier
  register and a last gate for each lane and for the second pair, as the
  strong decision has. Reason: slice run 18's placement report, whose only
  endpoints below -42 ps were lane 1's copies of that decision (-46.0 ps),
  reached through the gate that also drives lane 0's copies. The slice
  bench (15 of 15), coverage and mutants and the top bench (8 of 8),
  coverage and mutants pass on it; slice run 19 is its only layout.
- `49a0d3a` takes `005e9f0` back. Reason: slice run 19's placement report,
  -59.9 ps at both lanes' chroma long copies against -46.0 ps without the
  change (run 18). The RTL is that of `e1de9b4` again.
- `8600d9f`, `slice_band`: the bands, parked bands and corners that a cut
  stream leaves are dropped once the new stream's first unit has begun its
  walk. Reason: the bench case `reset` with pipe restarts in mid-picture
  stopped on a `slice_band` assertion in raster and unit order 2 and hung
  in unit order 1.
- `03bb933`, `55cec50` and `e074584`, `slice_in`, `slice_cfg`,
  `slice_out` and `dbf_slice`: a commit admits the units of one picture, a
  set is released when every unit admitted under it has left, a stream
  start ends a cut picture's commit, and a packet to a set that is
  committed or held waits until the set is released and then takes it
  again. Reason: the bench case `pictures` (a tag that comes back two
  pictures later, and new bases written while a picture runs) wrote blocks
  with the wrong set's samples and bases. `b8df1f0` freed a cut picture's
  set in `slice_out` and was replaced by `e074584` at the merge.
- `d34b359`, `slice_filter`, and `5efcfa2`, `slice_dec`: a VVC chroma edge
  of bS 1 is filtered only when both chroma transforms across it are 8 or
  more, and the VVC chroma qP is the rounded mean of each side's chroma QP,
  the plane's offset added after the table. Reason: the bench case `vvc`
  with the model corrected to ITU-T H.266, 8.7.1 and 8.8.3.6 (a chroma
  sample moved from 300 to 304 where it must stay, and a chroma qP of 39
  where 40 is due).
- `bdb953c`, `slice_xpose`: the loop assertion checks every block written
  back, P2 and Q2 included, against its own edge. Reason: the assertion
  measured only the P and Q write, so the nine cycles of P2 and Q2 of a
  long horizontal segment went unseen. It changes no logic.
- `a6fd3d1`, `slice_cfg`, `slice_in`, `slice_dec` and `dbf_slice`: while
  a header with the stream start waits at the head of the side channel,
  every commit ends except the one with its tag and any made after that
  one, and a unit that the pipe cuts is decided on zero words as soon as
  the next header waits, without its set. Reason: parts 5 to 19 of the
  bench case `reset` (`d034dd0`) hung: a commit made ahead for a picture
  that the pipe never sent kept its set for good, so the new stream's set
  packet stalled the command channel, and a later picture with that tag
  ran under it; a program sent after a cut in mid-unit stalled, since the
  cut unit waited for the new stream's set.

The slice bench (15 of 15), mutants and coverage and the top bench (8 of
8), mutants and coverage pass on the RTL with all of these (`signoff run
--only design,bench,coverage,mutants` at both levels on `97fdca9`,
2026-12-25; the top's mutants again with the `top_stalls` case of
`d0ecb50`, which kills mutant 9); slice run 26 is its first layout, and
slice run 27 is run 26 after the ECO stage.

At the specification's starting utilization of 54% (cells and macros over
the core, before the clock tree), the die of run 11 is 952.128 x 558.544
um, 531,805 um2 (aspect ratio 1.70), with slices of 221.184 x 253.280 um,
56,021 um2 each (`7_final.def` of both levels). This is the figure to add
to the limits as a goal on die_area_um2.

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
| `runs/` | run table (`runs/runs.csv`), run records and layout pictures; `runs/signoff.csv` is written by `signoff run --record` |

Tools
-----

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator 5, Icarus Verilog (four-state run), KLayout
(its Python module, `$PYTHON_EXE`, for the GDS, and `klayout` for the
whole-die design-rule check), Python 3.11 and the ASAP7
platform files of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.
`build/` is a working folder and is not committed.

Test command
------------

    .ci/run

It runs the lock, design, bench, mutant and coverage checks of both levels,
the slice's flow through global placement with its flow gates, the
floorplan check, the whole-die design-rule check on its two test layouts
(`tests/cases/drc/run.sh`: it must pass the good one and find each of the
bad one's seven faults), and the early sign-off of both levels. The flow stages run
one at a time with

    make LEVEL=dbf_slice synth floorplan pdn place report cts groute route route_on eco finish views
    make LEVEL=dbf_top synth floorplan pdn place report cts route finish

and `make signoff` rebuilds both levels to GDS and runs the sign-off command
and the project's own checks (hours; not part of CI). The layout checks run
on their own on a level's newest database:

    make LEVEL=dbf_slice check-floorplan check-vt check-m6 check-stage2 check-drc
    make LEVEL=dbf_top check-floorplan check-vt check-clock check-tracks check-drc
    make flat-timing

`check-drc` runs the project's own deck (`flow/metal_gaps.drc`: gaps under
18 nm on M1 to M3 at edges of any length, which the kit's deck passes
where a short edge touches the gap, and the larger gaps at short edges on
M2 and M3) and the kit's deck over the whole die
of the level's GDS, since the sign-off command's drc check reads sampled
windows of a large die; it judges the kit deck's rules of M2 to M9 and V2
to V9, leaves the front-end, V0, M1 and V1 sections out, and prints
without judging the markers inside a via definition's own geometry
(`flow/check_drc.py`, whose header gives the reasons). On slice run 28's
placed slice it took 11 minutes, on its routed slice 1 h 55 min. The
sign-off command also runs the own deck in its drc check (`[decks] own`),
over the whole GDS (`runs/slice_run_28.rst`). `make flat-timing`
times the top with its slices flat from both levels' sign-off results. The gate-level checks run on their own as
`python3 scripts/scan_shift.py --level LEVEL` and
`python3 scripts/four_state.py --level LEVEL`, and
`python3 -m model.cases --out tests/cases` regenerates every test case.
