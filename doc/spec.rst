Kumamoto-DBF specification
==========================

Kumamoto-DBF is the deblocking cluster of the transcode accelerator. The chip
decodes eight streams at once, one per reconstruction pipe, each in H.264,
HEVC, VVC, VP9 or AV1 at 4:2:0 and 10 bits. Each pipe feeds one filter slice
(``dbf_slice``), which filters 64x64 units, returns the unfinished bottom band
of each unit to the pipe's line store, and sends finished 4x4 blocks to the
top. The top (``dbf_top``) routes configuration packets from one command
channel to the slices and merges the slice outputs into two frame-buffer
write channels. The process is ASAP7 and the clock is 1.188 GHz.

Everything seen at the ports and registers is in the interface document,
the decision programs of the five standards in the decision document, the
tile store and loop in the loop document, and the findings of the plan's
review with their tests in the design review document.

Levels, clock and modes
-----------------------

================================  =============================================
item                              value
================================  =============================================
top level                         ``dbf_top``
hardened partition                ``dbf_slice``, instances ``u_slice0`` to
                                  ``u_slice7``
clock                             ``clk``, 841.7 ps (1.188 GHz, half the 8K60
                                  pixel clock)
reset                             ``rst_n``, active low, asynchronous at the top
                                  pin, synchronous everywhere else
modes                             ``func`` (``scan_en`` = 0, ``test_mode`` = 0)
                                  and ``shift`` (both 1, ``clk`` 10 ns)
corners                           SS 0.63 V 100 C for setup and hold, FF for
                                  hold, TT for power and IR drop
uncertainty                       25 ps setup, 8 ps hold
derates                           5% early and late on cells and nets, 10% on
                                  the SRAM macros, whose views are typical only
================================  =============================================

There is one clock domain. The top passes ``rst_n`` through a two-flop
synchroniser and hands each slice a registered synchronous reset, so every
flop has a synchronous reset or none. This suits ASAP7, whose scan flops have
no asynchronous reset. All eight slices leave reset on the same cycle.

Full scan uses mux-D scan flops that the flow swaps in and stitches by
location. Each slice has four chains and the top two of its own, and the top
brings every slice chain to its own port pair, so ``dbf_top`` has 34 chains.
Clock gates are explicit in the RTL, one for each register group that shares
an enable, through the ``clock_gate`` wrapper around the kit's ICG cell. Its
test enable is ``test_mode`` or ``scan_en``, so every gate is open in shift.

Function
--------

A slice takes a unit's body blocks and side words from its pipe, with the
unit's top band after the body, and fills the unit into one of two regions of
its tile store while the other region's unit is filtered. The decision stage
decides every segment of the unit as the side words arrive and writes the
entries into the two edge memories. The sequencer then walks the unit's
segments in the standard's order. Each segment is read from the tile banks,
transposed into lines in the register array, filtered by the tap-and-clip
array two lines a cycle, and written back seven cycles after its read. P2
and Q2 of a long horizontal segment are the exception: they are read a cycle
early and written a cycle late, nine cycles from read to write, so the loop
misses its bound of seven cycles for these two blocks.
Finished blocks leave for the top with their frame-buffer address, the bottom
band leaves for the line store, and the right band is held for the next
unit's left edge.

The top decodes nothing of a packet beyond its header. It forwards header and
payload to every slice in the mask, so new slice registers need no change at
the top. It registers each slice's output at a tap on the spine and merges
each row of four slices into one write channel with a weighted round-robin.

Slice microarchitecture
-----------------------

Segments and lines
~~~~~~~~~~~~~~~~~~

The unit of filtering work is a segment: four lines across one 4x4 block edge.
A vertical segment is the left edge of block (``r``, ``c``) and a horizontal
segment is its top edge. Q is block (``r``, ``c``) and P is its neighbour across
the edge. A long segment also needs the next block on each side (P2 beyond P,
Q2 beyond Q).

============  =====================  =====================
segment       P, P2                  Q, Q2
============  =====================  =====================
vertical      (r, c-1), (r, c-2)     (r, c), (r, c+1)
horizontal    (r-1, c), (r-2, c)     (r, c), (r+1, c)
============  =====================  =====================

