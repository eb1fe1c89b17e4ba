dbf_top run 18: the top on slice run 26, the RTL with the restart mends
=======================================================================

Run 18 is the top flow of ``1037ca2`` at eight threads, from synthesis to
GDS, on the views of slice run 26 (the RTL of ``a6fd3d1``, routed and
finished without ECO; ``runs/slice_run_26.rst``): its floorplan abstract,
its routed timing views at SS, TT and FF (each written in a session of its
own from the finish stage's SPEF and from the slice's SDC without its input
drivers) and its GDS. The top's flow scripts are those of top run 17
(``2ecfdd8``); only the ECO stage and the slice's useful skew changed since,
and this run uses neither (``make LEVEL=dbf_top THREADS=8 synth floorplan
pdn place report cts route``, then ``make LEVEL=dbf_top THREADS=8
dbf_top_ECO= finish``). Since the slice's views changed, every stage ran
again from synthesis. Started at 21:09 on 2026-12-25; the GDS was written
at 22:12 (placement 6 min, tree 5 min, global and detailed route 48 min,
finish and GDS 2 min).

Figures
-------

=============================  ====================  ====================
figure                         run 17 (slice 25)     run 18 (slice 26)
=============================  ====================  ====================
placement setup                +6.1 ps               +4.4 ps
tree setup / hold              -105.3 / -86.8 ps     -73.6 / -100.6 ps
global route setup / hold      -229.5 / -130.5 ps    -165.8 / -168.3 ps
(after its repair)                                   (TNS -91.6 ns)
route markers                  0                     0 (7 passes)
finish setup / hold (SS)       -266.5 / -128.3 ps    -134.3 / -124.7 ps
                               (TNS -49.2 ns)        (TNS -37.6 ns)
slice pin skew, balance        35.9 ps, +22.4 ps     60.5 ps, +26.1 ps
=============================  ====================  ====================

Placement reads 85.7% of the core (slices and top cells), the top's 23,428
cells 5.0% of what the slices leave; cell area 4,056.5 um2. The tree
stage's estimate had 2.2 ps between the slice clock pins and the top's
registers 1.6 ps after the slices' (mean 1,080.4 against 1,078.8 ps).
Before its repair the global route read -145.2 ps setup and -155.3 ps
hold; the repair resized 2,897 cells and added 94 setup and 612 hold
buffers, and the fresh global route after it read -165.8 and -168.3 ps.
Detailed routing ended at 0 markers after 7 passes (10,836, 1,472, 935,
41, 6, 6, 0).

