Tile store and loop
===================

The loop moves a segment from the tile banks into the register array, through
the filter and back into the banks, one segment every second cycle. Its parts
are ``slice_seq`` (walk, interlock, start), ``slice_tile`` (banks,
arbitration, fill), ``slice_xpose`` (bank-to-array select, lines, write-back
merge), ``slice_band`` (held right band) and ``slice_out`` (drain).

The walk is the one of the specification (Walk of a unit), with one change of order that gives the
same result: the left band's deferred horizontal edges are taken as columns
-2 and -1 at the start of each row of the horizontal pass, not as a pass of
their own. They touch only the band, which the body's horizontal edges never
touch, and every one of them still follows the whole vertical pass.

Slot map
--------

The six banks of 256 words form one space of 1,536 words. Word ``w`` is in
bank ``w mod 6`` at address ``w div 6``. Four blocks fill five words, so the
blocks of a row are packed end to end: block column ``c`` starts at bit
``32 * (c mod 4)`` of word ``floor(5c / 4)`` of its row and spans that word
and the next. We call ``c mod 4`` the block's shift.

=====================  =========================================  ============
area                   first word of the block (``n = row + 2``)  shift
=====================  =========================================  ============
luma row, column c     ``R + 21n + floor(5c/4)``                  ``c mod 4``
luma left band, -2/-1  ``R + 381 + 3n`` and ``+1``                2 and 3
Cb row, column c       ``R + 438 + 15n + floor(5c/4)``            ``c mod 4``
Cr row, column c       ``R + 594 + 15n + floor(5c/4)``            ``c mod 4``
chroma left band       plane base ``+ 15n - 3`` and ``- 2``       2 and 3
=====================  =========================================  ============

``R`` is 0 for region 0 and 744 for region 1, and rows run from -2 (top band)
to 15 (7 for chroma). A region takes 744 words and the two regions 1,488. The
left band pair of a row sits where words -3 to -1 of that row would be, in
the same layout as columns 14 and 15 (chroma 6 and 7) of a right band, so a
band row moves between the two as three whole words. Each chroma row has 15
words of which it uses 10, and the left band pair of the next row lives in
the last three. ``slice_tile_map`` computes bank, address and shift without a
division, from per-term quotients and remainders.

For example, luma block (5, 6) of region 1 starts at word 744 + 147 + 7 =
898, bank 4 address 149, shift 2, and ends in word 899, bank 5. Its left band
neighbour (5, -1) starts at word 744 + 381 + 21 + 1 = 1147, bank 1, and ends
in bank 2. Row 5 itself starts in bank 3, so the band pair and the row never
share a bank.

Pairs read together
~~~~~~~~~~~~~~~~~~~

Every pair of blocks that one read takes is in different banks, except for a
word that the two blocks share. The table gives the reason for each pair;
``tests/unit/loop_slotmap.py`` checks every block of both regions (and fails
with ``--bad``, a chroma pitch of 14).

=========================  =================================================
pair                       why the banks differ
=========================  =================================================
P, Q of a vertical edge    three or four consecutive words of one row
P2 to Q2, vertical         five or six consecutive words of one row
P, Q of a horizontal edge  rows 21 (chroma 15) words apart, 3 mod 6, so the
                           two words of one block are three banks from the
                           other's
P2, Q2, horizontal         rows three apart, 63 (45) words, again 3 mod 6
band pair and row          band words are the row's words -3 to -1
=========================  =================================================

A vertical segment of any length is therefore one read. A long horizontal
segment needs eight words in six banks, so P2 and Q2 are read one cycle
before P and Q and written one cycle after them.

Loop schedule
-------------

