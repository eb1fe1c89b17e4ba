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
(``flow/trials/congestion_map.tcl``, binned by ``flow/trials/map_bins.py``)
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
19 end-of-line spacing, 12 cut spacing, 8 rechecks and 5 cut shorts (by
layer: 45 end-of-line keep-outs on M2, 45 metal spacing on M3, 31 shorts on
M2 and 26 on M3 the most); 175 of them stand in the cluster's bin at x 120
to 140, y 160 to 180 um, 30 at x 160 to 180, y 40 to 60 um and 26 at x 120
to 140, y 120 to 140 um. The cap cut the route stage's markers from 623 to
268 but did not clear the cluster.

Finish without the ECO stage
----------------------------

``make LEVEL=dbf_slice THREADS=8 ROUTE_THREADS=14 finish dbf_slice_ECO=``
(16:14 to 16:24) finished ``6_route.odb`` as it was: setup -122.4 ps at SS
(TNS -37.4 ns) and hold -1.8 ps on the finish stage's extraction. This is
the slice's layout of record (``7_final.odb``, ``dbf_slice.gds``); the
picture is ``dbf_slice_route_28.png``.

.. image:: dbf_slice_route_28.png
    :alt: dbf_slice run 28, routed and finished without the ECO stage

Why the cluster stays
---------------------

In the cluster's 5 um bins the cells of ``5_cts.odb`` take only 35 to
45% of the area and the pins number about 12 a square micron, as
elsewhere in the slice; the cells are not crowded there
(``flow/trials/cell_list.tcl``, ``map_bins.py cells``). The global route's
heat map on ``6_1_global.odb`` (``flow/trials/congestion_map.tcl``,
``map_bins.py heat``) shows a band from x 100 to 170 um and y 170 to 190
um used to 86 to 91% on average in 10 um bins, against 66 to 82% north and
south of it, the transpose array's own traffic.

Trials after the route
----------------------

- Less global-route capacity in that band (``ffe7546``: region adjustments
  of 0.35, 0.30, 0.15 and 0.25 on M2 to M5 over x 94.9 to 180.4, y 165.6
  to 190.6 um) on run 28's tree: the global router needed 26 extra passes
  to end without overflow, wire length rose from 2.04 to 2.23 m, M6's use
  from 11.6% to 22.8%, and setup before repair fell from -374.7 ps to
  -1,737.1 ps (TNS -1,122 ns) and hold to -249.3 ps, on ``u_xpose`` write
  data detoured round the band into banks 1 and 3. It was stopped before
  its repair and reverted (``95c743f``).
- The ECO stage with its router taken on to pass 20 (``b43382d``; 19:00 to
  20:33, 14 threads): the repair swapped 3,020 cells' threshold voltage
  for setup and 37 to a slower flavor for hold, changing no net. Its
  router stopped twice in its first pass on pins without an access point
  (DRT-1231: the scan enables of ``u_filter.lane[1].u_lane.line_2[113]``
  and ``u_xpose.d1[92]``), cleared 187 and then 170 nets within 2 um of
  those cells, and its passes 0 to 12 then left 2,612, 1,313, 1,283,
  1,188, 1,123, 1,106, 1,085, 1,078, 1,050, 1,049, 1,041, 1,039 and 1,035
  markers. It was stopped in pass 13, so the ECO stage has no result on
  run 28, and the change was reverted (``cdf6bb0``).
- The detailed router run again on ``6_route.odb`` with no repair and no
  net cleared (a trial script outside the flow, 8 threads) stopped in its
  first pass with DRT-1231 on the same scan enable of
  ``u_filter.lane[1].u_lane.line_2[113]``: the routed wires themselves
  leave that pin without an access point once the router starts again,
  whatever the repair. Why is not examined.

Design rules over the whole die
-------------------------------

On the finished GDS (``dbf_slice.gds`` of 16:24): the kit's deck as
``make check-drc`` runs it (``flow/check_drc.py`` of ``272b677``, 18:06 to
19:54, 1 h 55 min, one KLayout session), and the own deck of ``13f4313``
alone (2 min 45 s at four threads), which ``make check-drc`` now runs
first; "near" is within 0.5 um of a router marker
(``flow/trials/near_markers.py``):

=====================  ========  ==========================================
rule                   markers   where
=====================  ========  ==========================================
own M3.S.1             84        all within 0.5 um of a router marker
own M1.S.1, M2.S.1     7, 7      as above
own M2.S.3, M2.S.4-5   15, 15    as above (the same places)
own M3.S.3, M3.S.4-5   6, 6      as above (the same places)
kit M4.AUX.3           2         (125.719, 175.223), (125.823, 175.223) um
kit M4.S.1, M4.S.2     2, 4      at router markers
kit M5.S.2             2         at router markers
kit V4.S.1-2-3         3         at router markers
kit V2.M3.AUX.2        6         at router markers (and 1 inside a via
                                 definition, not judged)
kit M4.S.5             25,728    over the whole die (105 near a marker)
kit M5.S.5             3,732     over the whole die (24 near a marker)
kit M4.S.3, M4.S.4     284, 216  over the whole die
kit V4.M5.AUX.2        110       x 128.243 um, y 84 to 125 um, bank 5's
                                 east edge (and 2 inside via definitions)
=====================  ========  ==========================================

M4.S.3 to S.5 and M5.S.5 (tip-to-tip and parallel run on adjacent tracks)
are rules that the router's technology LEF does not carry, and
V4.M5.AUX.2 lies in the grid's via arrays; the sign-off command counts all
five as rules that stock blocks break. The own deck's earlier version
(gaps under 18 nm only) gave the same 98 markers on this GDS at 18:06.

A trial deck that measured the manual's other short-edge rules found
23,876 M1.S.2, 17,404 M1.S.4-5 and 5,945 gaps under 27 nm between an M1
edge under 24 nm and one of 24 to 36 nm, all but 60 away from any router
marker, inside the kit's cells, and 18,320 M3.S.2, spread evenly over the
die, where a signal wire on M3 passes 21 nm from the 34 nm edge of an M3
plate in the grid's M2 to M5 via stacks (for example at 179.535, 242.443
um, in ``VIA23_1_3_36_36`` and ``VIA34_1_2_58_52`` on the rail at y 242.46
um). It found no M2.S.2 marker. The own deck measures M2.S.2 and the M2
and M3 rules S.3 to S.5, and leaves out the M1 rules and M3.S.2.

Sign-off checks
---------------

``signoff run signoff/dbf_slice.toml --only drc,routing,lvs -j 4 --out
build/so28`` in the checkout at ``fd8d580`` (20:33 to 21:42), beside the
ECO trial's last minutes and the router trial; the lock check was not in
the run. All three are open on their pending rows:

- routing: 4 of 25 items pass (opens, inside, the layer items); 21 rule
  items fail on the router's 268 markers, and its shorts item counts 63
  shorted pairs;
- drc: 4 of 15 items pass (the own deck ran its 8 rules over the whole
  GDS; the GDS matches the database; the kit's deck ran 258 rules in 120
  of the die's 598 windows); the own deck's 7 rule items fail with the
  counts above, and the kit's deck M4.AUX.3 2, M4.S.1 2, M4.S.2 2 and
  V4.S.1-2-3 1 in its windows, all in the cluster; 79,184 markers of 15
  rules that stock blocks break are not judged;
- lvs: 6 of 7 items pass; 35 shorts, VDD and VSS to signal nets among
  them, at the router's markers (run 27: 50).
