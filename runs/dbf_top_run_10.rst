dbf_top run 10: placement, tree and global route on the views of slice run 10
==============================================================================

The top ran on the RTL of ``df2b9be`` with the slice views written from slice
run 10's tree (insertion 488 ps at SS), four threads, in the same checkout as
slice run 10. The views come from the tree stage, not from a routed slice,
so the figures below carry that approximation.

======================  ============================================
stage                   figures
======================  ============================================
placement               -16.1 ps, TNS -0.2 ns (ideal clocks), 23,487 cells, 4,073 um2, utilization 85.6%, SLVT 5.1%
tree                    slice clock pins within 2.3 ps, top registers 0.8 ps from the slices' (``make check-clock`` figures); setup -85.1 ps, hold -86.0 ps
global route            no overflow; setup -162.9 ps and hold -101.5 ps before repair, -132.4 ps and -77.3 ps after
======================  ============================================

Hold at the command and write-channel ports
-------------------------------------------

Hold repair at the tree stage found 3,349 endpoints (-118.7 ps) and could
add only one buffer. The worst ones are input ports into the command
decoder, such as ``cmd_data[48]`` into ``u_cmd.spare_word[48]``::

    reference register clock, early     1116.2 ps
    cmd_data[48] to the register          54.9 ps
    capture register clock, late        1277.7 ps (behind u_cmd.u_spare_gate)
    hold slack                          -116.1 ps
    setup slack on the same path        +120.5 ps

Port budgets count from the mean register arrival, and the top's registers
sit 1.1 to 1.3 ns down the tree, because they are balanced to the slices'
own registers. The 5% derates then open about 110 ps between the
reference register's early arrival and the capture register's late one,
and no reconvergence credit is given between a reference pin and a
register. A delay cell that mends hold adds about 10% more to the setup
side at the same corner, so with the command window of 0 to 420 ps the
path cannot meet both at SS. The write-channel ports (0 to 460 ps) are
tighter still. A fix needs less clock path between the port registers and
the reference, for example port registers on a branch that leaves the
tree beside the reference's own, and has not been made.

Global-route repair
-------------------

Repair inside incremental routing stopped with
``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed.
(1200, 486) usage=65535 limit=3400``. The route stage now repairs on the
global-route estimates outside incremental routing and routes the repaired
netlist again (``flow/top_route.tcl``). Setup then came to -132.4 ps (TNS
-5.9 ns), and hold repair added 152 cells and left -77.3 ps.

Detailed route
--------------

The first pass took 38 minutes at four threads and ended with 12,321
violations, most of them on M2 (end-of-line keep-out 2,412, shorts 1,600)
and M3. The second pass was at half way with 6,797 after 30 minutes. It
would not have ended within the session, so it was stopped there, and
nothing of it was kept. The finish stage, GDS, extracted timing and
sign-off of the top were not run.

Setup after global route, read again
------------------------------------

The repaired global-route database was read again with placement
parasitics (the global routes are not kept in memory between sessions),
which gives -156.3 ps. Every failing endpoint is a port path. The
command inputs into ``u_cmd`` fail setup behind the hold cells that repair
put in (two HB4xp67 cells, 259 ps, on ``cmd_data[51]``), and the pipe
ports that pass straight into the slices fail by 80 to 136 ps::

    clock network delay (reference)     1296.3 ps   mean register arrival, late
    input external delay                 340.0 ps
    pipe7_line_ready to the slice pin     25.0 ps
    clock network delay (u_slice7/clk)   685.2 ps   one cycle later, early
    slack                               -136.4 ps

Both failures have one cause. The top's registers sit about 1.3 ns down
the tree at SS, because the trunk from the east-edge pin to the middle
of the spine (five BUFx12f stages of 65 ps and the root) and the H-tree
bring the slice pins to 574 ps, and the registers then wait the slices'
own insertion of 488 ps behind chains of delay cells. Port budgets count
from that mean arrival, and with no reconvergence credit between the
reference and a register the 5% derates take about 10% of it, 130 ps, out
of every port path. A trunk of BUFx24 cells every 160 um instead of
BUFx12f every 110 um was tried on this placement (tree stage only, not
kept) and brought the slice pins to 643 ps instead of 574, so stronger
trunk cells alone do not shorten it. A shorter tree needs both levels:
fewer stages in the slice's own tree and a faster trunk.

