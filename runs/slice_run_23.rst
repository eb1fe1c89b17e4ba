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

Not run
-------

The stage-2 check on this placement (placement estimates, ideal clock)
reads +59.4 ps into ``u_thresh.t0_flat_bias``, against 150 ps.