A segment starts every second cycle (a start slot). Edge 0 is the edge at
which the banks take the P and Q read. The sequencer evaluates the interlock
at cycle -5 and starts the segment at cycle -4, so a segment that reaches the
head of its queue at cycle -4 waits one slot. Walk positions that give no
segment need no queue room. The read enables leave ``slice_seq`` two cycles
before each bank edge, and ``slice_tile`` registers them with the other users'
requests one cycle before it. The write data is merged in the cycle before
the write edge, from the filter's output registers to the banks. Its selects
are decoded a cycle earlier into one-hot registers for each bank and each
quarter of the bank word, so the data meets one AND-OR level before the bank
pins. The line selects of the read are kept once for each line, each copy
behind its own clock gate so that synthesis does not merge them.

======================  ==========  ===========  ============  =============
segment                 P, Q read   P2, Q2 read  P, Q write    P2, Q2 write
======================  ==========  ===========  ============  =============
vertical or horizontal  0           --           7             --
long vertical           0           0            7             7
long horizontal         0           -1           7             8
======================  ==========  ===========  ============  =============

Reads are on even edges and writes on odd ones, apart from the long
horizontal segment. Every block is written seven edges after its read except
P2 and Q2 of a long horizontal segment, which take nine (edge -1 to edge 8),
two more than the loop's bound of seven. ``slice_xpose`` checks every block
written back at its port to the tile: both words of the block must be
presented with their read addresses two cycles before the write edge of the
table, so a block written late or not at all stops the testbench. It also
asserts that the filtered segment is there in the cycle before the P and Q
write.
The array takes the segment at edge 1 and the filter takes all four lines in
the cycle after it, so the array can be loaded again at edge 2 by the early
read of a long horizontal segment.

The lines are cut from the bank words before the array registers, in the
read cycle, which has slack to spare. Each block's two words are a one-hot
choice of six banks, and each sample bit of a line is then a one-hot choice
of eight bits of those words (edge direction by block shift). The selects
are registered a cycle ahead, the line select once for every block and line
to keep its load small. The array holds the four lines (640 bits) and, for
the write-back, the other 96 bits of each block's two words, so the filter
starts from registers. The write-back takes its descriptor and saved bits
from registers loaded a cycle ahead, so the merge into the bank data starts
from registers too.

Interlock
~~~~~~~~~

The head segment S starts in a slot unless one of the rules below holds it
for that slot. Slot k is the slot k start slots before S.

=====  ==================================================================
rule   S is held when
=====  ==================================================================
1      a block of S is a block of slot 1, 2 or 3 (still in flight)
2      S is long horizontal and its P2 or Q2 is written by slot 4 at edge
       -1, the edge of the early read
3      slot 4 is long horizontal and its P2 or Q2, written at edge 0, is a
       block of S
4      S's P and Q banks meet the late write of slot 4 at edge 0, or S's
       early read meets the P and Q write of slot 4 at edge -1
5      a word of S is written between S's read and S's write-back by any
       write other than the P and Q write of slot 1 (see words of two blocks)
6      S is long horizontal and slot 1 or 2 is long horizontal too
=====  ==================================================================

Rules 2 and 3 are the only cases in which a read meets a write of the same
block at the same edge. The segment waits one slot there instead of taking
the data by forwarding, which would widen the bank-to-array select from six
inputs to twelve on the slowest path of the slice. They can occur only next
to long horizontal segments, and no bench case meets them.

Words of two blocks
~~~~~~~~~~~~~~~~~~~

A bank word can hold parts of two blocks that are in flight in different
segments, for instance (r, 5) and (r, 6) in the horizontal pass. The banks
have no write mask, so the write-back rebuilds every word from the block's
own bits, which come from the filter, and the other blocks' bits. Only the
two ends of a segment can share a word with a block outside it (the first
and last block of a vertical run, P and Q of a horizontal edge), so
``slice_xpose`` keeps their other bits, 96 a block, from the read in a ring
of three entries. P2 and Q2 of a long horizontal segment have one entry of
their own, which rule 6 keeps free. When two blocks of one segment share a
word, both halves come from the filter.