A line holds sixteen samples, index 0 to 15, p7 to p0 then q0 to q7. Line
``i`` of a vertical segment is row ``i`` of P2, P, Q, Q2 side by side, and of
a horizontal segment it is column ``i`` of the four blocks stacked. A segment
is long when it needs samples beyond p3 or q3:

========  ==========================================
standard  long segment
========  ==========================================
VVC       maximum filter length 5 or 7 on either side
VP9       16-wide filter
AV1       14-tap filter
========  ==========================================

Transform blocks are aligned to their size, so Q2 always lies inside the unit,
and P2 lies inside the unit or in the left band or top band.

Decision entries
~~~~~~~~~~~~~~~~

``slice_dec`` writes one 16-bit entry for each segment into ``u_vedge``
(vertical) or ``u_hedge`` (horizontal), four entries to a 64-bit word.

=====  ==========  ===========================================================
bits   field       meaning
=====  ==========  ===========================================================
2:0    bs          boundary strength; for VP9 and AV1, 1 filters and 0 does
                   not
5:3    len_p       filter length on the P side, coded per standard (below)
8:6    len_q       filter length on the Q side
14:9   qp          qP of the edge: the rounded mean of P and Q for H.264,
                   HEVC and VVC (chroma QPs mapped as each standard's
                   decision program gives), the filter level for VP9 and
                   AV1
15     spare       zero
=====  ==========  ===========================================================

======================  =================================================
standard                len_p and len_q
======================  =================================================
H.264, HEVC             0 (the filter decides for itself)
VVC                     maximum filter length: 1, 3, 5 or 7 (luma), 1 or
                        3 (chroma)
VP9                     1 filter4, 2 filter8, 3 filter16 (both sides equal)
AV1                     1 4-tap, 2 6-tap, 3 8-tap, 4 14-tap (both equal)
======================  =================================================

Entry addresses are the Q block's index in the unit: luma ``16*r + c`` (0 to
255), Cb ``256 + 8*r + c``, Cr ``320 + 8*r + c``. Entries 384 to 511 of
both memories hold the deferred horizontal entries of right bands, in four
slots of 64 chosen by ``{unit_y[0], unit_x[0]}`` of the band's unit: slots 0
and 1 in ``u_hedge``, slots 2 and 3 in ``u_vedge``, whose own entries end at
383. Within a slot, luma is ``2*r + (c - 14)``, Cb ``32 + 2*r + (c - 6)`` and
Cr ``48 + 2*r + (c - 6)``. A right band entry goes to its slot when its edge
is deferred (see the walk below). A slot is written by the decision of a
unit and read by the walk of its right neighbour. In all three orders the
next unit with the same slot comes after that right neighbour, so it is
decided only once the neighbour's walk has started, and writes row ``k`` of
the slot only after that walk has read row ``k``. Up to four units' deferred
entries are live at once in the 128x128 orders. A block whose entry goes to
slot 2 or 3 writes ``u_vedge`` twice, so the decision stage holds the next
block one cycle.

Band storage
~~~~~~~~~~~~

==================  ===============  =============================================
store               size             holds
==================  ===============  =============================================
``u_rband``         90 of 128 words  luma pairs of a right band going to the
                                     next unit's region
park                114 tile words   one right band waiting for its neighbour's
                                     region, 38 pairs of three words, the
                                     words of a pair in different banks
``u_hedge`` 384+    two slots        deferred entries of even unit rows
``u_vedge`` 384+    two slots        deferred entries of odd unit rows
==================  ===============  =============================================

With ``n`` = row + 2 of the band, a luma park pair takes word 20 of row ``n``
in region 0, word 20 of row ``n`` xor 1 in region 1, and the spare word
``1488 + 3*floor(n/2) + n mod 2``. A chroma pair takes words 10 and 11 of row
``n`` in region 0 and word 10 of row ``n`` xor 1 in region 1. The park uses
58 words of region 0, 38 of region 1 and 18 of the 48 spare words, none of
them a word of a block.

