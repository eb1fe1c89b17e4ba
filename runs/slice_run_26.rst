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

Of the sign-off command, ``signoff run signoff/dbf_slice.toml --only
equiv,rtl,slack -j 3`` ran first on this layout, from a checkout without
the lock: equiv passed (6 of 6, with scan_en at 0), rtl passed (7 of 7) and
slack was open with the finish stage's figures.

Whole sign-off run
------------------

``signoff run signoff/dbf_slice.toml -j 6 --record``, from a checkout of
``1037ca2`` with the lock compared, on run 26's finished database,
2026-12-25 22:22 to 2026-12-26 00:05 (1 h 42 min, beside the top's flow
and the ECO trials below). **SIGNOFF FAIL**: 19 checks pass (lock,
design, bench 15 of 15, structure, coverage, equiv 6 of 6, crossings,
placement, grid, gatesim 24 of 24, rtl 7 of 7, mutants, power 144.9 mW,
macros, parasitics, corners, exceptions, constrained, sdc). Open on their
pending rows:

- size: 1.3047e5 cells, buffers and ties aside, against 78,000;
- slack: setup -118.5 ps in func at SS (1,580 of 45,627 endpoints, TNS
  -39.0 ns, ``u_xpose.wr_other[183]`` into bank 1's write data); hold -3.8
  ps at FF in both modes (5 endpoints, ``u_xpose.wr_addr_1[44]`` into
  ``u_xpose.last_addr[44]``);
- electrical: 515 pins over 0.32 ns at SS (342 at TT, 437 at FF), worst
  the scan enable of ``u_xpose.last_data[130]`` at 0.423 ns;
- clocks: 173.1 ps of clock slew at TT at ``u_xpose.wr_hlong`` (2 of
  22,157 pins) against 60 ps;
- routing: 26 of 30 items fail on the router's markers (cut shorts on V2
  and V4, cut spacing on V3 and V4 among them, at x 110 to 146, y 168 to
  182 um);
- drc: M4.S.2 14, M5.S.2 6, M4.S.1 2, V4.S.1-2-3 2, V5.S.1-2-3 1 in its
  120 sampled windows, at x 115 to 130, y 172 to 180 um, the router's
  cluster;
- lvs: 67 shorts, VDD to signal nets among them, at the router's markers;
- goals: 2,572 x 2 = 5,144 against 4,800.

