dbf_slice placement run 3
=========================

Run 3 took commit ``c2465eb``: the loop-timing changes of ``057f901`` (lines
cut before the array registers, the filter's segment flags registered a cycle
early, a long-filter select per lane half), the drain and fill changes of
``a750857``, and a place stage that now connects the supply pins of
placement buffers and ends with a bounded setup repair. It ran from a clean
checkout of that commit on eight threads and took 72 minutes, most of it in
``repair_design`` and the setup repair.

==========================  ================  ===================
figure                      run 2 (e68495e)   run 3 (c2465eb)
==========================  ================  ===================
cells after synthesis       129,707           131,501
cells after placement       149,143           150,990
scan chains                 4 of about 4,700  4 of 4,994 or 4,995
failing endpoints           5,052             4,661 before repair
WNS at the end              -279.0 ps         -172.4 ps
TNS at the end              -368,417 ps       -132,006 ps
hold (placement, ideal)     13.9 ps           13.8 ps
utilization after placing   58.5%             58.4%
SLVT share                  8.5%              11.6%
==========================  ================  ===================

The setup repair took the worst 20% of the failing endpoints::

    [INFO RSZ-0094] Found 4661 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 932 out of 4661 (20.00%) violating endpoints...
           0* | ... | -287.929 |  -89357.5 | -440428.1 | 4661 | u_tile.u_bank0.u_macro/wd_in[43]
        3340* | ... | -176.340 |  -70378.5 | -139811.8 | 4661 | u_filter.lane[0].u_lane.seg_long_p/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

Before repair the worst path was the write-back merge from ``slice_xpose``
into the bank write data (-288 ps), which repair brought under the filter's.
The filter entry, run 2's worst group, is gone; what leads now is inside the
filter, from its long-filter flatness terms to the segment decisions::

    -172.4  u_filter.flat_long_p_far[0]  ->  u_filter.lane[0].u_lane.seg_long_p
    -163.6  u_filter.lane[0].slot        ->  u_filter.lane[1].u_lane.flat16_2
    -156.5  u_filter.lane[0].u_lane.seg_long_p -> u_filter.lane[0].u_lane.delta_p_4[71]

Both are logic depth in one stage of the filter. The next RTL work is these
decision stages and the write-back merge, together with the size of the
slice, before another placement. The picture ``runs/dbf_slice.png`` is this
run's placement, scaled down.
