dbf_slice route run 1: clock tree and global route on the run-4 placement
==========================================================================

Run 4's placed slice (151,171 cells, -185.4 ps at SS) went through the new
back-end stages with six threads: ``make LEVEL=dbf_slice cts`` and then
``route``. The placement was known to miss setup; the run was meant to build
and prove the stages while the RTL is reworked. It reached global routing,
where the route did not converge, and was stopped there.

Clock tree
----------

The tree is built from the ``clk`` pin with a BUFx12 LVT root and BUFx8 and
BUFx12 LVT buffers, and the tree's wires are estimated on M5. The ten SRAMs'
13 clock pins are taken off the net before the tree is built and joined
afterwards to the nearest register leaf (4.7 to 33.5 um from its driver).
The tree builder split the clock into a tree of the 98 clock gates and a
register tree of 8,588 sinks under 965 leaf buffers, and put delay buffers
at the roots of both to balance them.

=======================  ================  ================
register clock pins      SS                FF
=======================  ================  ================
earliest arrival         345.3 ps          215.6 ps
latest arrival           555.9 ps          351.1 ps
skew (rise)              210.6 ps          135.5 ps
=======================  ================  ================

The skew lies between the gated branches and the register tree. The
earliest register is ``u_tile.in_data[28]`` and the latest
``u_xpose.ring_other[323]``, and the ``u_xpose`` ring gates' branches are
among the latest. On the tree, hold failed by 120.5 ps at SS and 90.9 ps at FF, mostly on scan SI
inputs where a chain hops from an early branch to a late one, and setup went
from -185.4 ps to -230.4 ps.

Hold repair at SS and FF with a 10 ps margin inserted 13,143 buffers (4.4%
more cell area) and stopped at -49.0 ps (RSZ-0064). The worst remaining
path is such a hop between branches 106 ps apart at FF::

    u_filter.second_pair[5]  clock 239.9 ps  -> 3 hold buffers ->
    u_xpose.ring_desc[155]/SI  clock 345.6 ps                 -49.0 ps at FF

These figures take the tree's wires at M5's resistance, as the stage does.
With the platform's clock wire estimate (51 ohm/um) the same database reads
-125.9 ps of hold at FF, so the extracted figure after routing may lie well
below the stage's own.

Setup repair after the tree was left out. With both corners loaded, its first
pass had shown no progress after 17 minutes, and bounded by
``-max_iterations 50`` it stopped in an ODB journal assertion
(``dbDatabase::commitEco``).

The figures below are in mode func, one corner a session, with placement
parasitics and the tree's wires at M5. The stage's own log reads the flow's
SDC with both corners loaded.

=====================  ============  ============  ============
figure                 placement     tree          hold repair
=====================  ============  ============  ============
setup WNS at SS        -185.4 ps     -230.4 ps     -226.7 ps
setup TNS at SS        -99,988 ps    -269,838 ps   -268,391 ps
hold WNS at SS         13.3 ps       -120.5 ps     -35.1 ps
hold WNS at FF                       -90.9 ps      -49.0 ps
hold TNS at FF                       -83,818 ps    -1,579 ps
cells (no taps)        151,171       156,094       169,237
cell area (no taps)    21,136 um2    21,940 um2    22,898 um2
run time               69 min        3 min         16 min
=====================  ============  ============  ============

Placement is timed with ideal clocks. It ran on four threads, the rest on six.

Global route
------------

A trial route of the tree database with the first adjustments (0.15 on M2,
0.10 above) and no overflow rounds took 37 s and showed where the demand
exceeds the supply::

    Layer   Resource   Demand   Usage   Overflow
    M2      1250204    595939   47.7%      327
    M3      1785075   1055823   59.2%     1091
    M4      1314004    479276   36.5%     9504
    M5      1387875    438627   31.6%      771
    M6       807534    109910   13.6%      174

Usage is low on every layer, but 84% of the overflow is horizontal, almost
all of it in x 90 to 120 um, y 0 to 50 um, over the two edge memories and
the program memory at the pipe edge. The SRAMs obstruct M1 to M4, so only M6, with two
of every three tracks, crosses them horizontally. ``u_dec.u_vedge`` faces
west and ``u_dec.u_hedge`` east, back to back, but every register of
``u_dec`` is placed west of the column, so all of the east-facing memory's
nets cross both memories on M6. Most vertical overflow lies beside bank 2's
pins (x 190 to 198 um, y 70 to 110 um).

=========================================  ========  ==========================
global route                               rounds    result
=========================================  ========  ==========================
trial, first adjustments                   0         11,867 overflow, 37 s
trial, M4 and M6 at 0                      2 x 5     1,927 (M6 1,107, M4 727)
route stage, first adjustments             24 of 50  stopped after 65 min
trial, M4 and M6 at 0                      32 of 50  stopped after 53 min
=========================================  ========  ==========================

Freeing M4 and M6 took most of the overflow away, but the last of it did not
go, and the rounds grew from about 1.5 to 9 minutes each. Both runs were
stopped, and the route stage now keeps M4 and M6 at full capacity. The
lasting fix is in the floorplan: the east-facing edge memory should face the
decision logic, or the logic should sit on both sides of the column.

Not checked
-----------

Detailed routing, filler, GDS, views, the routed layout picture and the full
sign-off were not reached, so there are no DRC, antenna or M6 figures on a
routed database. The kit's technology LEF has no antenna rules, so
``repair_antennas`` and ``check_antennas`` find nothing in any case (0 nets
on a trial route of this database). The early sign-off on the tree database
(``--early build/dbf_slice/5_cts.odb``) passed taps, exceptions, constrained
endpoints and SDC (SIGNOFF PARTIAL). On a copy of the tree database, the finish
stage ran up to extraction, which found no wires, and the GDS stream, the
picture and the SS view from placement parasitics all ran. Extraction and
the views from the finish stage's SPEF are untried.
