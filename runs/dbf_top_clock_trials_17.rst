dbf_top: balancing the tree again after routing, trials on run 17
==================================================================

Top run 17's tree came apart in routing (``runs/dbf_top_run_17.rst``): the
tree stage balanced it on placement estimates, and after detailed routing
the east slices' clock pins were 30 ps after the west ones and two of the
top's register groups 37 and 67 ps after the others. Two trials on copies
of run 17's databases (slice run 25's views, four threads, beside slice
run 26) try to balance it again on routed wires with the procedure
``balance_tree``: each slice is padded to the latest slice pin, every
slice then by the latest register group's lateness in whole stages of a
BUFx2 (about 19 ps), and each register group (a plain-register tap or a
first-level clock gate) that is then early is padded to the slices'
registers. Neither trial's database is used.

On the global route
-------------------

The route stage's script with the balance after its first global route,
then its repair and a fresh global route (``STOP_AFTER_GLOBAL=1``), on
run 17's tree database. The first version padded every slice by the
median group's lateness only.

=============================  =====================  =====================
measured on the global route   before the balance     after the fresh route
=============================  =====================  =====================
slice clock pins               617.0 to 620.2 ps      604.4 to 682.1 ps
skew at the slice pins         3.2 ps                 77.7 ps
top registers                  1,073.1 to 1,198.2 ps  1,036.1 to 1,152.4 ps
top minus slice registers      39.5 ps                1.8 ps
setup WNS                      -269.5 ps              -174.5 ps
hold WNS                       -73.4 ps               -147.4 ps
=============================  =====================  =====================

Before the balance the slice pins were within 3.2 ps, so on the global
route the H-tree still held; 17 of the 59 register groups were 60 to 90 ps
late (column 1's tap and gates, and the merge taps), the rest within a
stage. The balance added 21 buffers (one ahead of each slice leaf, 13 for
early groups). The fresh global route then took the clock nets elsewhere:
slices 2 and 6 came out 62 ps after slices 0 and 4. The global router
moves clock nets from one route to the next in the crowded spine, so a
balance measured on one global route does not hold on the next, and the
route stage does not use it.

On the routed database
----------------------

The ECO stage with the balance ahead of its repair, on run 17's routed
database, measured on its extraction, with the slices padded at their own
clock pins (whose leaf nets are 1.5 um long) and every slice moved by the
latest group. The balance added 206 buffers and left no group late (target
1,143.3 ps at the top's registers); the repair then added 3,009 cells and
resized 565, and the route took the wires off 7,124 changed nets and
18,674 nets beside the changed cells. Its detailed route stopped on a pin
without access point (the D pin of ``u_fbw0.u_stage3.g_skid.spare_word[66]``,
as in run 17's own ECO), cleared 136 nets within 2 um and routed again.
Its last six passes stayed at 543 markers.

=============================  =====================  =====================
measured on the extraction     before the ECO         after the ECO
=============================  =====================  =====================
slice clock pins               589.6 to 625.5 ps      684.9 to 710.7 ps
skew at the slice pins         35.9 ps                25.8 ps
top registers                  1,041.3 to 1,158.0 ps  1,114.7 to 1,165.6 ps
top minus slice registers      22.4 ps                -17.9 ps
setup WNS, TNS                 -266.5 ps, -48.9 ns    -248.6 ps, -158.5 ns
hold WNS, TNS                  -128.1 ps, -42.6 ns    -89.8 ps, -11.7 ns
router markers                 0                      543
=============================  =====================  =====================

The top's registers now span 51 ps instead of 117, but the slices came out
in the other order: the west slices took five stages and the east three,
and a routed stage was about 23 ps rather than the 19 ps that the balance
assumed, so the west slices overshot by 20 ps. With 543 markers and a
setup total three times worse (the command FIFOs' credit registers lead,
from ``u_cmd.head_word[37]``), the trial is not used. Neither balance is in the flow: its procedures are kept
in ``flow/trials/balance_tree.tcl``, which names the places where the
trials called them. A balance after routing would have to take its stage
delay from the routed buffers it adds, as the tree stage does over its
rounds, and its route would have to end clean.

Next
----

Both trials point at the routes of the clock nets, which the global and
detailed routers move through the crowded spine. The next trial routes
the clock nets before the others, on the guides of the route whose
balance has been measured. Holding the signal nets back as special nets
does not serve: the detailed router then stops on their guides
(DRT-0218, "Guide is not connected to design").
