Design review
=============

The plan was read against the block implementation specification before any
design work, by reviewers who had no part in it. Each finding below has its
failing case, its severity, the fix that the plan and this specification took,
and the test or run that covers it. A second reading of the plan found cases
S1 to S5, and a reading of the 128x128 unit orders as documented found T1 to
T5. Runs named ``test=NAME`` are runs of the slice testbench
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
       two cycles under an interlock (Tile store and loop).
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
     - Unit position from the side header; both 128x128 orders specified.
       Deferred decision entries go to four slots chosen by ``{unit_y[0],
       unit_x[0]}`` (entries 384 to 511 of ``u_hedge`` and of ``u_vedge``),
       since the decision stage runs a unit ahead and up to four units'
       entries are then live. A right band goes straight into its right
       neighbour's region when that neighbour is walked next, and otherwise
       waits one or two walks in the park, 114 tile words that no block
       uses. The change was reviewed again, as T1 to T5.
     - ``test=vvc_zrow``, ``test=av1_zcol`` and the park assertions of
       ``slice_band``.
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
     - ``test=pictures`` (three pictures, new bases at each);
       ``top_broadcast`` with ``+hold=1``, whose commits wait while units of
       their tag are offered to every slice.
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
       ``make check-m6`` on the routed slice (run 11: no slice M6 shape on a
       top-owned track).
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
     - The pipe leaves the held corner out of the top band. The corner is
       final only in rows 14 and 15 of the left band of the unit right of
       the unit above, after that unit's walk, so the slice copies those rows
       into rows -2 and -1 of the lower unit's parked band, which leaves the
       park only with its corner.
     - ``test=av1_zcol`` (both bottom units of each superblock) and
       ``test=vvc_zrow`` (bottom right units).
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
   * - T1
     - high
     - In the 128x128 orders the drain description put a unit's own band
       ahead of its left neighbour's corner, so the line channel seemed to
       carry that corner after the neighbour's main part. Some corners also
       reach the line store after the unit below was sent without them, and
       nothing told the pipe to drop them. Line words carry no address, so
       a pipe built from the interface would misalign.
     - Every drain sends the left neighbour's corner, then its own main
       part, then its own corner when it has no right neighbour, in every
       unit order, as the RTL and the model already did. The interface
       states this sequence and lists the corners that the pipe drops: in
       order 1 those of top right units with a right neighbour, in order 2
       those of all top units with a right neighbour.
     - ``test=vvc_zrow``, ``test=av1_zcol``: the testbench's line store
       places each word by its place in the stated sequence and builds the
       top bands from it, so a word out of place changes the output.
   * - T2
     - high
     - ``rows_read`` is 32 between walks, so the decision of unit k+2
       seemed free to overwrite entries that the walk of unit k+1 had not
       read (order 2: the bottom left unit waits for its top band after the
       top left unit's walk, and the top right unit's side words arrive in
       that gap; order 1: reuse of deferred slot 1).
     - The decision stage takes no body side word of a unit while the unit
       decided before it waits for its walk, and the sequencer walks only
       decided units, so decisions run at most one unit ahead. This was in
       the RTL and is now stated, with an assertion at every entry write.
     - Assertions in ``slice_dec`` in every slice run. With the wait removed
       they fire in 10 of the 15 runs, ``test=vvc_zrow`` and
       ``test=av1_zcol`` among them, and with the row compare removed in
       every run.
   * - T3
     - medium
     - H.264 and VP9 in orders 1 and 2 give wrong samples. Their right band
       edges in the first macroblock row (H.264) or in every row (VP9) are
       not deferred, so the bottom unit filters them against a corner that
       is not yet final.
     - Orders 1 and 2 are for HEVC, VVC and AV1 only, the orders of VVC
       CTUs and AV1 superblocks. A set that pairs H.264 or VP9 with order 1
       or 2 starts no unit until STD is rewritten.
     - ``test=switch``: the H.264 set is committed with order 1 and the VP9
       set with order 2, the pipe must hold at the first unit of each until
       STD alone is rewritten, and both streams then finish with no new
       commit. The run first failed, because the slice raised ``blk_ready``
       and ``side_ready`` under the refused first commit. Readiness now
       waits for an accepted set, and the run passes.
   * - T4
     - low
     - In order 2 every lower unit's fill waits for a line-store round trip
       through the pipe, so the cycle bound depends on the pipe's turnaround,
       which the interface does not bound, and no run measures orders 1 and
       2 with every edge filtered.
     - None yet. With every edge filtered and no pipe turnaround, the longest
       unit interval in order 2 is above the bound, while the mean stays
       close to raster's, since the units fill in pairs.
     - ``test=av1_zcol``: two pictures with every 4x4 edge filtered, in
       orders 2 and 1, give ``FIGURE order2_unit_cycles`` and
       ``FIGURE order1_unit_cycles`` (``signoff/pending``).
   * - T5
     - low
     - The park's extra accesses were given as 456 a band, which is the
       park's total, and the band table sent a held band to the next unit
       rather than to the right neighbour.
     - Both texts corrected: a parked band costs 228 more accesses than a
       direct copy.
     - Document change only.