The decision stage runs at most one unit ahead of the walk. It writes the
entries of a unit only after the walk of the unit decided before it has
started, and the entries of block row ``k`` (rows in the order luma 0 to 15,
Cb 0 to 7, Cr 0 to 7, so ``k`` is 0 to 31) only after that walk has read
every entry of row ``k`` in both directions, the deferred entries of its
left band included. ``slice_seq`` reports the rows read as ``rows_read``
(0 to 32) for the unit it walks, holds it at 32 between walks, and starts a
walk only for a decided unit. It also gives ``slice_dec`` the next count and
the walk start, so that the row compare is a register. Once a unit is
decided, ``slice_dec`` takes no
body side word of the next unit until ``rows_read`` falls from 32, which
marks the start of the next walk. The header and neighbour words of the next
unit are taken meanwhile, since they write no entry. ``slice_dec`` asserts
both rules at every entry write. For example, in order 2 the bottom left
unit of a block can be decided during the top left unit's walk and then wait
for that unit's bottom band to come back through the pipe. ``rows_read`` is
32 in that gap, but the top right unit's body words wait until the bottom
left unit's walk starts.

Thresholds and filter
~~~~~~~~~~~~~~~~~~~~~

``slice_thresh`` turns an entry and the configuration into three thresholds of
10 bits, already scaled to 10-bit samples:

============  ===========  ===========  ===========
standard      t0           t1           t2
============  ===========  ===========  ===========
H.264         alpha        beta         tC0
HEVC, VVC     beta         tC           0
VP9, AV1      blimit       limit        thresh
============  ===========  ===========  ===========

The qP arithmetic (the table indices with their offsets and clips, and the
VP9 and AV1 limit rules) runs a cycle early, from the next entry, into
registers at edge 1, so that stage 2 holds only the table lookups and the
pick by standard. The configuration cannot change between the two cycles,
since a walk loads it only when the previous walk has ended, and
``slice_thresh`` asserts it. Stage 2 keeps its slack for the late change,
whose qP offset from the luma level of lines 0 and 3 then enters in front
of the lookups.

``slice_filter`` takes a whole segment (four lines), its entry fields, the
standard, the plane and the thresholds, and returns the four filtered lines
with every decision of the standard made inside it.

Loop schedule
~~~~~~~~~~~~~

Edges are counted from the clock edge at which the tile banks take a
segment's P and Q read (edge 0). A long horizontal segment reads P2 and Q2 at
edge -1 and writes them at edge 8.

=====  ===================================================================
edge   stage
=====  ===================================================================
0-1    bank read, bank-to-array mux, whole segment captured in the array
       registers (edge 1); the threshold indices, VP9 and AV1 limits and
       the decoded standard registered in ``slice_thresh`` from the next
       entry and the configuration (edge 1)
2      thresholds registered; gradients of lines 0 and 3 registered
3      decisions, lines 0 and 1
4      tap sums, lines 0 and 1; decisions, lines 2 and 3
5      rounding and clip, lines 0 and 1; tap sums, lines 2 and 3
6      rounding and clip, lines 2 and 3
7      merge, transpose back, write of P and Q (and of P2 and Q2 of every
       other segment) presented to the banks
8      write of P2 and Q2 of a long horizontal segment presented to the
       banks
=====  ===================================================================

With two lines a cycle a segment issues every second cycle, so filter reads
fall on even cycles and write-backs on odd ones, and the two never meet in a
bank. A segment that revisits a block issues at least eight cycles after the
segment that last wrote it. A long segment reads P2 and Q2 one cycle before P
and Q, on an odd cycle. When that read meets a write in a bank, or a block it
needs is still in flight, the interlock holds the segment.

Walk of a unit
~~~~~~~~~~~~~~

Each plane is walked on its own, luma first. ``R`` and ``C`` are the block
rows and columns of the plane inside the picture. Column 0 edges are taken only
when the unit has a left band, row 0 edges only when it has a top band.

HEVC, VVC and AV1 filter all vertical edges of the picture before any
horizontal edge. The unit does so in three steps:

1. vertical pass: for every plane, block rows in groups of four, and within a
   group columns 0 to ``C-1``, the four rows interleaved;
