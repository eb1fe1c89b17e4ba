Verification
============

The reference model computes each test picture as the standard filters it, in
the standard's own order over the whole picture (macroblocks for H.264,
superblocks for VP9, all vertical edges before horizontal ones for HEVC, VVC
and AV1). It knows nothing of the slice's walk. The testbench plays the pipe,
its line store and the host, and checks every block written at the output
against the model's picture by address. A slice whose walk, bands or stores
are wrong therefore shows a wrong block or a missing one.

Case files
----------

The model writes each case into its own folder ``tests/cases/NAME/``. All
files are text for ``$readmemh``, one word per line, most significant digit
first, with no address marks. A run of the bench picks its case with
``+test=NAME``.

===============  ==============  ============================================
file             digits a line   content
===============  ==============  ============================================
``counts.hex``   8               word counts, in this order: command words,
                                 side words, body blocks, units, top-band
                                 entries, expected blocks, line words, then
                                 the number of pipes (1 for a slice case)
``cmd.hex``      16              command words in order (slice: the words on
                                 ``cfg_data``; top: the words on
                                 ``cmd_data``)
``side.hex``     16              side words of every unit, in order
``body.hex``     40              body blocks of every unit, in order
``units.hex``    16              one word a unit: 63:48 body blocks, 47:32
                                 side words, 31:24 top-band blocks, 23:16
                                 line words that the unit sends, 15:3 zero,
                                 2 the unit has a right neighbour in a cut
                                 picture, 1 the unit opens a stream that
                                 keeps the program, 0 the pipe cuts the unit
``top.hex``      8               one word a top-band block, in the block
                                 order: 23:8 the unit (its index in the
                                 case) whose line words hold the block, 7:0
                                 the index of the block among that unit's
                                 line words
``expect.hex``   52              one word an expected output block: 207:196
                                 zero, 195:160 the byte address, 159:0 the
                                 block
``measure.hex``  8               optional, one word a picture whose unit
                                 intervals the bench prints: 30:28 the
                                 standard (STD), 27:24 the unit order, 23:12
                                 the picture's first unit (its index in the
                                 case), 11:0 its number of units
``cut.hex``      80              optional, one word a cut picture: 319:160
                                 the next picture's first line word, 159:144
                                 and 143:128 the most line words and blocks
                                 that the slice may still send for it
                                 besides those expected, 88 set when the
                                 next picture sends line words, 87:72 the
                                 index in ``expect.hex`` of the next
                                 picture's first block, 71:36 and 35:0 the
                                 picture's lowest address and the address
                                 after its highest
``waits.hex``    16              optional, one word a held command word:
                                 63:60 the kind, 59:40 the word's index in
                                 ``cmd.hex``, then 39:20 and 19:0 ``a`` and
                                 ``b``. Kind 1 holds it until the expected
                                 blocks ``a`` to ``a + b - 1`` are all out,
                                 kind 2 until the pipe has sent ``b`` blocks
                                 of unit ``a``
``rounds.hex``   16              optional, top cases only, in each pipe
                                 folder: one word a round, 63:48 the command
                                 words sent before the round starts, 47:32
                                 the pipe's delay after the start in cycles,
                                 31:20 the pipe's first unit of the round,
                                 19:0 the pipe's expected blocks that must be
                                 out before the round starts
===============  ==============  ============================================

The reset cases hold a second stream in ``before/``, in the same formats. The
bench sends part of it (half of the last unit's blocks and side words, and
half of a register packet), asserts reset in mid-traffic, and then runs the
case's own files from a stream start. Only the case's own blocks are expected.

At the top level a case has the same files in ``pipe0/`` to ``pipe7/`` (no
``cmd.hex`` there), and ``cmd.hex`` and ``counts.hex`` in the case folder.
``expect.hex`` of the case folder then lists every block of every pipe.

The pipe sends each unit's body blocks, with ``blk_start`` on the first, then
its top band, built from the line words that the slice returned, as
``top.hex`` lists. It waits for a line word that has not arrived yet. Side
words go on their own channel, with no tie to the blocks. In a top case with
``rounds.hex`` a pipe offers nothing of a round's units until the round has
started and the pipe's delay has passed. A round starts in the first cycle in
which the host has sent the round's command words and every pipe has its
expected blocks out.

