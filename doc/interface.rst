Kumamoto-DBF interface
======================

This document gives everything that is seen at the ports and programmable
registers of ``dbf_slice`` and ``dbf_top``. A testbench can be written from it
and from the filter clauses of the standards that it cites. Sizes are in luma
samples unless a plane is named, and bit ranges are inclusive.

Transfers and reset
-------------------

Every channel is valid/ready. A word moves on a rising edge of ``clk`` where
valid and ready are both high. Valid never waits for ready, and data holds
while valid is high and ready is low. Every input is captured in a register of
the level that receives it, and every output leaves from a register.

``rst_n`` at the top pin is asynchronous and active low, and a pulse that one
rising edge of ``clk`` samples low resets the whole cluster. The top
synchronises it with two flops and hands its own logic and each slice a
registered synchronous reset, the slices on the slice port ``rst_n``. Like
every other input, the slice captures ``rst_n`` in a register at its port and
resets its units from that register, so a slice enters and leaves reset one
edge after its port shows it. All eight slices enter and leave reset on the
same cycle, one cycle after the top logic. There is
one clock domain and one reset domain. While a level is in reset every valid
and ready output of that level is low, so no port accepts or offers a
transfer. At a slice port that holds from the second edge at which ``rst_n``
is sampled low through the second edge at which it is sampled high. In the
cycle after the first low edge a slice can still complete a transfer, which
the reset then cuts like any other.

Counted in rising edges of ``clk`` from the pin, edge 1 being the first that
samples the pin at its new level, reset reaches the levels as follows, alike
as the pin falls and as it rises:

====  ======================================================================
edge  after the edge
====  ======================================================================
3     the top logic enters or leaves reset
4     the slices enter or leave reset, ``cmd_ready`` follows the pin, and
      ``fbw{k}_valid`` is low
5     every slice's ``blk_ready``, ``side_ready`` and ``line_valid`` are
      low, and its ``cfg_ready`` follows the pin
====  ======================================================================

A word that a pipe or the host offers before the cluster has left reset can
be taken before the reset reaches that port and is then cut by it, so a
restarted pipe or host waits until the cluster has left reset. State after
reset:

=================================  ==========================================
item                               after reset
=================================  ==========================================
configuration sets                 both free, nothing committed
decision program                   unloaded (all rules zero, so every edge
                                   gets bS 0 until a program is written)
``blk_ready``, ``side_ready``      low until the first commit
``cfg_ready`` at a slice           high after the second cycle out of reset
``cmd_ready`` at the top           high after the first cycle out of reset
block and side channels            words dropped until a word with its own
                                   unit-start mark (see below)
command channel                    words dropped until a header word
tile store, held bands             empty
=================================  ==========================================

A packet or a unit that a reset cuts is lost. The pipe restarts with a unit
that carries a stream start, and the host resends every register that the
stream needs.

A pipe can also abandon a picture without a reset and go on at once with the
first unit of a new stream, which carries a stream start (see Block order).
The slice then walks and drains every unit of the cut picture that it has
taken (whose header word and first block it has received), the cut unit
included, and drops the bands that those units hold for later units of the
picture. It writes a block at the cut picture's addresses only when the unit
that writes that block in a whole picture (see Output addresses) has been
taken, and never twice. The blocks that the cut unit writes, with its left and
top bands, can hold any samples. The cut unit is decided to its end as soon
as the new stream's first header reaches the slice, without waiting for that
stream's set or program. The cut picture's commit ends at the stream start,
and its set is released once the cut units have left (see Registers).

Every unit taken sends its line parts as if it were whole, in the line store
order, and all of them come before the first line word of the new stream. A
corner whose right neighbour was not taken is never sent. A line store that
counts the parts of the units that the pipe has begun, the cut one included,
can therefore drop exactly the words of the cut picture. The cut unit itself
sends at most 76 words (its left neighbour's corner, its main part and, in
the last unit column, its own corner). The slice's figures for some cuts,
each after 41 blocks and the first three own side words of the cut unit:

==========================  ==============  ============  ================
picture, order, cut unit    blocks written  line words    of these after
                            (of the cut     of the cut    the new stream's
                            picture)        picture       first block
==========================  ==============  ============  ================
HEVC 192x64, 0, second      704 of 1,152    0             0
HEVC 192x128, 0, second     588 of 2,304    116           116
VVC 256x128, 1, fourth      1,408 of 3,072  116           0
VVC 256x128, 2, second      640 of 3,072    52            52
VVC 256x128, 2, third       960 of 3,072    116           64
==========================  ==============  ============  ================

