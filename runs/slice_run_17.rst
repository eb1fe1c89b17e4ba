dbf_slice run 17: the flatness bias registered in slice_thresh
================================================================

Slice run 16's placement report (``timing_func_ss.rpt`` of its place
stage, ``runs/slice_run_15.rst``) had nine endpoints below -44 ps, all the
long-filter allow registers (worst -153.9 ps), each path starting at
``u_thresh.t0[3]`` and spending 390 ps in the adder of
1 - ((3 * t0) >> 4) ahead of the flatness tree's last level. ``e1de9b4``
(RTL change after freeze, with that report as its reason) registers that
bias in ``slice_thresh`` from ``next_t0``, in the cycle of ``t0``, so the
value seen at edge 3 is unchanged. Slice bench 15 of 15 and coverage, and
top bench 8 of 8, pass on it (``signoff run --only design,bench,coverage``);
its mutants, equivalence and rtl checks have not been run.

Run 17 is the slice flow of ``e1de9b4`` from synthesis, at eight threads
(run 16 ran at six).

Figures
-------

=============================  ====================  ====================
figure                         run 16 (7306168)      run 17 (e1de9b4)
=============================  ====================  ====================
setup before placement repair  -379.8 ps, 2,301 end  -262.9 ps, 1,001 end
placed setup WNS               -153.9 ps             -119.5 ps
placed setup TNS               -5.47 ns              -1.88 ns
failing endpoints (placed)     421                   188
cells, utilization             154,824, 57.1%        154,061, 56.9%
=============================  ====================  ====================

The placed worst paths are still the nine allow registers (-106.7 to
-119.5 ps); the next endpoint is at -26.4 ps (``u_filter.lane[1]``'s tap
sums), so the rest of the slice is within the placement bound of -42 ps (placed
setup at SS no worse than about 5% of the period) and these nine are not.

Where the allow path loses
--------------------------

Read on run 17's placed database (``4_place.odb``, placement parasitics):

- The path starts at ``u_filter.flat_long_q_end[3][5]`` at (173.9, 3.5) um,
  runs the flatness tree and its adder to about 720 ps, and then crosses
  to the allow registers at x 53 um (y 98 to 148 um) through 190 ps of
  buffers and wire (``place25266``, ``rebuffer48024``, ``rebuffer48023``).
- The large-block terms (``flat_long_*``, ``dp_long_*``, ``dq_long_*``, 252
  registers) sit at the south edge by the transpose array, x 170 to 216 um,
  beside their fan-in: the worst of their input paths has +77.6 ps
  (``u_xpose.array_line[25]`` into ``flat_long_q_end[3][5]``), their outputs
  -104 to -119 ps.
- The allow registers' own output paths have no slack to give (the worst,
  into ``lane[0]``'s ``delta_q_4``, reads -6.0 ps), so the last AND of the
  decision cannot move behind them.

So the loss is distance between the large-block term registers and the
lanes, about 200 um, which the timing-driven placer does not shorten. A
trial with ``-timing_driven_net_weight_max 5`` (run 17a, uncommitted)
gave the same global placement to the last digit (-262.907 ps before
repair) and was stopped. Not yet tried: placing the term registers and
the decision between their fan-in and the lanes (a region or a moved
start), and moving the last carry-save level of the flatness sums ahead of
the term registers, which their +77 ps of input slack could carry.

A second trial (uncommitted script, on run 17's ``4_1_global.odb``) moved
the 252 term registers and the 881 gates between them and the allow
registers as one cluster, from (197.1, 11.9) um to halfway between the
transpose array's line registers and the allow registers (103.9, 77.3)
um, held it during an incremental global placement, then ran the place
stage's repairs: the allow paths read -331.5 ps after repair (-754.5 ps
before), worse than run 17's -119.5 ps, so the move broke the cluster's
own wiring or its fan-in; not pursued further in this session.

Tree and global route
---------------------

Run 17 went on to the tree and global route from the same checkout
(eight threads): -190.6 ps after the tree (TNS -65.1 ns, hold -7.0 ps),
-169.4 ps at global route (TNS -43.4 ns, hold +3.1 ps, no overflow),
against run 16's -150.8 and -127.3 ps. The worst route path is again the
large-block terms into the allow registers
(``u_filter.flat_long_q_base[3][2]`` into ``u_filter.second_allowed``), so
the better placement did not carry to the route; the tree's latency on
either end of that path has not been read. The run stops here.