Throughput figure
-----------------

The workload runs measure the time that a slice takes for a unit with every
4x4 edge filtered, with the pipe always valid, every output always ready and
each line word handed back as soon as it arrives. The figure of a picture is
the longest interval in cycles between two consecutive units'
``blk_start`` transfers, leaving out the intervals into its first three
units. In such a stream the slice takes a unit's first block only as the fill
of the unit before it ends, so this interval is the time of one unit.

``test=workload`` sends six streams, each with its own program, of one
256x192 picture in raster order (twelve units in three rows). The first five
take one standard each, and the sixth is a second H.264 picture. Every
picture has 4x4 transforms throughout: H.264 has intra macroblocks, HEVC and
VVC intra 8x8 blocks, and VP9 and AV1 8x8 blocks with every block coded and
every level nonzero. HEVC and VVC filter chroma, and
HEVC also luma, only on the 8-sample grid, so these two take a program whose
one rule gives every intra edge bS 2. The generator checks that every segment
of every picture gets a nonzero bS. VVC is drawn with QpY 25 to 31, where the
program's chroma table has a slope of one, so that its chroma qP is the same
whether the table is applied to each side or to the mean. Each H.264
macroblock draws its QpY, from 35 to 41 in the first picture and from 30 to
45 in the second. The run prints each picture's standard, intervals and longest
interval on a line of its own, then ``FIGURE unit_cycles N`` with the
longest of the six and ``FIGURE array_lines N`` with the number of array
lines.

``top_workload`` runs in rounds of one stream a pipe, each a 192x128 picture
(six units in two rows) drawn as above. Round 0 starts every pipe together,
once the host has sent every set and commit of the round. Round 1 starts when
every block of round 0 is out and its own sets and commits are sent, and pipe
``p`` starts 301 ``p`` cycles after pipe 0. The pipes carry H.264, HEVC, VVC,
VP9, AV1, H.264, VVC and AV1 in round 0 and the same list rotated by three
places in round 1, so that every standard runs in both rounds. The run
prints each picture's intervals, the longest interval of each round, and then
``FIGURE unit_cycles N`` with the longest of all rounds.

``top_alone`` sends the second H.264 picture of ``test=workload`` (QpY 30 to
45) to pipe 0 alone, with the same blocks and side words but for the tag, and
configures it through the command channel. The other seven pipes stay idle,
and both write channels are always ready. The run prints the picture's
intervals and its longest interval, but no figure line. Because the slice's
tap takes at most one block every second cycle, a drain of a unit's 384
blocks takes at least 768 cycles here, while the slice's own workload run
drains a unit in 510 to 850 cycles. The longest interval is 2,681 cycles,
into unit 10, against 2,572 for the same picture on the slice bench. The
intervals into units 3 to 11 range from 1,612 to 2,681, and every pipe gives
the same ones.

None of these runs fails on the bound of 2,400 cycles. The limits hold the
figure times the array lines to 4,800.

The 128x128 orders are measured by ``test=av1_zcol``. After its mixed
256x256 picture in order 2 come two 256x128 AV1 pictures with every 4x4 edge
filtered, first in order 2 and then in order 1. For each picture that
``measure.hex`` lists, the run prints ``FIGURE orderK_unit_cycles N``
(``order2_unit_cycles``, ``order1_unit_cycles``), with ``N`` the picture's
figure as above, and it logs every interval of the picture. Note that in
order 2 the units fill in pairs, so a short interval alternates with a long
one and the longest interval lies well above the mean.

Refused configuration sets
--------------------------

``test=switch`` commits each of its two sets first with a 128x128 unit order,
the H.264 set with order 1 and the VP9 set with order 2, and then writes STD
alone with order 0, with no new commit. The host holds that write until no
channel of the slice has moved for 3,000 cycles, which is longer than a
unit's walk, so a slice that had taken the refused unit would have moved a
block by then. From the refused commit until the write, the run fails as soon
as the pipe has sent every block or every side word of the first unit with
the refused tag. After that write the stream must finish with every block
correct, which checks that the refusal lifts without a commit.

