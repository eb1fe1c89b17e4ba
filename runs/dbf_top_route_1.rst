dbf_top clock tree and routing, run 1 (draft)
=============================================

The top ran from its placement of run ``dbf_top_place_4`` on the views of
slice run 3, which were written from the placed slice before it had a clock
tree. Four threads throughout. The run reached global routing, and the first
pass of detailed routing was stopped half way for time, so there is no
routed database yet. The finish stage and the GDS merge wait for it and for
the routed slice.

Clock tree
----------

The clock enters at the east edge beside the spine, and a trunk of five
BUFx12f repeaters carries it along the spine to its middle. From there an
H-tree of placed buffers reaches the eight slice clock pins at equal length:
the root, a repeater halfway to each half's centre, a branch buffer at each
half's centre, one buffer at each column and one leaf beside each slice pin.
The top's registers and clock gates go to the nearest of four column taps,
plain registers and clock gates on taps of their own. The taps hang on a
second branch buffer beside the first, so that the column nets stay
symmetric. The tree builder then builds each tap net and each of the 55
gated nets (``clock_tree_synthesis -clk_nets``).

The tree builder balances none of those nets against another, so the stage
does it with delay buffers (BUFx2, about 19.5 ps each at SS) in rounds. The
column buffers get the same number, and each plain-register tap and each
clock gate gets its own, until every group lies within half a stage of the
slice pins plus the slices' insertion delay. The views of run 3 take the
slice clock as ideal, so that insertion is zero for now, and the script
takes it from the Liberty's clock-tree path arcs once the slice has a tree.

Two faults of these views showed here. Their clock pin carries the whole
unbuffered slice clock net (4,123 fF at SS), which put the slice pins 2.8 ns
late, so this run read a run-time copy of the three views with that
capacitance set to one BUFx12f input (2.258 fF). Their clock-tree path arcs
read 0 to 3,225 ps, and with ideal clocks OpenSTA takes the maximum off
every output arc of the slice (``u_slice0/scan_out[3]`` left it at
-2,954.9 ps). The top's placement runs therefore never timed a path out of
a slice, and the +10.1 ps of ``dbf_top_place_4`` does not hold once the
clock is propagated.

At SS with placement parasitics::

    slice clock pin    latency (ps)
    u_slice0              808.0
    u_slice1              801.7
    u_slice2              811.6
    u_slice3              804.5
    skew at the slice pins           10.1 ps
    top registers, mean             806.9 ps (6109, from 782.8 to 842.5)
    top minus slice registers         0.4 ps

The north row repeats the south row. The clock check
(``make LEVEL=dbf_top check-clock``: at most 10 ps of skew at the slice
pins, and the two levels' registers within 30 ps) fails on this tree by
0.1 ps. It also failed, as it should, on a copy with ``clk_leaf_3`` moved
150 um (130.7 ps of skew).

The stage also gives ``scan_en`` and ``test_mode`` a buffer tree (a root at
the pin, then buffers by 150 um and by 30 um squares). Case analysis keeps
``buffer_ports`` and ``repair_design`` off both, and ``scan_en`` drove
6,118 pins from one buffer. Repair may not size the tree's cells, since in
an earlier try it swapped two branch buffers to SLVT and moved the slice pins
14 ps apart. Hold repair may use the HB delay cells, and took 2,205 of them
where BUFx2 needed 6,704.

Routing
-------

Over each slice the top may use only M7 and the top-owned M6 tracks. Global
routing gets no M5 there and a third of M6, and 10,304 M6 obstructions, one
over each pair of slice tracks, keep the detailed router off them for the
run. The tree builder's double-spacing rules on 130 clock nets were removed
before global routing, because the router otherwise takes them off one net
at a time with a round of congestion passes for each.

Global routing overflows, almost all of it on the horizontal layers in the
spine, while M5 and M7 stay nearly empty::

    Layer   Resource    Demand   Usage   Overflow
    M2       2098898    386682  18.42%       1289
    M4       1895376    382519  20.18%       5468
    M6       3604291    220738   6.12%       3960
    M7       7864020     13769   0.18%          4
    Total   19668153   1231985   6.26%      10732

Each pass to remove it took two to five minutes, so the run stopped after
three. Repair at global route (``repair_design``) had not finished its first
pass after 12 minutes and was skipped (``ROUTE_REPAIR=0``). Detailed routing
was started for one pass (``DROUTE_END_ITER=1``) from the database written
after global routing, and was stopped with the pass part done::

    Completing 10% with 639 violations.
    Completing 20% with 1664 violations.
    Completing 30% with 8291 violations.
    Completing 40% with 8958 violations.
    Completing 50% with 11643 violations.

Results
-------

=====================  ============  ============  ============  ============
figure                 placement     clock tree    global route  detailed
                                                                 route
=====================  ============  ============  ============  ============
run time               (run 4)       6 min         3.5 min       28 min to half
                                                                 of pass 0
WNS at SS, func        +10.1 ps      -224.8 ps     -265.4 ps     not reached
                       (ideal)
TNS at SS              0             -2,774 ps     -15,841 ps    not reached
hold at SS             not timed     -2.9 ps       -75.3 ps      not reached
overflow                                           10,732
router violations                                                11,643 at half
                                                                 of pass 0
top cells              21,494        25,409        25,409        25,409
=====================  ============  ============  ============  ============

The clock tree and global route figures use placement and global-route
parasitics. The placement figure used ideal clocks and the fault above.

The worst setup path runs from an input into a clock gate, whose clock the
tree makes early. ``cmd_valid`` arrives 420 ps after the mean clock edge,
and two gates (AO21, OA21) take it across the spine to the enable of
``u_cmd.u_head_gate``, whose clock pin is about 200 ps ahead of its
registers, which leaves about 135 ps for the path. After this run
``top_cmd`` was changed so that its clock-gate enables come from registers
only (commit after ``8fd7a93``); a synthesis probe with the gates clocked
200 ps early gives the head gate's enable +114.8 ps, but no tree has been
built on it yet. The same probe found ``fbw0_ready`` and ``fbw1_ready``
reaching the write channels' clock-gate enables with +8.1 ps.

Not done or not met
-------------------

- No routed database, so no extracted timing, router check, M6 track check
  on real wires, routed picture or finish stage. Flat timing across both
  levels, the GDS merge and sign-off also wait for the routed slice and its
  GDS.
- Hold at FF is not repaired in the flow, which reads the SS views only.
- The spine's horizontal overflow must come down before detailed routing
  can converge: the M4 and M6 demand of the merge chains and the command
  broadcast exceeds the spine's tracks, while the vertical layers are idle.
