dbf_slice placement run 6: decision memories at the west edge
=============================================================

Run 6 placed the RTL of run 5 (``9f721eb``) on the floorplan of
``bfe4e6f``: the two edge memories and the program memory stacked at the
west edge below the bank stack, facing the decision stage, and banks 4 and 5
alone in the middle column with logic under them. Six threads.

The place stage stopped at its legality check after 107 minutes::

    [WARNING DPL-0004] Placed in rows check failed (31).
     PHY_EDGE_ROW_272_2_Left_52
     ...
    [ERROR DPL-0033] detailed placement checks failed.

The floorplan had put a placement blockage over the 8.8 um gap between the
program memory and bank 0, as it does for short gaps between stacked SRAMs.
Here the rows run on east from the core edge and carry their own end caps,
which then lay under the blockage. The floorplan script no longer blocks
that gap (commit of this record's predecessor). So as not to lose the
placement, the stage was finished by hand from its saved global placement
(``4_1_global.odb``) with that one blockage removed and the rest of
``flow/place.tcl`` unchanged; the clock tree stage followed with
``flow/cts.tcl``. These figures are therefore from a database that the
committed scripts do not rebuild exactly. Run 8 places the newest RTL on the
corrected floorplan from a clean build.

==========================  ================  ================
figure                      run 5             run 6
==========================  ================  ================
failing before repair       1,651             1,211
WNS before repair           -264.2 ps         -304.4 ps
WNS, mode func              -139.3 ps         -172.8 ps
TNS, mode func              -7,647 ps         -7,121 ps
==========================  ================  ================

The worst paths are the same filter decision paths as in run 5; their
spread between the two placements (33 ps) is as large as the floorplan's
effect on them.

Clock tree
----------

``clock_tree_synthesis -balance_levels`` did not close the gap between the
gated branches and the register tree. At SS the register clock pins arrive
from 314.4 ps (``u_xpose.ring_desc[80]``) to 551.4 ps (``u_tile.u_bank3``,
an SRAM pin hung on a late leaf), 237.1 ps of skew, against 210.6 ps in
``runs/slice_route_1.rst``. Hold repair at SS and FF with 10 ps margin found
8,016 failing endpoints, inserted 14,374 buffers and stopped at -36.3 ps
(RSZ-0064). Setup after the tree reads -207.7 ps, TNS -114 ns. The tree
needs its own structure (gates near the root, branches balanced by
hand), as the top's has.

Global route
------------

A trial global route of the tree database with the route stage's layer
adjustments (M2 0.15, M3 0.10, M4 0, M5 0.10, M6 0) and no rounds to remove
overflow took under a minute::

    Layer   Resource   Demand    Usage   Max H / Max V / Total Overflow
    M2      1319811    614880   46.59%       0 /  0 /    0
    M3      1884918   1125881   59.73%       0 / 10 / 1245
    M4      1656888    548075   33.08%       0 /  1 /    2
    M5      1458762    445129   30.51%       0 /  6 /  687
    M6      1015180     91191    8.98%       0 /  0 /    0
    Total                                    0 / 17 / 1934

The horizontal overflow of run 4's floorplan (9,504 on M4 alone at the
middle column, ``runs/slice_route_1.rst``) is gone. What is left is
vertical, on M3 and M5, spread over the middle and east of the slice on the
bank read data (``bank_rdata``) between the banks and the array. The rounds
that remove overflow were not run, nor detailed routing.

``runs/dbf_slice_place_6.png`` is this run's density picture and is now
also ``runs/dbf_slice.png``.
