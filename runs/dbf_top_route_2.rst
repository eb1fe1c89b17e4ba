dbf_top clock tree and global routing, run 2
============================================

The top ran on the RTL of ``341d524`` (registered clock-gate enables in
``top_cmd`` and the write channels) with the chain-end registers described
below, uncommitted, on the views of slice run ``dbf_slice_place_6`` (the slice
with its stock tree, 220.8 x 252.5 um, insertion 341.6 to 551.0 ps at SS).
Four threads throughout. We ran it twice: once on the floorplan of run 1 to
see where the spine overflows on this RTL, then on the changed floorplan. The
second run reached global routing with no overflow. Detailed routing was not
started, because setup at SS after global routing misses by 214.8 ps.

Spine congestion
----------------

On the floorplan of run 1 global routing overflowed 18,890 times, almost all
of it horizontal::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2173758        382763           17.61%             8 /  0 / 2913
    M4             1958689        403137           20.58%             9 /  0 / 10480
    M6             3822684        230177            6.02%             5 /  0 / 4998
    M7             8194978         25128            0.31%             0 /  6 / 329
    Total         20528959       1277379            6.22%            22 / 14 / 18890

The congestion report puts 15,590 of it east of x = 900 um, in the last
25 um of the spine and in the east strip, and most of the rest between 800
and 900 um, in the spine and over the east corners of slices 3 and 7, where
the router had pushed spine traffic onto the top's third of M6. The nets it names most are the write channels'
``u_fbw*.u_stage3.in_word`` (14,051 entries), then ``cmd_data`` and the merge
chain words. The placement picture shows why. The regions ``fbw0`` and
``fbw1`` held only the named registers of ``top_fbw``, 398 each. The last
merge stage's multiplexers keep no RTL name, so they stayed in the spine
where the chain words arrive, while their registers crowded into the west
side of the strip. At the strip's edge (x = 925 um) 1,879 nets crossed, and
about 1,300 of them ran between a multiplexer in the spine and its register
in the strip. Every bit of both channels crossed the edge two or three times.

Three changes fix it, all in the floorplan:

- Each region now also takes the gates that serve its registers alone: a
  gate joins if every load of its output is a member or if every input comes
  from one, repeated until nothing joins. ``fbw0`` and ``fbw1`` grew from 398
  to 2,180 cells each.
- The write-channel regions end at the slice rows, so the part of the strip
  that faces the spine is left to the test and command pins and the scan
  chain ends.
- The spine is 40 um high instead of 24 um. Even with the merge stage in the
  strip, about 920 nets pass the spine's east end side by side (both chains
  and the taps of slices 3 and 7, 784 bits, the command word and the scan
  lines), and 24 um gives about 1,100 horizontal tracks after the routing
  adjustment, part of them taken by cell pins and supply straps. The die
  grows to 951.6 x 557.0 um (1.71:1).

Global routing then finished without overflow, in a third of the time::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2592807        439653           16.96%             0 /  0 /  0
    M4             2363164        388382           16.43%             0 /  0 /  0
    M6             3342667        190071            5.69%             0 /  0 /  0
    Total         22036189       1296735            5.88%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:01:02

Clock tree
----------

The clock check passed on both runs, with 4.2 ps of skew at the slice pins
on the first and 3.5 ps on the second (``make LEVEL=dbf_top check-clock``,
limit 10 ps)::

    skew at the slice pins            3.5 ps
    slice insertion (view)          446.3 ps
    top registers, mean            1034.5 ps (6173, from 1007.4 to 1089.3)
    top minus slice registers         2.1 ps
    PASS: skew 3.5 ps (limit 10.0), balance +2.1 ps (limit 30.0)

Run 1 failed it by 0.1 ps on slice views that had no tree and a clock pin
load set by hand. The balancing loop had a fault that both runs show: it
padded the column buffers by the rounded lateness of the latest register
group, so a group left 10 to 13 ps late by its own rounding moved all eight
slices one stage later in every round, and every group then needed another
stage::

    round 2: slice pins 565.2 ps, target 1011.5 ps, ... early by -29.0 to 13.0 ps
    round 6: slice pins 665.2 ps, target 1111.5 ps, ... early by -11.0 to 9.1 ps

The columns now take only whole stages of that lateness. The loop stops in
four rounds with the slice pins at 598.9 ps instead of about 685 ps, so the
whole tree is 85 ps shorter and about 250 fewer delay buffers are used.

Scan chain ends
---------------

