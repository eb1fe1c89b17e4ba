dbf_slice run 14: three flow changes judged, and the route of run 13's layout
==============================================================================

The machine was replaced again, so run 14 rebuilds the slice from the
frozen RTL with an empty build folder. It tried three changes, each aimed
at a finding of run 13, and kept none of them. Beside them, a reference
checkout of ``9f794c0`` (run 13's flow) ran at seven threads. Its
placement, tree and global route gave exactly run 13's figures, so the
flow repeats across thread counts, and its global route is the one that
run 14 routes in detail.

Changes tried
-------------

==========================================  ================================  ================================
change and aim                              without (run 13's flow)           with
==========================================  ================================  ================================
placer's routability mode, to spread the    placement -47.0 ps,               placement -69.4 ps,
congested east half west                    TNS -1,276.7 ps                   TNS -4,608.4 ps
at most 40 registers a clock-gate copy      tree -148.3 ps, TNS -19.3 ns,     tree -166.9 ps, TNS -42.0 ns,
(160 before), so that gate enables lose     hold +8.5 ps, 151 gates           hold -2.2 ps, 444 gates
less to the gated branch
less M2 and M3 room in the east half         global route: no overflow after   overflow still left after 20
(adjustment 0.35 and 0.30 there), so that   8 extra iterations, 17 minutes    extra iterations, 26 minutes,
guides leave the dense band                                                   stopped
==========================================  ================================  ================================

The routability mode found little to inflate. Its estimate put the worst
0.5% of tiles at 1.09 times capacity, and each round inflated 0.1% of the
cell area while raising the target density to 0.65, so the placement moved
without relief and lost 22 ps (``u_band.ch_buf`` became the worst
endpoint).

With 40 registers a copy, the line skid's gate in ``u_out`` was clocked
119 ps ahead of the register mean instead of 143 ps, but each enable now
drives up to 20 gate copies spread over the slice, and the enable paths
got longer by more than the branch gave back::

    line_ready to u_out.u_line_skid_gate.u_icg_copy195/ENA   -166.9 ps
    gate clock 385.6 ps, register mean 504.7 ps

The east-half adjustment shows that the band cannot give up a third of
its M2 and M3 to the upper layers. The global route of run 13's flow puts
47% of M2 and 61% of M3 in use against 31% of M4 and 12% of M6, so the
demand there is pin access on the lower layers rather than through wires,
and only a lower cell density in the east half can relieve it.

Figures of the routed layout
----------------------------

=======================  ==============  ==============
figure                   run 13          run 14
=======================  ==============  ==============
placement setup          -47.0 ps        -47.0 ps
placement TNS            -1,276.7 ps     -1,276.7 ps
tree setup               -148.3 ps       -148.3 ps
tree hold                +8.5 ps         +8.5 ps
global route setup       -96.8 ps        -96.8 ps
global route TNS         -24.9 ns        -24.9 ns
global route hold        -6.8 ps         -6.8 ps
overflow                 0               0
=======================  ==============  ==============

=========================  ==============  ==============
after the route            run 11          run 14
=========================  ==============  ==============
route markers, 10 passes   410             1,132
finish setup (SS)          -105.4 ps       -131.6 ps
finish TNS                 -43.9 ns        -69.5 ns
finish hold (FF)           -2.7 ps         -27.9 ps
=========================  ==============  ==============

Run 11's finish figures are from its sign-off run, run 14's from the
finish stage's own extraction. The detailed route took 1 h 29 min on ten
threads (peak 27.9 GB), against 2 h 46 min on eleven in run 11, which had
other sessions beside it. It left 1,132 markers (457 end-of-line
keep-outs, 265 metal spacings, 231 shorts, 113 end-of-line spacings, 56
cut spacings). The likely cause is the M5 straps at 2.7 um, twice as many
as run 11's, which take M5 tracks from the signals in the half of the slice
that was already congested. No run has yet separated this from other
causes. The worst setup paths now
run from ``u_xpose.wr_other`` and ``wr_rows`` into the write data of banks
0 and 1 (-131.6 ps), and the worst hold paths from ``u_in.fill_data`` into
``u_tile.in_data`` (-27.9 ps at FF).

.. image:: dbf_slice_route_14.png
    :alt: dbf_slice run 14 after detailed routing

ECO
---

The ECO stage of ``9f794c0``, which routes every net globally again before
its repair, stopped as in run 11, in ``repair_design``::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'load_slew2756/Y' and net 'net2756' at grid (27075, 12255): found route
    to 1 pins, expected 18

So routing the guides again is not the fix. The slice was finished from
the routed database without the ECO, and its sign-off run reads that
layout. A copy of the ECO stage that takes placement estimates for the
nets it changes (``est::set_parasitics_src placement`` in place of
``detailed_routing``) was started beside the sign-off run on the same
routed database. It passed ``repair_design``, and its repairs took the
estimated setup from -131.6 ps to -92.6 ps (TNS from -69.5 ns to -14.6 ns,
146 buffers, 4,244 cells resized, 3,601 of them to a faster Vt) and met
hold with a 5 ps margin (497 hold buffers). It was stopped while routing
11,235 nets again, when the two sign-off runs beside it had filled the
memory and 11.6 GB of swap, so there are no routed figures after it. The
ECO stage takes these estimates from ``a8f0fc6`` on.

Scan enable
-----------

The scan enable reaches its 21,000 loads through a chain of about 50
BUFx16f that ``repair_design`` builds along the net's Steiner tree, so its
last loads see it about 2.9 ns after the port (the flow gives it four
cycles, and it meets them by 23 ps after global route). That chain is the
cause of the slew misses at the scan enable pins in run 11's sign-off run
(``dbf_slice:electrical``). With a fanout limit of 24 in the flow's SDC,
``repair_design`` made it far worse (-2,673 ps against -234 ps on the same
globally placed database). A placement that keeps the scan enable and test
mode nets untouched through global placement and then buffers them with
gain-based buffering (``repair_design -buffer_gain 4``) was tried beside
the route, at three threads. Its global placement inserted 827 fewer
buffers than the flow's (2,623 against 3,450), but ``repair_design``, which
warns that ``-buffer_gain`` is deprecated, had not ended after 45 minutes
and was stopped, so the chain is still there. A tree for the scan enable
built the way the clock's is built remains to be tried.

Second whole sign-off run
-------------------------

With ``dbf_slice:routing`` and ``dbf_slice:clocks`` added to
``signoff/pending``, the whole sign-off run was made again on the same
layout (2026-12-23, six jobs, about 1 h 15 min). It ended with SIGNOFF
OPEN: 20 checks passed; size, rtl, routing, ir, drc, lvs, slack, clocks and
electrical open, each under its pending row; frozen, antenna, rebuilt,
levels and faults not applicable. Its figures equal the first run's.
