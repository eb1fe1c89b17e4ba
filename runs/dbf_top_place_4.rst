dbf_top placement on the repaired slice
=======================================

The top ran from a clean checkout of ``c2465eb`` on the views of slice run 3
(``runs/slice_place_3.rst``): abstract LEF and one timing Liberty for each
corner, each written in a session of its own. Earlier top runs used views of
the slice before its own repair, whose ``line_ready`` input showed a setup
time of 715 ps and made the top miss by 266.8 ps.

=====================  ======================  ======================
figure                 dbf_top_place_outline   dbf_top_place_4
=====================  ======================  ======================
slice views from       slice before repair     slice run 3, repaired
WNS at SS, mode func   -266.8 ps               +10.1 ps
TNS                    -2,134 ps               0
top cells              21,487                  21,494
top cell area          3,772 um2               3,795 um2
utilization with the   87.7%                   87.8%
slices
SLVT share             2.7%                    3.2%
=====================  ======================  ======================

The worst paths are now the top's own, from the merge chains into the write
channel registers in the east strip::

    10.1  u_merge1.tap_valid          ->  u_fbw1.fbw_addr[8]
    10.7  u_merge1.u_stage2 spare     ->  u_merge1.chain_word[104]
    11.6  u_merge0.chain_valid        ->  u_fbw0.fbw_data[106]

Clocks are ideal and the slices are timed by their Liberty views, so paths
inside the slices are not in this figure, and flat timing across both levels
is not run yet. The two top chains hold 3,055 and 3,054 flops. The picture
``runs/dbf_top_place_4.png`` shows the top logic along the spine and in the
east strip, with the north row mirrored.