After the tree on the first run the chain-end path from ``u_slice0/scan_out[3]``
missed by 95.5 ps. A single register at the east edge moves the problem
rather than solving it: the slice's own clock-to-output on ``scan_out`` is
792.1 ps at SS (446 ps of it the slice's insertion), and 900 um of repeated
wire took another 438 ps::

    1477.1 v u_slice0/scan_out[3] (dbf_slice)
    1914.7 v u_scan.scan_out[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    -95.5   slack (VIOLATED)

``top_scan`` now ends each slice chain with two registers, an exit register
steered into the spine beside the slice's scan pins and an end register
steered into the strip beside the ``scan_out`` pins. Both take their D net on
SI as well and are left out of the top's own chains, so each slice chain at
the top's pins is two flops longer than in the slice (5,268 flops on these
views). After the tree no scan path is among the failing ones, but with
global-route parasitics and no repair the 900 um between the two registers
reads -45.7 ps, since placement buffered it with BUFx3 and BUFx6f only.

Results
-------

=====================================  ================  ==============
figure                                 run 1 floorplan   run 2
=====================================  ================  ==============
spine                                  24 um             40 um
die                                    951.6 x 541.0     951.6 x 557.0
WNS at SS, placement (ideal clocks)    +9.9 ps           +7.0 ps
top cells, placement                   21,877            23,707
cell area, placement                   3,806.4 um2       4,091.7 um2
utilization                            87.9%             85.5%
SLVT share                             3.0%              5.2%
skew at slice pins                     4.2 ps            3.5 ps
slice pin latency                      685 ps            599 ps
WNS at SS, tree                        -96.3 ps          -57.9 ps
TNS at SS, tree                        -14,887 ps        -3,260 ps
hold at SS, tree                       -60.6 ps          -66.9 ps
WNS at SS, global route                -163.5 ps         -214.8 ps
TNS at SS, global route                -52,929 ps        -35,388 ps
hold, global route                     -156.7 ps         -72.7 ps
overflow                               18,890            0
=====================================  ================  ==============

Both runs skipped repair at global routing (``ROUTE_REPAIR=0``). The worst
setup classes after global routing on run 2 are the merge chains' stage 2,
whose ``spare_valid`` selects the 196-bit output word, and stage 1 into it::

    -214.8  u_merge1.u_stage2.g_skid.spare_valid -> u_merge1.chain_word[*]   (65 endpoints)
    -154.5  u_merge1.stage1_valid -> u_merge1.chain_word[*]                  (84)
    -118.8  u_cmd.head_word[*] -> u_cmd.u_dispatch_gate (enable)
     -97.1  cmd_data[*] -> u_cmd.spare_word[*]                               (30)
     -94.0  u_cmd.head_word[*] -> u_cmd.credit[*]                            (24)
     -74.5  pipe3_blk_valid -> u_slice3
     -65.3  fbw0_ready -> u_fbw0.fbw_data[*]                                 (141)

The merge selects read about -44 ps after the tree and three times that on
global-route parasitics, so their fanout of 196 across the spread word
registers is longer than placement estimates. The input paths lose about
100 ps to 5% derates on a clock of about 1 ns: the port delay counts from the
late mean arrival and the capturing register's clock is derated early, with
no common path to credit. Hold repair at the tree added no buffers on run 2
(3,154 on the first run) and ended at -66.9 ps, mostly on ``cmd_data`` into
the head and spare words, where setup fails as well.

Not done or not met
-------------------

- No detailed routing, so no extracted timing, router check or check of the
  top's M6 tracks on real wires. The finish stage also waits for the routed
  slice's GDS.
- Setup at SS misses by 214.8 ps after global routing and 57.9 ps after the
  tree. Hold misses by 72.7 ps and hold repair at the tree stops unable to
  repair.
- Repair at global routing was tried once on run 2 and stopped for time
  during hold repair. Before that, ``repair_design`` took setup from
  -214.8 ps to -125.5 ps and ``repair_timing`` to -77.9 ps (549 endpoints,
  worst the enable of ``u_cmd.u_dispatch_gate``), with 1,069 hold endpoints
  failing by up to 73.2 ps. Its database was not kept, and whether the chain
  paths between exit and end registers then meet is unchecked.
- Hold at FF is not repaired or timed, since the flow reads SS only.
- The scan-shift simulation has not been run on the new chain ends.
- The figures use the slice's views with its stock tree. Views of the better
  slice tree will change the insertion delay and every latency above.
