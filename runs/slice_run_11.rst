dbf_slice run 11: placement with a last gate per allow register
================================================================

Run 11 places the RTL of ``fef5986``: run 10's RTL plus the readiness fix of
``slice_cfg``, the fill behind the drain and a copy of the long qualifier
and its last gate for each long-filter allow register. Six threads.

::

    setup WNS -62.0 ps, TNS -1194.9 ps
      u_filter        126 failing endpoints, worst   -62.0 ps
      u_xpose          16 failing endpoints, worst    -8.7 ps
    core 218.9 x 251.1 um, cells 21831 um2, SRAMs 9357 um2, utilization 56.8%
    cells 149610: LVT 29.1%, RVT 57.9%, SLVT 13.1%

======================  ===========  ===========
figure                  run 10       run 11
======================  ===========  ===========
worst slack             -60.6 ps     -62.0 ps
total negative slack    -1794.1 ps   -1194.9 ps
failing endpoints       286          149
======================  ===========  ===========

The worst slack did not move, so the trial goal (-42 ps) is still missed by
20 ps. The RTL change took the gates off the path, but the distance stayed.
The compares now end at 605 ps, and the combine at 718 ps, where an
AO221x2 drives 16.3 fF and a BUFx12f carries the decision 42 ps of wire
further to six allow registers of lane 1 (846.5 ps against 784.5 ps). The
decision is computed once, between the lanes, and lane 1's registers sit
far from it. Shortening the gates further will not help. The decision must
be computed in each lane, from copies of its inputs, so that it never
crosses to the other lane. That costs a copy of the long flatness trees, and
it has not been made yet.

The tree and global route of this placement follow.

Tree
----

With setup repair keeping every buffer (``e81571b``), the tree stage ends at
-63.7 ps (TNS -12.1 ns), against -198.6 ps in run 10. Before repair the
worst path was a clock-gate enable of ``u_band`` (-96.6 ps); after it, the
long-filter allow registers again. Hold repair at FF started from 9,225
endpoints at -49.9 ps and ended at -2.1 ps on an address pin of
``u_dec.u_ucode`` ("unable to repair all hold checks within margin"), with
91 cells reported inserted and 2.7% more area, about as much area as run
10's 8,685 cells, so the two counts are not comparable as printed.

======================  ===========  ===========
after the tree          run 10       run 11
======================  ===========  ===========
setup                   -198.6 ps    -63.7 ps
setup TNS               -53.0 ns     -12.1 ns
hold                    +4.4 ps      -2.1 ps
======================  ===========  ===========

Global route
------------

Global routing with the adjustments of run 10 (M2 at 85% of its tracks)
finished without overflow. Before repair the worst path was again
``scan_en`` into a scan-enable pin (-329.0 ps); after repair setup reads
-93.8 ps (TNS -14.2 ns), led by the long-filter allow registers of both
lanes, and hold +3.4 ps. The same tree routed with M2 at 55% and M3 at 70%
in a separate global route also had no overflow, and the stage took those
settings (``d605203``).

Global route with M2 at 55% and M3 at 70%
------------------------------------------

The global-route stage with those settings (``bd4324d``, same tree) had no
overflow after extra iterations, but timing was far worse, and the
settings were reverted (``bccbaca``)::

    worst slack max -360.5    (before repair; -329.0 with M2 at 85%)
    worst slack min -145.8    (before repair, 1,467 endpoints; -15.1)
    worst slack max -612.9    (after repair and the incremental reroute)
    worst slack min -179.8

Hold repair took 50 minutes. After it the incremental reroute of the
repaired nets detoured: a read net of ``u_tile.u_bank4`` took 735 ps in
one OA222x2 stage into ``u_xpose.array_line[229]``. The detailed route
that the stage chain started on this result was stopped at once. The
database of the earlier global route (M2 at 85%, -93.8 and +3.4 ps) is
the one routed in detail, since its stage inputs are identical to those
of the reverted script (same stamp).

======================  ==============  ==============
global route, run 11    M2 85%, M3 90%  M2 55%, M3 70%
======================  ==============  ==============
setup after repair      -93.8 ps        -612.9 ps
setup TNS               -14.2 ns        -267.7 ns
hold after repair       +3.4 ps         -179.8 ps
overflow                0               0
wire length             1.94 m          2.03 m
======================  ==============  ==============

Detailed route
--------------

The detailed route started from the global route with M2 at 85% (stamp
``11a25f1b``), at twelve threads (``ROUTE_THREADS``, ``ae8babb``), with
nothing else large on the machine. Pin access took 24 minutes, and the
passes went as follows::

    pass      0      1      2     3     4     5     6    7    8    9   10   11   12   13   14   15
    left 103171  38432  34755  6387  2971  1834  1231  945  811  630  410  327  222  215  179  175
    min      34     33     28    14     7     4     3    3    4    5    6    8    9   12   17   16

The first pass left about as many violations as run 10's at eight
threads (100,767), again mostly end-of-line keep-out and shorts on M2 and
M3, but the third pass cleared most of them. Peak memory was 27.2 GB.
From pass 10 on each pass took longer and removed less, and pass 15 left
175. After pass 13 the 215 left were 62 on M2, 82 on M3, 37 on M4, 14 on
M5 and a few on the vias and M6, of every kind (keep-out, shorts,
spacing, end of line), and three M1 spacing markers.

