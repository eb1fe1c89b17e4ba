dbf_top run 17: the top on slice run 25, the first slice of the mended RTL
==========================================================================

Run 17 is the top flow of ``2ecfdd8`` at eight threads, from synthesis to
GDS, on the views of slice run 25 (the mended RTL of ``5f1fa43``, routed
and finished without ECO; ``runs/slice_run_25.rst``): its floorplan
abstract, which is byte-identical to slice run 24's (compared with
``cmp``), its routed timing views at SS, TT and FF, each
written in a session of its own from the finish stage's SPEF and from the
slice's SDC without its input drivers, and its GDS. The top flow is that of
top run 16 with the V6 cut pitch of ``de851af`` and the ECO stage of
``b1650b5``. Started at 07:40 on 2026-12-25, beside the slice's sign-off
run; placement, tree and detailed route took 1 h 19 min.

Figures
-------

=============================  ====================  ====================
figure                         run 15                run 17
=============================  ====================  ====================
placement setup                +4.3 ps               +6.1 ps
tree setup / hold              -80.6 / -96.8 ps      -105.3 / -86.8 ps
global route setup / hold      -134.1 / -46.2 ps     -229.5 / -130.5 ps
route markers                  0                     0
finish setup / hold            -111.6 / -68.5 ps     -266.5 / -128.3 ps
                               (SS)                  (TNS -49.2 ns)
slice pin skew, balance        3.2 ps, +1.0 ps       35.9 ps, +22.4 ps
=============================  ====================  ====================

Placement reads 85.7% of the core (slices and top cells), the top's
23,480 cells 5.0% of what the slices leave; cell area 4,075.8 um2. The
slice view's insertion delay is 460.8 ps, so the tree stage brings the
slice clock pins to about 600 ps and the top's registers to the slices'
registers' mean of 1,060 ps (2.0 ps of skew at the slice pins and 0.4 ps
between the two means in the tree stage's estimate).

The ECO stage stopped in its detailed route on DRT-1231 (the D pin of
``u_fbw0.u_stage3.g_skid.spare_word[66]`` without an access point), as
top run 15's did, after its repair had added 994 cells and resized 724.
Run 17 was finished from its routed database (``dbf_top_ECO=``), and that
database is the one signed off. ``ef4e2db`` makes the ECO stage clear the
nets around such a pin and route again.

ECO trial: the ECO stage of ``ef4e2db`` on a copy of run 17's routed
database (09:51 to 11:30 beside the sign-off run, eight threads). Its
repair added 994 cells and resized 724; the route stopped on the same pin
without access point, cleared 164 nets within 2 um of its cell and routed
again, and ended its eight passes at 384 markers (139 end-of-line
keep-outs, 88 shorts, 83 metal spacing; 384 for the last five passes),
most along the spine at x 280, 520 to 600 and 920 to 960 um. On its own
extraction setup reads -182.4 ps (TNS -13.4 ns, against -266.5 ps and
-48.9 ns before it) and hold -122.5 ps; the slice pins stay 34.6 ps apart
(``flow/top_clock_check.tcl`` on its database). With 384 markers the trial
database is not usable, and it has not been finished or signed off.

.. image:: dbf_top_route_17.png
    :alt: dbf_top run 17 after detailed routing

The layout checks of ``make signoff`` on the finished database:

- ``make check-floorplan``: 0 misses (channels 11.664 um, margins 6.0 um,
  both slice rows in their orientations, 34 chains with all 6,173 top
  scan flops, no top shape above M7, 30,832 top M6 shapes over the slices
  all on top-owned tracks);
- ``make check-tracks``: passes, no top M5 or M6 shape over a slice off
  the owned tracks;
- ``make check-vt``: SLVT 10.7% of 31,292 cells, limit 35%;
- ``make check-clock``: **fails**. Skew at the slice clock pins is 35.9 ps
  against 10 ps (u_slice2, 3, 6 and 7 at 616.6 to 625.5 ps, the others at
  589.6 to 592.4 ps), and the top's registers span 1,041.3 to 1,158.0 ps
  about a mean 22.4 ps after the slices' registers.

Why the tree came apart in routing
----------------------------------

The four late slices are the east half. The tree stage balanced the
H-tree on estimates (2.0 ps at the slice pins); routed, two of the east
branch's nets are longer than their west twins: ``clk_h1_e`` 140.7 um
against ``clk_h1_w``'s 121.9 um, and ``clk_h2_taps_e`` 309.7 um against
``clk_h2_taps_w``'s 250.7 um for the same pin spans (248.7 and 248.5 um),
with 31 um of M5 and 13 um of M7 in the east net where the west net has
none (``clk_h2_e`` is 10.8 um shorter than ``clk_h2_w``). The router
detoured the east branch, and nothing after the tree stage measures the
trunk again. The worst setup paths follow from that
spread and from the 5% derates on a tree 1.06 ns deep: ``u_reset.top_rst_n``
launched at 1,097.8 ps into ``u_cmd.g_tap[4].u_fifo.credit`` captured at
930.6 ps (-266.5 ps, with a 226 ps HB4 hold cell on the path), and the
``u_merge1`` stage-1 words (-199.7 ps, 178 ps between launch and capture
clocks). The top's own registers show the same split. Their clock arrival at SS
on the finish stage's SPEF, by 100 um of x (the die is 952 um wide, four
slice columns):

