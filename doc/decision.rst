Kumamoto-DBF decision programs and reference model
==================================================

The decision stage turns the side words of the two blocks at each segment
into an entry (bS, filter lengths and qP, see the specification), and
``slice_thresh`` turns the entry into three thresholds. The bS comes from the
decision program that the host loads at each stream start. The lengths and
qP follow fixed rules per standard, given below. The reference model in
``model/`` applies exactly these rules and then filters the picture in the
standard's own order, so its output is what each standard gives for pictures
that stay within the side word's reach. ``python3 -m model.cases --out
tests/cases`` writes every case, and ``python3 -m model.selftest`` checks the
model against figures worked by hand from the standards' tables.

Conditions
----------

A rule holds when all of its condition bits hold. The bits are evaluated for
one segment as follows.

=====  ==============  =======================================================
bit    name            holds when
=====  ==============  =======================================================
0      luma            the edge is in the luma plane
1      chroma          the edge is in a chroma plane
2      grid 16         the edge lies on a multiple of 16 samples of its plane
3      grid 8          the edge lies on a multiple of 8 samples of its plane
4      transform       Q's left (vertical edge) or top (horizontal edge)
                       transform flag is set
5      prediction      Q's left or top prediction flag is set
6      intra           P or Q is intra
7      coded           P or Q is coded
8      motion          reference indices differ, or a motion vector component
                       differs by 4 quarter samples or more
9      level           the edge's filter level (below) is nonzero, meant for
                       VP9 and AV1 programs
10     unit edge       the edge is the unit's left or top edge
=====  ==============  =======================================================

An edge on which Q has neither the transform nor the prediction flag gets bS
0 whatever the rules say.

Programs
--------

Each table lists the rules in order, the first rule that holds gives the bS,
and the last one carries the last-rule bit. Program word ``n`` also holds the
chroma mapping for qPi = ``n`` in both the Cb and Cr fields.

H.264 (ITU-T H.264, clause 8.7.2.1):

====  ===================================  ====
rule  conditions                           bS
====  ===================================  ====
0     luma, grid 16, intra                 4
1     chroma, grid 8, intra                4
2     intra                                3
3     transform, coded                     2
4     motion                               1
====  ===================================  ====

The chroma mapping is Table 8-15 (QPc equal to qPI below 30), with every
index above 51 mapped like 51.

HEVC (ITU-T H.265, clause 8.7.2.4):

====  ===================================  ====
rule  conditions                           bS
====  ===================================  ====
0     luma, grid 8, intra                  2
1     luma, grid 8, transform, coded       1
2     luma, grid 8, motion                 1
3     chroma, grid 8, intra                2
====  ===================================  ====

The chroma mapping is Table 8-10 for 4:2:0 (qPi below 30 unchanged, above 43
minus 6).

VVC (ITU-T H.266, clause 8.8.3.5):

====  ===================================  ====
rule  conditions                           bS
====  ===================================  ====
0     luma, intra                          2
1     luma, transform, coded               1
2     luma, grid 8, motion                 1
3     chroma, grid 8, intra                2
4     chroma, grid 8, transform, coded     1
====  ===================================  ====

H.266 carries the chroma QP table in the sequence parameter set. The program
holds a piecewise-linear table through the points 17-17, 22-23, 34-35 and
42-39 (rounded to the nearest integer between points), the identity below 17
and a slope of one above 42, saturating at 63.

VP9 (VP9 Bitstream and Decoding Process Specification, section 8.8) and AV1
(AV1 Bitstream and Decoding Process Specification, section 7.14) share one
program. Rule 0 filters every block edge, and rules 1 and 2 filter the inner
transform edges of a block unless it is an inter block without coefficients.
Their chroma mapping is unused and zero.

====  ===================================  ====
rule  conditions                           bS
====  ===================================  ====
0     prediction, level                    1
1     transform, intra, level              1
2     transform, coded, level              1
====  ===================================  ====

Entry fields
------------

Sizes below are the transform sizes across the edge: the transform width for
a vertical edge and its height for a horizontal one, in samples of the plane.
A chroma block's side word carries its chroma transform size.

========  ====================================  ================================
standard  qp of the entry                       len_p, len_q
========  ====================================  ================================
H.264     luma: (QpP + QpQ + 1) >> 1; chroma:   0, 0
          the mean, rounded the same way, of
          map(QpP + offset) and
          map(QpQ + offset)
HEVC      luma: (QpP + QpQ + 1) >> 1; chroma:   0, 0
          map(((QpP + QpQ + 1) >> 1) + offset)
