dbf_slice run 12: placement with the long-filter decision in each lane
======================================================================

Run 12 places the RTL of ``7d16c7d``, where each lane takes the long-filter
decision from its own registered copy of the terms, with the flow of the
same commit, six threads.

::

    setup WNS -63.6 ps, TNS -4592.7 ps
      u_band           79 failing endpoints, worst   -29.6 ps
      u_filter        296 failing endpoints, worst   -63.6 ps
      u_xpose          96 failing endpoints, worst   -26.8 ps
    core 219.5 x 251.9 um, cells 22073 um2, SRAMs 9357 um2, utilization 56.8%
    cells 151239: LVT 29.6%, RVT 58.4%, SLVT 12.0%

======================  ===========  ===========  ===========
figure                  run 10       run 11       run 12
======================  ===========  ===========  ===========
worst slack             -60.6 ps     -62.0 ps     -63.6 ps
total negative slack    -1794.1 ps   -1194.9 ps   -4592.7 ps
======================  ===========  ===========  ===========

The per-lane decision did not help. The worst path is still lane 1's
``seg_long_allowed_p[0]``: the compares end at 623 ps, an OR5x2 drives
11.2 fF (71 ps), a BUFx12f drives 31.9 fF over five loads, and the last
gate's input arrives with a 73 ps slew after about 40 ps of wire. The
allow registers of one lane lie far apart, so the combine's fan-out, not
the crossing between lanes, sets the path. Both RTL changes of this session
on this path (``fef5986`` and ``7d16c7d``) moved the figure by less than
3 ps, and the second cost 280 flops and raised the TNS, so the next step is
to bound the lane's allow registers and their decision logic in place
(a region or a cluster), or to take the decision a cycle earlier, which
changes the schedule. Neither has been tried. No later stage was run on
this placement.