AV1 gives the same figures as VVC. In the second row the 116 words are the
first unit's main part (52), its corner (12) and the cut unit's main part
(52). In order 1 the second unit's corner waits for the fifth unit, which is
not taken, and here the other words have all left before the restart.

Block format
------------

A block is a 4x4 array of 10-bit samples of one plane. Sample (row ``i``,
column ``j``) sits in bits ``[40*i + 10*j + 9 : 40*i + 10*j]`` of a 160-bit
word, so row 0 is in the low 40 bits.

``dbf_slice`` ports
-------------------

==================  =====  =====  ==========================================
port                dir    width  meaning
==================  =====  =====  ==========================================
``clk``             in     1      clock, 1.188 GHz
``rst_n``           in     1      synchronous reset, active low
``blk_valid``       in     1      block channel from the pipe
``blk_ready``       out    1
``blk_start``       in     1      set on the first block of a unit
``blk_data``        in     160    one block
``side_valid``      in     1      side-information channel from the pipe
``side_ready``      out    1
``side_data``       in     64     one side word
``line_valid``      out    1      unfinished bottom band to the line store
``line_ready``      in     1
``line_data``       out    160    one block
``out_valid``       out    1      finished blocks to the top
``out_ready``       in     1
``out_data``        out    160    one block
``out_addr``        out    36     byte address of the block in the frame
                                  buffer
``cfg_valid``       in     1      command words for this slice
``cfg_ready``       out    1
``cfg_data``        in     64     one command word
``scan_en``         in     1      scan shift enable
``test_mode``       in     1      test mode (clock gates open)
``scan_in``         in     4      scan chain inputs
``scan_out``        out    4      scan chain outputs, tied low in the RTL
==================  =====  =====  ==========================================

``dbf_top`` ports
-----------------

Each pipe ``p`` (0 to 7) has the slice's pipe-side ports under the prefix
``pipe{p}_`` (``pipe3_blk_valid``, ``pipe3_line_data`` and so on). Pipe ``p``
feeds slice ``u_slice{p}``.

===========================  =====  =====  ===================================
port                         dir    width  meaning
===========================  =====  =====  ===================================
``clk``, ``rst_n``           in     1      clock, asynchronous reset
``pipe{p}_blk_*``                          block channel of pipe ``p``, ports as the slice's
``pipe{p}_side_*``                         side channel of pipe ``p``, ports as the slice's
``pipe{p}_line_*``                         line-store channel of pipe ``p``, ports as the slice's
``cmd_valid``                in     1      command channel
``cmd_ready``                out    1
``cmd_data``                 in     64
``fbw{k}_valid``             out    1      frame-buffer write channel ``k``
``fbw{k}_ready``             in     1
``fbw{k}_addr``              out    36     byte address of a 32-byte word
``fbw{k}_data``              out    256    one block in 16-bit containers
``scan_en``, ``test_mode``   in     1
``scan_in``                  in     34     chains 0 and 1 are the top's own,
                                           chain ``2 + 4s + c`` is chain ``c``
                                           of slice ``s``
``scan_out``                 out    34     as ``scan_in``, every bit low in
                                           the RTL (bits 33:2 from the second
                                           edge of ``clk``), since the chains
                                           exist only in the netlists
===========================  =====  =====  ===================================

