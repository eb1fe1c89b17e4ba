dbf_top run 19: the top on slice run 26 with its swap ECO
==========================================================

Run 19 is the top flow of ``af8d03f`` at eight threads, from synthesis to
GDS (``make LEVEL=dbf_top THREADS=8 synth floorplan pdn place report cts
route``, then ``make LEVEL=dbf_top THREADS=8 dbf_top_ECO= finish``, as top
run 18 did; 2026-12-26, 04:16 to 05:50). It was placed and routed on the
views of slice run 26 with the ECO of ``994118b`` (threshold-voltage swaps
only, 623 router markers; ``runs/slice_run_26.rst``). Slice run 27, the
same slice after the ECO stage of ``db9f79f`` had routed its markers down
to 325 (``runs/slice_run_27.rst``), was finished before the top's finish
stage, so the top's GDS holds slice run 27's layout. Its timing views were
written after the top's finish, and the top's sign-off run reads them. The
abstract is the same for both, since it is drawn from the slice's
floorplan. The top's scripts are those of run 18.

Figures
-------

=============================  ====================  ====================
figure                         run 18 (slice 26)     run 19 (slice 26e)
=============================  ====================  ====================
placement setup                +4.4 ps               -14.1 ps
tree setup / hold              -73.6 / -100.6 ps     -63.5 / -74.8 ps
global route setup / hold      -145.2 / -155.3 ps    -198.2 / -67.2 ps
(before its repair)
global route setup / hold      -165.8 / -168.3 ps    -117.6 / -54.2 ps
(after its repair)             (TNS -91.6 ns)        (TNS -58.9 ns)
route markers                  0 (7 passes)          0 (8 passes)
finish setup / hold (SS)       -134.3 / -124.7 ps    -184.2 / -61.6 ps
                               (TNS -37.6 ns)        (TNS -11.8 ns)
slice pin skew, balance        60.5 ps, +26.1 ps     34.6 ps, +14.4 ps
top register latency (SS)      1,095.5 to 1,269.1    1,040.6 to 1,122.4 ps
=============================  ====================  ====================

The global route's repair resized 3,247 cells (938 of them
threshold-voltage swaps) and added 112 buffers and 30 hold buffers.
Detailed routing passes left 8,989, 1,157, 531, 26, 4, 1, 1 and 0
markers.

The worst setup path at finish lies inside the top, in ``u_merge0``'s
chain: ``u_merge0.u_stage2.g_skid.spare_valid`` launches at 1,053.2 ps
and ``chain_word[55]`` captures at 934.4 ps, both at SS with the 5% late
and early derates, of which the clock reconvergence credit gives back 52.4
ps. The data path carries two HB4 hold cells (326 ps of 904 ps). The worst
hold path is the command channel's ``cmd_data[50]`` into
``u_cmd.spare_word[50]`` (-61.6 ps at SS).

Routing again spread the tree, less than in run 18 and the other way: the
west columns' slice pins are the late ones this time (u_slice0 and 4 at
601.4 and 601.8 ps, 2 and 6 at 568.7 and 567.1 ps). In run 18 the east
half of the top's registers was about 70 ps later than the west half, and
the routed H-tree net from the root to the east half
(``clk_h1_e_net``) had 2.5 times the resistance of its west twin over the
same length, so the router's layer choice for those few nets sets the
skew. The top routes clock nets on M2 to M7 and takes the tree's
non-default rules off before global routing.

.. image:: dbf_top_route_19.png
    :alt: dbf_top run 19 after detailed routing

Checks
------

The layout checks of ``make signoff`` on the finished database
(2026-12-26, 05:53 to 06:10):

- ``make check-floorplan``: 0 misses (channels 11.664 um, margins 6.0 um,
  34 chains with all 6,173 top scan flops, 30,832 top M6 shapes over the
  slices all on top-owned tracks);
- ``make check-tracks``: passes, no top M5 or M6 shape over a slice off
  the owned tracks;
- ``make check-vt``: SLVT 12.0% of 31,112 cells, limit 35%;
- ``make check-clock``: **fails**, 34.6 ps of skew at the slice clock pins
  against 10 ps; the top's registers lie 14.4 ps after the slices' on
  average (within 30 ps).

Trial: clock nets on M5 to M7
-----------------------------

