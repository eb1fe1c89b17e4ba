Flat timing of runs 14: the top with its eight slices
=====================================================

``make flat-timing`` reads the final netlists and the sign-off parasitics
of both levels (the whole runs of slice run 14 and top run 14), links the
top with the slice's netlist under each of ``u_slice0`` to ``u_slice7``,
reads one reduced copy of the slice's SPEF under each instance, and times
the top's func constraints with the tree built, one corner a session. It
took about 9 minutes a corner at four threads.

=====================  ===========  ===========
paths                  SS, setup    FF, hold
=====================  ===========  ===========
top into slices        -136.4 ps    -40.9 ps
slices into top        +134.9 ps    -30.7 ps
all                    -136.4 ps    -45.0 ps
=====================  ===========  ===========

The setup TNS at SS is -600.2 ns, most of it the eight slices' own
misses (-69.5 ns each in the slice's own run).

The worst setup path across the boundary is the one that the slice's own
runs found worst after its tree, now timed through the top. It runs from
the pipe port ``pipe1_line_ready`` (340 ps of external delay) through the
top's port buffer and 356 ps of buffers and wire inside ``u_slice1`` into
the enable of ``u_out.u_line_head_gate``, whose clock arrives 908.8 ps
down the tree, so the enable misses by 136.4 ps::

    340.0 1435.8 v input external delay
     32.9 1813.1 v u_slice1/u_out.u_line_head_gate.u_icg/ENA (ICGx2_ASAP7_75t_SL)
    908.8 1750.5   clock network delay (propagated)
         -136.4   slack (VIOLATED)

The worst hold paths across the boundary come from the pipe ports'
valid inputs into each slice's input skid (``pipe6_blk_valid`` into
``u_slice6/u_in.blk_skid_valid``, -40.9 ps at FF). The slice alone missed
hold by 27.9 ps at FF, so flat timing is up to 17 ps worse than the slice
alone, against the 4 to 6 ps that a margin in the block would usually
cover.

Checks of the script
--------------------

The first run stopped on 16,163 drivers without parasitics. All of them
drive nothing (the tree's dummy loads ``clkload*`` and unused SRAM
outputs), so the script now fails only on a driver that has a load, and
it still fails on a slice SPEF cut in half (518,840 drivers without
parasitics). The first SS report also printed +756.2 ps as the worst of
all paths, which was the first path group's (the reset synchroniser), not
the least slack. The script now takes the least over the groups, and both
corners were run again with it.

The flat run reads both final netlists and none of the slice's timing
views. Note that the top of run 14 was placed and routed against views of
the slice's tree, so its port and boundary repair saw other delays.
