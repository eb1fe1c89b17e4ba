dbf_top run 15: the top on the slice's floorplan abstract, with hold at FF and a scan-enable repair
===================================================================================================

Top run 14's sign-off run failed its macros check because the top was
placed and routed on the abstract of the slice's tree, whose obstructions
differ from the routed slice's in 12 layers. From ``3f834d2`` the slice's
abstract is drawn from its floorplan alone (``flow/slice_views.tcl``): the
whole outline on the implants and M1 to M5, and on M6 one band over each
pair of slice tracks between two top-owned ones. Written from slice run
14's tree database and from its routed one, the two abstracts are
byte-identical, and their pins equal those of the routed abstract of run
14; ``make check-m6`` now also fails on a slice M6 shape outside the bands
(none on slice run 14's final database; seen failing on a copy with one M6
box added at y 0.150 to 0.182 um).

Run 15 is the top flow of ``ff2db6d`` at four threads (detailed route at
eight) on that abstract and the routed timing views of slice run 14, with
three further changes: hold repaired at SS and FF at the tree and global
route (run 14 repaired SS alone); the case analysis on ``scan_en`` and
``test_mode`` lifted while ``repair_design`` buffers their trees (run 14's
root nets ran unbuffered to the branch buffers, 2.75 ns of slew); and an
ECO stage (``flow/eco.tcl``, shared with the slice).

Figures
-------

=============================  ======================  ====================
figure                         run 14                  run 15
=============================  ======================  ====================
placement setup                -47.7 ps (tree views)   +4.3 ps (routed views)
tree setup / hold              -125.2 / -84.7 ps       -80.6 / -96.8 ps (FF)
global route setup / hold      -137.7 / -122.3 ps      -134.1 / -46.2 ps
route markers                  0                       0
finish setup / hold (SS)       -181.3 / -39.2 ps       -111.6 / -68.5 ps
slice pin skew, balance        6.6 ps, +2.7 ps         3.2 ps, +1.0 ps
check-tracks                   pass                    pass (no top M5 or M6 over a slice)
=============================  ======================  ====================

Stage times: placement 8 minutes, tree 6, global route with repair 12,
detailed route 47, finish 10 (about 1 h 25 min).

The ECO stage stopped in its detailed route on DRT-1231 (the D pin of
``u_merge0.tap_word[133]`` without an access point, on a net that the ECO
had not touched), so run 15 was finished from its routed database
(``dbf_top_ECO=``) and signed off from there. ``c32329e`` routes again the
nets of every cell within a micron of a changed cell; a trial of that
stage on run 15's routed database then routed 914 touched and 7,083
neighbouring nets to 0 markers, with setup from -111.6 to -109.4 ps (TNS
-6.56 to -2.76 ns) and hold at FF from -69.1 to -68.4 ps. That database
is not the one signed off.

Hold at the ports
-----------------

Hold repair at FF found 5,021 endpoints at the tree stage and 2,064 at the
ECO, and added 3 and 81 buffers. The worst hold paths run from
``cmd_data`` and ``fbw*_ready`` straight into their first registers. The
port budget's reference register and the capture register share the whole
clock path down to their last leaf buffer, about 790 ps at FF, but an
input delay gets no reconvergence credit, so the 5% early and late derates
on that path open about 116 ps (the reference's path early at 787.1 ps,
the capture's late at 903.5 ps, in the tree stage's estimate at FF). The
sign-off timer reports the same (reconvergence pessimism 0 on every port
path of top run 14's hold report). The hold window of a port register is
therefore set by the depth of the top's tree, about 1.03 ns at SS, which
the top needs to match the slices' registers.

The routed layout is ``runs/dbf_top_route_15.png`` (the finish stage's
picture, scaled down with ImageMagick).

Whole sign-off run
------------------

``signoff run signoff/dbf_top.toml -j 6 --record`` on run 15's finished
database, with the slice's floorplan abstract, slice run 14's GDS and
routed timing views, from a checkout of ``ff2db6d`` (2 h 56 min; the drc
check reported last, after 10,230 s). It ended with
SIGNOFF FAIL: 19 checks passed (design, size, structure, rtl, bench,
equiv, coverage, gatesim, crossings, mutants, placement, power, grid,
parasitics, corners, constrained, sdc, exceptions, goals); failed macros
(only because its pending row was still listed: the LEF that the layout
was made with and the slice's LEF agree), routing (one VDD-to-VSS short on
M7 at 7.812, 132.511 um), drc (M6.S.2 9,126, M7.W.2 641, M7.AUX.3 289,
M4.S.2 52, M5.S.2 10, M4.AUX.3 2) and clocks (clock slew 88.1 ps at TT on
17 of 6,173 pins); open lvs, slack, electrical and ir on their pending
rows, and levels on the slice's OPEN run. Its figures are in
``runs/signoff.csv``.

The short and most of the drc markers come from the top's grid over the
slices: an M7 strap 0.544 um wide and an M6 pad over each slice M5 supply
strap, where VDD and VSS straps stand in pairs 0.192 um apart, so the M7
straps of a pair overlap (648 overlaps), merge into shapes wider than
M7's 0.640 um limit, and the pads of a pair stand 0.032 um apart. The grid
of ``3ef44b3`` gives each net every other pair, with no VDD and VSS M7
straps closer than 0.064 um on run 15's floorplan.

Run 16: the corrected grid
--------------------------

Top run 16 is run 15's flow with the grid of ``3ef44b3``, on the same
slice views, from synthesis to GDS without an ECO (four threads, detailed
route at eight; 1 h 20 min). It has 29,808 slice pads against 59,616,
routes to 0 markers, passes ``make check-tracks``, and its finish stage
reads the same slack as run 15's (-111.6 ps setup, -68.5 ps hold at SS),
since only the supply wiring over the slices changed. Its routing, lvs and
grid checks (``signoff run --only routing,lvs,grid``, 32 minutes) pass:
no short and no marker, every supply pin on its net; lvs failed only on
its pending row, which asked to be removed and is, with the routing row.
Its drc, ir and the other checks have not been run.
