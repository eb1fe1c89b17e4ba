dbf_top run 16: whole sign-off run on the corrected grid, and the hold legs ECO
================================================================================

Run 16 is described in ``runs/dbf_top_run_15.rst`` (run 15's flow with the
grid of ``3ef44b3``, finished without an ECO). This record holds its whole
sign-off run, a reading of why hold at the ports does not repair, and the
ECO of ``5ec529d`` on its routed database.

Whole sign-off run
------------------

``signoff run signoff/dbf_top.toml -j 6 --record`` on run 16's finished
database, with slice run 14's GDS and routed timing views and the slice's
floorplan abstract, from a checkout of ``ecf4aaf`` (started 08:30, drc
reported after 9,601 s). It ended with SIGNOFF FAIL, on levels alone:

- passed (22): design, size, structure, equiv, rtl, bench, gatesim,
  coverage, mutants, lvs, placement, crossings, power, grid, macros,
  parasitics, corners, exceptions, constrained, sdc, routing, goals;
- open on their pending rows: ir (13.54% on VDD at u_slice0, 13.32% on
  VSS at u_slice7, against 2%), drc (V6.S.1-2-3 4,563, and the cluster at
  about 394, 167 um: M4.S.2 52, M5.S.2 10, V4.S.1-2-3 8, M4.AUX.3 2,
  V5.S.1-2-3 2), slack (setup -111.6 ps at SS, 293 endpoints; hold
  -68.5 ps at SS and -67.9 ps at FF, 1,855 endpoints at FF), clocks (17 of
  6,173 clock pins at up to 88.1 ps of slew at TT) and electrical (511
  pins over 0.32 ns at SS);
- failed: levels, since the slice's report (whole run of slice run 14) is
  OPEN and its RTL has changed since (``rtl/slice_out.sv``, 7306168). No
  pending row listed that, so the run failed; the row ``dbf_top:levels``
  now does, with its reason.

The grid of ``3ef44b3`` removed the short, M6.S.2 (9,126), M7.W.2 (641)
and M7.AUX.3 (289) of run 15. What remains of the grid in drc is V6
spacing: each slice supply pad has two V6 cuts 0.033 um either side of the
strap's centre, 0.034 um apart against 0.045 um. The drop doubled against
run 15's shorted grid (7.71% to 13.54%): each slice net now enters through
every other M5 pin pair, one V5/V6 pad every 84th M6 track. Neither has
been changed in a run yet.

Second whole sign-off run
-------------------------

``signoff run signoff/dbf_top.toml -j 6 --record`` on the same finished
database from a checkout of ``201a95b`` (2026-12-23, 15:10 to 18:11, drc
reported after 10,834 s), with the pending row ``dbf_top:levels`` in place,
ended with **SIGNOFF OPEN**: 22 checks passed (the same as the first run,
mutants, bench, coverage, gatesim, equiv and rtl now on the RTL of
``e1de9b4``), and ir, drc, slack, clocks, electrical and levels are open,
each on its pending row. Every figure is as in the first run: setup
-111.6 ps at SS (293 of 14,639 endpoints, TNS -6.557 ns), hold -68.5 ps at
SS (437), -65.2 ps at TT (631) and -67.9 ps at FF (1,855) in both modes;
511 pins over the slew limit at SS; 17 clock pins at 88.1 ps at TT; IR
13.54% on VDD and 13.32% on VSS; drc V6.S.1-2-3 4,563, M4.S.2 52, M5.S.2
10, V4.S.1-2-3 8, V5.S.1-2-3 2, M4.AUX.3 2. levels reads the slice report
of slice run 14, whose RTL has changed since (``slice_thresh``,
``slice_filter``, ``slice_out``, ``dbf_slice``). The figures it wrote to
``runs/signoff.csv`` are those already committed.

Hold at the ports
-----------------

Read on run 16's final database with its SPEF at SS and FF and the flow's
SDC (``exp`` scripts, not part of the flow; changed nets on placement
estimates):