2. deferred horizontal edges of the left band (columns -2 and -1, rows 0 to
   ``R-1``), if the unit has a left band;
3. horizontal pass: for every plane, rows 0 to ``R-1`` in raster order,
   leaving out columns ``C-2`` and ``C-1`` when the unit has a right band.
   Their entries are in the held area.

VP9 filters each 64x64 superblock whole, vertical edges first. The walk is
the same without deferral: the horizontal pass covers every column, and step 2
is empty. The right band is still held, because the next unit's left edge
changes it.

H.264 filters each macroblock whole, vertical edges first, in raster order of
macroblocks across the picture. The unit walks its macroblock rows ``i`` = 0
to 3 (16 luma rows, 8 chroma rows each):

1. if ``i`` > 0 and the unit has a left band: the deferred horizontal edges of
   the left band in macroblock row ``i``;
2. each macroblock (``i``, ``j``), ``j`` = 0 to 3: its vertical edges, four
   block rows interleaved, then its horizontal edges, four block columns
   interleaved. When the unit has a right band and ``i`` > 0, the horizontal
   edges in columns 14 and 15 (chroma 6 and 7) are deferred.

Blocks and bands leave the tile store as follows:

===========================  =================================================
blocks                       leave
===========================  =================================================
body rows 0 to ``R-3``,      to the output when the unit's walk ends
columns outside the right
band; top band outside the
corner
bottom band outside the      to the line store when the walk ends, or to the
corner                       output if the unit has no unit below
right band and corner        to the held store when the walk ends; they come
                             back as the right neighbour's left band, and leave
                             after its walk (rows -2 to ``R-3`` to the
                             output, the corner to the line store or the
                             output)
===========================  =================================================

A unit with no right neighbour in the picture keeps nothing: its right band
leaves with the rest.

Throughput
----------

A unit has 256 luma and 128 chroma blocks, so with every 4x4 edge filtered it
has 384 segments in each direction, 768 in all. At two lines a cycle a segment
takes two array cycles, 1,536 cycles a unit. The bound is 2,400 cycles a unit
(1.5625 times the ideal), which carries one 8K60 stream: 120 by 68 units a
frame at 60 frames a second is 489,600 units a second, and 1.188 GHz gives
2,426 cycles for each. The remaining 864 cycles cover long segments, the
interlock and the unit swap. With one line the bound is 4,800 cycles and with
four lines 1,200, so the figure held is cycles times lines, at most 4,800.

The banks are single-port. Each segment reads and writes two blocks of two
bank words each, 6,144 word accesses a unit, and fill and drain add about
1,800 more, against 14,400 bank cycles in 2,400 cycles over six banks.

At the top each write channel carries the blocks of four slices, one block a
cycle, and a slice's tap takes at most one block every second cycle. A unit
sends 384 blocks, so four busy slices need 1,536 channel cycles in each unit
interval, and slices that drain at the same time share the channel. In the
first round of the top's workload run, where every pipe starts at once, the
four slices of a row end their first walks within about 500 cycles of each
other. Their first drains then move 1,072 blocks through the row's channel in
about 1,250 cycles, and the channel carries a block in 85% of them. A drain
takes 510 to 850 cycles in the slice's workload run and 670 to 1,680 cycles
in the top's, and no arbitration of the merge can shorten the last drain of a
row.

The fill of the next unit into a region therefore does not wait for the end
of the region's drain. It starts once the drain has started and the band copy
is done, and writes each body row only after the drain has read that row.
Only the top band and the hand-over of the unit to the walk wait for the
drain to end (see the tile store and loop document, Bands and drain). For
example, in the top's workload run slice 2 starts the fill of its third unit
160 cycles after the drain of its first unit has started. That drain takes
994 cycles, and the filled unit is handed over 25 cycles after it ends.

The figure is measured by the workload runs of the testbenches, as the
verification document says (Throughput figure). With every 4x4 edge filtered
it lies above the bound on the slice and at the top, and the miss is listed.
The measured figures are in the README (Targets and results).

Port budgets
------------