Between a segment's read and its write-back, the segment one slot before
writes its P and Q. That write is the normal case in the horizontal pass,
where (r, c) follows (r, c - 1), so the array keeps it for two cycles and,
per bank, takes the other bits from it when the address matches. Every other
write that would change a saved word holds the segment (rule 5). In the walk
orders of the specification (Walk of a unit) this happens in H.264, whose macroblocks take four
columns of one word group in turn, and next to long horizontal segments.

The fill writes blocks in raster order and keeps the second word of the last
block. The next block of the row completes that word; a block of another row,
or a pause of the fill, writes it as it stands. ``slice_seq`` starts a walk
only when no fill word of the unit's region is pending.

Bands and drain
---------------

After the walk of a unit with a right neighbour, ``slice_band`` moves its
right band, rows -2 to 15, as pairs of three words. Luma pairs go into
``u_rband`` (five words a pair, 90 in all) and back out into the left band
area of the next unit's region; chroma pairs go straight from region to
region. Three engines (luma out, luma in, chroma) each keep one pair of words
and pass a word on as soon as it is in, so a pair takes five or six cycles and
the whole band about 100. The next walk waits for ``band_ready``, and the
source region is freed only when every read of it is back.

In the 128x128 orders the right neighbour is not always the next unit
walked. A band then waits in the park, 114 tile words that no block of
either region uses (38 pairs of three words, the three words of a pair in
different banks), and moves into the neighbour's region once that unit is
filled. The band engines run one job at a time, in the order direct chroma,
corner, unpark, park, and no walk starts while a band is waiting to enter the
park. In order 1 the bottom right unit, and in order 2 both bottom units, get
their top band without the corner. The corner is final only in rows 14 and
15 of the left band of the unit right of the unit above, after that unit's
walk, and ``slice_band`` then copies those rows into rows -2 and -1 of the
parked band, which leaves the park only with its corner. At most one band
waits for the park and one corner is in flight, which is all that the three
orders need, and ``slice_band`` asserts both.

``slice_out`` drains a walked unit in runs, each a stretch of one block row,
through a window of six slots, one a bank. A slot holds the next word of the
run in its bank, with its address, and moves on by six words when its word
has been used, so no request needs more than a compare of registers. A slot
that the current run needs no more fetches the first word of the next run in
its bank, so runs follow each other without a gap. The runs come in the line
store order: the left band (its corner to the line store), then the rows -2
to 15 of each plane (rows 14 and 15 to the line store, without the corner),
then the unit's own corner if it has no right neighbour. In orders 1 and 2
the bottom band and the own corner move ahead of the other rows, right after
the left band, because the unit below may be the next one filled. The line
channel sees the same sequence in all three orders. Each channel has two
output registers, and blocks are emitted only on registered state, so
``out_ready`` and ``line_ready`` steer nothing but those registers.

Addresses come from the unit's configuration set: the row term ``unit_y * 16
* pitch`` is formed by shift and add when the job starts, and the block term
from the run's row and column. ``unit_done`` follows the drain of every unit,
and ``slice_cfg`` releases a set whose commit has ended once its count of
admitted units is back at zero.

Fill behind the drain
~~~~~~~~~~~~~~~~~~~~~

A region takes the next unit's fill once its band copy is done and its drain
has started, so that the fill runs beside the drain rather than after it.
``slice_out`` counts the body rows that the drain has read, in the order of
the fill (luma rows 0 to 15 as 0 to 15, Cb rows from 16, Cr rows from 24),
and passes the count to ``slice_in`` as ``drain_rows``. A run counts when its
last block is emitted, since every word of the run is then in the window.
``slice_in`` takes a block of a body row only when the row is below the count
or the region is drained, and otherwise holds the block channel. No bank word
holds blocks of two rows, so a row that the drain has read can be written
whole.

Only runs of the rows phase count. The fill never writes the left band area,
and it writes rows -2 and -1 last, after the drain. In raster order a unit
with a unit below and no right neighbour drains its own corner at the end,
which reads luma rows 14 and 15 (chroma 6 and 7) a second time, so its count
stops after luma row 13. In orders 1 and 2 the bottom band and the corner
are drained before the rows phase, so nothing stops the count, although luma
rows 14 and 15 count only with the first Cb row.

