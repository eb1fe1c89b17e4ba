dbf_slice run 28: a density cap west of the select region
=========================================================

Run 28 rebuilds the slice from the RTL of ``a6fd3d1`` on a new machine,
whose build folder began empty, with the placement of ``1fe5b0a``: a
partial blockage of 80% over a strip 26 um wide west of the select region
(x 94.3 to 120.3 um, y 120.0 to 221.0 um), as tall as the region, beside
the region's own 75% and the south-east region's 85%. Slice runs 25 to 27
left their router markers in one cluster at the select region's west edge
(run 27: 284 of 325 at x 100 to 140, y 160 to 180 um), and run 27's GDS
also holds gaps under 18 nm on M1 to M3 and M4 bends there, which its
sign-off run did not show (``signoff/pending``, ``dbf_slice:drc``). Every
other setting is that of runs 26 and 27 (``make LEVEL=dbf_slice THREADS=8
ROUTE_THREADS=14``; the route stage at 14 threads, against 10 in run 26).

Placement
---------

Synthesis (8 min), floorplan and grid ran by ``make`` from 08:42 on
2026-12-27. The place stage started at 08:52 beside a second placement of
the same netlist without the strip's cap (a reference for the congestion
comparison below, in a worktree of ``ab13076``), and both reached the
stage's two-hour time-out in their second setup repair: with the two
sharing the machine, global placement and scan stitching alone took 88
minutes. The stage was started again at 11:10 from its own checkpoint
after global placement (``4_1_global.odb``, written by the first session)
with ``PLACE_FROM_GLOBAL=1`` and the same script, and ended at 12:03 (its
first setup repair read the same -66.820 ps as in the first session); the
stage's stamp was then written for that database, so ``make`` took it as
up to date. The placed database therefore comes from two sessions of the
place script, not from one ``make place``.

Congestion on the global placement, each database routed globally again
with the global-route stage's layers and adjustments (``M2 0.15, M3 0.10,
M4 0, M5 0.10, M6 0``) and the router's heat map read in 0.57 um gcells;
counts are gcells at 95% or more of their capacity in 20 um bins (over the
SRAMs the map reads full by their obstructions):

==============================  ===================  ===================
20 um bin (x, y from)           without the cap      run 28
==============================  ===================  ===================
100, 160                        172                  95
120, 160                        225                  198
140, 160                        103                  115
100, 180                        52                   60
120, 180                        65                   60
140, 180                        61                   72
160, 180                        14                   82
==============================  ===================  ===================

Over the cluster's box (x 100 to 140, y 150 to 190 um) the mean use falls
from 82.3% to 81.2% and the gcells at 90% or more from 1,114 to 949; over
the strip from 885 to 723; over the select region they rise from 1,937 to
2,141. The cap moves some of the load east into the select region rather
than removing it, so it is not expected to clear the cluster alone.

Placed (``4_place.odb``): setup -55.8 ps at SS in the flow's mode, TNS
-1.13 ns (run 26: -43.4 ps, -0.68 ns), 40 registers on failing paths swapped
to SLVT.

Design rules on the placed slice
--------------------------------

``flow/check_drc.py``'s own deck on a GDS of the placed database (cells
and supply grid, no signal wire; streamed by ``flow/gds.py`` from a DEF of
``4_place.odb``) found no gap under 18 nm on M1, M2 or M3, so the kit's
cells abutted in rows, with the grid's M1 rails over them, give the deck no
false marker. The kit deck's whole-die run on that GDS is slow where a rule
reads M1: hierarchically, its first M1 rule had not ended after 17 minutes,
and with the front-end, V0 and M1 sections left out it was still in V1's
rules (which read M1) after 58 minutes, as was a flat run in 25 um tiles
after 73; both were stopped. With V1 left out too, as ``make check-drc``
now runs it, it took 11 minutes and found four markers, all inside the
supply grid's via definitions (V2.M3.AUX.2 in ``VIA23_1_3_36_36``,
V4.M5.AUX.2 in ``VIA45_1_2_58_58`` and ``VIA45``: the cut is narrower than
the strap it sits in), which the check prints and does not judge.

The sign-off command's drc check, run alone (``--only drc``, 15:18 to
15:44, 1,557 s) on a scratch copy of ``signoff/dbf_slice.toml`` outside
the repository whose files named ``4_place.odb`` and that GDS, passed its
4 items: ``own/metal_gaps`` (3 rules ran; its command line gives the deck
the whole GDS, not a window), the GDS against the database, and the kit's
deck in 120 of the die's 598 windows (0 judged markers; 59,518 in the 8
rules that stock blocks break, not judged). So the sign-off run measures
the own deck's gaps over the whole die.

At global route (``6_1_global.odb``, the same heat map), the cluster's
20 um bins hold 75, 138 and 95 full gcells at y 160 um (x 100, 120 and 140
um) and 59, 61 and 75 at y 180 um; over the select region 2,249 gcells
are at 90% or more.

Tree and global route
---------------------

``make ... cts groute`` from 12:03 to 13:49.

==============================  ======================  ======================
stage                           run 26                  run 28
==============================  ======================  ======================
placed setup WNS, TNS           -43.4 ps, -0.68 ns      -55.8 ps, -1.13 ns
tree setup WNS, TNS, hold       -46.5 ps, -3.18 ns,     -38.6 ps, -3.39 ns,
                                +5.1 ps                 +5.0 ps
useful-skew buffers             812 on 613 clock pins   1,121 on 816 clock
                                                        pins
global route setup, TNS, hold   -43.3 ps, -2.99 ns,     -32.6 ps, -3.84 ns,
                                +3.1 ps                 +5.1 ps
global route overflow           none                    none
==============================  ======================  ======================

Before its repair the global route read -374.7 ps, on the scan enable
port's paths (``scan_en`` into ``u_out.slot_data[515]``), which the flow's
mode times and the repair buffers. The global router needed its extra
iterations to end without overflow; it uses 49.7% of M2, 59.5% of M3,
34.3% of M4, 34.0% of M5 and 11.6% of M6.

Detailed route
--------------

Started at 13:49 (``make ... route``, 14 threads, peak 29.2 GB so far);
ended at 16:13 after eleven passes (0 to 10), which left:

==============================  ====================  ====================
pass                            run 26                run 28
==============================  ====================  ====================
0 (ended about 14:38)           127,262               125,955
1 (ended about 15:09)           53,262                51,867
2 (ended about 15:40)           48,298                46,960
3                               10,467                8,321
4 (ended about 15:55)           4,606                 3,261
5 to 10                         3,111 to 623          1,674, 954, 715, 512,
                                                      433, 268
==============================  ====================  ====================

The first three passes took about half an hour each and the next two
about fifteen minutes together.

The 268 markers are 91 end-of-line keep-outs, 70 shorts, 63 metal spacing,
19 end-of-line spacing, 12 cut spacing, 8 rechecks and 5 cut shorts; 175 of
them still stand in the cluster's bin at x 120 to 140, y 160 to 180 um, 30
at x 160 to 180, y 40 to 60 um and 26 at x 120 to 140, y 120 to 140 um. The
cap cut the route stage's markers from 623 to 268 but did not clear the
cluster; finish, the whole-die check and sign-off on this layout have not
run at this record's commit.
