Design review
=============

The plan was read against the block implementation specification before any
design work, by reviewers who had no part in it. Each finding below has its
failing case, its severity, the fix that the plan and this specification took,
and the test or run that covers it. A second reading of the plan found cases
S1 to S5. Runs named ``test=NAME`` are runs of the slice testbench
(``tb/dbf_slice_tb.sv``) unless they start with ``top_``, which are runs of the
top testbench. A run that does not pass yet is listed in ``tb/pending`` or
``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - At two array lines a word of two blocks took two array cycles and the
       unmasked banks could be written only after both line pairs, so the
       loop took eight cycles, and eleven for a horizontal edge over two
       words.
     - Blocks packed four to five bank words over six banks, neighbours in
       different banks so P and Q come in one cycle; merge folded into the
       write path (write at edge 7); segments interleaved over four block
       rows or columns so a revisit comes at edge 8; long segments read over
       two cycles under an interlock (doc/loop.rst).
     - Loop-bound assertion in ``slice_seq``, active in every bench run;
       long filters in ``test=vvc``, ``test=vp9``, ``test=av1``.
   * - R2
     - high
     - With every 4x4 edge filtered the 128-entry edge rings filled,
       ``side_ready`` fell and the first unit never filled.
     - ``slice_dec`` decides in the pipe's block order and keeps one block
       row; each edge memory holds a whole unit's 384 entries plus the
       deferred entries of two held bands, and the decision stage reuses a
       row's entries only after the filter has read them (``rows_read``).
     - ``test=workload`` (every edge filtered from the first unit after
       reset); cell count of ``slice_dec`` in the first synthesis record.
   * - R3
     - high
     - The corner left with the bottom band before the next unit's left edge,
       and the right band's horizontal edges were filtered before that edge.
     - Right band (rows -8 to 63) held until the next unit's left edge, its
       horizontal edges deferred there (not in VP9); the corner goes to the
       line store after that edge.
     - ``test=hevc``, ``test=vvc``, ``test=av1``, ``test=vp9``,
       ``test=h264`` on multi-unit pictures with strong filters on unit
       edges, checked against the standard-order picture.
   * - R4
     - high
     - 128x128 unit orders hold two right bands at once, and the single band
       store overflowed.
     - Unit position from the side header; both 128x128 orders specified; up
       to two held bands. Open: the RTL walks these orders as raster. Working
       the orders through the RTL showed that two held slots do not suffice,
       because the decision stage runs one unit ahead and three units'
       deferred entries are then live at once, and the top right unit's band
       must stay outside both tile regions for two walks (190 words of 64
       bits against the 128 of ``u_rband``). That is an architecture change,
       not made yet.
     - ``test=vvc_zrow``, ``test=av1_zcol`` (both fail, listed in
       ``signoff/pending``).
   * - R5
     - high
     - VP9 32x32 chroma transform edges filter eight chroma samples a side,
       but the bands kept four chroma rows.
     - Bands of eight chroma rows and columns; a unit with its top band is
       448 blocks.
     - ``test=vp9`` (32x32 chroma transforms on unit edges).
   * - R6
     - high
     - New plane bases took effect one unit early or late at a picture
       change.
     - Two tagged configuration sets, a commit write, a unit starts only
       with a committed set of its tag and keeps it until it has left.
     - ``test=pictures`` (three pictures, new bases at each).
   * - R7
     - high
     - A program write waited for an idle slice that a continuous stream
       never gives, and stalled the command channel for all slices.
     - Program writes taken while the decision stage holds no unit; the host
       sends a program after the old stream's last unit and before the new
       stream's first set.
     - ``test=switch``; ``top_workload`` (program loads while other slices
       run).
   * - R8
     - high
     - After a reset in mid-traffic or a malformed header, payload words were
       taken as headers and a cut unit mixed two units.
     - Header flag in bit 63 and drop-until-header in ``top_cmd``;
       unit-start marks and drop-until-start in the slice.
     - ``test=reset``, ``top_reset``, ``top_malformed``.
   * - R9
     - medium
     - A picture width of 8 mod 16 left a chroma block without its pair, and
       pair-wise fill never completed the unit.
     - Blocks stored one by one; unit sizes counted from the picture size.
     - ``test=partial`` (1,080 wide, partial units at right and bottom).
   * - R10
     - high
     - The slice's M6 supply straps took top-owned tracks while a
       signal-only check passed.
     - Slice supply pins on M5; no slice M6 shape on a top-owned track.
     - Floorplan check script (M6 ownership) in CI on the placed slice, and
       at sign-off on the routed slice.
   * - R11
     - medium
     - 726 east pins did not fit the spine's 24 um of edge.
     - Write-channel pins along the east edge of each row beside
       ``top_fbw``; clock, reset, command and test at the spine.
     - ``dbf_top`` pin placement and the pin-side check of the floorplan
       check script.
   * - R12
     - medium
     - At one array line the stage table gives a nine-cycle loop.
     - Stated: one line needs a shorter pipeline. Two lines are used.
     - First-synthesis record of cells per array width (runs/).
   * - S1
     - high
     - H.264 filters macroblocks in address order, so macroblock A's
       horizontal edges come before its right neighbour B's left edge, and
       the edges of the macroblock row below A come after it. Filtering the
       whole right band after the next unit's left edge gives other samples.
     - H.264 walk by macroblock rows: the unit filters its first macroblock
       row whole, and defers the right band's horizontal edges of rows 1 to
       3; the next unit filters them macroblock row by row, before its own
       macroblock of that row, whose left edge follows.
     - ``test=h264`` against the picture filtered in macroblock order.
   * - S2
     - high
     - In 128x128 orders the bottom unit of a column needs the upper unit's
       corner as top band while the slice still holds it for a later left
       edge, so the pipe cannot send it and the slice hangs.
     - The pipe leaves the held corner out of the top band, and the slice
       joins it from the held band (doc/interface.rst, Block order). Open:
       the corner is final only in rows 14 and 15 of the right neighbour's
       left band after that neighbour's walk, and the RTL does not copy it
       into the lower unit's held band yet.
     - ``test=vvc_zrow``, ``test=av1_zcol`` (both fail, listed in
       ``signoff/pending``).
   * - S3
     - high
     - After a reset of the cluster alone, the block channel still carried
       the old unit's blocks with nothing to mark where they end, so every
       later unit was shifted.
     - ``blk_start`` beside ``blk_data`` on the pipe and slice ports, and
       each channel is dropped to its own start mark.
     - ``test=reset``, ``top_reset``.
   * - S4
     - high
     - The decision stage kept one right column of side information, so with
       128x128 orders, and at the top edge in every order, edges were
       decided with the wrong neighbours.
     - The pipe sends the neighbour row above and the neighbour column to
       the left at the head of each unit's side words, so the slice keeps no
       side information across units.
     - ``test=vvc_zrow``, ``test=av1_zcol`` and every multi-row case.
   * - S5
     - high
     - A configuration set sent two pictures ahead had no free set and
       stalled the shared command channel for a whole picture.
     - The host sends a picture's set only after the picture that last used
       that set has finished, and a program only between streams; the
       slice holds ``cfg_ready`` low otherwise.
     - ``test=pictures``, ``test=switch``, ``top_workload``.
