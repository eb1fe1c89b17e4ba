dbf_slice run 18: the long decision and the gradients mapped apart
==================================================================

Run 18 is the slice flow from synthesis, at eight threads, on the RTL of
``e1de9b4`` (unchanged since run 17). It answers run 17's finding
(``runs/slice_run_17.rst``): the nine long-filter allow registers lost
their time in about 200 um of wire between the large-block term registers,
which sit by the transpose array's line registers at the south-east, and
the lanes at the west.

What changed
------------

Reading run 17's netlist with OpenSTA and no wires showed that both halves
of that path had been built slower than they could be. ABC maps each unit
to the delay of its own worst path and recovers area on every shorter one;
inside ``slice_filter`` the lanes set that delay, so paths that are short
without wires but cross the slice once placed came out as ripple adders:

===========================================  ==========  ==========
path, no wires, SS                           run 17      run 18
===========================================  ==========  ==========
array line into the large-block terms        742.7 ps    530.0 ps
large-block terms into the allow registers   728.3 ps    569.7 ps
cells after synthesis                        143,281     145,507
===========================================  ==========  ==========

- ``2c678d5``: the four ``slice_filter_gradient`` instances are kept as
  modules through mapping and mapped on their own at a 350 ps target.
- ``0b6327a``: the input cone of ``long_core`` (up to the registers) is
  mapped on its own at the same target; synthesis stops if the wire is
  missing.
- ``4b04c10``: a second ``repair_timing`` over every failing endpoint in
  the place stage (below).

A trial that mapped all of ``slice_filter`` with one area-flow round
(``&nf -F 1``) made the lanes slower (worst without wires +13.5 ps against
+32.9 ps) and larger, and was dropped; mapping every decision cone of the
segment apart (``lane_decision``, ``lane_allowed``) changed nothing that
mattered (+81.2 against +83.3 ps at the chroma long registers), since those
paths lose their time in wire, not in gates.

Figures
-------

===============================  =========================  ====================
figure                           run 18, first repair only  run 18 (``4b04c10``)
===============================  =========================  ====================
setup after global placement     -574.7 ps, 2,051 end       the same
placed setup WNS                 -51.1 ps                   -46.0 ps
placed setup TNS                 -9.88 ns                   -0.66 ns
failing endpoints (placed)       639                        113
cells, utilization               152,465, 56.7%             152,499, 56.7%
===============================  =========================  ====================

The first placement of run 18 (flow of ``0b6327a``) read -51.1 ps. Its
global placement left ``u_out``'s scan enable pins at -574.7 ps (run 17:
-262.9 ps, at the allow registers), and the repair, which takes half of the
failing endpoints, spent its passes there and stopped at -49.4 ps with 546
endpoints failing. A second repair over every failing endpoint, tried on
that database, reached -45.0 ps with 29; ``4b04c10`` puts it in the place
stage, and the place stage run again with it gives the right-hand column
(the global placement is the same to the last digit).

The allow registers no longer fail. What remains below the placement bound
of -42 ps (placed setup at SS no worse than about 5% of the period) is five of lane 1's copies of the VVC chroma long decision
(``u_filter.lane[1].u_lane.seg_chroma_long_p[5]`` at -46.0 ps, then -46.0,
-45.0, -42.9, -42.6); the next endpoint is at -40.5 ps and the rest of the
slice above -18.2 ps. That decision is formed at the south-east by the
sample decisions and reaches lane 1 at the north-west through the gate
and buffers that also drive lane 0's copies, about 250 um of wire.
``005e9f0`` (RTL after freeze) gives it one qualifier copy and one last
gate per lane, as the strong decision already has; slice run 19 places it.

The clock tree of run 17, read for the record
---------------------------------------------

Run 17's global-route database shows why its allow paths got about 70 ps
worse at the tree: the term register ``u_filter.flat_long_q_base[0][5]``
(south-east) is clocked at 603 ps and the allow register of lane 1 at
500 ps. The term register's branch of the register tree runs through
levels 3 to 7 all at x 92 um (y 95 to 112 um), on the west edge of banks 4
and 5, and then through a long-wire buffer at (152, 47) um to its leaf
buffer at (213, 10) um. The builder is obstruction-aware by default and
the banks stand where the south-east quadrant's branch points would be, so
they were most likely moved to the banks' edge. Run 18's tree was built
twice from its placed database, as the flow of ``2edfa9b`` has it and with
``-no_obstruction_aware`` (a trial in its own build), each followed by the
global-route stage:

===============================  =====================  ======================
figure                           obstruction-aware      not obstruction-aware
===============================  =====================  ======================
register tree latency, skew      416.9 to 562.0 ps,     418.7 to 530.6 ps,
                                 145.1 ps               111.9 ps
tree setup WNS, TNS              -78.5 ps, -17.2 ns     -66.6 ps, -13.9 ns
tree hold                        +4.7 ps                +4.3 ps
global route setup WNS, TNS      -97.4 ps, -20.8 ns     -62.9 ps, -12.7 ns
global route hold, overflow      +5.0 ps, 0             +5.1 ps, 0
===============================  =====================  ======================

Both are far better than run 17 (-190.6 ps at the tree, -169.4 ps at global
route). ``f2f71f5`` builds the tree without obstruction awareness; the
trial's tree is legal after the stage's detailed placement
(``check_placement`` on its ``5_cts.odb``). The worst global-route paths
of the trial are the array line and the pair select into lane 1's tap sums
(``u_xpose.array_line[402]`` into ``lane[1].u_lane.sum_p_2[11]``,
-62.9 ps); at the tree, lane 1's chroma long copies again (-66.6 ps, the
threshold register clocked 57 ps after them). Run 18 stops at global
route: its timing there is not near enough to route in detail.