Write channel 0 carries the blocks of slices 0 to 3, and channel 1 those of
slices 4 to 7. A beat holds one block: sample ``n = 4*i + j`` is in bits
``[16*n + 15 : 16*n]`` as ``{sample, 6'b0}``. ``fbw{k}_addr`` is the slice's
``out_addr`` unchanged. The order of beats on a channel is free, and so is the
order of blocks from one slice, since every beat carries its address and each
block is written once.

Pictures and units
------------------

A picture is split into units of 64x64 luma samples with their 32x32 chroma
samples of each plane, in the unit order that the configuration selects:

==========  ===============================================================
order code  order of units
==========  ===============================================================
0           raster
1           128x128 blocks in raster, each as top left, top right, bottom
            left, bottom right (VVC CTUs, AV1 superblocks)
2           128x128 blocks in raster, each as top left, bottom left, top
            right, bottom right
3           reserved
==========  ===============================================================

Orders 1 and 2 are used only with HEVC, VVC and AV1. H.264 macroblocks and
VP9 superblocks always come in raster order, and the slice refuses a set
that pairs either standard with order 1 or 2 (see Registers).

Picture width and height are multiples of 8, and H.264 pictures, which hold
whole macroblocks, are multiples of 16 in both directions. A unit at the right
or bottom edge of the picture holds only the blocks inside the picture (a
1,080-wide picture ends with a unit 56 samples wide).

Within a unit, blocks are numbered per plane in raster order: luma block
(``r``, ``c``) with ``r``, ``c`` in 0 to 15, and chroma blocks in 0 to 7.
Rows -2 and -1 are the top band (the bottom eight luma rows and eight chroma
rows of the unit above). The last two block columns of each plane inside the
picture are the right band, and its last two block rows are the bottom band.
The corner is the part of the top band in the right band's columns.

Side information
----------------

Each unit's side words come in this order, with no gaps:

1. one header word;
2. if the unit has a unit above: the side words of the blocks in row -1, luma
   (16, left to right), then Cb (8), then Cr (8);
3. if the unit has a unit to its left: the side words of the blocks in column
   -1, luma (16, top to bottom), then Cb (8), then Cr (8);
4. the side words of the unit's own blocks, in the block order below.

The neighbour words let the slice decide the unit's top and left edges without
keeping side information from earlier units, whatever the unit order. A
partial neighbour row or column sends only the blocks inside the picture.

Header word:

=========  ================================================================
bits       field
=========  ================================================================
63         1: header
62         stream start: the first unit of a stream
61:58      picture tag
57:46      unit column (in units of 64 luma samples)
45:34      unit row
33:0       zero
=========  ================================================================

Block side word:

=========  ================================================================
bits       field
=========  ================================================================
63         0: block word
62         intra: the block is intra coded
61         coded: the block's transform block has nonzero coefficients
           (for chroma, of that plane). In VP9 and AV1 it is the not-skip
           flag of the block's coding block, the same in each of its
           transform blocks, which with the VP9 and AV1 program gives the
           standards' result.
60         the block's left edge is a transform edge
59         the block's top edge is a transform edge
58         the block's left edge is a prediction edge
57         the block's top edge is a prediction edge
56:54      transform width, log2 minus 2 (0 is 4 samples, 4 is 64)
53:51      transform height, log2 minus 2
50:45      qp: QpY of the block's coding unit (H.264, HEVC, VVC; chroma
           blocks carry the luma QpY of their coding unit), or the filter
           level for vertical edges (VP9, AV1)
44:41      reference picture index
40:27      horizontal motion vector, quarter samples, two's complement
26:13      vertical motion vector
12:7       filter level for horizontal edges (AV1; VP9 repeats bits 50:45),
           zero for H.264, HEVC and VVC
6:0        zero
=========  ================================================================

Block order
-----------

Blocks come on the block channel in the order below, and the side words of
step 4 above follow the body part of it. The slice takes at most two blocks of
a unit before it has taken that unit's header side word, and then holds
``blk_ready`` low, so the pipe offers a unit's header without waiting for the
unit's blocks to be taken. The other side words can come before, among or
after the blocks.

1. body: luma rows 0 to 15 in raster order, then Cb rows 0 to 7, then Cr rows
   0 to 7;
2. if the unit has a unit above: the top band, luma rows -2 and -1 in raster
   order, then Cb, then Cr. The pipe leaves out the corner blocks when the
   right neighbour of the unit above comes after this unit in the unit
   order. This happens only in unit orders 1 and 2, to the bottom right unit
   of a 128x128 block in order 1 and to both bottom units in order 2, unless
   the unit above is the last of its unit row. The slice then supplies those
   blocks itself from the right band that it holds.

``blk_start`` is set on the first body block. After a reset the slice drops
blocks up to the next ``blk_start``. A block that arrives with ``blk_start``
where the slice expects another block of the unit cuts that unit, and is taken
as the first block of the next unit. So the rest of the cut unit is lost, and
the next unit is not. The side channel is resynchronised in the same way:
after a reset it drops words up to the next header word, and a header word
where the slice expects a block word cuts the unit and opens the next one.
Each channel is handled separately, so a pipe that is not reset with the
cluster loses exactly the units that were cut, provided that it has sent the
header word and the first block of each unit that it cuts. What the slice
still sends for a cut picture is given under Transfers and reset.

Line store
----------

A unit with a unit below it sends its unfinished bottom band on the line
channel in two parts. With ``C`` block columns in the plane:

1. the main part: luma row 14 columns 0 to ``C-3``, luma row 15 alike, then
   Cb rows 6 and 7 alike, then Cr;
