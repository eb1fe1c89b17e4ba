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
