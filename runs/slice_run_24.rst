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

Not run
-------

Detailed route, the ECO stage, finish, views and every sign-off check that
needs a layout. The check of the floorplan and the flow gates passed on
its global placement (``flow/check_floorplan.tcl``: 0 misses;
``scripts/flow_check.tcl``: 0 unconstrained endpoints, 0 open supply
pins), and so did the early sign-off of that placement (lock, placement,
exceptions, constrained and sdc).
