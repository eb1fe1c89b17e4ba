dbf_slice run 13: rebuild on a new machine, denser M5 straps, congestion map
============================================================================

The build folder of runs 11 and 12 did not survive a change of machine, so
run 13 rebuilds the slice from the frozen RTL (``dc7b603``) with the flow of
``b85c2fe``, eight threads, starting from an empty build folder. Against run
11 the flow has three changes: M5 supply straps every 2.7 um instead of
5.4 um, padding for cells in pin-dense bins before legalisation, and an ECO
stage that routes every net globally again before its repair.

Stage times from the empty build folder::

    synthesis              6 min
    floorplan and grid     11 min (grid drawn twice, once for each pitch)
    placement              74 min
    tree                   35 min
    global route           31 min
    views at SS, TT, FF    about 25 min (from the tree's database, for the top)
    detailed route         started 11:53 at eleven threads

Figures
-------

======================  ===========  ===========
figure                  run 11       run 13
======================  ===========  ===========
placement setup         -62.0 ps     -47.0 ps
placement TNS           -1194.9 ps   -1276.7 ps
tree setup              -63.7 ps     -148.4 ps
tree TNS                -12.1 ns     -19.3 ns
tree hold               -2.1 ps      +8.5 ps
global route setup      -93.8 ps     -96.8 ps
global route TNS        -14.2 ns     -24.9 ns
global route hold       +3.4 ps      -6.8 ps
overflow                0            0
wire length             1.94 m       1.98 m
======================  ===========  ===========

The placement has the same cell area as run 11 (21,831 um2, 149,296
cells, utilization 56.8%) and four chains of 5,312 and 5,313 flops. The
tree stage's worst paths are now the clock-gate enables of ``u_out``
(``u_line_skid_gate``, -234.9 ps before repair and -148.4 ps after). After
global route the worst path runs from the pipe port ``line_ready`` into
the same gate::

    clock network delay (propagated)   518.0   mean register arrival
    input external delay               370.0
    line_ready to the gate's enable    335.6   two long-wire buffers of 88 and 90 ps
    gate clock, next edge             1201.2   359.5 ps of tree, 160 ps ahead of the registers
    setup of ICGx2                      49.3
    slack                              -96.8

The gate sits high in the tree, so its clock comes 160 ps before the
registers' mean, and the port budget counts from that mean. The input
crosses the slice from the pipe edge to the gate through two wire buffers.
Neither the tree nor the RTL was changed for this in run 13.

Pin density
-----------

The padding counts signal pins in 10 um bins clear of the memories and
pads the cells of every bin above 1.35 times the mean. On this placement
no bin came above 1.27 times the mean (1,584 pins against 1,251), and at
5 um the densest bin reached 1.52 times, so no cell was padded::

    pin density: mean 1236 signal pins a 10 um bin over 441 bins, 0 bins above 1.35 times it, 0 cells padded by 2 sites

The placer's own pin-density adjustment already evens pins out at that
scale, so the corner where run 11's route stuck is not a pin-density peak.
The padding was taken out again (``45a39e6``).

Congestion
----------

The global-route congestion map of run 13 (``flow/congestion_picture.tcl``
on ``6_1_global.odb``, scaled down with ImageMagick) shows where the
demand lies. The west half, between the west bank column and the middle
banks, is mostly green and blue. The whole east half, between the middle
banks and the east column, is red, with its darkest band at about y 160
to 190 um, which is where 399 of run 11's 410 route markers were. So the
hotspot is the densest part of a half of the slice that is congested as a
whole, while the other half has room. The global router reports no
overflow because its adjustments leave M2 at 85% and M3 at 90% of their
tracks, and the detailed router then fails in the densest band.

.. image:: dbf_slice_congestion_13.png
    :alt: dbf_slice run 13 global-route congestion

A fix must move demand from the east half to the west. The placer's
routability mode, which inflates cells where the estimated congestion is
high, was tried on the same grid database up to global placement at
three threads; it had not ended at this record's commit.

IR drop of the grid
-------------------

Run 11's sign-off drop was 2.21% on VDD against the slice's 1%, with the
followpin rails fed by a via stack to an M5 strap every 5.4 um. The grid
of this run was compared on run 13's placement with OpenROAD's own grid
analysis (``analyze_power_grid -source_type STRAPS`` on VDD, every M5
strap a source, activity 0.2 on every net, 106 mW before the tree), one
session for each strap pitch, with everything else the same:

============  ===========  ==================================
M5 pitch      worst drop   worst node
============  ===========  ==================================
5.4 um        2.54%        clock gate of ``u_dec.u_left``
2.7 um        1.11%        clock gate of ``u_dec.u_left``
2.16 um       1.29%
1.62 um       1.07%
============  ===========  ==================================

Halving the pitch takes the drop down by a factor of 2.3, but narrower
pitches give no further gain, since the worst node then depends on where
the straps fall against a cluster of clock gates at x 37 um. These are
estimates of the project's own, at a lower power than sign-off's (140.6 mW
with the SRAMs at full rate), and without the tree. Scaled by the ratio of
the two pitches, run 11's 2.21% would come to about 0.97%, so the 1% share
is met only narrowly, if at all. The sign-off ir check has not been run on
this grid.

Not run
-------

At this record's commit the detailed route was still in its first pass
(60% done with 9,684 violations after 2 h 29 min, much slower than run
11's, with the top's tree stage, the routability placement and other
sessions on the machine beside it), so nothing from the route on (ECO,
finish, views of the routed slice, sign-off) exists for run 13. The
routability placement had not ended its global placement either, so it
gives no figure yet.