The H.264 set is the first commit after reset. Because a refused set counts
as not committed, ``blk_ready`` and ``side_ready`` must also stay low under it.
A miss there is reported only at the end of the run, so that the lift and the
VP9 refusal are still checked. This check failed on the RTL of ``7e70000``,
which raised both after any commit write, and passes since readiness waits
for an accepted set.

The unit check was seen to fail on two changed copies of ``slice_cfg``, each
built with the testbench outside the flow. With the refusal removed the run
stops when unit 0 has been taken in full, and with H.264 refused but VP9
accepted it stops at unit 4, the first VP9 unit.

Sets written but not committed
------------------------------

A unit starts only under a committed set of its tag, and at the top this is
checked by ``test=top_broadcast`` with ``+hold=1``. Every pipe of that case
has three pictures, each configured by packets to groups of slices and to
single slices and committed by one packet to all eight slices. The first is
128x64 with tag 1, and the second and third are 64x64 with tags 2 and 3. The
second picture therefore takes the other set, and the third reuses the first
picture's set, which the slice gives up only after that picture has left.

With ``+hold=1`` the host holds back a commit to slices that have taken a
commit before, until nothing at the top has moved for 3,000 cycles. That is
longer than a unit's walk, so a slice that starts units under a set that is
only written would have taken one by then. While such a commit waits, the
run fails as soon as a pipe in its mask has sent every block or every side
word of its first unit with the commit's tag. A few words of that unit may
sit in the slice's input buffers. After the commit the stream must finish
with every block correct. The first commit after reset is not held, because
until a commit reaches a slice its ``blk_ready`` and ``side_ready`` must stay
low, which every top run checks. With the holds the run takes about 19,300
cycles, against 10,700 without them.

The check was seen to fail on a copy of the RTL in which slice 4 alone had a
changed ``slice_cfg``, built with the testbench in Verilator outside the
flow:

=====================================  =====================================
change in slice 4                      result of ``top_broadcast +hold=1``
=====================================  =====================================
a released set stays committed         fails at pipe 4's third picture (unit
                                       3, tag 3 on the reused set)
a commit write marks both sets         fails at pipe 4's second picture
committed                              (unit 2, tag 2 on the other set)
both sets committed from reset         fails on the readiness check, since
                                       ``blk_ready`` rises before any commit
=====================================  =====================================

Without ``+hold=1`` the first change ends only at the watchdog with blocks of
pipe 4 missing, and the second passes.

Restarts in mid-picture
-----------------------

After its H.264 picture, ``test=reset`` goes on with a picture that the
pipe abandons in the middle of a unit, followed by a new stream under its
own tag and set with the same program. Four more such pairs follow, each in
a folder ``partN/`` of the case that the bench runs after a reset of its
own, so that every pair starts with both sets free:

==============  =====  =========  ============  ==========================
standard        order  cut        cut unit      new picture
==============  =====  =========  ============  ==========================
HEVC            0      192x64     second        128x64
HEVC            0      192x128    second        128x128
VVC             1      256x128    fourth        256x128, order 1
VVC             2      256x128    second        256x128, order 2
AV1             2      256x128    third         256x128, order 2
==============  =====  =========  ============  ==========================

The pipe sends 41 blocks of the cut unit and its side words up to three of
the unit's own. Its next block is the new stream's first, with
``blk_start``, and its next side word the new header. Every block of the new
picture is checked. Of the cut picture we expect only the blocks that no unit
from the cut on can reach, which leaves out every block within two block
rows or columns above or left of such a unit. The slice may write the other
blocks of the cut picture that the interface allows, each once, and it sends
the line parts of the cut unit (see Transfers and reset in the interface).
A write at an address of the cut picture that is not expected is counted,
and so is a line word that arrives after the regular parts of the units
before the cut, which the pipe drops. The first line word of the new
picture ends the dropping. The model gives that word as luma block (14, 0)
of the new picture filtered over its top unit row alone. The bench prints
both counts, and the run fails when either exceeds the interface's figure
for the cut, which ``cut.hex`` holds.