The top's budgets are the specification's: 340 ps on the pipe ports, since
the pipes abut the cluster, 420 ps on the command channel and 460 ps on the
write channels, since the fabric is across the die, and 30% of the cycle on
the test pins. Each applies to both directions of its channel, since the ready
travels as far as the data. Every input is captured in a register of the level
that receives it and every output leaves a register, so each side of a
boundary keeps most of the cycle.

A slice's budgets follow from the top's:

==============================  ==========  =================================
slice ports                     budget      reason
==============================  ==========  =================================
``blk_*``, ``side_*``,          370 ps in   the top's 340 ps plus 30 ps for
``line_*``                      and out     its port buffer and about 6 um of
                                            wire from the die edge
``cfg_*``, ``out_*``,           40% of the  the top keeps 337 ps for its
``rst_n``                       cycle in    spine register, its buffers and
                                and out     up to 100 um of wire to its tap
``scan_*``, ``test_mode``       30%         as at the top's test pins
==============================  ==========  =================================

In the shift mode every port has 30% of the 10 ns cycle.

Power and IR drop
-----------------

The static IR-drop limit of 3% of the supply is shared between the levels,
because their drops add: 1% inside a slice, from its M5 supply pins, and 2% at
the top, from the bumps to the slice pins. At the typical corner (0.7 V) that
is 7 mV and 14 mV. SRAM power is taken at full rate, as the specification
gives it: 4 mW for each 256x128 bank, 2 mW for each 128x64 two-port register
file and 0.5 mW for the 64x28 program memory, 30.5 mW a slice and 244 mW for
the cluster.

Power enters through flip-chip bumps, modelled as source points on M9 under
each bump, with VDD and VSS interleaved at about 40 um a rail. The top's grid
is M8 and M9 over the whole die and M7 straps over each slice's M5 straps; the
slice's grid is M1 and M2 followpins with M5 straps, and macro grids on M5
over the SRAMs. The slice draws no M6 supply shape, because the top owns one
M6 track in three over every partition for the accelerator's cross-cluster
fabric.

Floorplan
---------

The die is a rectangle with the slices in two rows of four about a central
spine of top logic that runs east-west, and a strip of top logic along the
east edge. Pipes 0 to 3 enter on the south edge under slices 0 to 3, west to
east, and pipes 4 to 7 on the north edge over slices 4 to 7. The north row is
the same slice placed mirrored about the x axis, so its pipe edge faces north.
Clock, reset, command and test pins are on the east edge at the spine, and
each write channel's pins run along the east edge beside its row, next to
``top_fbw``'s output registers, because its 294 pins would not fit in the
spine's 40 um of edge. East-edge pins use M4 and M6.

Inside a slice, data enters at the pipe edge and leaves at the spine edge.
The SRAM pins are all on one long edge, so each bank stands with that edge
towards the array: two banks stacked at the west edge facing east, two at the
east edge facing west, and two back to back in the middle of the pipe half.
The transpose array, thresholds and filter sit in the middle of the spine
half, since the 320-bit read through the bank-to-array select is the slice's
widest path. The decision stage sits at the side-information pins, and its
two edge memories and the program memory stand stacked at the west edge below
the bank stack, facing east into it. (They first stood in the middle column
below banks 4 and 5, where ``u_hedge`` faced away from the decision stage and
global routing overflowed across the column.) Logic fills the space under
banks 4 and 5, so routes between the two groups of pipe pins pass below
them. SRAMs stand flush with the core edge or leave channels of at least
14 um, because shorter rows get no tap cell.

The outline follows from the first synthesis at the specification's starting
utilization of 54% (cells and macros over the core, before the clock tree):

==============================  ======================  =====================
item                            plan's first estimate   from the first
                                                        synthesis
==============================  ======================  =====================
SRAM area a slice               9,357 um2               9,357 um2
cell area a slice               about 4,500 um2         about 18,100 um2
slice outline                   150 x 172 um            213.0 x 243.9 um
channels, spine, east strip     12, 24, 20 um           11.7, 24.0, 20 um
die                             668 x 380 um            919.3 x 523.7 um
aspect ratio                    1.76                    1.76
==============================  ======================  =====================

