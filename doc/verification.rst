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
                                 line words that the unit sends, 15:0 zero
``top.hex``      8               one word a top-band block, in the block
                                 order: 23:8 the unit (its index in the
                                 case) whose line words hold the block, 7:0
                                 the index of the block among that unit's
                                 line words
``expect.hex``   52              one word an expected output block: 207:196
                                 zero, 195:160 the byte address, 159:0 the
                                 block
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
words go on their own channel, with no tie to the blocks.

Throughput figure
-----------------

The workload run sends a back-to-back stream of units with every 4x4 edge
filtered, with the pipe always valid and every output always ready. It prints
``FIGURE unit_cycles N``, where ``N`` is the longest interval in cycles
between two consecutive units' ``blk_start`` transfers after the first two
units. In such a stream a unit's fill can start only when the store has freed
a region, so this interval is the time that the slice takes for a unit. It
also prints ``FIGURE array_lines N`` with the number of array lines.
