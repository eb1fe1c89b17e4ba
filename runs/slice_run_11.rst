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

Nothing after placement has been run on this netlist.