The cell area is four times the plan's, because the slice has about five
times the planned cells (the first synthesis record in runs/ has the figures
per unit). The outline grew with it, and the die keeps the planned shape.
The spine was later raised from 24 to 40 um, because about 920 nets pass its
east end side by side (both merge chains, the taps of slices 3 and 7, the
command word and the scan lines) and 24 um gave about 1,100 horizontal
tracks, part of them taken by cell pins and straps. With the placed slice of
220.8 x 252.5 um the die is 951.6 x 557.0 um (run ``dbf_top_route_2``);
the routed slice of run 11 is 221.2 x 253.3 um and the die of top run 11
952.1 x 558.5 um, 531,805 um2 (aspect ratio 1.70).

Routing layers: a slice routes on M1 to M6 and the top on M1 to M7, with M8
and M9 for power only. The top owns one M6 track in three over every slice,
so the slice leaves those tracks free of every M6 shape, supply included. The
north row's mirrored slices are placed so that their M6 tracks fall on the
top's. The floorplan check script counts every slice M6 shape on a top-owned
track and fails on one.

Scan and clock tree
-------------------

The flow swaps every flop for its mux-D scan twin and stitches the chains by
location after global placement. Each slice has four chains from
``scan_in[3:0]`` to ``scan_out[3:0]``, of about 4,700 flops each in the first
placements, so a load shifts in about 47 us at 100 MHz. The top has two chains
of its own, about 3,050 flops each, and routes the 32 slice chains to its own
pins, each through an exit register beside the slice and an end register
beside its ``scan_out`` pin, so a slice chain is two flops longer at the
top's pins (5,268 against the slice's 5,266 in run ``dbf_top_route_2``). The
900 um between the two would not fit in one cycle after the slice's own
clock-to-output. ASAP7's scan flop has only an inverted output, so chains invert from
stage to stage, and no scan flop has an asynchronous reset, which is why the
design resets synchronously.

The clock enters at the east edge at the spine, runs along the spine to its
middle, and an H-tree reaches the eight slice clock pins at equal length. The
top's own registers hang on spine branches. Each slice builds its own tree
from its clock pin, and the top's tree is balanced against the slices'
insertion delay from their timing views. The eight slice clock pins are
held within 10 ps of each other, and the mean arrival at the top's own
registers within 30 ps of the slices' registers (clock pin arrival plus the
slice's insertion delay), so that the spine ports keep the budgets derived
above. ``make check-clock`` holds the built tree to both figures.

Inside a slice the clock pin drives three root buffers, for the clock gates,
the ungated registers and the SRAM clock pins, and the tree builder makes a
tree below each and below each gate. A gate over 160 registers is copied and
its registers split by location, so that no gated branch is deep. The groups
are then brought to one mean arrival at SS by chains of BUFx2 ahead of each
gate, each SRAM clock pin and the register roots, since the tree builder
balances no net against another. The first stock tree left 211 to 237 ps
between the gated branches and the register tree. Since a gate is clocked
earlier than its registers by the depth of its branch, every gate enable
comes from registers or from a pipe port through at most a few gates.

Timing exceptions
-----------------

==================================  ==========  ==================================
exception                           where       reason
==================================  ==========  ==================================
``scan_en``, ``test_mode`` held 0   ``func``    mode definition (case analysis)
``scan_en``, ``test_mode`` held 1   ``shift``   mode definition (case analysis)
false path from ``scan_in*``        top         with ``scan_en`` held 0 the scan
                                    ``func``    input reaches only the unselected
                                                SI input of a chain's first flop
maximum delay of one period and     top, both   ``rst_n`` is asynchronous at the pin
no hold from ``rst_n``              modes       and reaches only the two-flop
                                                synchroniser
multicycle 4 (hold 3) from          slice       the flow's own mode only, where
``scan_en`` and ``test_mode``       flow        both pins are left free so that
                                    mode        shift paths get hold repair; the
                                                tester changes them with idle
                                                cycles around the change
==================================  ==========  ==================================

The last exception is not in a signed-off mode. The tester protocol it relies
on is not yet asserted by a simulation; the scan-shift simulation will carry
that assertion.
