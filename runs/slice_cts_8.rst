dbf_slice clock tree as balanced groups, runs 8 and route 2
===========================================================

Placement run ``dbf_slice_place_8`` put the RTL of ``3a5fa5d`` (filter
decision split from the long filter) on the floorplan of run 6, with six
threads, in 105 minutes. It ends at -90.6 ps, TNS -1.2 ns, with 188 failing
endpoints, 126 of them in the filter::

    setup WNS -90.6 ps, TNS -1214.7 ps
      u_filter        126 failing endpoints, worst   -90.6 ps, TNS     -989.7 ps
    core 218.1 x 250.0 um, cells 21722 um2, utilization 57.0%
    cells 148872: LVT 29.5%, RVT 58.0%, SLVT 12.5%

The worst path runs from ``u_filter.flat_long_p_bits`` through about ten XOR
levels of carry-save tree and a carry chain (690 ps) into the long-filter
allow bit, then 150 ps of buffers to its copies in both lanes; lane 1's
copies end 50 ps later than lane 0's. The filter change that followed
(``dcce12f``) shortens the tree; run 9 places it. Stage 2 keeps +6.7 ps at
the threshold registers (``make check-stage2``, which fails on it).

The tree
--------

Run 6's stock tree left 211 to 237 ps between the gated branches and the
register tree. The tree stage now gives the clock gates, the ungated
registers and the SRAM clock pins a root buffer each, builds a tree below
each root and each gate, and brings every group's mean arrival at SS to the
latest one with BUFx2 chains (``flow/clock_balance.tcl``). It was first run
on run 6's placement (``dbf_slice_route_2``), then on run 8's, first without
and then with copies of the large clock gates:

======================  ===========  ===========  ===============  ================
figure                  run 6,       run 8,       run 8, gates     run 8, gates
                        stock tree   groups       copied           copied, enables
                                                  (enables raw)    buffered
======================  ===========  ===========  ===============  ================
register arrivals, SS   211-237 ps   465-517 ps   465-531 ps       465-531 ps
                        skew
delay buffers                        633          836              836
WNS after the tree      -207.7       -211.6       -374.1           -197.3
WNS after setup repair               -188.3                        -183.6
hold buffers            14,374       8,407                         607
hold after repair       -36.3        +6.8                          +9.2
======================  ===========  ===========  ===============  ================

The groups' means end within about 20 ps of each other after four passes.
The SRAM tree came out 320 ps from its first pin to its last, so each SRAM
clock pin is a group of its own, with its chain right ahead of it; a chain
also takes load off the net above it and moves its neighbours, which is why
the groups are measured again on fresh parasitics in each pass.

After the tree the worst paths are clock-gate enables. A gate's CLK pin is
clocked early by the depth of its own branch, and ``u_dec.u_left``'s gate,
with 1,376 registers, read -211.6 ps. Splitting every gate over 160
registers into copies by location (44 copies) clocks the copies 70 ps later,
but the enable then crosses the slice to reach them: without repair a
NAND2x1 drove nine copies (-374.1 ps), and with the enables buffered the
path reads -197.3 ps, about 650 ps of it the enable's own logic from
``u_dec.chroma_plane``. The fix belongs in the RTL (enables from registers,
as the top's gates had). Setup repair once removed buffers behind an SRAM
output and left its inverter with the whole fanout (458 ps), so the stage
now repairs slew and load before and after it.

First detailed route
--------------------

On run 6's placement with the balanced tree, global routing finished with
no overflow on any layer (4 minutes, 8 threads), where run 6's stock tree
had left 1,934 before overflow rounds. Detailed routing stopped in its first
pass::

    [ERROR DRT-0255] Maze Route cannot find path of net u_dec.vedge_rd_data[0]
      in worker of routeBox ( 7980 0 ) ( 11970 3990 ).

All ten errors were pins of ``u_vedge`` and ``u_hedge``. Every SRAM pin is
an M4 square whose centre lies 0.060 um plus whole pitches above the
macro's origin, the kit's M4 tracks start at 0.012 um with a 0.048 um pitch,
and the floorplan had put the origins on the row grid (1.08 um), half a
pitch off. The floorplan now puts every SRAM origin on a multiple of
0.048 um (``4298241``). Run 8's tree was moved the same way by
``flow/snap_srams.tcl`` (by -0.036 to +0.024 um, with the supply grid built
again by the pdn stage) and is being routed as ``dbf_slice_route_3``.

Not checked
-----------

The global-route setup figure of route 2 (-565 ps) comes from the router's
estimates after hold repair only and was not examined path by path. No
extracted timing, antenna or DRC figure exists for the slice yet.
