dbf_slice run 25: blockages at both marker clusters and useful skew at the tree
===============================================================================

Run 25 is the slice flow of ``a04a23c`` at eight threads on the mended RTL
(that of ``5f1fa43``, as slice run 24). Synthesis, floorplan and grid are
run 24's, copied with their stamps (same inputs, same hashes). Two changes
against run 24, both from run 23's and run 24's results:

- Placement (``flow/place.tcl``): the select region's partial blockage
  (75%) now reaches the band memory's south edge (x 120.3 to 201.4, y 120.0
  to 221.0 um), since run 23's route left 711 markers in the strip between
  the region's old north edge and that memory; the area south-east of the
  middle banks (x 120.3 to 201.4, y 41.0 to 86.6 um), where run 23 left
  664 markers, gets a cap of 85%. Both are found from the SRAMs' boxes and
  removed after global placement.
- Tree (``flow/useful_skew.tcl``, sourced by ``flow/cts.tcl`` after the
  bounded setup repair): each register that ends a failing setup path and
  whose own launched paths keep at least 35 ps gets a delay buffer ahead
  of its clock pin, up to four, since run 24's worst paths failed by 76 to
  85 ps of skew between lane 1's slot registers and the registers they
  feed.

Figures
-------

==============================  ====================  ====================
stage                           run 24                run 25
==============================  ====================  ====================
placed setup WNS, TNS (flow     -28.8 ps, -0.91 ns    -41.1 ps, -1.02 ns
mode)
tree setup WNS, TNS, hold       -51.8 ps, -11.7 ns,   -64.3 ps, -4.35 ns,
                                +4.9 ps               +6.5 ps
useful-skew buffers             none                  1,039 on 768
                                                      registers
global route setup, TNS, hold   -85.4 ps, -14.8 ns,   -80.7 ps, -6.67 ns,
                                +1.3 ps               +3.4 ps
global route overflow           none                  none
cells, SLVT share (placed)      154,710, 13.4%        154,920, 13.2%
stage 2 slack (placement)       +19.3 ps              +30.8 ps
==============================  ====================  ====================

The SLVT share is ``make check-vt`` and the stage-2 figure ``make
check-stage2`` (which fails, against 150 ps), both on ``4_place.odb``.

.. image:: dbf_slice_place_25.png
    :alt: dbf_slice run 25 cell density after placement

The density picture shows both blockage areas filled more thinly than
the rest of the east half.

Useful skew halves the total negative slack at the tree and at global
route. The worst paths are now the long-filter allow registers of both
lanes (``u_filter.lane[*].u_lane.seg_long_allowed_*``) from
``u_filter.dp_long_bits[0][1]``: a data path of 810 ps, launched at
535.5 ps and captured at 442.0 ps. Those capture registers launch paths
with too little slack to take a delay, so the skew stays. The next worst
endpoint reads -46.6 ps.

Detailed route
--------------

Routed in detail from 02:47 to 05:17 on 2026-12-25 (``make route
ROUTE_THREADS=8 dbf_slice_ECO=``, 11 passes, 2 h 20 min elapsed, peak 27.7
GB), beside run 24's sign-off run. Violations after each pass: 127,988,
53,087, 48,060, 9,513, 3,990, 2,612, 1,861, 1,539, 1,289, 1,117 and 839
(run 23: 127,621 to 1,398; run 24: 133,238 to 1,236). The 839 markers are
315 end-of-line keep-outs, 234 shorts, 153 metal spacing, 70 end-of-line
spacing, 61 cut spacing and 6 rechecks.

Both clusters that the blockages were aimed at are gone: 1 marker is left
at x 140 to 200, y 200 to 220 um (run 24: 904) and none at x 140 to 180,
y 40 to 80 um (run 24: 221). A new cluster stands west of the select
region and north of the middle banks: 647 markers at x 100 to 140, y 160
to 180 um and 146 at x 120 to 140, y 120 to 140 um (20 um bins), where
the cells that the blockages moved out have gathered. Its cause, and a
cap there that leaves the cells room further west, are the next step;
neither is built.

Finished without ECO (``make finish ROUTE_THREADS=8 dbf_slice_ECO=``):
setup -114.9 ps at SS (TNS -47.0 ns), hold -8.5 ps at FF (TNS -47.4 ps),
cell area 24,407 um2; run 24 at the same stage: -143.2 ps, -62.4 ns and
-10.5 ps. The worst paths are the writes into banks 0 and 1 on the west
edge, from the transpose array (``u_xpose.wr_columns[14]``), the band unit
and the filter's line output: the bank's clock pin is reached at 424.9 ps
and the launching register at 507.7 ps, so these paths too lose about 80
ps to the tree, here between an SRAM's own balancing chain and the
register tree at finish. Register latency spans 397.6 to 571.0 ps. The
whole sign-off run follows below.