It **fails** ir: the check passes (0.55%, 3.86 mV, on VDD and 0.54% on
VSS, static, fed over the 82 M5 pin shapes of each net), and a pending row
that no longer covers a failure fails the run. Run 25 read 2.21% on the
same grid at 146.4 mW against this run's 144.9 mW; why the drop fell to a
quarter has not been examined. The row ``dbf_slice:ir`` is removed from
``signoff/pending`` after this run; ``signoff run signoff/dbf_slice.toml
--only ir`` on the same database, with its own output folder, then
passes ir (2 of 2 items, 1,410 s, beside the top's sign-off run).

Levels, faults and record are not applicable to the slice; the run wrote
its 17 figures to ``runs/signoff.csv``.

ECO trials
----------

Three trials of the ECO stage on run 26's routed database, each from a
copy of the build folder (the flow of the commit named, ``make
LEVEL=dbf_slice THREADS=8 ROUTE_THREADS=10 eco``, every earlier stage up
to date). None is finished or signed off, and none is in the signed-off
layout above.

1. ``aae18a5`` (every repair move, and delay buffers ahead of SRAM clock
   pins whose inputs fail): before it, the banks whose writes fail also
   miss on the read data that their clock launches (banks 0, 1 and 3 at
   -20.2, -34.8 and -45.6 ps), so only the band memory's write clock took
   a step (six buffers). The repair took setup on its estimates from -117.7
   to -48.2 ps (1,666 cells resized, 1,371 of them threshold-voltage
   swaps; 180 buffers) and added 150 hold buffers; 5,276 nets were routed
   again, and the detailed router's passes left 71,862, 20,161, 15,825,
   10,722, 9,336, 8,632 and 8,259 markers (623 before the stage). Stopped
   in its last pass, 2026-12-25 21:12 to 22:22.
2. ``dfbc065`` (setup repair by swaps alone, a swapped cell keeping its
   nets' wires, since the kit's LVT, RVT and SLVT cells of one name share
   outline and pins): setup -39.5 ps on its estimates (1,572 swaps; slew
   repair still added 57 buffers, and the SRAM step its six), 146 hold
   buffers, 822 nets routed again. The router stopped on DRT-1231 at
   ``u_xpose.last_data[537]/SE``, cleared 142 nets within 2 um and
   started again; its first two passes left 56,691 and 13,053 markers.
   Stopped, 22:25 to 23:18.
3. ``4690557`` (swaps alone, no slew repair, hold cells kept, no SRAM
   step): setup -45.2 ps on its estimates (2,956 swaps, no other change
   before hold repair), 76 hold buffers, 152 nets routed again; the
   router stopped on DRT-1231 at the same pin, which no change had
   touched, and cleared 121 nets. Stopped in its first pass at
   2026-12-26 00:11, so that the top's sign-off run had the machine's
   memory (the first top sign-off run was ended by the kernel's
   out-of-memory killer beside trial 2).

A swap-only trial outside the flow, on run 26's finished database with
its SPEF at SS and FF (``repair_timing -setup -sequence vt_swap``, no
cell moved), took setup from -118.5 to -45.2 ps (TNS -40.0 to -2.0 ns)
with 2,779 swaps, but also swapped 106 HB4 hold cells for SLVT BUFx4
cells, and hold fell to -24.4 ps at FF; trial 3 keeps the hold cells for
that reason.

4. ``9572578`` (hold first by swaps to a slower flavor, each kept only
   while the paths through the cell keep 10 ps of setup, then buffers
   below 0 ps): 2,956 swaps for setup (-45.2 ps), 87 cells made slower
   for hold (+0.6 ps), no cell added and no net changed, so nothing was
   routed. On the stage's own extraction afterwards hold read -20.8 ps,
   worst a scan path inside the transpose array with no wire delay: the
   database that it wrote had 7,226 of its 169,670 signal nets without
   wire (none in its routed input; counted by a script on both). The
   resizer's swaps had dropped the wires of the swapped cells' nets, while
   a plain ``swapMaster`` on the same database keeps them and the pins'
   ids. The same loss explains why each earlier trial's router restart
   began with tens of thousands of markers. 2026-12-26 00:41 to 01:07.
5. ``994118b`` (nets whose pins did not change get their wire back from a
   copy taken before the repair): the same 3,032 swaps, the wires of the
   7,226 nets put back, no net routed again; on the stage's own
   extraction setup -45.2 ps (TNS -2.06 ns) and hold +0.6 ps at FF, the
   extraction the same size as the routed database's. 01:13 to 01:50.

Run 26 with the ECO of trial 5
------------------------------

Trial 5's database was finished and its views written (``make finish
views``, 01:51 to 02:12 on 2026-12-26, from the same copy of the build
folder): on the finish stage's extraction setup -45.2 ps at SS (TNS -2.06
ns) and hold +0.6 ps at FF. ``make check-floorplan`` on it: 0 misses;
the scripts of ``make check-m6``, ``check-vt`` and ``check-stage2``, run
directly (the targets would have placed the slice again at another thread
count): no M6 shape outside the abstract's bands or on a top-owned track,
SLVT 19.3% of 170,407 cells, stage 2 +61.0 ps (fails, as run 26).
Of the sign-off command, ``--only slack,equiv,rtl`` with its own output
folder: equiv passes (6 of 6) and rtl passes (7 of 7); slack is open on
setup alone, -45.2 ps in func at SS (159 of 45,627 endpoints, TNS -2.06
ns, ``u_filter.lane_slot[1][4]`` into lane 1's ``sum_q_2[10]``), and
every hold item passes (35 of 36 items pass). It is
not the layout signed off above, and no top run has used its views; a
top run on them and both levels' sign-off runs are the next steps.