2. the corner: luma (14, ``C-2``), (14, ``C-1``), (15, ``C-2``),
   (15, ``C-1``), then Cb and Cr alike.

With ``C`` of 2 or less the main part is empty, and with ``C`` = 1 the corner
is column 0 alone. A unit 8 samples wide thus sends four luma corner words and
two of each chroma plane.

Line words carry no address, so the pipe tells them apart by their order.
The slice drains its units one after another in the unit order, after each
unit's walk. The drain of a unit sends these parts, in this order, in every
unit order:

1. the corner of its left neighbour, if that unit has a unit below (the
   corner is final only once this unit's left edge has been filtered);
2. its own main part, if it has a unit below;
3. its own corner, if it has a unit below and no right neighbour in the
   picture.

A corner therefore leaves right after its right neighbour's walk, ahead of
that neighbour's main part. For example, in order 1 with a picture of two by
two units (52 main words and 12 corner words a unit), the channel carries
the top left unit's main part, its corner at the start of the top right
unit's drain, then the top right unit's main part and its corner. The bottom
units send nothing.

The pipe returns every part unchanged as the top band of the unit below, in
the block order above, except a corner that it left out of that top band.
Such a corner reaches the line store after the unit below has been sent, and
the pipe drops it:

=====  ==================================================================
order  corners that the pipe drops
=====  ==================================================================
0      none
1      that of every top right unit of a 128x128 block (odd unit column,
       even unit row) that has a right neighbour and a unit below
2      that of every top unit of a 128x128 block (even unit row) that has
       a right neighbour and a unit below
=====  ==================================================================

For example, in order 2 with a picture four units wide and two high, the
channel carries 52 words of the top left unit of the first block, 12 of its
corner (dropped) and 52 of the top right unit, 12 of that unit's corner
(dropped) and 52 of the top left unit of the second block, then 12 of its
corner (dropped), 52 of the top right unit and the 12 of that unit's own
corner, which goes back to the bottom right unit with its main part.

Output addresses
----------------

A finished block of plane ``k`` at block position (``by``, ``bx``) in the
picture (in 4x4 blocks of that plane) is written to::

    out_addr = base[k] + ((by * pitch[k] + bx) << 5)

with ``base`` and ``pitch`` from the configuration set of the block's unit.
Every block of the picture is written exactly once. Blocks of the top band are
written by the unit below, blocks of the right band by the unit that held
them, and the bottom band of the last unit row by its own unit.

Command packets
---------------

The command channel carries packets of 64-bit words. A header word has bit 63
set:

=========  ================================================================
bits       field
=========  ================================================================
63         1: header
62:55      slice mask, bit ``s`` for slice ``s``
54:47      register address of the first payload word
46:43      picture tag
42:35      payload length in words, 1 to 255
34:0       zero
=========  ================================================================

Payload word ``i`` (bit 63 clear) writes bits 62:0 into register ``address +
i``. ``top_cmd`` forwards a packet unchanged and in order to each slice in its
mask. It rejects a header with a zero mask, a zero length or nonzero bits
34:0, and drops words from then, and after reset, until the next header. A
header that arrives before the payload is complete ends the old packet, whose
delivered words stay in effect. A payload word that arrives with no packet
open is dropped.

Each slice has its own tap FIFO of four words at the spine. The channel
accepts a word only when every slice in the open packet's mask can take it,
so a slice that holds ``cfg_ready`` low stalls the command channel for all
slices.

Registers
---------

Set registers are kept in two configuration sets, each with its picture tag.
The tag of a packet whose address is below 0x40 selects the set that holds
that tag, else a free set, which then takes the tag. While no set holds the
tag and none is free, ``cfg_ready`` stays low. Program packets (address 0x40
and above) select no set and never wait for one.

=========  ===========  ==================================================
address    name         fields
=========  ===========  ==================================================
0x00       STD          2:0 standard (0 H.264, 1 HEVC, 2 VVC, 3 VP9,
                        4 AV1); 4:3 unit order (1 and 2 with HEVC, VVC
                        and AV1 only)
0x01       SIZE         15:0 picture width; 31:16 picture height
0x02       Y_BASE       35:0 luma base address (bits 4:0 zero)
0x03       CB_BASE      35:0
0x04       CR_BASE      35:0
0x05       PITCH        15:0 luma pitch in blocks; 31:16 chroma pitch
0x06       OFFSETS      3:0 beta offset div 2; 7:4 tC offset div 2 (both
                        two's complement); 12:8 Cb qp offset; 17:13 Cr qp
                        offset (two's complement); 20:18 VP9 and AV1
                        sharpness
0x0F       COMMIT       any write: the set admits the units of the next
                        picture with its tag
0x40-0x7F  PROGRAM      decision program word ``address - 0x40``, 27:0
others                  writes are ignored (0x07 to 0x0E, 0x10 to 0x3F,
                        0x80 and up)
=========  ===========  ==================================================

A commit admits the units of one picture. A unit starts filling only when a
set with its picture tag is committed and that commit has not ended, and the
unit keeps the set until its last block and band have left. The commit ends
once the picture's last unit (the bottom-right unit, in every unit order) has
been admitted, so a later header with that tag waits for the next commit of a
set with that tag. Once the commit has ended, the set is released when every
unit admitted under it has left the slice. A released set is no longer
committed and holds no tag. A reset releases both sets. While a unit waits for
its set, the slice takes at most two of its blocks and two of its side words
(the header among them). Before the first commit after reset it takes none.

A stream start also ends commits. From the cycle in which a header with the
stream start reaches the slice until its unit is admitted, every commit ends
except the one with that header's tag and any commit made after that one.
The commits that end are those of the stream before, whose pictures never
come: the picture that the pipe cut, which never admits its last unit, and
any picture that the host committed ahead of the pipe. For example, with
pictures A (tag 0) and B (tag 1) committed and A cut in its second unit, a
new stream that opens with picture C (tag 2) ends both commits. B's set is
released at once and takes C's packet, and A's set follows once A's units
have left. The host therefore opens a new stream with a tag that no commit
of the stream before holds, and commits the new stream's pictures in their
order. Commits that it makes for the new stream stay in effect whether they
are made before or after the stream start reaches the slice.

A packet whose tag selects a set that is committed, or that still holds a
unit, is not taken. ``cfg_ready`` stays low, and so the command channel
stalls, until that set is released. The packet then takes that set again in
the cycle of its release, as a fresh set with the same tag that is not
committed. Its registers keep the values of the last picture until they are
written, so the host can send only the registers that change. A picture
therefore always runs with the registers of its own commit, and the host can
send the next set of a tag while an earlier picture with that tag is still in
the slice. A packet whose tag no set holds takes a free set, which also keeps
the values of its last use, so the host writes every register of such a set
before its commit.

A set whose STD register pairs H.264 or VP9 with unit order 1 or 2 is
refused. The slice treats it as not committed, so no unit with its tag
starts, and the pipe's block and side channels stall at that picture's first
unit. Writing STD with an allowed pairing lifts the refusal at once, without
another commit. A reset also clears it. Since a refused set counts as not
committed and holds no unit, a packet to it is taken at once.

Program writes are taken while the decision stage holds no unit: it has
decided every unit that it has received and has taken no side word of the next
unit beyond its header. At other times ``cfg_ready`` stays low until this
holds. A unit that the pipe cuts holds the decision stage only until the new
stream's first header reaches the slice, so a program sent after a cut is
taken before that stream's set exists. The host sends a program only after the pipe has sent the last unit of
the previous stream, and before the configuration set of the new stream's first
picture. A unit is decided only with a committed set, so the first unit of a
stream always uses the new program, while units of the old stream may still be
in the filter.

Decision program
----------------

Program word ``n`` (0 to 63) has two fields:

=========  ================================================================
bits       field
=========  ================================================================
11:0       chroma mapping for qPi = ``n``: 5:0 QpC for Cb, 11:6 for Cr
27:12      rule ``n`` (only words 0 to 15 hold rules)
=========  ================================================================

A rule is:

=========  ================================================================
bits       field (within the rule)
=========  ================================================================
15         last rule
14:12      bS (or, for VP9 and AV1, 1 to filter)
11:0       conditions, all of which must hold:
           0 luma edge; 1 chroma edge; 2 edge on the 16-sample grid of its
           plane; 3 edge on the 8-sample grid of its plane; 4 transform
           edge; 5 prediction edge; 6 P or Q intra; 7 P or Q coded;
           8 motion differs (see below); 9 filter level nonzero; 10 the
           unit's left or top edge; 11 zero
=========  ================================================================

For each segment the rules are tried in order from rule 0 up to the one
marked last, or all sixteen when none is marked last, and the first whose
conditions all hold gives the bS. If none
holds the bS is 0, and so it is on an edge that is not a transform or
prediction edge of either side (its flags in the side word of the Q block).
"Motion differs" holds when the reference indices differ or either motion
vector component differs by 4 or more quarter samples.

The programs for the five standards are given in the decision document.
