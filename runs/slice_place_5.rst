dbf_slice placement run 5
=========================

Run 5 took the RTL of ``9f721eb``: the slice's reset register at its port,
the bank write merge decoded a cycle ahead into one-hot registers for each
bank, the band grants and the sequencer interlock a cycle ahead, and two
rounds on the filter and thresholds (qualifiers a stage early, compares as
the sign of one sum, the long filter split by length, replicated decision
registers). Synthesis now maps logic for 590 ps, 100 ps below its former
target, since placement run 4 had lost 131 ps against the netlist without
wires. The place stage repairs setup on half of the failing endpoints in up
to eight passes (a fifth in four before). The floorplan is run 4's. Six
threads, 113 minutes, of which 45 in the setup repair.

==========================  ================  ================
figure                      run 4             run 5
==========================  ================  ================
cells after synthesis       131,501           139,050
slice without wires (STA)   -54.0 ps          -5.9 ps
failing before repair       4,003             1,651
WNS before repair           -321.7 ps         -264.2 ps
WNS, mode func              -185.4 ps         -139.3 ps
TNS, mode func              -99,988 ps        -7,647 ps
failing endpoints           2,339             448
hold (placement, ideal)     13.3 ps           13.4 ps
cells after placement       151,171           151,338
utilization after placing   58.5%             57.2%
SLVT share                  11.6%             12.0%
scan chains                 4 of 4,994/4,995  4 of 5,266
==========================  ================  ================

Every unit but the filter now ends within 26 ps: the bank write and read,
the reset and the band and sequencer paths that led run 4 are gone::

    u_filter   417 failing endpoints, worst -139.3 ps, TNS -7364.3 ps
    u_xpose     14 failing endpoints, worst  -26.4 ps
    u_tile       5 failing endpoints, worst  -18.3 ps
    u_seq        5 failing endpoints, worst  -15.0 ps

The worst path runs from ``u_filter.flat_long_p_far[34]`` through the long
flatness sum (about 500 ps of carry-save and carry chain), the compare and
the decision's AND terms (about 250 ps), and then 100 ps of buffers, since
all six copies of ``seg_strong_p`` take their input from one net. The
copies cut the fanout behind the registers but not in front of them. The
long-filter decision copies follow at -130.5 ps. Stage 2 of the loop
(gradients) ends at -24 ps, so the flatness sum cannot simply move there,
and the thresholds that the late change extends stay clear of the failing
list.

The trial goal of -42 ps is missed by 97 ps, all in the filter's decision
stage. ``runs/dbf_slice_place_5.png`` is this run's density picture.

Not checked
-----------

No clock tree or routing on this placement: its floorplan is run 4's, whose
global route did not converge (``runs/slice_route_1.rst``), and run 6 places
the same RTL on the corrected floorplan.