The top band and the hand-over of the unit to ``slice_seq`` wait for the end
of the drain. A region that the loop took earlier would be marked drained
again when the drain ends, with the new unit in it, and could be filled over,
so ``slice_out`` asserts that every region the loop takes is drained. Band
copies into the new unit's region follow the hand-over, so they too come
after the drain.

Bank accesses
-------------

The table gives the word accesses of a unit of the workload's AV1 picture
(twelve units in three rows, raster order, every 4x4 edge filtered), the mean
over its units, against the 14,400 bank cycles of 2,400 cycles:

==================  ==============  =====================================
user                word accesses   note
==================  ==============  =====================================
loop reads          2,709           3 or 4 words a segment
loop writes         2,709
fill                533             five words for four blocks
drain               561
band copies         171             228 for a unit with a right neighbour
total               6,684           46% of 14,400
==================  ==============  =====================================

A parked band costs 228 more word accesses than a direct copy and its corner 36, so
``test=av1_zcol``, where every band is parked, takes 7,176 a unit (50%), and
``test=vvc_zrow`` 6,964 (48%).

Unit time
---------

The same picture shows where the time of a unit goes. A unit inside the
picture has 768 segments and its walk takes 1,556 cycles, two a segment and
20 more. A unit at the top or left edge of the picture has fewer segments,
and one at the right edge has 832, since it keeps no right band and walks
the horizontal edges of its last two columns itself, so the walks take 1,424
to 1,684 cycles. After a unit with a right neighbour the next walk starts
112 cycles later, once the band copy is done. The drain runs beside the next
walk and takes 550 to 840 cycles, because the walk leaves it about three banks
a cycle, and the next fill into the same region runs beside the drain.

The figure is the longest interval between unit starts, so the spread of
drain and fill times adds to the walk. The longest interval, into unit 10,
follows the drain of unit 7, which lies at the right edge of the picture with
a unit below. That drain frees only luma rows 0 to 13 before it ends, so the
fill of unit 9 behind it ends about 270 cycles after the drain. The figure
itself is in the README (Targets and results).

Size and timing
---------------

Figures from a synthesis of the slice with the project's script (Yosys, ASAP7
slow corner) and a static timing run of that netlist at the slow corner in
mode ``func``, without wire load. The SRAM views are typical only, so these
are estimates until a placed run.

=================  ======  ===================================================
unit               cells   worst slack of paths ending in the unit (ps)
=================  ======  ===================================================
``slice_xpose``    28,872  +229
``slice_band``     14,357  +22
``slice_seq``      11,158  +29
``slice_out``      11,099  +16
``slice_tile``     8,714   +52
=================  ======  ===================================================

The bank read into the band and drain registers has at least +283 ps, and
the merged write into the bank data pins +151 ps. The line cut (two one-hot
levels and the select fanout) now sits in the bank read into the array,
which keeps +278 ps in a quick flat synthesis of the slice, and the filter's
first stage starts from the array registers. The array is the largest part:
1,024 bits of lines and other bits, three ring entries of 320 bits, the kept
write of 768 bits and the merge into six 128-bit bank words.

Limits
------

Only ``LINES`` = 2 is supported: the start slot, the array and the ring
assume a segment every second cycle, and ``slice_seq`` and ``slice_xpose``
assert it. In unit order 2 the unit below is the next one filled, so each
lower unit is filled only after the drain of the unit just walked, and the
figure of ``test=av1_zcol`` in order 2 lies above that of the workload's AV1
picture in raster order (README, Targets and results). The 128x128 orders
are refused with H.264 and VP9 (their right band edges of the first
macroblock row, or of every row in VP9, are filtered with the unit itself,
which is right only when the right neighbour is walked before the unit
below), and are not yet run with HEVC content or with eight slices at the
top.
