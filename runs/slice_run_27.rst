dbf_slice run 27: run 26's routed slice through an ECO stage that routes on
===========================================================================

Run 27 is slice run 26's routed database (``runs/slice_run_26.rst``, the RTL
of ``a6fd3d1``) taken through the ECO stage of ``db9f79f`` and finished.
The route stage stops after its tenth pass and leaves its last markers to
the ECO stage's router. Since ``994118b`` a swap-only ECO changed no net
and so routed nothing, which left run 26's 623 markers as they were.
``db9f79f`` runs the detailed router whenever the route stage's report
holds a marker. Every earlier stage is run 26's, up to date by content
(``make LEVEL=dbf_slice THREADS=8 ROUTE_THREADS=10 eco finish views`` from
a checkout of ``db9f79f``, 2026-12-26 from 04:31). The repair is the same
as that of run 26's fifth ECO trial, to the cell: 3,032 threshold-voltage
swaps for setup and 87 cells made slower for hold, no cell added and no
net changed.

The router stopped first in pin access on the scan enable of
``u_xpose.last_data[537]`` (DRT-1231), as trials 2 and 3 did, cleared the
179 nets within 2 um of that cell and started again. Its nine passes then
left 4,202, 1,072, 955, 713, 566, 448, 370, 343 and 325 markers (29 min 45
s at ten threads, peak 34.7 GB). The 325 markers are 117 end-of-line
keep-outs, 93 shorts, 64 metal spacing, 27 end-of-line spacing, 17 cut
spacing and 7 cut shorts. 284 of them stand in run 26's cluster west of
the select region (x 100 to 140, y 160 to 180 um, in 20 um bins) and 29
just north of it. The count fell by a fifth a pass at first and by 5% in
the last pass, so more passes alone are not expected to clear the cluster.
The cells there are packed too densely for the router, and a cap on the
placement density of that area is the next step for the slice.

Figures
-------

==============================  ======================  ======================
figure                          run 26 (no ECO)         run 27
==============================  ======================  ======================
router markers                  623                     325
finish setup WNS, TNS (SS)      -118.5 ps, -39.0 ns     -45.2 ps, -2.07 ns
finish hold WNS (FF)            -3.8 ps                 +0.6 ps
cell area                       24,345 um2              24,345 um2
==============================  ======================  ======================

Setup is that of the fifth ECO trial: the worst path runs from
``u_filter.lane_slot[1][4]`` into lane 1's ``sum_q_2[10]``. The nets that
the router took up again moved the total negative slack by 17 ps.

.. image:: dbf_slice_route_27.png
    :alt: dbf_slice run 27 after the ECO stage's route

Checks
------

The slice steps of ``make signoff`` on the finished database (2026-12-26,
05:53 to 06:05, ``THREADS=8 ROUTE_THREADS=10``, so that the place
stage's stamp holds):

- ``make check-floorplan``: 0 misses (all 22,157 scan flops on the four
  chains, no shape above M6, no slice M6 on a top-owned track);
- ``make check-m6``: no M6 shape outside the abstract's bands or on a
  top-owned track;
- ``make check-vt``: SLVT 19.3% of 170,407 cells, limit 35%;
- ``make check-stage2``: **fails**, +61.0 ps into ``u_thresh.t0_flat_bias``
  from ``u_thresh.index_b`` on the finish stage's SPEF, against 150 ps, as
  run 26.

``make views`` wrote the Liberty views at SS, TT and FF (one session a
corner), the GDS and the netlist after top run 19's finish stage, which
read the views before them; the abstract is unchanged.

Whole sign-off run
------------------

``signoff run signoff/dbf_slice.toml -j 6 --record``, from a checkout of
``dc813f8`` with the lock compared, on run 27's finished database,
2026-12-26 05:48 to 08:11 (2 h 23 min, beside the top's flow, sign-off
run and flat timing and a top routing trial). **SIGNOFF OPEN**: 20 checks
pass (lock, design, bench 15 of 15, structure, coverage, placement, equiv
6 of 6, crossings, grid, rtl 7 of 7, gatesim 24 of 24, mutants,
parasitics, corners, power 145.2 mW, exceptions, constrained, sdc, macros
and ir, 2 of 2). Open on their pending rows:

- size: 1.3047e5 cells, buffers and ties aside, against 78,000;
- routing: 24 of 28 items fail on the router's 325 markers (run 26: 26 of
  30), at x 111 to 134, y 169 to 181 um;
- drc: M4.S.2 6, V4.S.1-2-3 3, M4.S.1 2 and M5.S.2 2 in its 120 sampled
  windows, at x 118 to 130, y 171 to 180 um, the same cluster;
- lvs: 50 shorts (run 26: 67), VDD and VSS to signal nets among them, at
  the markers;
- slack: setup -45.2 ps in func at SS (166 of 45,627 endpoints, TNS -2.075
  ns, ``u_filter.lane_slot[1][4]`` into lane 1's ``sum_q_2[10]``); every
  hold item passes (run 26: -118.5 and -3.8 ps);
- clocks: 173.1 ps of clock slew at TT at ``u_xpose.wr_hlong`` (2 of
  22,157 pins) against 60 ps;
- electrical: 503 pins over 0.32 ns at SS (345 at TT, 452 at FF), worst
  the scan enable of ``u_xpose.last_data[214]`` at 0.408 ns;
- goals: 2,572 x 2 = 5,144 against 4,800.

Levels, faults, record, frozen, rebuilt and antenna are not applicable to
the slice. The run wrote its 17 figures to ``runs/signoff.csv``.