The markers are in one place. Of the 410 in the report after pass 10,
400 lie in a 40 x 20 um window at x 140 to 180 um, y 160 to 180 um,
which holds 2,657 cells of ``u_xpose`` (106 scan flops and the transpose
array's select logic, mostly OA22x2, OAI22x1 and OA222x2). Their area
fills only 45% of the window, so it is the pin density of the select
cells, not their area, that the router cannot resolve. The next
placement needs padding or a density cap on those cells.

The route was stopped after pass 15 (3 h 37 min), since a route that
does not end within the session leaves no database. The route stage now
stops after ten passes and saves its database, and the ECO stage's router
works on the rest (``095dc47``).

Bounded route, finish and sign-off
----------------------------------

The same global route (stamp ``11a25f1b``) was routed again with the
bounded route stage at eleven threads (``ROUTE_THREADS=11``), with the top's
route beside it at four. The stage took 2 h 46 min, of which 2 h 33 min
in the router (peak 27.4 GB), and its passes left exactly the counts of the
unbounded run up to pass 10: 103,171, 38,432, 34,755, ..., 811, 630 and 410.
Of the 410 markers, 399 lie in the same 40 x 20 um window of ``u_xpose``
select logic (x 140 to 180 um, y 160 to 180 um): 181 end-of-line keep-out,
102 shorts, 45 metal spacing, 43 end-of-line spacing, 32 cut spacing and 7
cut shorts, on M3 (143), M2 (136), M4 (63) and the vias and upper layers.

The M6 check on ``6_route.odb`` found no slice M6 shape on a top-owned
track (review finding R10).

The ECO stage (``flow/eco.tcl``) stopped in its first repair: after
extraction (setup -105.4 ps, TNS -44.3 ns, hold -2.7 ps, the same as the
finish stage's below), ``repair_design`` failed with ``RSZ-0074``, because
the saved global route of ``net3565`` (driven by ``load_slew3565``, a buffer
of the global-route repair) reaches 1 of its 21 pins. The ECO therefore did
not run, and the slice was finished from ``6_route.odb`` with the ECO stage
left out (``make LEVEL=dbf_slice dbf_slice_ECO= views``, ``07670a3``). A
fix is to route the saved guides again (``global_route`` on the routed
database, or guides of the changed nets only) before the repair; it has
not been written.

Finish, on extracted parasitics (``reports/final_*`` of the finish stage)::

    setup at SS  -105.4 ps, TNS -43.9 ns   (global route: -93.8 ps, -14.2 ns)
    hold at FF     -2.7 ps, TNS  -2.7 ps   (u_tile.bank_addr[32] into u_bank1)
    cell area 23,499 um2 without filler and taps
    insertion 388 to 505 ps at SS

The worst setup paths are the long-filter allow registers of both lanes
(``u_filter.dp_long_bits[13]`` to ``seg_long_allowed_p[1]``, -105.4 ps), then
bank 3's read data into ``u_xpose.array_line`` (-96.9 ps) and
``u_tile.pend_valid[1]`` into ``u_tile.pend_data`` (-95.9 ps). Extraction
made TNS three times worse than at global route: more paths fail, mostly
in ``u_tile`` and ``u_xpose``, whose wires run across the SRAM channel.

.. image:: dbf_slice_route_11.png
    :alt: dbf_slice run 11 after detailed routing and finish

The picture (``runs/dbf_slice_route_11.png``, scaled down from the finish
stage's) shows the banks on the west and east edges and banks 4 and 5 in
the middle, with M4 and M5 wiring densest between the middle banks and the
east column.

Sign-off
--------

The sign-off command ran whole on the finished slice at ``07670a3``
(``signoff run signoff/dbf_slice.toml``, started 03:55). Its checks:

==============  =======  ==================================================
check           result   figure or cause
==============  =======  ==================================================
design          pass
bench           pass     15 of 15
coverage        pass
mutants         pass     survivors as in doc/verification.rst
size            open     127,320 logic cells against 78,000 (pending row)
structure       fail     15 unread input bits (``cfg_data[62:55]``,
                         ``side_data[6:0]``), unused by the interface; listed
                         at ``91f4915``, and the rerun passes
equiv           pass     final against synthesised netlist
placement       pass
gatesim         fail     12 of 24: every run on the final netlist stopped at
                         the benches' ``scan_out`` check, which holds only in
                         the RTL; removed at ``91f4915``, and the rerun
                         passes 24 of 24
rtl             fail     4,412 of 21,691 registers and 794 of 1,309 SRAM
                         inputs differ from the RTL; not analysed
power, ir       error    the workload stopped at the same ``scan_out``
                         check; the rerun at ``91f4915`` gives 140.6 mW and
                         a drop of 2.21% on VDD against 1%
crossings       pass
lvs             fail     30 shorts in the ``u_xpose`` corner
drc             fail     5 markers (M4.S.2, M5.S.2, V4.S.1-2-3) in the
                         sampled windows, in the same corner
electrical      fail     253 pins over the slew limit at SS, the scan enable
                         of ``u_xpose.last_data`` (0.432 ns)
parasitics      pass
slack           fail     setup -105.4 ps in func at SS, hold -2.7 ps at FF
corners         pass
exceptions,     pass
constrained,
clocks, sdc,
grid, macros
==============  =======  ==================================================

The flow's finish figures and the sign-off's slack agree to the tenth of a
picosecond. The checks not listed had not reported when this record was
written.
