dbf_slice run 26: the RTL with the restart mends
=================================================

Run 26 is the first layout of the RTL of ``a6fd3d1`` (the stream start
ends the commits of the stream before it, and a cut unit is decided
without waiting for the new stream's set). Synthesis, floorplan, grid and
placement ran from a checkout of that RTL with run 25's scripts (eight
threads, 2026-12-25 from 15:00), and the tree stage onwards from
``7d08f86``, whose only flow change that touches the slice is the useful
skew's step for SRAM clock pins (``458afac``); the ECO script's narrower
clearing is not used, since the run is finished from its routed database.
The placement blockages and every other setting are run 25's.

Figures
-------

==============================  ====================  ====================
stage                           run 25                run 26
==============================  ====================  ====================
synthesized cells, area         (run 24's netlist)    145,420, 19,510 um2
placed setup WNS, TNS (flow     -41.1 ps, -1.02 ns    -43.4 ps, -0.68 ns
mode)
tree setup WNS, TNS, hold       -64.3 ps, -4.35 ns,   -46.5 ps, -3.18 ns,
                                +6.5 ps               +5.1 ps
useful-skew buffers             1,039 on 768          812 on 613 clock
                                registers             pins (one SRAM:
                                                      bank 2)
global route setup, TNS, hold   -80.7 ps, -6.67 ns,   -43.3 ps, -2.99 ns,
                                +3.4 ps               +3.1 ps
global route overflow           none                  none
cells, SLVT share (placed)      154,920, 13.2%        154,659, 13.6%
stage 2 slack (placement)       +30.8 ps              +81.1 ps
==============================  ====================  ====================

The SLVT share is ``make check-vt`` (passes, limit 35%) and the stage-2
figure ``make check-stage2`` (fails, against 150 ps), both on
``4_place.odb``. Placement reports a core of 221.0 x 253.5 um at 57.0%
utilization, as run 25.

At global route the worst path runs from lane 0's long-filter allow
register (``u_filter.lane[0].u_lane.seg_long_allowed_q[1]``) into its
``delta_q_4`` register, 1,330.2 ps of arrival against an 841.7 ps edge,
and the next from ``u_thresh.t1`` into lane 1's chroma long decision. The
tree's register latencies span 415.7 to 544.3 ps at SS on placement
estimates.

The new RTL and run 25's flow give a global route 37 ps better than run
25's and half its total negative slack. The RTL change itself is a few
gates in ``slice_cfg``, ``slice_in`` and ``slice_dec``, and the worst paths
lie elsewhere (the filter lanes), so most of the gain is the spread of a
new synthesis and placement rather than anything the change did; it is
not a result to count on in later runs.

Detailed route and finish
-------------------------

Routed in detail from 17:23 to 19:30 on 2026-12-25 (``make route
THREADS=8 ROUTE_THREADS=10``, 11 passes, 1 h 58 min elapsed, peak 28.9
GB), beside two top trials at four threads. Violations after each pass:
127,262, 53,262, 48,298, 10,467, 4,606, 3,111, 2,275, 1,768, 1,224, 1,021
and 623 (run 25: 127,988 to 839). The 623 markers are 267 end-of-line
keep-outs, 144 metal spacing, 114 shorts, 63 end-of-line spacing, 31 cut
spacing and 4 cut shorts, and 570 of them stand in run 25's cluster west
of the select region and north of the middle banks (x 100 to 140, y 160
to 200 um, in 20 um bins); 27 more lie at x 160 to 180, y 60 to 80 um.

Finished without ECO (``make finish ... dbf_slice_ECO=``, 19:39 to 19:44):
setup -118.5 ps at SS (TNS -39.0 ns), hold -3.8 ps at FF (TNS -8.5 ps),
cell area 24,345 um2; run 25 at the same stage: -114.9 ps, -47.0 ns and
-8.5 ps.

========================  ======================  ======================
finish, SS / FF           run 25                  run 26
========================  ======================  ======================
setup WNS, TNS            -114.9 ps, -47.0 ns     -118.5 ps, -39.0 ns
hold WNS, TNS             -8.5 ps, -47.4 ps       -3.8 ps, -8.5 ps
router markers            839                     623
register latency (SS)     397.6 to 571.0 ps       415.2 to 597.3 ps
========================  ======================  ======================

The 75 ps lost between global route and finish are again the writes into
the banks on the west edge (banks 0 and 1, and bank 3): the transpose
array's write registers (``u_xpose.wr_other``, ``wr_rows``,
``wr_columns``) launch at 535.8 ps, and bank 1's clock pin is reached at
418.6 ps, so the 735 ps data path fails by 118.5 ps. At the tree stage
that path read -45.7 ps, below the 2,000 worst endpoints that the useful
skew weighs, so bank 1 took no step; only bank 2 did. The SRAM clock
group is balanced to the mean register, while the registers that write
the banks sit at the late end of the register tree. Balancing the banks'
clock pins to their write registers rather than to the mean is the next
step for the slice, not built. The hold misses are two registers inside
the transpose array (``u_xpose.wr_addr_1`` into ``last_addr``).

.. image:: dbf_slice_route_26.png
    :alt: dbf_slice run 26 after detailed routing

Checks
------

The slice steps of ``make signoff`` on the finished database (2026-12-25,
19:48 to 20:00):

- ``make check-floorplan``: 0 misses (all 22,157 scan flops on the four
  chains, no shape above M6, no slice M6 on a top-owned track);
- ``make check-m6``: no M6 shape outside the abstract's bands or on a
  top-owned track;
- ``make check-vt``: SLVT 17.6% of 170,407 cells, limit 35%;
- ``make check-stage2``: **fails**, +61.0 ps into ``u_thresh.t0_flat_bias``
  from ``u_thresh.index_b`` on the finish stage's SPEF, against 150 ps
  (run 25: -8.8 ps);
- ``scripts/scan_shift.py``: passes (four chains, 6,052 shift cycles);
  ``scripts/four_state.py``: passes (no unknown control output after
  reset, no unknown scan output past each chain's length).

``make views`` wrote the abstract, the Liberty views at SS, TT and FF (one
session a corner), the GDS and the netlist. The abstract differs from run
25's in 198 pin shapes on the north edge (``out_addr`` among them), each
0.072 um from its place in run 25; the top has not yet been run on these
views.

Of the sign-off command, only ``signoff run signoff/dbf_slice.toml --only
equiv,rtl,slack -j 3`` has run on this layout, from a checkout without the
lock: equiv passes (6 of 6, with scan_en at 0) and rtl passes (7 of 7).
slack is open: setup -118.5 ps in func at SS (1,580 of 45,627 endpoints,
TNS -39.0 ns, ``u_xpose.wr_other[183]`` into bank 1's write data), hold
-3.8 ps at FF in both modes (5 endpoints, ``u_xpose.wr_addr_1[44]`` into
``u_xpose.last_addr[44]``), the finish stage's figures.
The whole sign-off run, the top run on these views and its sign-off are
the next steps; none has run.
