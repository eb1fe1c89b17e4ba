dbf_slice run 29: run 28's routed slice, routed on in sessions of its own
=========================================================================

Run 29 is slice run 28's routed database (``runs/slice_run_28.rst``: the
RTL of ``a6fd3d1``, the placement of ``1fe5b0a``, the route stage's eleven
passes and 268 router markers) taken through the route-on and ECO stages
of ``70c8940`` and finished (``make LEVEL=dbf_slice THREADS=8
ROUTE_THREADS=14 finish``, 2026-12-28 from 05:14, in a copy of run 28's
build folder, so every stage up to the route was up to date by content).
Run 28 had been finished without the ECO stage, since that stage's router,
started again on the routed database, stopped on pins without an access
point (DRT-1231) and, after clearing every net within 2 um of them,
levelled off near 1,035 markers.

The trial router
----------------

``flow/trials/router_restart.tcl`` (its steps, with the paths written in;
00:45 to 01:45 at 14 threads, peak 31.4 GB) ran the detailed router again
on run 28's ``6_route.odb``, with no repair and with the nets of the two
scan enables that had stopped the earlier runs cleared first:
``net3569`` (32 pins) for ``u_filter.lane[1].u_lane.line_2[113]`` and
``net2939`` (26 pins) for ``u_xpose.d1[92]``. It did not stop, and its
passes 0 to 20 left 297, 261, 261, 230, 215, 193, 169, 164, 157, 149, 90,
60, 60, 18, 18, 18, 4, 4, 4, 4 and 4 markers (pin access 6 min 39 s; the
passes took 2 s to 7 min 52 s, 52 min in all). The 4 left are two in the
cluster west of the select region, an M3 short between ``VDD`` and
``net29447`` at (128.427, 177.373) um and M3 spacing between ``net38425``
and ``VSS`` at (125.625, 173.323) um, and two M4 spacing markers where a
read-data wire passes the top corner of an SRAM, ``bank_rdata[512]`` at
bank 0 (17.776, 170.592) and ``bank_rdata[256]`` at bank 2 (205.382,
170.592) um; the route stage had left these two as well. On a GDS streamed
from the trial's database with filler (as the finish stage places it), the
own deck ``flow/metal_gaps.drc`` found 2 markers, M3.S.1 at (125.64,
173.31) um, the second of the two cluster markers; the kit's deck was not
run on it.

ECO stages tried on the way
---------------------------

Each started from the same database and was stopped or failed. Where
the stage reached its repair, the repair was the same each time, to the
cell (3,020 threshold-voltage swaps for setup, 37 cells to a slower
flavor for hold, no cell added, no net changed, 7,543 wires put back
after the swaps), and its router, retried inside the stage's session,
stopped on the same two pins and cleared the same two nets:

============  ========================================  ==================
commit        the router's place in the stage           markers after
                                                        passes 0, 1, ...
============  ========================================  ==================
``b62e312``   after extraction, repair and a new        680, 644, 644,
              global route of every net (01:41 to       613, 598, 576,
              02:54)                                    552, 547; stopped
``b0adc75``   as above with no global route (02:56 to   none: repair_timing
              03:02)                                    stopped with a
                                                        segmentation fault
``127fefb``   as ``b62e312``, with the route stage's     683; stopped
              guides put back on all 170,240 nets
              (03:26 to 04:29)
``0de06b2``   first, ahead of extraction and repair     680; stopped
              (04:30 to 05:14)
============  ========================================  ==================

