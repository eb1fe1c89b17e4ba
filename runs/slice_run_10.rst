dbf_slice run 10: placement, tree and global route on the registered gate enables
=================================================================================

Run 10 is the RTL of ``7e70000`` (threshold index a cycle early, clock-gate
enables from registers), synthesized and placed from scratch on the floorplan
with the SRAMs on the M4 track grid, eight threads throughout. Its database
and reports stay in the build folder; the routing stages were run from a
checkout of ``df2b9be``, which has the same RTL and the two-stage route.

Placement
---------

Synthesis gave 139,988 cells. Placement ends at -60.6 ps, 18 ps short of the
trial goal of -42 ps::

    setup WNS -60.6 ps, TNS -1794.1 ps
      u_band           50 failing endpoints, worst    -9.5 ps
      u_filter        193 failing endpoints, worst   -60.6 ps
      u_xpose          37 failing endpoints, worst   -23.1 ps
    core 218.8 x 251.1 um, cells 21894 um2, SRAMs 9357 um2, utilization 56.9%
    cells 150355: LVT 29.3%, RVT 58.7%, SLVT 12.0%

Only the eight long-filter allow registers of the two lanes lie below
-36 ps. Their path meets its compares at 633 ps and then spends 210 ps in
one gate shared by both lanes, a per-lane gate and a buffer with four
registers to drive. ``fef5986`` gives every allow register its own last gate;
run 11 places it. Stage 2 now keeps +286.2 ps into the threshold registers
(``make check-stage2`` passes; the gradient registers read -13.0 ps).

Tree
----

The balanced groups met their target (502 ps) within 13 ps after four
passes. Before repair the worst path was a clock-gate enable again
(``u_out.u_line_skid_gate``, -168.4 ps). Setup repair then removed 35
buffers and made it worse, -198.6 ps. Its worst path runs from
``u_tile.u_bank1`` at the west edge to array registers 170 um east, where
the SRAM output now drives an INVx3 through 71 fF of wire (497 ps). Setup
repair keeps every buffer from ``e81571b`` on.

Hold repair at FF found 9,465 endpoints (-78.2 ps) and added 8,685 delay
cells, against 607 in run 8. Most sit on scan-in pins (u_xpose 2,471,
u_dec 1,815), so the shift paths between flops of different gate groups
carry the skew left inside the groups. The cause of the rise from run 8 has
not been found.

Global route
------------

======================  =================  =================
figure                  before repair      after repair
======================  =================  =================
overflow                0                  0
setup at SS             -524.3 ps          -71.6 ps
setup TNS               -468.5 ns          -31.1 ns
hold                    -20.2 ps           +2.6 ps (289 cells)
======================  =================  =================

M2 is 47.8% used, M3 57.3%, M4 32.1%, M5 30.1% and M6 9.5%. Before repair
the worst path was ``scan_en`` into a scan-enable pin through a chain of
about forty BUFx16f that the earlier load repair had strung along the net;
repair sized and swapped it away, and 2,833 of its 2,876 resizes were Vt
swaps. Detailed routing started from this database.

Detailed route
--------------

The first pass ended after 47 minutes at eight threads with 100,767
violations (route 3 had 105,291), with the router at 25 GB. Most of them are
on M2, which global routing leaves 85% of its tracks::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4
    EOL                  0      0   6441      0   2723      0    771
    Metal Spacing     1184      0   3088      0   6812      0   1168
    Short                0      1  11899    665   4993     80   1984
    eolKeepOut           0      0  32088      0   8596      0   3955

The second pass
was at 10% when the kernel's out-of-memory killer stopped the router: two
Yosys processes of a mutant check run beside it had taken 24 GB between
them. Nothing of the route was kept. The stage also had the flow's two-hour
limit, which this route would have passed, so the route stages now run
under an eight-hour limit, and a detailed route of the slice must run with
no other job of more than a few GB beside it.

Not run on this database: detailed routing to the end, the finish stage,
GDS, views from a routed slice, extracted timing and sign-off.
