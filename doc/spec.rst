Kumamoto-DBF specification
==========================

.. This file is built up section by section. The sections below fix the slice
   microarchitecture that the RTL follows.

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
                   HEVC and VVC (for chroma after the mapping of the
                   program), the filter level for VP9 and AV1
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
255), Cb ``256 + 8*r + c``, Cr ``320 + 8*r + c``. Entries 384 to 511 hold
the horizontal entries of up to two held right bands, 64 each: luma ``2*r +
(c - 14)``, Cb ``32 + 2*r + (c - 6)``, Cr ``48 + 2*r + (c - 6)``. A right band
entry goes to the held area when its edge is deferred (see the walk below).

The decision stage may write the entries of block row ``k`` of a unit (rows in
the order luma 0 to 15, Cb 0 to 7, Cr 0 to 7, so ``k`` is 0 to 31) only after
the filter has read every entry of row ``k`` of the previous unit, in both
directions. ``slice_seq`` reports this as ``rows_read`` (0 to 32) for the unit
it is filtering, and holds it at 32 between units.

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

``slice_filter`` takes a whole segment (four lines), its entry fields, the
standard, the plane and the thresholds, and returns the four filtered lines
with every decision of the standard made inside it.

Loop schedule
~~~~~~~~~~~~~

Edges are counted from the clock edge that presents a segment's first read to
the tile banks (edge 0).

=====  ===================================================================
edge   stage
=====  ===================================================================
0-1    bank read, bank-to-array mux, whole segment captured in the array
       registers (edge 1); entry and configuration into ``slice_thresh``
2      thresholds registered; gradients of lines 0 and 3 registered
3      decisions, lines 0 and 1
4      tap sums, lines 0 and 1; decisions, lines 2 and 3
5      rounding and clip, lines 0 and 1; tap sums, lines 2 and 3
6      rounding and clip, lines 2 and 3
7      merge, transpose back, write of P and Q (and P2, Q2) presented to the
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
                             back as the next unit's left band, and leave
                             after its walk (rows -2 to ``R-3`` to the
                             output, the corner to the line store or the
                             output)
===========================  =================================================

A unit with no right neighbour in the picture keeps nothing: its right band
leaves with the rest.