VVC       luma: (QpP + QpQ + 1) >> 1; chroma:   luma: 1, 1 when either size is 4,
          the mean, rounded the same way, of    else 7 for a size of 32 or more
          clip(map(QpP) + offset) and           and 3 below, per side; chroma:
          clip(map(QpQ) + offset)               3, 3 when both sizes are 8 or
                                                more, else 1, 1
VP9       the level                             Q's size 4, 8, 16 or more: 1, 2,
                                                3 on both sides
AV1       the level                             smaller size 4, 8, 16 or more:
                                                luma 1, 3, 4; chroma 1, 2, 2
========  ====================================  ================================

``map`` is the program's Cb or Cr mapping, ``offset`` is the plane's qp offset
from OFFSETS, and the index is clipped to 0 to 63 before the lookup. VVC adds
the offset after the lookup, and ``clip`` keeps the sum within 0 to 63. The level
of an edge is Q's level for the edge direction (bits 50:45 for a vertical
edge, 12:7 for a horizontal one). In AV1 it is P's level when Q's is zero, as
in its section 7.14. In VP9 only Q's level counts, so a block with level zero
leaves its own left and top edges unfiltered.

Thresholds
----------

``beta_offset`` and ``tc_offset`` are the OFFSETS fields (div 2), and tables
are indexed after the clip shown. Every threshold is in 10-bit units.

==========  =========================  ===========================  ==========
standard    t0                         t1                           t2
==========  =========================  ===========================  ==========
H.264       alpha'(A) * 4,             beta'(B) * 4,                tC0'(A,
            A = clip(0, 51, qp +       B = clip(0, 51, qp +         bS) * 4,
            2 * tc_offset)             2 * beta_offset)             0 for bS 4
HEVC        beta'(clip(0, 51, qp +     tC'(clip(0, 53, qp + 2 *     0
            2 * beta_offset)) * 4      (bS - 1) + 2 * tc_offset))
                                       * 4
VVC         beta'(clip(0, 63, qp +     tC'(clip(0, 65, qp + 2 *     0
            2 * beta_offset)) * 4      (bS - 1) + 2 * tc_offset))
VP9, AV1    blimit * 4                 limit * 4                    thresh * 4
==========  =========================  ===========================  ==========

For VP9 and AV1, with level ``L`` and sharpness ``S``, shift is 2 for ``S``
above 4, 1 for ``S`` from 1 to 4 and 0 otherwise, limit is ``L >> shift``,
cut to ``9 - S`` when ``S`` is nonzero and raised to at least 1, blimit is
``2 * (L + 2) + limit``, and thresh is ``L >> 4``. The thresholds of a bS 0
segment are never used. ``tests/cases/filter/thresholds.txt`` lists t0 to t2
for every standard, plane, bS and qP with three offset settings each.

Filters
-------

The filters follow the cited clauses at 10 bits. A few points are readings
of the standards that the filter must share with the model:

* H.264 adds the unscaled 1 (or the two flags) to the scaled tC0, and its
  bS 4 test is ``|p0 - q0| < (alpha >> 2) + 2`` with the scaled alpha.
* HEVC filters chroma only at bS 2, so a chroma entry of bS 1 leaves the
  samples unchanged.
* VVC takes the long decision first when either length is above 3 and falls
  back to the short decision when it fails. The short strong filter clips
  p0, p1 and p2 to 3, 2 and 1 times tC and needs both lengths of 3 or more.
  A side of length 1 never changes its second sample.
* VVC chroma decides on each pair of lines of a segment (lines 0 and 1, then
  2 and 3), because in 4:2:0 one luma segment of four lines covers two chroma
  lines. A chroma edge is filtered at bS 2, and at bS 1 only when both
  lengths are 3 (both chroma transforms 8 or more), as in H.266 clause
  8.8.3.6. The strong chroma filter needs lengths of 3, and the one-sample
  chroma filter serves every other filtered line.
* VP9 and AV1 compare with the 10-bit limits and use a flatness limit of 4.
  The AV1 6-tap filter serves chroma only.

Each line's outcome falls in one of four kinds, counted by the case
generator:

=========  ===================================================================
kind       filters
=========  ===================================================================
none       the line is left as it was
normal     H.264 bS 1 to 3 and its bS 4 one-sample filter; HEVC and VVC weak
           and chroma filters; VP9 and AV1 4-tap
strong     H.264 bS 4 three-sample filter; HEVC and VVC strong; VVC strong
           chroma; VP9 and AV1 8-tap; AV1 6-tap
