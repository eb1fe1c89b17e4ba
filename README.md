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

This is the trial netlist: specification, reference model, full RTL and
testbenches, constraints, and both levels placed at full size. The design is
not signed off. Clock tree, routing and GDS come next.

Targets and results
-------------------

Figures are from commit `c2465eb` (RTL as of `a750857`) unless a row names
another run; runs are listed in `runs/runs.csv` with their records. Placement
figures are at the slow corner (SS, 0.63 V, 100 C) with placement parasitics,
ideal clocks, 5% OCV and 25 ps setup uncertainty.

| target | specification | measured | state |
|---|---|---|---|
| clock, slice | 841.7 ps at SS (trial goal: worst slack no worse than -42 ps at placement) | -172.4 ps, TNS -132 ns (`dbf_slice_place_3`); with the side banks moved beside the array, -185.4 ps, TNS -100 ns (`dbf_slice_place_4`, the floorplan now committed); run 2 on `e68495e` read -279.0 ps | open |
| clock, top | as above | +10.1 ps, on the views of slice run 3 (`dbf_top_place_4`); paths inside the slices are timed only by their views, flat timing not run | met at placement |
| unit time x array lines | at most 4,800 | slice 1,992 x 2 = 3,984; top with eight slices busy 2,538 x 2 = 5,076 | slice met, top open |
| seven-cycle loop | at most 7 cycles | assertion on every segment in every bench run, never fired | met |
| slice bench | every run passes | 13 of 15 (the two 128x128 unit orders fail) | open |
| top bench | every run passes | 8 of 8, but 127 s against the 40 s budget | runs pass, time open |
| mutants | 26 of 30 and 14 of 20 | slice 25 of 30 and 17 of 20, measured without the two failing runs; top 27 of 30 and 17 of 20 | slice open |
| cells a slice | 26,000 planned, 52,000 in the limits, check bar 78,000 logic cells | 131,501 after synthesis, 150,990 after placement | open |
| cells at the top | 15,000 planned, 30,000 in the limits | 14,526 after synthesis, 21,494 after placement | met |
| starting utilization | 54% | 54.0% at the start of slice placement, 58.4% after | met |
| die | about 1.7:1 | 919.3 x 523.7 um (1.76:1), slice 213.0 x 243.9 um | met |
| channels | at most 12 um | 11.66 um | met |
| SLVT share | at most 35% | slice 11.6%, top 3.2% | met |
| M6 ownership | no slice M6 shape on a top-owned track | none on the placed slice (no routing yet) | met so far |
| stage 2 slack for the late change | at least 150 ps at SS | -7.6 ps into `slice_thresh` (`dbf_slice_place_4`) | open |
| IR drop, hold at FF, power, routing, DRC, LVS | see the specification | not run yet | open |

Open items are listed in `signoff/pending` with their figures and causes.

What is closed and what is open
-------------------------------

Closed in this trial: the specification, interface and review table; the
reference model of the five standards (its filter equations read against
the standards in an independent reading, which found one VVC error, now fixed); the
full RTL of both levels at full size (eight slices, 80 SRAMs); the
testbenches, which pass every raster-order case; the constraints of both modes
at both levels; the flow through detailed placement of both levels on
designed floorplans; the floorplan check and the flow gates, each seen to fail
once; and `signoff run --early` on both levels (PARTIAL, every early item
passing, on slice run 2 and on the top's placement).

Open, each with its figure and cause in `signoff/pending` or `runs/`:

- Slice timing at placement misses by 172 ps. The loop-timing changes after
  run 2 removed the filter-entry paths; what leads now is logic depth inside
  the filter's decision stages, and before repair the write-back merge into
  the tile banks (`runs/slice_place_3.rst`).
- The slice is five times its planned size (`runs/slice_synth_1.rst`). The
  filter lanes alone are 39,000 cells against 9,000 planned, and the
  transpose array 28,000 against 4,500. The plan's estimates do not hold for
  this structure, and the RTL must shrink before freeze.
- The 128x128 unit orders (VVC CTUs, AV1 superblocks) are specified but not
  built: the held-band slots and the corner join are missing.
- With all eight slices busy the top takes 2,538 cycles a unit, because the
  slices drain each unit in step and four share one write channel. The fix is
  a fill that follows the drain within a region.
- Mutants of the slice: 25 of 30 caught, one short of the bar.
- The top bench takes 127 s against 40 s, and CI takes well over its 20
  minutes, mostly in the slice's global placement at this size.
- The decision stage's deviations from the standards are listed in
  doc/decision.rst (QP floor at 0, the VVC CTB-boundary rule, the VP9 4x4
  widening, chroma bS from the chroma blocks' own side words).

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
OpenROAD, Verilator 5, Python 3.11 and the ASAP7 platform files of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`. `build/` is a
working folder and is not committed.

Test command
------------

    .ci/run

It runs the lock, design and bench checks of both levels, the slice's flow
through global placement with its flow gates, the floorplan check, and the
early sign-off of both levels. The flow stages run one at a time with

    make LEVEL=dbf_slice synth floorplan pdn place report
    make LEVEL=dbf_top synth floorplan pdn place report

and `python3 -m model.cases --out tests/cases` regenerates every test case.