Fifteen more parts of ``test=reset`` follow, each after a reset of its own,
with the same cut and the same checks. In eight of them the host commits a
set for the stream's next picture (tag 1) right after the first picture's
(tag 0), the pipe cuts the first picture and opens a new stream under tag 2,
and the new stream's set and commit come last, so the picture of tag 1 never
comes (H.264, HEVC, VVC and AV1 in raster, VVC in order 1 with the fourth unit
cut, HEVC in order 2). Two of these send the first picture whole and follow
the new stream's first picture with one that takes tag 1 again at its own size
and bases (HEVC in raster, VVC in order 2), and no block may be written at the
bases of the picture that never comes. The other seven cut a picture of tag 10
and open a stream of another standard under tag 11, whose program the host
sends once the pipe has sent the cut unit, then its set and commit (each
standard cut in raster, HEVC in order 1 with the fourth unit cut, AV1 in order
2). A hang in any of them ends the run at the bench's watchdog.

Sets that come back
-------------------

``test=pictures`` continues with three VVC pictures: A (tag 4, 48x64), B
(tag 9, 16x56, order 1) and C (tag 4 again, 128x16, order 1), which the pipe
sends right after B. A and B are configured and committed at once, and the
host sends C's set and commit as soon as every block of A is out. C must be
filtered under its own set, so its units must wait for C's commit.

Then comes a 192x64 picture under tag 5. When the pipe has sent the 11th
block of its second unit, the host writes new bases to tag 5 and commits,
and a second 192x64 picture follows at the new bases. The first picture must
keep its bases to the end, so the write must wait until its set is free.

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules of the slice and
20 in its control, and the bench must catch 26 and 14. At the top the draw
covers every module of the cluster under the same bars. The commit flag of
``slice_cfg`` stuck at 1 in slice 4 is caught there by the readiness check of
``top_malformed``, because ``blk_ready`` then rises before any commit.

Sign-off's mutant check of 2026-12-25 on the RTL of ``97fdca9`` catches 27
of 30 and 19 of 20 at the slice, and at the top 27 of 30 and 16 of 20 with
the ``top_stalls`` case of ``d0ecb50`` (26 of 30 with the case before it,
which mutant 9 survived). Every
survivor was read against the RTL and then applied as a source edit to a copy
of ``rtl/``, with the bench built in Verilator as sign-off builds it. The
bench checks every block by its address and the line words by their order,
not the cycle in which they leave, so a mutant that only moves work in time
survives. Every edited copy passes all runs of the slice bench, the top's
survivors applied to the slice's only instance.

Two drawn mutants change a checked output only on pictures made for them.
The write-back select of ``slice_xpose`` (35 of the slice draw) is reached
by three small pictures at the end of the vp9 case, and its run fails on
sign-off's own mutated netlist (``+signoff_mutant=35``). The flatness bias
of ``slice_thresh`` (9 of the top draw) is caught by the slice's vvc,
pictures and reset runs, and at the top by ``test=top_stalls``, as
described below.

Survivors of the slice draw, and 35:

- 4, ``length5[5]`` stuck at 0 in the Q-side taps of lane 1. The decision
  stage gives VVC luma lengths 1, 3 and 7 and chroma lengths 1 and 3, and
  the filter takes its entries only from the edge memories, so no length 5
  reaches the taps.
- 22, chip enable of tile bank 2 stuck at 1. Every write enable is also a
  chip enable, so the writes are unchanged. The extra reads go to address 0
  in idle cycles. The array, the band buffers and the drain slots take bank
  data at the edge after their own read, which is the earliest edge at which
  an idle read can change it.
- 28, ``level < 2`` made ``level < 3`` for sharpness 1 to 4 in
  ``slice_thresh``. At level 2 both branches give limit 1 and blimit 9.
- 35, the write-back select of ``slice_xpose`` inverted for quarter 2 of
  block Q2 into quarter 0 of bank 2. When no segment has reached the
  write-back for two cycles, the mutant selects that quarter from the block
  registers of the last write, which hold Q2 only after a long segment, and
  the tile ORs it into any fill or band word written to bank 2 in the next
  cycle. The ring entry read in such a cycle is the oldest of
  the last three segments, and it must have Q2 at shift 2 with its second
  word in bank 2 (column 6 of an odd row of horizontal edges, for example).
  This happens in the gap that rule 6 leaves after a long horizontal
  segment that follows such a segment and one more. Caught by
  ``test=vp9``, as described below.
