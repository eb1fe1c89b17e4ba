dbf_slice run 20: the current slice RTL routed
==============================================

Run 20 is the slice flow of ``2ba03b1`` (synthesis of ``2c678d5`` and
``0b6327a``, two setup repairs at placement, the clock tree of
``f2f71f5`` without obstruction awareness) at eight threads, detailed
route at ten (``ROUTE_THREADS=10``), on the RTL of ``e1de9b4``, rebuilt
from the committed files on a new machine (the build folder of earlier
runs did not survive it). It is the first layout of the current slice RTL
to be routed in detail; slice run 14, the last routed one, is of RTL
before ``7306168`` and ``e1de9b4``.

Figures
-------

==================================  ======================================
stage                               run 20
==================================  ======================================
synthesis                           3 min; the same netlist as run 18
placed setup WNS, TNS               -46.0 ps, -0.66 ns (113 endpoints), as
                                    run 18 to the last digit
tree setup WNS, TNS, hold           -66.6 ps, -13.9 ns, +4.3 ps
global route setup, TNS, hold       -62.9 ps, -12.7 ns, +5.1 ps; no
                                    overflow (M2 48.5%, M3 58.4% of
                                    resources)
detailed route                      11 passes, 2 h 33 min at ten threads;
                                    4,518 markers left
finish setup (SS), TNS              -115.8 ps, -53.7 ns (finish-stage
                                    extraction)
finish hold (FF)                    -6.5 ps, TNS -9.0 ps
cell area                           24,103 um2
==================================  ======================================

The detailed route's passes left 134,478, 62,046, 57,872, and after the
eighth to eleventh passes 8,201, 7,098, 6,384 and 4,518 markers (run 11:
410 after ten). Of the 4,518, 1,925 are end-of-line keep-outs, 1,075
shorts, 723 metal spacings, 493 end-of-line spacings, 243 cut spacings
and 56 cut shorts. Counted in 40 um squares, 1,680 lie at x 160 to 200,
y 160 to 200 um, 1,501 at x 120 to 160, y 160 to 200 um and 800 at x 120
to 160, y 120 to 160 um: the same east-centre region where run 11's
markers lay (400 of its 410 in x 140 to 180, y 160 to 180 um, the
transpose array's select logic), now larger. Run 11's finding, that the
pin density of those select cells needs padding or a density cap at
placement, has not been acted on by any flow since; it is the next step
for routing, not yet built.

The ECO stage (``eco.tcl``) was started after the route and stopped at
once, so that the finish stage and the sign-off run could end within the
session: the layout was finished from the routed database without ECO
(``dbf_slice_ECO=``). The slice's ECO stage has therefore still not run
to its end on any layout.

Worst paths after finishing: ``u_out.sel_first[0]`` into
``u_out.out_data[66]`` (-115.8 ps), then the write inputs of
``u_band.u_rband`` and of banks 0 and 1. The tree at finish: register
latency 406.2 to 587.3 ps (181.1 ps of skew).

.. image:: dbf_slice_route_20.png
    :alt: dbf_slice run 20 after detailed routing

In the picture the east half's wiring is visibly denser than the west's.

Whole sign-off run
------------------

``signoff run signoff/dbf_slice.toml -j 8`` from a checkout of
``2ba03b1`` on this layout (2026-12-24, 2 h 2 min) ended with **SIGNOFF
FAIL**: 18 checks passed (design, bench, structure, coverage, equiv,
gatesim, mutants, placement, crossings, power, parasitics, corners, grid,
exceptions, constrained, sdc, macros, goals); open on their pending rows:
size (130,530 cells), routing (29 of 33 items fail on the router's
markers, cut shorts on V2 and V3 among them), ir (2.01%, 14.1 mV on VDD
at a register-tree clock buffer at 119.0, 40.8 um), drc, lvs (229
shorts, VDD to VSS among them), slack (setup -115.8 ps at SS, 1,876 of
45,557 endpoints, TNS -53.7 ns; hold -6.5 ps at FF, 6 endpoints), clocks
(162.5 ps of clock slew at TT at ``u_xpose.wr_hlong``) and electrical
(434 pins over 0.32 ns at SS); not applicable: lock, frozen, antenna,
rebuilt, levels, faults. Two checks failed:

- rtl: the netlist-against-RTL check now passes on the slice (7 of 7 of
  its own items; 390 of 68,042 compare points rest on 20,000 random
  cycles), so the pending row ``dbf_slice:rtl`` had nothing under it; the
  row is removed (``70c442d``).
- record: the run's figures differ from those in ``runs/signoff.csv``,
  which are slice run 14's (cell area 24,103 against 23,551 um2, power
  144.3 against 141.1 mW, hold -6.5 against -27.9 ps, 143,280 against
  139,470 cells after synthesis, and core, die and timed endpoints). This
  run was not started with ``--record``, so the file still holds run 14's;
  the next whole run on this or a later layout should record.

Its figures line: setup -0.11582 ns, hold -0.006503 ns, power 144.29 mW,
wire 1,706,200 um, die 57,126 um2, core 56,022 um2, unit cycles x lines
3,910. The run's reports are in the build folder only
(``build/signoff/dbf_slice_run20``); the views for the top were written
from this layout (``make views``) but no top run has used them yet.