long       VVC long filter; VP9 16-wide; AV1 14-tap
=========  ===================================================================

Deviations from the standards
-----------------------------

The side word carries less than each standard looks at, so the model and the
slice choose the nearest rule that the side word supports.

=========  ===================================================================
standard   deviation
=========  ===================================================================
all        A chroma segment takes its bS from the chroma blocks' own side
           words, once for four chroma lines. H.264, HEVC and VVC derive it
           from the luma edge for every two chroma lines.
all        The qp field holds 0 to 63, so a QpY below 0 (possible at 10 bits
           in H.264, HEVC and VVC) is sent as 0, and a chroma qPI below 0 is
           taken as 0 before the mapping (VVC clips its chroma QP at 0, not
           at the negative bit-depth offset). Edges with such QPs can filter
           where the standard does not.
H.264      bS 2 on a chroma edge looks at the chroma block's own coded flag,
           not at the luma coefficients. No MBAFF, field coding, SP or SI
           slices.
HEVC       The PCM and transquant bypass exceptions are left out.
VVC        The motion test uses one luma sample (4 quarter samples) instead of
           half a sample. No luma-adaptive deblocking, LMCS, subblock and
           affine edges (so length 5 arises only in the filter's own
           vectors), ISP, palette, BDPCM, IBC, CIIP or dual tree. The
           restriction at horizontal CTB boundaries (luma P side at most 3,
           chroma P side 1) is left out, since the slice has no CTB size
           setting, so such edges differ from the standard. One beta and tC
           offset serve all planes.
VP9        A 4x4 transform edge on a 32-sample boundary keeps the 4-wide
           filter. The decoding process widens it to the 8-wide one, so such
           edges differ from the standard. The decision stage has the
           position, so this can be added.
AV1        The chroma level is the one in the chroma block's side word. No
           loop filter deltas beyond what the side word's levels carry.
=========  ===================================================================

Test cases
----------

Each case draws a picture from square and rectangular transform blocks. Every
transform block gets a flat or gently sloped area with its own offset and
noise, so steps across block edges fall on both sides of the thresholds.
Cases that must show a filter kind on unit edges are drawn with large blocks
there. The generator tries seeds upward from a fixed one until a case shows
every kind asked of it, so a change of the drawing code cannot lose one
unnoticed. The counts below are lines (four to a segment) written in each
case's ``counts.hex`` as a comment. The vp9 and av1 cases also carry small
low-level pictures, at sharpness 0 and 2 (VP9) and 5 (AV1), so that every
rule of the VP9 and AV1 limit sets the limit of some edge. The vp9 case ends
with three small pictures for the write-back merge, which the verification
document describes under Mutants.

==============  =====  =======  =======  ======  ==========================
case            none   normal   strong   long    strong, long on unit edges
==============  =====  =======  =======  ======  ==========================
workload        42156   156729    16923       0  2027, 0
h264             3441     8062      929       0  160, 0
hevc              222     2182      492       0  92, 0
vvc               424     1980     3000     388  526, 148
vp9              3081     4497      966     328  231, 170
av1              1751      777      870      98  322, 31
vvc_zrow          188     1640     1296     588  978, 448
av1_zcol        21780    29781     1738     653  883, 437
partial           642    14646     8484       0  1460, 0
pictures          196     2202     1730     120  674, 88
switch           4055     7871     1302     148  211, 109
stalls             89      551      768     192  444, 76
reset            2489     7486     1185       0  258, 0
top_workload    58879   209341    16452       0  1641, 0
top_alone        4344    27458     4166       0  796, 0
top_broadcast    2436     5083     2755     490  253, 112
top_malformed    4800     9984     2347     117  257, 14
top_stalls       7494    23089     8721     916  1642, 374
top_reset        4003     8271     1117     169  231, 66
==============  =====  =======  =======  ======  ==========================

The workload has one picture of each standard with 4x4 transforms
throughout, every block intra (H.264, HEVC, VVC) or coded with nonzero levels
(VP9, AV1), so every segment of its pictures gets a nonzero bS. A second
H.264 picture, drawn the same way, takes QpY from 30 to 45 instead of 35 to
41. HEVC and VVC
take a program of one rule, intra edges at bS 2, since their own programs
filter chroma, and HEVC luma as well, only on the 8-sample grid. The top
workload draws its pictures the same way.

``tests/cases/filter/vectors.txt`` holds 2,848 segments for the filter's own
testbench: every standard, plane, bS and length pair that the decision stage
can give, and VVC length 5 as well, each with thresholds from random qP,
offsets and sharpness and with steps near the thresholds.