- 104, ``rows_idle`` stuck at 1 after reset in ``slice_seq`` (control
  draw). The reset value is already 1, so the mutant is the design.

The three pictures at the end of the vp9 case are 32x16, 32x40 and 64x64.
The 32x40 picture has 16x16 blocks, so its unit ends luma rows 3 and 7 at
column 7 and starts rows 4 and 8 with 16-wide edges, which gives two such
gaps. The 32x16 picture takes the set that the first limit picture frees,
so the 32x40 picture waits for the set of the last limit picture and is
walked with no other unit queued. The 64x64 picture then fills at the
pipe's pace into the region of the 32x16 unit, and both gaps of the narrow
walk fall inside that fill. Elsewhere in the VP9 runs such gaps come late
in a walk, after the fill of the next unit has ended.

Survivors of the top draw, and 9, with the slice instance in parentheses:

- 9, bit 10 of ``3 * t0 - 32`` stuck at 1 in the flatness bias of
  ``slice_thresh`` (slice 0). For every VVC beta from 12 to 348 (10-bit
  scale) that bit is 0, so the bias falls by 64 and the large-block
  flatness compare of ``slice_filter`` bounds sp + sq by 32 more than
  (3 * beta) >> 5. An edge just over the true bound then takes the long
  filter instead of a strong or normal one. With random pictures alone the
  top runs pass. Pipe 0's 128x128 picture in ``test=top_stalls`` is
  therefore the edge picture of the vvc case, under its offsets, whose luma
  profiles sit at each decision threshold or one step inside it. The run
  fails on the edited copy (slice 0 alone) and on sign-off's mutated
  netlist (``+signoff_mutant=9``), and passes on the RTL in 24,114 cycles,
  the same as with the random picture.
- 10, ``run_col >= 0`` made ``run_col >= 1`` in ``step_two`` of
  ``slice_out`` (slice 6). The compare differs only at column 0, where the
  other term, ``run_col[1:0] == 3``, is false.
- 19, test enable of block-select gate 1 in ``slice_xpose`` held at 1
  (slice 0). Sign-off names the net after the first gate of ``slice_cfg``,
  since every gate of the slice shares it, but the change is in this gate's
  latch alone. The registers behind the gate reach the bank data only
  through the own-block selects, which are nonzero only in the cycle after
  a write decode, and the late register loads from them only in such a
  cycle. The gate is open in every write decode, so the registers hold the
  same value whenever they are used.
- 26, chip enable of tile bank 2 stuck at 1 (slice 0), as 22 above.
- 90, the guard of ``start_corner`` against a direct band not yet started
  removed in ``slice_band`` (slice 6, control). A corner job can then run
  ahead of the direct band's chroma job. The corner job reads the walked
  unit's left band and writes the park. The direct job writes the next
  unit's region, which is never the region the corner is read from, since
  a region is not refilled while its corner is held. The next walk waits
  for both jobs, so only their order changes. The state needs unit order 1
  or 2, which no top case uses. On the slice, ``test=vvc_zrow`` takes
  29,917 cycles instead of 29,881 with every block correct.
- 91, ``s3_left != 0`` stuck at 1 in ``s3_read`` of ``slice_dec`` (slice 6,
  control). The program memory is then also read while a block has no
  mapping read left. That read takes the index of slot 2 of the same block,
  and its data goes only into slot 2, which is then either unused or holds
  the mapping of that index already. Program writes wait for an empty
  decision stage, so no write meets the extra read.
- 103, the luma-in engine of ``slice_band`` kept from reading ``u_rband``
  one pair ahead of its write pair (slice 0, control). The engine then
  waits for the three tile writes of each pair before it reads the next,
  which only slows the band copy. The figure of the slice's workload run
  grows by 15 cycles, with the same blocks.
- 107, enable of ``top_c`` inverted in ``slice_out`` (slice 7, control). The
  register then loads in every cycle but the first of the runs, from
  ``cur_info`` and ``row0_c``, which hold from the end of the multiply to
  the next job. It is first read when the list leaves the luma plane of
  its first phase, at least two list steps after that first cycle, and by
  then it holds the right value.

Sign-off's equivalence proofs do not finish at the top's size, so the top
survivors stay in its count.

