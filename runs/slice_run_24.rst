dbf_slice run 24: the mended RTL placed and routed globally
===========================================================

Run 24 is the slice flow of ``1e2eb5a`` (the place stage of slice run 23,
with the partial blockage over the transpose select region) at eight
threads, on the RTL with the five mends of 2026-12-24 (pipe restart, set
commit and release, a packet to a held set, and the two VVC chroma rules;
see the README, RTL freeze). It is the first layout of that RTL. It stops
at global route: its detailed route would have ended after this session.

Figures
-------

==============================  ====================  ====================
stage                           run 23 (``e1de9b4``)  run 24 (mended RTL)
==============================  ====================  ====================
placed setup WNS, TNS (flow     -39.2 ps, -0.72 ns    -28.8 ps, -0.91 ns
mode)
placed setup, func at SS        -39.2 ps              -16.3 ps (116
(report stage)                                        endpoints)
tree setup WNS, TNS, hold       -57.7 ps, -12.4 ns,   -51.8 ps, -11.7 ns,
                                -1.2 ps               +4.9 ps
global route setup, TNS, hold   -55.5 ps, -13.4 ns,   -85.4 ps, -14.8 ns,
                                +5.0 ps               +1.3 ps
global route overflow           none                  none
cells, SLVT share (placed)      152,947, 13.5%        154,710, 13.4%
stage 2 slack (placement)       +59.4 ps              +19.3 ps
==============================  ====================  ====================

The place stage's figure is in the flow's own mode, where the scan enable
is free under a multicycle of four; the report stage times mode func. The
SLVT share is ``flow/check_vt.tcl`` on ``4_place.odb`` (limit 35% of
cells), the stage-2 figure ``flow/check_stage2.tcl`` on the same database
with placement estimates and an ideal clock (limit 150 ps).

After the global route the worst paths start at
``u_filter.lane_slot[1][4]`` and end in lane 1's sum and normal-filter
registers. The data path itself fits the cycle; the path fails on the
clock, which reaches the launching register at 515.6 ps and the capturing
one at 439.7 ps::

     515.6  515.6   clock network delay (propagated)
    ...
     439.7 1281.4   clock network delay (propagated)
     -25.0 1256.4   clock uncertainty
    ...
     -85.4   slack (VIOLATED)

Run 23's worst path has the same form (527.8 ps against 447.0 ps). The
register tree balances its groups by mean arrival and leaves about 80 ps
between these registers, so the next step is at the tree (a later branch
for lane 1's capture registers, or a tighter skew inside the groups), not
at placement.

Detailed route
--------------

On 2026-12-25 the global route above was routed in detail (``make route``
at ``ROUTE_THREADS=8``, 11 passes, 2 h 39 min). The router left 1,236
markers (run 23: 1,398): 514 end-of-line keep-outs, 286 shorts, 229 metal
spacing, 134 end-of-line spacing and 73 cut spacing. By 20 um bins, 904 lie
at x 160 to 200, y 200 to 220 um, the strip between the select region's
north edge and the band memory where run 23 left 711; 221 at x 140 to
180, y 40 to 80 um, south-east of the middle banks (run 23: 664); 65 at x
120 to 140, y 120 to 140 um. Slice run 25 moves both blockages onto these
areas (``runs/slice_run_25.rst``).

Finish and sign-off
-------------------

The routed database was finished without ECO (``make finish views
ROUTE_THREADS=8 dbf_slice_ECO=``): setup -143.2 ps at SS (TNS -62.4 ns),
hold -10.5 ps at FF, cell area 24,345 um2, against -85.4 ps at global
route. The worst path starts at ``u_xpose.wr_columns[9]`` and ends at bank
0's write data, launched at 487.2 ps and captured at 420.6 ps; lane 1's
slot registers into its sum registers follow at -120.6 ps. Register
latency at finish spans 396.4 to 560.2 ps (163.8 ps).

.. image:: dbf_slice_route_24.png
    :alt: dbf_slice run 24 after detailed routing

The whole sign-off run, ``signoff run signoff/dbf_slice.toml -j 6
--record`` from a checkout of ``238b73c`` on this layout (2026-12-25, 2 h
8 min), ended with **SIGNOFF OPEN**: 18 checks passed (design, bench,
structure, coverage, equiv, grid, rtl, gatesim, mutants, power,
placement, crossings, parasitics, corners, exceptions, constrained, sdc,
macros); open on their pending rows: size (130,530 cells), routing (28 of
32 items, on the router's markers: end-of-line keep-outs on M2 to M6, cut
spacing on V3 to V5 and 13 cut shorts on V2, V3 and V5), ir (1.61%, 11.3
mV on VDD at a register-tree clock buffer at 121.8, 40.8 um), drc (5
rules in the sampled windows at the marker clusters), lvs (101 shorts),
slack (as above; hold -10.5 ps at FF, 19 endpoints, in both modes), clocks
(128.3 ps of clock slew at TT at ``u_xpose.wr_hlong``), electrical (330
pins over 0.32 ns at SS) and goals (5,144 unit cycles times lines against
4,800); not applicable: lock (the checkout had no lock to compare),
frozen, antenna, rebuilt, levels, faults and record (its 17 figures were
written to ``runs/signoff.csv``). The rtl check rests 390 of 68,150
compare points on 20,000 random cycles.

On ``7_final.odb`` the project's own gate-level checks pass:
``scripts/scan_shift.py`` (four chains, 22,158 scan flops, 6,052 shift
cycles) and ``scripts/four_state.py``. The views for the top were written
(``make views``, one corner a session) but no top run has used them.

Not run
-------

The ECO stage (``dbf_slice_ECO=``), and the floorplan, M6, stage-2 and
SLVT checks of ``make signoff`` on the routed database.

The check of the floorplan and the flow gates passed on
its global placement (``flow/check_floorplan.tcl``: 0 misses;
``scripts/flow_check.tcl``: 0 unconstrained endpoints, 0 open supply
pins), and so did the early sign-off of that placement (lock, placement,
exceptions, constrained and sdc).
