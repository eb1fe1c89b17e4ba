dbf_slice run 15: the first layout of the synthesis that the rtl check passes
=============================================================================

Run 15 places the slice from the synthesis of ``6471783`` (unpacked arrays
read as memories, ``-keepdc``, no FSM recoding), with which the sign-off
rtl check passes on the synthesised netlist, on the flow of ``d20eae6``
(run 14's flow) at seven threads. It stopped after global route, since its
timing there was not near enough to route in detail.

Figures
-------

=========================  ==================  ==================
figure                     run 14 (old synth)  run 15
=========================  ==================  ==================
cells after synthesis      139,689             142,358
cell area after synthesis  18,749.4 um2        19,162.0 um2
slack without wires (SS)   +39.7 ps            +18.3 ps
placement setup            -47.0 ps            -120.2 ps
placement TNS              -1,276.7 ps         -4,121.3 ps
utilization after place    56.8%               57.1%
tree setup / hold          -148.3 / +8.5 ps    -110.3 / +6.9 ps
global route setup / hold  -96.8 / -6.8 ps     -155.1 / +3.2 ps
global route overflow      0                   0
=========================  ==================  ==================

The slack without wires is from OpenSTA on each ``1_synth.v`` with the
flow's SDC and no parasitics. Placement repair took the worst slack from
-332.4 ps to -118.1 ps (run 14: -234.2 to -43.9). The worst placed paths
run from the filter's sample decisions (``u_filter.sample_decision[3]``)
through the long-filter allow reduction into the lanes' allow registers,
as in run 14 (there from ``u_thresh.t1``). The worst paths at global route
are the pipe's ``line_ready`` into the enables of ``u_out``'s line head and
skid clock gates (-155.1 and -134.9 ps), then the transpose array into the
lanes' sums (-96.7 ps). Global route uses 47.8% of M2 and 59.5% of M3.

The placed layout is ``runs/dbf_slice_place_15.png``.

Tree trial: the stock tree builder
----------------------------------

Beside run 15's tree stage, a copy of it built the tree with the stock
builder over the whole clock (``-balance_levels``, sink clustering), with
the ten SRAMs' clock pins taken off before and hung after on the nearest
leaf net. It was not adopted:

=========================  ====================  ==================
after the tree stage       flow (groups)         stock builder
=========================  ====================  ==================
setup, TNS                 -110.3 ps, -22.1 ns   -110.3 ps, -30.0 ns
hold at FF                 +6.9 ps               +9.5 ps
latency at SS              422.6 to 534.6 ps     304.1 to 473.6 ps
=========================  ====================  ==================

It clocks the slice about 120 ps earlier, which would shorten the top's
tree by as much, but the trial's script chose the nearest leaf net of any
kind, so that several SRAM clock pins landed on gated leaf nets; a
version for use must take ungated leaves only. Its figures are therefore
an estimate of the latency, not a candidate layout.

What follows
------------

The line gates' enables are taken out of the clock gates in the RTL at
``7306168`` (run 16), since they are the worst paths at the tree and
global route of both runs and of flat timing. The allow-register paths
remain; run 15 shows that the synthesis that the rtl check needs costs
21 ps of worst slack without wires (there the worst paths run from the
allow registers into the lanes' deltas) and 73 ps after placement.

Run 16: the line entries without clock gates
---------------------------------------------

Run 16 places the RTL of ``7306168``, in which ``u_out``'s line head and
skid entries load by enable, with run 15's flow and synthesis at six
threads, through global route.

=========================  ==================  ==================
figure                     run 15              run 16
=========================  ==================  ==================
placement setup            -120.2 ps           -153.9 ps
placement TNS              -4,121.3 ps         -5,474.4 ps
worst ``u_out`` endpoint   -17.4 ps            -4.8 ps
tree setup / hold          -110.3 / +6.9 ps    -150.8 / +3.4 ps
global route setup / hold  -155.1 / +3.2 ps    -127.3 / +1.3 ps
global route overflow      0                   0
=========================  ==================  ==================

The ``line_ready`` paths are gone from the worst paths at every stage.
Every worst path of run 16 now runs from the threshold registers
(``u_thresh.t0``) or the sample decisions into the lanes' long-filter
allow registers. That path reads -47.0, -120.2 and -153.9 ps after
placement in runs 14, 15 and 16, although only run 15's synthesis, not
run 16's RTL change, touches its logic, so placement moves it by tens of
picoseconds; it needs a change of its own: a
register stage or a copy of the decision beside the lanes. The placed
layout is ``runs/dbf_slice_place_16.png``.