Scan chains and reset in gates
------------------------------

The bench runs on the RTL, and sign-off traces no scan chain, so two scripts
run on the gate netlist of a placed or routed level. Each writes the netlist
from the level's database with OpenROAD, models the cells from the kit's
Liberty with Yosys ``read_liberty`` (the ICG latch is written by hand, since
``read_liberty`` leaves it out) and the SRAMs by their models in ``models/``.
Both exit nonzero on any failure, and on a missing file, tool or summary line.

``scripts/scan_shift.py --level LEVEL`` first traces every chain from
``scan_out`` back to ``scan_in`` through buffers and inverters. It then builds
the netlist in Verilator, holds ``scan_en`` and ``test_mode`` at 1 and shifts
an independent random stream into each chain, with every flop starting at a
random value. A chain passes when its output repeats its input after exactly
as many cycles as it has flops, with the polarity that its flops and inverters
give, and when that length equals the one in the flow's chain report. Since
ASAP7's scan flop has only an inverted output, a chain of odd length inverts.
A chain fails that ends on a tie, starts at another chain's input, passes
through any other cell, or shares a flop with another chain, and the run
fails if a scan flop is on no chain. At the top each slice instance shifts as
its four chains traced in the slice netlist (a shift register of each chain's
length and polarity), because one slice in gates already takes nine minutes
to build. The slice's own run covers its gates.

``scripts/four_state.py --level LEVEL`` runs the netlist in Icarus with every
flop, SRAM word and SRAM output unknown at the start and every data input
unknown. Valid inputs are held low. Reset is held for two edges at a slice
(its port register, then its synchronous reset) and for five at the top
(three more through the synchroniser and the registered branch), since the
specification gives no minimum. Eight idle cycles follow with every sink
stalled and eight with every sink ready. From the first edge after reset, an
unknown valid or ready output fails the run. Then ``scan_en`` and
``test_mode`` go high and every chain is flushed with known bits, and an
unknown ``scan_out`` after the chain's length has passed fails the run. The
flop models load an unknown value on a clock edge from or to X unless their
next state equals their state, as vendor gate models do, so that a register
behind an unknown clock gate cannot appear reset. At the top each slice is
its traced chains, with its valid and ready outputs unknown until it has
sampled reset, low after that, and ``cfg_ready`` high from the second cycle
out of reset. Eight slices in gates did not finish compiling in Icarus within 18
minutes at 13 GB.

Note that the SRAM models ignore an unknown enable (no write and no read
happen), so an unknown SRAM enable would hide an unknown read. The
four-state run counts the cycles in which any SRAM enable is unknown after
reset and prints that count, but does not fail on it.

Each script has a ``--mutate`` option that breaks the netlist by a recipe,
and the run must then fail:

==============  ===============  ============================================
script          recipe           change
==============  ===============  ============================================
``scan_shift``  ``cut``          scan input of the middle flop of chain 1
                                 tied low
``scan_shift``  ``swap``         a flop of chain 0 and one of chain 1
                                 exchange scan inputs
``scan_shift``  ``cross``        scan inputs 0 and 1 of the first slice
                                 instance exchanged (at a slice, those of the
                                 first flops of chains 0 and 1)
``four_state``  ``valid_reset``  reset input of the first gate in the
                                 next-state logic of the first valid output's
                                 register tied to its inactive level
==============  ===============  ============================================

The figures below are from the placed netlists of slice run
``dbf_slice_place_4`` (chains of 4,995, 4,994, 4,995 and 4,994 flops) and top
run ``dbf_top_place_4``, whose RTL came before the slice's reset register, so
those runs held reset for one edge at the slice and four at the top. Three
cores were used.

=========  ===================================  ===========================
level      scan shift                           four state
=========  ===================================  ===========================
slice      4 chains, 19,978 flops, 5,507        17 reset and idle cycles,
           cycles, pass in 587 s (Verilator     5,003 shift edges, pass in
           build 543 s, shift 16 s)             940 s (Icarus)
top        34 chains, 6,109 flops of its own,   20 reset and idle cycles,
           5,507 cycles, pass in 102 s          5,003 shift edges, pass in
                                                256 s
=========  ===================================  ===========================
