dbf_slice placement run 4: side banks at the spine end
======================================================

Run 4 took the same netlist as run 3 (RTL of ``a750857``, 131,501 cells) and
the same place stage, with one floorplan change. In run 3 the two stacks of
side banks stood at the core's corners, flush with the south and north edges,
so the southern bank of each stack was up to 160 um from the array in the
middle of the spine half. Two of run 3's worst paths ran to or from those
banks::

    -123.1  u_xpose.wr_desc[125]  ->  u_tile.u_bank0.u_macro (wd_in)     17 cells
     -88.9  u_tile.u_bank2.u_macro  ->  u_xpose.array_line[541]         10 cells

Each stack now stands as one column of 168 um at the spine end of its side
edge, beside the array, and the corner below it is free for logic. Four
threads, 69 minutes.

==========================  ================  ====================
figure                      run 3             run 4
==========================  ================  ====================
failing before repair       4,661             4,003
WNS, mode func              -172.4 ps         -185.4 ps
TNS, mode func              -132,006 ps       -99,988 ps
worst into a bank           -123.1 ps         -96.5 ps
worst out of a bank         -88.9 ps          -96.0 ps
worst into slice_thresh     -36.1 ps          -7.6 ps
worst in slice_seq          -98.1 ps          -49.0 ps
hold (placement, ideal)     13.8 ps           13.3 ps
cells after placement       150,990           151,171
utilization after placing   58.4%             58.5%
==========================  ================  ====================

The change took a quarter off the TNS and 27 ps off the bank write, but not
the bank read, and the worst path, inside the filter, came out 13 ps worse
(``u_filter.flat_long_p_bits[14]`` to ``u_filter.lane[0].u_lane.seg_long_p``,
25 cells, no wire to speak of). That path is logic depth, so placement moves
it only by chance. The floorplan keeps the change (commit of this record),
and ``runs/dbf_slice.png`` is now this run's density picture, scaled down.

Worst path of each unit in mode func:

========  =======  =================================  ======================================
slack ps  cells    startpoint                         endpoint
========  =======  =================================  ======================================
-185.4    25 (1)   ``u_filter.flat_long_p_bits[14]``  ``u_filter.lane[0].u_lane.seg_long_p``
-96.5     15 (7)   ``u_xpose.wr_desc[125]``           ``u_tile.u_bank0.u_macro`` (wd_in)
-96.0     12 (7)   ``u_tile.u_bank1.u_macro``         ``u_xpose.array_line[224]``
-60.3     8 (7)    port ``rst_n``                     ``u_out.out_valid``
-56.3     20 (7)   ``u_band.ch_wr_want[1]``           ``u_band.ch_rd_ask[0]``
-49.0     26 (10)  ``u_seq.queue_rd[0]``              ``u_seq.i1[57]``
-7.6      16 (2)   ``u_seq.loop_sharp[0]``            ``u_thresh.t0[7]``
========  =======  =================================  ======================================

Cell counts are the path's cells, buffers and inverters in brackets. The
bank paths spend about half their delay in seven buffers of wire between the
bank pins and the array registers. ``rst_n`` still reaches its synchronous
resets through seven buffers after 40% of the cycle, so it wants a register
of its own at the slice input. Stage 2 is 158 ps short of the 150 ps of
slack that the late change needs.

Not checked
-----------

No global route, so no overflow figure. On this database the early sign-off
(``signoff run signoff/dbf_slice.toml --early build/dbf_slice/4_place.odb``)
passed its five items (lock, taps, exceptions, constrained endpoints, SDC;
SIGNOFF PARTIAL), and ``flow/check_m6.tcl`` found no M6 shape on a
top-owned track, as expected before routing.
