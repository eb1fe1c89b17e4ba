dbf_slice run 21: a third setup repair and faster end registers
===============================================================

Run 21 is the slice flow of ``79aaa40`` at eight threads, on the RTL of
``e1de9b4``, from the synthesis, floorplan and grid of run 20 (their
inputs are unchanged, so their stamps hold). Run 20 (the flow of
``2ba03b1``) placed the slice exactly as run 18 did, at -46.0 ps, with
five of lane 1's copies of the VVC chroma long decision below the
placement bound of -42 ps (placed setup at SS no worse than about 5% of
the period) (``runs/slice_run_18.rst``).

The path
--------

The worst path of run 20's placement, read with OpenSTA on placement
parasitics at SS, runs from the threshold register ``u_thresh.t1[2]`` at
the south-east through the sample decisions (about 620 ps of gates, all
SLVT) to a ``BUFx10`` at (168.8, 10.5) um, then over about 110 um of wire
(35.6 ps) to the last gate shared by both lanes, a ``NAND2x2`` at
(77.1, 28.9) um beside lane 0, whose ``BUFx12f`` drives about 130 um of
wire north (53.5 ps, 161 ps of slew) to lane 1's copies at
(68.2, 157.9) um. The end registers were LVT flip-flops with 29.5 ps of
setup time.

What changed
------------

Two steps, tried first on a copy of run 20's placed database
(``4_place.odb``) and then put into the place stage by ``79aaa40``:

===========================================  =========  ===========
step, on run 20's placed database            WNS        failing
===========================================  =========  ===========
run 20 as placed                             -46.0 ps   113
a third ``repair_timing`` (up to 30 passes)  -42.8 ps   29
end registers of failing paths to SLVT (27)  -39.5 ps   --
===========================================  =========  ===========

The repair swaps the threshold voltage of gates on a path but not of the
register that ends it; the SLVT flip-flop has the same footprint and pins
and about 3.5 ps less setup time at SS. In the place stage the third
repair runs before legalization, as the others do.

Figures
-------

===============================  =====================  =====================
figure                           run 20 (``2ba03b1``)   run 21 (``79aaa40``)
===============================  =====================  =====================
placed setup WNS                 -46.0 ps               -40.1 ps
placed setup TNS                 -0.66 ns               -0.50 ns
failing endpoints (placed)       113                    97
registers swapped to SLVT        --                     12
cells, utilization               152,499, 56.7%         152,524, 56.7%
SLVT share of cells              13.9%                  13.9%
===============================  =====================  =====================

Run 21 meets the placement bound of -42 ps for the slice: worst slack -40.1 ps at SS
with scan flops, clock gates, OCV and uncertainty in. The worst endpoints
are still lane 1's chroma long copies (-40.1 to -36.8 ps), then the
transpose array's line registers (-18.2 ps). The swap ran on 12 registers,
those that still failed before legalization (14 endpoints); legalization
then moved the worst slack from -41.8 ps to -40.1 ps and left 97 endpoints
failing, most of them by under 10 ps.

.. image:: dbf_slice_place_21.png
    :alt: dbf_slice run 21 placed

Tree and global route
---------------------

Run 21 went on through the tree and global-route stages of the same flow,
beside run 20's detailed route:

===============================  =====================  =====================
figure                           run 20                 run 21
===============================  =====================  =====================
tree setup WNS, TNS              -66.6 ps, -13.9 ns     -64.4 ps, -13.7 ns
tree hold                        +4.3 ps                +4.3 ps
global route setup WNS, TNS      -62.9 ps, -12.7 ns     -71.9 ps, -14.8 ns
global route hold, overflow      +5.1 ps, 0             +3.0 ps, 0
===============================  =====================  =====================

The six picoseconds gained at placement do not survive the tree and the
global route: both runs end at lane 1's tap sums. Run 21's worst path at
global route starts at the pair select ``u_filter.lane_slot[1][6]``
(clocked at 501.3 ps), whose select net passes a ``BUFx3`` at 97.6 ps on
its way to lane 1's adders (``sum_p_2[11]``, -71.9 ps); run 20's starts at
the transpose array's line ``u_xpose.array_line[402]`` and ends at the
same sum. Run 20, not run 21, is taken on to detailed routing, since its
global-route timing is the better one and its route had already started.

Scan enable tree (trial, taken back)
------------------------------------

The scan enable's slew misses (``dbf_slice:electrical``) come from the
chain of buffers that the timing-driven global placement's own repair
builds along the net: the flow's ``4_1_global.odb`` already holds 872
buffers on it. A trial from run 21's grid database at four threads kept
``scan_en`` and ``test_mode`` untouched through global placement and then
built a three-level tree by recursive bisection of the loads' locations
(22,123 loads; 1,024 ``BUFx4f``, 64 ``BUFx8`` and 8 ``BUFx12f``): the worst
scan enable slew by placement estimate, after ``buffer_ports`` and
``repair_design``, went from 319 ps to 168 ps, and the far loads' arrival
from 3.87 ns to 1.01 ns. ``366be91`` put this into the place stage, and
slice run 22 placed with it, but

- with the scan enable unbuffered, the timing-driven placement saw a worst
  slack of -107.9 ns (run 20: -0.37 ns), so its net weights no longer
  follow the real critical paths, and
- the tree's 1,096 ``insert_buffer`` calls, inside the place stage's
  timing context, had not ended after 20 minutes, when run 22 was stopped.

``00e1b24`` takes the change back. The next form to try removes the
placement's own scan enable buffers after global placement and builds the
tree then; a first attempt at that removed every buffer of the design
(``remove_buffers`` given the instances as objects), so it has no figure.