The router's first pass left about 380 markers more than the trial's each
time, in the same places (the cluster west of the select region and the
two smaller ones at x 160 to 180, y 40 to 60 and x 120 to 140, y 120 to
140 um; compared on the reports after pass 2 of ``b62e312`` and of the
trial), whether the guides were routed again or not and whether the
repair came before the router or not. A wire copied with ``dbWire
append`` and attached again is the same in DEF as the original (a trial
on all 170,240 wires of run 28's database). What was left as the
difference is that the ECO stage retried the router inside its own
session after each DRT-1231, where the trial started a new session with
the nets cleared; why that changes the router's start is not examined.

The flow therefore routes on in a stage of its own ahead of the ECO,
``flow/route_on.tcl`` (``6_2_route_on.odb``), which ``flow/route_on.sh``
starts once a try, each in a new OpenROAD session, adding each pin that
stops a try to the list whose nets the next try clears; the router stops
after pass 24. The ECO stage then repairs that database by swaps alone and
routes nothing, and stops if a net changes.

Run 29's stages
---------------

The route-on stage (05:14 to about 06:45, 14 threads) made three tries.
The first two stopped in their first pass on DRT-1231 at the scan enables
of ``u_filter.lane[1].u_lane.line_2[113]`` and ``u_xpose.d1[92]``, about
twelve minutes each with pin access; the third cleared their two nets and
routed on, to the marker the same as the trial up to pass 20, and its
passes 0 to 24 left 297, 261, 261, 230, 215, 193, 169, 164, 157, 149, 90,
60, 60, 18, 18, 18, 4, 4, 4, 4, 4, 2, 2, 2 and 2 markers (49 min 46 s of
routing, peak 31.5 GB). Pass 21 cleared the two in the cluster. The 2
left are the M4 spacing markers at the SRAM corners, ``bank_rdata[512]``
beside ``u_tile.u_bank0.u_macro`` at (17.776, 170.592) um and
``bank_rdata[256]`` beside ``u_tile.u_bank2.u_macro`` at (205.382,
170.592) um; the cluster west of the select region holds none.
``check_antennas`` found no violation.

The ECO stage then read that database (setup -122.2 ps at SS, TNS -37.8
ns, hold -1.6 ps at FF on its extraction), swapped 2,975 cells' threshold
voltage for setup (2,944 by repair_timing) and 37 to a slower flavor for
hold, changed no net and routed nothing: setup -41.3 ps, TNS -1.93 ns,
hold +0.3 ps after it. The finish stage (to 07:04) read the same on its
own extraction: setup -41.3 ps at SS (TNS -1.93 ns), hold +0.3 ps at FF,
cell area 24,414 um2. This is the slice's layout of record
(``dbf_slice.gds``); the picture is ``dbf_slice_route_29.png``.

.. image:: dbf_slice_route_29.png
    :alt: dbf_slice run 29, routed on, swapped and finished

==============================  ====================  ====================
figure                          run 28 (no ECO)       run 29
==============================  ====================  ====================
router markers                  268 (175 in the       2 (at SRAM corners)
                                cluster)
finish setup WNS, TNS (SS)      -122.4 ps, -37.4 ns   -41.3 ps, -1.93 ns
finish hold WNS (FF)            -1.8 ps               +0.3 ps
own deck, whole GDS             M3.S.1 84, M1.S.1 7,  none in its 8 rules
                                M2.S.1 7, M2.S.3 15,
                                M2.S.4-5 15, M3.S.3
                                6, M3.S.4-5 6
==============================  ====================  ====================

Design rules and sign-off checks
--------------------------------

``make LEVEL=dbf_slice THREADS=4 check-drc`` started at 07:04 on the
finished GDS: its own deck (``flow/metal_gaps.drc``: gaps under 18 nm on
M1 to M3 and the short-edge gaps on M2 and M3) found no marker in any of
its 8 rules over the whole die. The kit's deck over the whole die, which
took 1 h 55 min on run 28, had not ended at the commit that added these
figures.

``signoff run signoff/dbf_slice.toml --only drc,routing,lvs -j 4 --out
build/so29`` (from 07:04 beside it, in the checkout at ``879167c``, whose
flow is that of ``70c8940``; the lock check not in the run):

- lvs (526 s): 7 of 8 items pass, no short and no open; the eighth failed
  because the pending row ``dbf_slice:lvs`` (run 28's 35 shorts) held
  nothing any more, and the row is removed;
- routing (3,061 s): 5 of 6 items pass; ``rules/Metal_Spacing/M4`` fails
  on the 2 markers at the SRAM corners, ``bank_rdata[256]`` beside
  ``u_tile.u_bank2.u_macro`` at (205.394, 170.616) um and
  ``bank_rdata[512]`` beside ``u_tile.u_bank0.u_macro`` at (17.788,
  170.616) um;
- drc (3,527 s): 4 of 5 items pass: the own deck's 8 rules over the
  whole GDS, the GDS against the database, and the kit's deck in 120 of
  the die's 598 windows (79,186 markers in 15 rules that stock blocks
  break, not judged); the fifth failed because the pending row
  ``dbf_slice:drc`` (run 28's faults) held nothing any more, and the row
  is removed.