- ``repair_timing -hold -hold_margin 5`` spent 6,000 iterations on
  ``u_fbw1.fbw_data[122]`` (hold -67.4 ps at FF, setup +7.9 ps at SS) and
  inserted 10 buffers. It works from the worst endpoint, and that one
  cannot take a delay.
- A delay cell costs 2.4 to 3 times at SS what it gains at FF: HB1xp67,
  BUFx2, HB2xp67 and HB3xp67 gave 31/13, 52/19, 71/26 and 90/31 ps on a
  command input (SS/FF), and HB3xp67 once gave 286 ps at SS on a falling
  edge (cause not read). An input is mendable only where its setup slack
  at SS is about three times its hold miss at FF.
- The clock branch of the port registers (behind ``clk_gates_3``, 100 ps
  of wire at SS, and a 14-cell delay chain) has more wire than the mean
  register's: ``u_fbw1.fbw_data[122]`` is clocked 50 ps before the
  reference at SS and 50 ps after it at FF, which costs setup at SS and
  hold at FF at once.

The ECO stage of ``5ec529d`` adds hold legs after ``repair_timing
-hold``: a delay cell ahead of each remaining miss, chosen from one timing,
then stepped down or taken out where its input's setup at SS falls under
5 ps.

Run 16 with the ECO
-------------------

The ECO stage on run 16's routed database, then the finish stage (build
``t16e``, checkout ``5ec529d``, four threads, ECO route at eight):

===================================  ==============  ==============
figure (the ECO stage's own timing)  before the ECO  after
===================================  ==============  ==============
setup WNS (ps) / TNS (ns), SS        -111.6 / -6.56  -119.6 / -5.23
hold WNS (ps) / TNS (ns), SS and FF  -69.1 / -41.9   -66.9 / -21.2
cells added / resized                                1,756 / 199
hold legs kept                                       1,496
route markers                                        0
finish stage setup / hold (ps, SS)   -111.6 / -68.5  -119.3 / -58.1
===================================  ==============  ==============

The worst setup path got 8 ps worse, on the estimates that the repair
used for changed nets. Hold TNS halved; the worst hold endpoints, which
cannot take a delay, stay.

Sign-off run of the ECO'd database
----------------------------------

``signoff run signoff/dbf_top.toml -j 6 --record`` from a checkout of
``10e23dd`` on the ECO'd database was stopped after 4,495 s, before drc,
once its routing check had failed: 45 of 36,541 signal nets are open, all
of them hold-leg nets (``hold_leg_net_38223951``: the leg's output on M1
does not reach ``u_cmd.spare_word[11]``'s D pin), so lvs and parasitics
fail on the same nets. The router's report read 0 markers, so the ECO
stage leaves some hold-leg nets without a complete route; the cause is
not yet found, and the hold legs are not usable until it is. What it
measured before it was stopped, with those 45 nets unextracted: setup
-119.3 ps at SS (524 endpoints), hold -58.1 ps at SS (393 endpoints, from
437), -64.1 ps at TT (412, from 631) and -67.3 ps at FF (1,129, from
1,855); clock slew 82.2 ps at TT on 21 pins; mutants, equiv, rtl and the
bench passed on the RTL of ``e1de9b4``. Its figures were not copied to
``runs/signoff.csv``.

A reading of the ECO'd database (``6_3_eco.odb`` of that build, 2026-12-23,
third session) shows what the routing check saw: of the 34,712 signal nets
with two pins or more, the same 45 have neither global-route guides nor
wire, so the detailed router never took them up and had no marker to
report. All 45 join one delay cell (30 BUFx2, 15 HB2xp67) to one register
input; most carry first-round leg numbers (``hold_leg_net_16...``,
``_25...``, ``_27...``), and the second and third rounds inserted and took
out again 1,156 and 1,208 legs, so the incremental global route most likely
lost these nets while legs were inserted and removed on them; that was not
traced further. ``b1650b5`` takes the hold legs out of the ECO
stage and stops the stage when any such net has no guides; that guard
fails on this database (45 nets named) and passes on run 16's routed
database (``6_route.odb``).
