dbf_slice first placements
==========================

The full slice through ``make LEVEL=dbf_slice report``: the floorplan from the
first synthesis at 54%, the M5 grid, timing-driven global placement, scan
stitching, ``repair_design`` and detailed placement, timed at SS in mode func
with placement parasitics, ideal clocks, 5% OCV, 10% on the SRAMs and 25 ps
of setup uncertainty. Four threads, since the top's runs shared the machine.

Run 1: the scan enable steered placement
----------------------------------------

The flow reads the SDC with ``scan_en`` and ``test_mode`` free, so that shift
paths get hold repair. Placement then timed the scan enable at the
functional period, and its net of 18,875 SE pins came out as a chain of
BUFx16f buffers from ``repair_design``::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_dec.u_left.entry[685]$_DFF_P_
                         -2360.8   slack (VIOLATED)
    (BUFx16f_ASAP7_75t_R) load_slew2859/Y ...  load_slew2779/Y  (over 80 in series)

Every SE pin was the worst endpoint, so the timing-driven placer weighted
that net above all data paths. Neither sign-off mode times the pin, since
both hold it by case analysis, and it changes only between shift and capture.
The flow's own mode now gives paths from ``scan_en`` and ``test_mode`` four
cycles (a multicycle that only ``sdc_mode flow`` reads). Mode func at the end
of run 1 read -444.7 ps, on the RTL before e68495e.

Run 2: the RTL is far from the clock
------------------------------------

Run 2 took the committed RTL of e68495e (129,707 cells, die 214.7 x 245.6
um) and the fix above. The worst flow-mode slack during placement fell from
-2.36 ns to -0.37 ns. In mode func, 5,052 endpoints fail:

=============  =========  =========  ===========
unit           failing    worst ps   TNS ps
=============  =========  =========  ===========
slice_filter   1,542      -279.0     -141,310
slice_seq      814        -190.5     -75,743
slice_tile     1,386      -176.0     -85,730
slice_in       43         -159.5     -3,238
slice_out      815        -139.5     -43,237
slice_dec      282        -83.5      -15,839
slice_xpose    130        -80.1      -1,986
slice_thresh   17         -79.1      -497
slice_band     23         -78.8      -839
=============  =========  =========  ===========

The worst path of each unit, with its cell count (buffers and inverters in
brackets):

========  ======  ======================================  =========================================
slack ps  cells   startpoint                              endpoint
========  ======  ======================================  =========================================
-279.0    23 (1)  ``u_filter.dp_long_ones[33]``           ``u_filter.lane[0].u_lane.seg_long``
-218.5    28 (6)  ``u_seq.loop_std[0]``                   ``u_filter.flat[42]``
-217.3    28 (4)  ``u_filter.lane[0].u_lane.seg_strong``  ``u_filter.lane[1].u_lane.delta_q_4[59]``
-190.5    24 (9)  ``u_seq.queue_rd[1]``                   ``u_seq.i1[157]``
-176.0    22 (9)  ``u_tile.in_pos[4]``                    ``u_tile.pend_data[350]``
-159.5    8 (7)   port ``rst_n``                          ``u_in.dec_valid``
-139.5    18 (9)  ``u_out.head_hot[0]``                   ``u_out.line_data[133]``
-83.5     8 (7)   port ``rst_n``                          ``u_dec.g_rule[8].rule_q[3]``
-80.1     11 (6)  ``u_tile.u_bank0.u_macro``              ``u_xpose.array_line[102]``
-79.1     20 (5)  ``u_seq.loop_entry[1]``                 ``u_thresh.t1[5]``
-78.8     23 (7)  ``u_band.lo_ask[2]``                    ``u_band.ch_wr_want[2]``
========  ======  ======================================  =========================================

Most of these are logic depth of 20 to 30 cells in one stage, which no
placement recovers at 841.7 ps (a cell at SS costs 25 to 40 ps). Two causes
are structural. ``rst_n`` arrives with 40% of the cycle gone and fans out
through seven buffers to every synchronous reset, so it needs a register of
its own at the slice input. The threshold stage reads -79.1 ps, where the
plan asks for 150 ps of slack in stage 2 for the late change.

=======  ===========  ===========  =========  ==========  =============
run      WNS ps       TNS ps       hold ps    cells       utilization
=======  ===========  ===========  =========  ==========  =============
1        -444.7       -1,218,251   13.7       152,448     59.4%
2        -279.0       -368,417     13.9       149,143     58.5%
=======  ===========  ===========  =========  ==========  =============

Hold is at placement with ideal clocks and before any hold repair.

Not checked
-----------

No setup repair ran in these placements, and no global route, so there is
no overflow figure. The early sign-off (``--early``) passed its five items on
the run 2 database: lock, taps, exceptions, constrained endpoints and the SDC.
The M6 check found no slice shape on a top-owned track, as expected with no
routing yet.