===============  =========  ==============  ==============
x (um)           registers  mean (ps)       range (ps)
===============  =========  ==============  ==============
0 to 100         422        1,057           1,043 to 1,067
100 to 200       322        1,061           1,046 to 1,075
200 to 300       515        1,060           1,042 to 1,073
300 to 400       672        1,057           1,041 to 1,070
400 to 500       329        1,059           1,050 to 1,110
500 to 600       1,212      1,096           1,052 to 1,148
600 to 700       1,068      1,100           1,074 to 1,158
700 to 800       324        1,108           1,080 to 1,153
800 to 900       472        1,119           1,104 to 1,150
900 to 952       837        1,123           1,104 to 1,134
===============  =========  ==============  ==============

The west half sits within 30 ps; the east half is 40 to 65 ps later and
spreads over 100 ps. By the tree group that each register hangs from
(the tree stage brings each group's mean to one target on estimates):

======================  =========  ==========  ====================
group                   registers  mean (ps)   range (ps)
======================  =========  ==========  ====================
``clk_gates_0``         512        1,057.4     1,042.9 to 1,066.9
``clk_gates_1``         1,688      1,058.3     1,041.3 to 1,074.8
``clk_gates_2``         2,196      1,095.5     1,074.2 to 1,132.6
``clk_gates_3``         1,500      1,124.7     1,103.7 to 1,158.0
``clk_tap_0`` to ``3``  277        1,048.6 to  (group means)
                                   1,116.3
======================  =========  ==========  ====================

Groups 2 and 3 come out 37 and 67 ps after groups 0 and 1 (their
registers' places were not read). Routing the trunk nets before the
signal nets, or balancing the groups again on the routed database (the
tree stage's group balance measured on the routed database's extraction,
with an incremental route of the clock nets that it changes), is the next
step. Neither is built. (Read by ``exp`` scripts on the finished
database, not part of the flow.)

Whole sign-off run
------------------

``signoff run signoff/dbf_top.toml -j 6 --record``, started at 09:55 on
2026-12-25 from a checkout of ``ef4e2db`` (the flow of ``2ecfdd8`` with
only the ECO stage changed, which this layout did not use), on run 17's
finished database and slice run 25's views, GDS and sign-off run. Checks
reported in its first 76 minutes:

- passed: lock, design, size, structure, equiv (6 of 6), rtl (6 of 6),
  bench (8 of 8), coverage, gatesim (10 of 10), placement, crossings,
  parasitics, mutants, corners, grid, exceptions, constrained, macros,
  power, lvs (7 of 7);
- open on their pending rows: slack (setup -266.5 ps at SS, 1,004 of
  14,639 endpoints, TNS -49.2 ns, and -12.2 ps at TT; hold -128.3 ps at
  SS, -105.8 ps at TT, -94.9 ps at FF, in both modes), electrical (553
  pins over 0.32 ns at SS), clocks (17 pins at 88.1 ps of slew at TT, and
  port registers up to 65.7 ps from the mean arrival against 42.1 ps).

Reported later in the same run: routing passes (6 of 6); ir is open on
its pending row (13.54% on VDD at ``u_slice0`` and 13.18% on VSS at
``u_slice7``, against 2%, as on run 16's grid); drc is open (3 of 10
items pass; M4.S.2 20, M4.S.1 6, M5.S.2 6, M6.S.2 6, V4.S.1-2-3 6,
M4.AUX.3 4 and V5.S.1-2-3 4 in its sampled windows, at points inside the
slices' outlines, where slice run 25 leaves its router markers; run 16's
4,563 V6 spacing markers are gone with ``de851af``); levels is open, since
the slice's run says OPEN; goals is open (unit time 3,095 x 2 = 6,190
against 4,800). The run ended at 13:57 (4 h 2 min, drc last after 14,499
s) with **SIGNOFF OPEN**: 22 checks pass; ir, drc, slack, clocks,
electrical, levels and goals are open, each on its pending row. It wrote
its 16 figures to ``runs/signoff.csv``.

Flat timing
-----------

``make flat-timing THREADS=4`` on the sign-off results of slice run 25 and
this run (both netlists, the top's SPEF whole and the slice's under each
instance), one session a mode and corner, beside the sign-off run
(10:26 to 12:14 on 2026-12-25, about 30 minutes a session). Worst slack in ps:

=====================  ========  ========  ========  ========  ========
paths                  func SS   func SS   func FF   shift SS  shift FF
                       setup     hold      hold      hold      hold
=====================  ========  ========  ========  ========  ========
top into slices        -91.4     -4.0      -35.8     -7.4      -36.4
slices into top        +8.5      -24.7     -17.2     -23.6     -11.0
all                    -266.5    -128.8    -67.5     -93.2     -53.3
=====================  ========  ========  ========  ========  ========

Shift at SS meets setup everywhere (+758.8 ps over all). The func SS
session printed its tables and then reached the target's 30-minute
time-out while it wrote its path reports (30 of its 40 paths written), so
it ended without its own verdict; the target counts it as failed, as it
does the other three, which fail on negative hold. The worst setup path
across the boundary runs from the port ``pipe5_blk_valid`` into the
enable of a copy of ``u_slice5``'s block head clock gate (-91.4 ps; on
runs 14 the line head gate's, -136.4 ps, ``runs/flat_timing_14.rst``);
the worst hold into the slices from ``pipe6_side_valid`` into
``u_slice6``'s side skid (-35.8 ps at FF).