.. image:: dbf_slice_route_25.png
    :alt: dbf_slice run 25 after detailed routing

The router's log of this route was overwritten by a second route stage,
started by mistake as the first wrote its database and stopped during pin
access before it wrote anything; the figures above were read from the
first log while it ran and from ``reports/route_drc.rpt``.

Whole sign-off run
------------------

``signoff run signoff/dbf_slice.toml -j 6 --record`` on run 25's finished
database, from a checkout of ``2ecfdd8`` with the lock in place
(2026-12-25, 07:29 to 09:24, 1 h 55 min), beside the views and the top
run that read them. It ended with **SIGNOFF OPEN**: 19 checks pass (lock,
design, bench 15 of 15, coverage, structure, equiv, gatesim 24 of 24, rtl,
mutants, crossings, placement, grid, power, parasitics, corners,
exceptions, constrained, sdc, macros), and nine are open, each on its
pending row:

- size: 130,530 logic cells against 78,000 (the RTL's, as in run 24);
- slack: setup -114.9 ps in func at SS (1,830 of 45,629 endpoints, TNS
  -47.0 ns), ``u_xpose.wr_columns[14]`` into bank 0's write data; hold
  -8.5 ps at FF in both modes (20 endpoints, ``u_xpose.stage_index[7]``
  into ``u_xpose.wr_hlong``); the flow's finish figures, to the tenth;
- routing: 27 of 31 items fail on the router's markers (239 shorts on M2
  to M6, 315 end-of-line keep-outs, 153 metal spacing, 70 end-of-line
  spacing, 53 cut spacing, 8 cut shorts); lvs: 51 shorts (run 24: 101),
  VDD to signal nets among them; drc: nine rules, 55 markers in its 120
  sampled windows, all at x 117 to 126, y 171 to 175 um, in the new
  cluster;
- ir: 2.21% (15.5 mV) on VDD at a register-tree clock buffer at (112.4,
  40.8) um (run 24: 1.61%), in the region south of the middle banks that
  every run has named;
- clocks: 131.9 ps of slew at TT at ``u_xpose.wr_hlong/CLK``, one pin;
  electrical: 321 pins over 0.32 ns at SS;
- goals: unit time 5,144 against 4,800 (the RTL's, as in run 24).

levels, frozen, antenna, rebuilt, faults and record are not applicable;
the run wrote its 17 figures to ``runs/signoff.csv``.

The slice steps of ``make signoff`` on the finished database (run one by
one, 2026-12-25):

- ``make check-floorplan``: 0 misses (all 22,158 scan flops on the four
  chains, no shape above M6, no slice M6 on a top-owned track);
- ``make check-m6``: no M6 shape outside the abstract's bands or on a
  top-owned track;
- ``make check-vt``: SLVT 17.0% of 170,930 cells, limit 35%;
- ``make check-stage2``: **fails**, -8.8 ps into
  ``u_thresh.t0_flat_bias`` from ``u_thresh.index_a`` on the finish
  stage's SPEF, against 150 ps (run 24: +19.0 ps);
- ``scripts/scan_shift.py``: passes (four chains, 6,052 shift cycles);
  ``scripts/four_state.py``: passes (no unknown control output after
  reset, no unknown scan output after each chain's length).

ECO trial
---------

The ECO stage (``flow/eco.tcl`` of ``2ecfdd8``) was started on a copy of
run 25's routed database, to learn whether the slice's ECO can end. Its
repair, timed on placement estimates, took its own setup figure from
-114.9 to -96.0 ps and its endpoint total from -47.3 to -0.96 ns (36
endpoints left), adding 240 cells and resizing 1,735 (1,422 of them Vt swaps). It
then took the wires off 5,671 changed nets and 46,774 nets of cells
within a micron of the 1,975 changed cells, a third of the slice's nets,
and the incremental global route spent 2 h 20 min in its maze router
(``grt::FastRouteCore::mazeRouteMSMD`` under ``endIncremental``, one
thread) without ending, so it was stopped. The slice's ECO has therefore
still not ended on any layout. The neighbour clearing, made for the top's
pin access, is too wide for the slice's density; rerouting only the
changed nets, with the route's retry on a pin without access point
(``ef4e2db``), is the next trial.