The worst setup paths at finish are the command channel's inputs:
``cmd_data[2]`` into ``u_cmd.head_word[2]``, whose input delay counts
from the registers' mean arrival (1,156.6 ps at SS) while the capture
register is clocked at 1,031.6 ps, with a 152.8 ps HB4 hold cell on the
path (-136.1 ps on the route stage's extraction). Routing spread the tree
again: the slice clock pins lie 60.5 ps apart (u_slice0 and 4 at 617.3
ps, 1 and 5 at 635.7 and 635.5, 3 and 7 at 671.0 and 671.3, 2 and 6 at
677.5 and 677.7), and the top's
registers span 1,095.5 to 1,269.1 ps about a mean 26.1 ps after the
slices' registers (``make check-clock``).

.. image:: dbf_top_route_18.png
    :alt: dbf_top run 18 after detailed routing

Checks
------

The top steps of ``make signoff`` on the finished database (2026-12-25,
22:23 to 22:40, two threads, beside the sign-off runs):

- ``make check-floorplan``: 0 misses (utilization 85.5% of the core, the
  top's cells 6.2% of the area left by the slices; channels 11.664 um,
  margins 6.0 um, both slice rows in their orientations, 34 chains with
  all 6,173 top scan flops, no top shape above M7, 30,832 top M6 shapes
  over the slices all on top-owned tracks);
- ``make check-tracks``: passes, no top M5 or M6 shape over a slice off
  the owned tracks;
- ``make check-vt``: SLVT 13.8% of 30,419 cells, limit 35%;
- ``make check-clock``: **fails**, 60.5 ps of skew at the slice clock
  pins against 10 ps;
- ``scripts/scan_shift.py``: passes (34 chains, 6,173 scan flops at this
  level, 6,054 shift cycles);
- ``scripts/four_state.py``: passes (no unknown control output after
  reset and idle, no unknown scan output past each chain's length).

Whole sign-off run
------------------

``signoff run signoff/dbf_top.toml -j 6 --record`` from a checkout of
``1037ca2`` with the lock compared, started at 22:22 on 2026-12-25 beside
the slice's sign-off run and a slice ECO trial, was ended about ten
minutes in by the kernel's out-of-memory killer (its Python process at
13.6 GB); it had passed lock, design, size, structure, rtl (6 of 6),
equiv (6 of 6), bench (8 of 8), coverage and crossings.

The second run, ``signoff run signoff/dbf_top.toml -j 14 --record`` from
the same checkout, on run 18's finished database and slice run 26's
views, GDS and whole sign-off run, ran from 00:12 to 02:35 on
2026-12-26, with the flat timing and, later, slice ECO trials beside it.
It ended with **SIGNOFF OPEN**: 22 checks pass; ir, drc, slack, clocks,
electrical, levels and goals are open, each on its pending row. It wrote
its 16 figures to ``runs/signoff.csv``.


- passed: lock, design, size, structure, equiv (6 of 6), rtl (6 of 6),
  bench (8 of 8), placement, gatesim (10 of 10), coverage, grid,
  mutants, lvs (7 of 7), parasitics, corners, crossings, exceptions,
  constrained, sdc, macros, power (1,174.8 mW) and routing (6 of 6);
- slack, open: setup -134.3 ps in func at SS (1,286 of 14,639 endpoints,
  TNS -37.6 ns), ``cmd_data[2]`` into ``u_cmd.head_word[2]``; hold -124.7
  ps at SS (456 endpoints), -136.5 ps at TT and -142.7 ps at FF (1,438
  endpoints), in both modes, ``fbw1_ready`` into
  ``u_fbw1.u_stage3.g_skid.spare_valid``;
- electrical, open: 563 pins over 0.32 ns at SS (152 at TT, 157 at FF),
  worst ``_19924_/A1`` at 0.435 ns;
- ir, open: 13.40% (93.8 mV) on VDD at ``u_slice0`` (117.3, 133.9) um and
  13.05% (91.3 mV) on VSS at ``u_slice7`` (822.1, 429.7) um, at the bump
  source points, as on runs 16 and 17 (same grid);
- clocks, open: port registers up to 109.5 ps from the mean arrival at
  SS against 42.1 ps (190 of 560; 403 at TT, 417 at FF), worst
  ``u_fbw1.fbw_valid``, and clock slew 193.5 ps at TT at 19 pins, the
  same register the worst;
- drc, open: M4.S.2 16, M4.AUX.3 4, M5.S.2 6, M6.S.2 6, V4.S.1-2-3 3 and
  V5.S.1-2-3 6 in its sampled windows (3 of 9 items pass), at points such
  as (352.1, 176.0) um inside ``u_slice1`` and (829.7, 188.5) and (594.7,
  188.5) um inside ``u_slice3`` and ``u_slice2``, that is about (116, 173)
  and (124, 188) um in slice coordinates, in or near the slice's router
  cluster; not mapped marker by marker;
- levels, open: slice run 26's sign-off report says FAIL (on its stale ir
  row alone beside its open items);
- goals, open: 3,095 x 2 = 6,190 against 4,800.

Flat timing
-----------

``make flat-timing THREADS=4 FLAT_REPORTS=build/flat_timing_18`` on the
sign-off results of slice run 26 and this run (both netlists, the top's
SPEF whole and the slice's under each instance), one session a mode and
corner, beside the sign-off run (00:24 to 02:35 on 2026-12-26). Worst
slack in ps:

=====================  ========  ========  ========  ========  ========
paths                  func SS   func SS   func FF   shift SS  shift FF
                       setup     hold      hold      hold      hold
=====================  ========  ========  ========  ========  ========
top into slices        -122.3    -9.9      -40.5     +0.3      -37.7
slices into top        +29.8     -21.5     -8.6      -13.0     +9.6
all                    -129.5    -139.5    -121.3    -141.1    -122.0
=====================  ========  ========  ========  ========  ========

Shift at SS meets setup everywhere (+777.1 ps over all). Each session
printed its tables first; the target's 30-minute time-out then ended
three of them while they wrote their path reports (func SS with 30 of its
40 paths written, func FF and shift SS with none), and only shift FF
ended on its own, with its 20 paths. The target counts all four as failed
(``flat timing: 4 of 4 sessions failed``), and each also misses on
negative slack. The setup miss across the boundary is the pipes' inputs into
the slices (-122.3 ps).
Each session also printed about 33,700 warnings that a net ``NULL`` was
not found at line 1 of ``scripts/flat_timing.tcl``; their cause has not
been examined.
