dbf_slice run 23: the transpose select logic spread at placement
================================================================

Run 23 is the slice flow of ``79aaa40`` with a partial placement blockage
over the transpose array's select logic (``f81adcc`` and ``1e2eb5a`` on
main), at eight threads, on the RTL of ``e1de9b4``, the same RTL as runs 20
and 21. It asks whether the routing hotspot of run 20 goes away when the
placer leaves more room there.

Cause and change
----------------

Run 20's detailed route left 4,518 markers, 3,981 of them in x 120 to 200,
y 120 to 200 um: north-east of the middle bank pair and west of the east
bank stack, where the transpose array's select cells sit. The global route
showed no overflow there (M2 48.5%, M3 58.4% over the slice), and earlier
runs found neither a pin-density peak at 10 um (run 13) nor relief from
the placer's routability mode or a lower M2 and M3 capacity in the east
half (run 14). The demand is pin access on M2 and M3 in a region that is
congested as a whole, so the cells there need more room.

The place stage now puts a partial blockage of 75% over that region before
global placement. The region is found from the SRAMs around it (the east
edge of bank 5 less 8 um, its north edge less 5 um, the west edge of bank
2 less 4 um and the south edge of the band memory less 20 um), which gives
120.3 to 201.3 um in x and 120.0 to 201.0 um in y. With the target density
of 0.60 the placer fills the region to about 45% of its area and moves the
rest west and south, where there is room.

The legaliser treats a partial blockage as a full one: on a small test
block it failed to place 47 cells, and in the first attempt of this run it
ran for over 20 minutes trying to empty the region. The stage therefore
removes the blockage after global placement (``1e2eb5a``), and the
legaliser only moves cells locally. This run's place stage was continued
from its global placement with the remaining commands of the stage, which
is the same sequence that the stage now runs.

.. image:: dbf_slice_place_23.png
    :alt: dbf_slice run 23 placement density

The placement density picture shows the region lighter than the rest of
the east half.

Figures
-------

==============================  ====================  ====================
stage                           run 21 (``79aaa40``)  run 23
==============================  ====================  ====================
placed setup WNS, TNS           -40.1 ps, -0.50 ns    -39.2 ps, -0.72 ns
tree setup WNS, TNS, hold       -64.4 ps              -57.7 ps, -12.4 ns,
                                                      -1.2 ps
global route setup, TNS, hold   -71.9 ps              -55.5 ps, -13.4 ns,
                                                      +5.0 ps; no overflow
SLVT share of cells             not measured          13.5% (placed)
==============================  ====================  ====================

The placed utilization is 56.8% (cells 22,440 um2, SRAMs 9,357 um2), with
152,947 cells, 29.1% LVT, 57.4% RVT and 13.5% SLVT. After the global route
the worst path runs from ``u_filter.lane[1].u_lane.seg_long_allowed_p[0]``
into ``u_filter.lane[1].u_lane.delta_p_4[35]``. Before the global-route
stage's repair the worst slack was -400.3 ps, on the scan enable's buffer
chain into ``u_out.slot_data``, which the repair then took back.

Detailed route
--------------

The detailed route (ten threads, 2 h 15 min, peak 28.3 GB) left 1,398
markers after its 11 passes, against 4,518 in run 20. The passes left
113,701, 52,129, 47,581, 12,000, 4,687, 3,824, 3,051, 2,686 and 2,269 markers
before the last two (run 20: 134,478, 62,046 and 57,872 after its first
three, 8,201 after its eighth). Of the 1,398, 588 are end-of-line
keep-outs, 317 shorts, 271 metal spacings, 144 end-of-line spacings, 62 cut
spacings and 16 cut shorts, 561 on M2 and 446 on M3.

===========================  ==========  ==========
40 um square (x, y from)     run 20      run 23
===========================  ==========  ==========
160, 160                     1,680       2
120, 160                     1,501       1
120, 120                     800         18
160, 200                     --          711
160, 40                      --          405
120, 40                      --          259
===========================  ==========  ==========

The blockage region itself is nearly clean, but two new clusters stand at
its edges. The northern one (711 markers, x 170 to 185, y 201 to 222 um)
fills the strip between the region's north edge and the band memory, which
the region left out by 20 um: the cells pushed out of the region gathered
there, in front of the band memory's and bank 3's pins. The southern one
(664 markers, x 147 to 182, y 45 to 73 um) lies in front of bank 5's pins
and the line-store pins on the south edge. The next run extends the region
up to the band memory and adds a milder cap over the south-east, so that
the cells leave the east half instead of gathering beside the region.

.. image:: dbf_slice_route_23.png
    :alt: dbf_slice run 23 after detailed routing

Not run
-------

The ECO stage, finish, views and the sign-off run: the layout is of the
RTL before the mends of 2026-12-24, so it served only to judge the
blockage. The stage-2 check on this placement (placement estimates, ideal clock)
reads +59.4 ps into ``u_thresh.t0_flat_bias``, against 150 ps.