To learn whether the layers that the router gives the tree's nets set the
skew, run 19's tree database was routed again by ``flow/top_route.tcl`` of
``af8d03f`` with one line added after the routing settings,
``set_routing_layers -signal M2-M7 -clock M5-M7`` (six threads, 05:41 to
07:02, beside the slice's ECO and sign-off runs). The script is not kept.

=============================  ====================  ====================
route stage, SS                run 19                trial
=============================  ====================  ====================
global route after repair      -117.6 / -54.2 ps     -72.5 / -54.9 ps
detailed route markers         0 (8 passes)          0 (8 passes)
extracted setup / hold         -184.2 / -47.4 ps     -138.3 / -89.6 ps
slice pin skew, balance        34.6 ps, +14.4 ps     30.4 ps, +4.6 ps
top register latency           1,040.6 to 1,122.4    1,012.5 to 1,104.5 ps
=============================  ====================  ====================

Run 19's clock figures are from its finished database and the trial's
from its routed one, each on its own extraction, and the trial's check
read the slice views of run 27. Skew and spread stay about where they
were, only the late side moves (the east columns are the late ones in the
trial), so the layers are not the cause, and the change does not go into
the flow. What both runs share is that routing leaves the tree's
symmetric branches unequal by 30 ps or more while the tree stage's
estimate has them within a few ps. A balance step after detailed routing,
on the extracted latencies (delay cells ahead of the early columns'
buffers and tap groups, then an incremental route of the nets that
changed), is the next step for the top; ``runs/dbf_top_clock_trials_17.rst``
records two earlier attempts at such a step.

Flat timing
-----------

``make flat-timing THREADS=4`` with ``FLAT_TOP_OUT``, ``FLAT_SLICE_OUT``
and ``FLAT_REPORTS`` set to the sign-off results of top run 19 and slice
run 27 in their build folder, from a checkout of ``dc813f8`` (2026-12-26,
07:18 to 08:40, beside both sign-off runs). Every session ended with its
report, in 18 to 23 minutes, and each fails:

=================  ==================  ==================  ============
session, check     top into slices     slices into top     all paths
=================  ==================  ==================  ============
func SS, setup     -69.0 ps            +38.1 ps            -184.2 ps
func SS, hold      +12.3 ps            -69.7 ps            -69.7 ps
func FF, hold      -27.0 ps            -10.1 ps            -27.0 ps
shift SS, hold     +18.2 ps            -1.0 ps             -51.7 ps
shift FF, hold     -25.8 ps            +18.2 ps            -25.8 ps
=================  ==================  ==================  ============

Shift at SS meets setup on every path (+742.6 ps). The worst setup path
into the slices runs from ``pipe6_blk_valid`` into the clock gate of
``u_slice6``'s block skid. The worst hold path out of them runs from
``u_slice2/u_out.out_addr[3]``, clocked at 928.3 ps with the early
derate, into ``u_merge0.g_tap[2].u_tap.out_word[163]``: slice 2 sits on
the branch that routing left earliest. On slice run 26 and top run 18 the
same target read -122.3 ps setup into the slices, and three of its four
sessions ran into the 30-minute time-out while writing their reports.

Whole sign-off run
------------------

``signoff run signoff/dbf_top.toml -j 8 --record``, from a checkout of
``dc813f8`` with the lock compared, on run 19's finished database with
slice run 27's views and GDS, 2026-12-26 06:02 to 09:10 (3 h 8 min,
beside the slice's sign-off run, flat timing and the clock trial).
**SIGNOFF FAIL**: 22 checks pass (lock, design, size, structure, equiv 6
of 6, rtl 6 of 6, bench 9 of 9, coverage, gatesim 12 of 12, grid,
mutants, lvs 7 of 7, macros, crossings, placement, parasitics, corners,
exceptions, constrained, sdc, power and routing 6 of 6). Open on their
pending rows:

- slack: setup -184.2 ps in func at SS (437 of 14,639 endpoints, TNS
  -11.83 ns) in ``u_merge0``'s chain; hold -61.6 ps at SS (530 endpoints,
  ``cmd_data[50]`` into ``u_cmd.spare_word[50]``), -48.1 ps at TT and
  -47.6 ps at FF (1,228 endpoints, ``fbw1_ready`` into
  ``u_fbw1.fbw_data[63]``), in both modes (run 18: -134.3 ps setup, -142.7
  ps hold at FF);
- clocks: clock slew 98.8 ps at TT at ``u_merge0.g_tap[3].u_tap.in_ready``
  and 10 more of 6,173 clock pins against 60 ps; the port register items
  pass (run 18: 193.5 ps at 19 pins, and port skew 109.5 ps);
- electrical: 324 pins over 0.32 ns at SS (142 at TT, 179 at FF), worst
  ``_12245_/Y`` at 0.473 ns;
- drc: M4.AUX.3 6, M4.S.2 4 and M5.S.2 4 in 1,106 sampled windows, all
  inside the slices' outlines (u_slice1, 2, 3, 5 and 7) at the slice's own
  marker cluster west of its select region;
- levels: the check finds no slice run that judged this GDS; the slice's
  whole run, which says OPEN, was rewriting its folder while this run
  started;
- goals: 3,095 x 2 = 6,190 against 4,800.

It **fails** ir, and its ir and power figures do not stand. Each slice
counts with the power of its own sign-off run, which was rewriting its
results when this run's power check ran, so the check took the slices
with no power (its note says so, and ``runs/signoff.csv`` has 14.8 mW for
the top from this run) and ir read 1.63% on VDD and 1.85% on VSS, under
a pending row that then covered no failure. ``signoff run
signoff/dbf_top.toml --only ir,power -j 2`` with its own output folder,
after the slice's run had ended, counts each slice at 145.1 mW (1,176 mW
in all) and reads 13.42% (94.0 mV at ``u_slice0``) on VDD and 13.07% on
VSS, open on the row as in run 18. A top run must therefore start after
the slice's run has ended. The run wrote its 16 figures to
``runs/signoff.csv``.
