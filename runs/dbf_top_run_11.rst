dbf_top run 11: routed to GDS on the views of slice run 11
===========================================================

The top ran on the RTL of ``fef5986`` (top RTL unchanged since ``df2b9be``)
at ``07670a3``, four threads, in a checkout of its own, beside slice run
11's detailed route. Its slice views (abstract LEF, Liberty at SS, TT and
FF, each corner in its own session) were written from slice run 11's
global-route database (``6_1_global.odb``, insertion 487 ps at SS), since
the routed slice did not exist yet when the top started. The top's
placement, tree and repairs therefore balance against that view; the
sign-off run reads the views of the routed slice instead.

======================  ============================================================
stage                   figures
======================  ============================================================
placement               -2.6 ps, TNS -10.3 ps (ideal clocks)
tree                    setup -60.4 ps, hold -90.0 ps; slice clock pins within 2.6 ps, top registers +1.2 ps from the slices' (``make check-clock``)
global route            no overflow; setup -150.1 ps and hold -71.0 ps before repair, -101.2 ps and -85.5 ps after
detailed route          13,066 violations after the first pass, then 1,391, 750, 53, 16, 16, 2, 2, 2, 1, 1 and 0 after pass 11; 2 h 23 min at four threads, peak 14.4 GB
finish (extracted, SS)  setup -55.4 ps, TNS -6.2 ns; hold -61.1 ps; slice pins within 6.7 ps, top registers +8.3 ps from the slices'
======================  ============================================================

The detailed route ended clean (no marker), unlike run 10's, which was
stopped in its second pass. The worst setup paths are the command port
``cmd_data[8]`` (-55.4 ps) and the merge chains into ``u_fbw0`` and
``u_fbw1`` (-51 to -55 ps); the worst hold paths are again the port paths
``fbw1_ready`` and ``cmd_data`` (-61.1 ps), as analysed in run 10's record.

Finish and netlist names
------------------------

The first finish wrote a netlist that yosys could not read: each delay
buffer of the top's tree (``clk_delay_*``) had the same name as its output
net, which Verilog does not allow in one module. The finish stage now
renames such nets (1,028 of them, ``97bdcc6``), and the tree names them
apart from the next run on (``4d9ba03``). The timing above is from the
second finish. The first one, whose SPEF held those shared names, read
-65.6 ps and hold -24.2 ps; the figures of the renamed netlist are taken.

Track ownership
---------------

``make check-tracks`` fails on the routed top: 42 M5 shapes of 18 nets lie
inside the outlines of ``u_slice3`` and ``u_slice7``, all within about 1 um
of those slices' east edges (x 924.5 to 925.6 um), where the top's
write-channel and spine wiring turns into the east strip. The slice's
abstract obstructs only its own M5 shapes, so the top's router may use M5
inside the outline. A fix is an M5 obstruction over each slice outline in
the top's route script; it has not been made.

.. image:: dbf_top_route_11.png
    :alt: dbf_top run 11 after detailed routing

The picture (``runs/dbf_top_route_11.png``, scaled down) shows the eight
slices in two rows, the north row mirrored, and the spine between them with
the east strip and its write-channel pins at the right.

Sign-off
--------

The sign-off command ran whole on the top at ``97bdcc6``, reading the
views and GDS of the routed slice (``-D slice_views=... -D slice_gds=...``)
and the slice's own whole run. The first attempt stopped in every netlist
check on the shared buffer and net names (see above), the second was killed
by the machine's memory with both levels' runs side by side (a 16 GB swap
file was added for the third); the third gave:

================  =======  ==================================================
check             result   figure or cause
================  =======  ==================================================
the others        pass     design, size, structure, equiv, rtl, bench,
                           coverage, placement, mutants and corners
gatesim           fail     0 of 10: slice assertions fired at the first edge,
                           because the slices run as RTL from random states
                           before the top's reset reaches them. From
                           ``dc7b603`` the assertions arm once their module has
                           seen reset, and the rerun passes 10 of 10
crossings         fail     32 unlisted crossings from ``scan_in`` into the
                           slices' scan pins and an unused shift-mode reset
                           entry; listed and removed at ``4ff61b2``, and the
                           rerun passes 4 of 4
lvs               fail     the north row's four mirrored slices were a slice
                           height off in the GDS: the GDS stage had not found
                           the slice LEF (relative path) and placed them
                           without its size. Fixed at ``d255b3d``; the GDS
                           written by that stage has every slice in place
grid              fail     4,654 supply pins of do-not-touch tree cells on no
                           net. Fixed in the finish stage at ``5765b0c``; the
                           grid check passes on the refinished top
power, ir         error    the parasitics name the eight
                           ``u_reset.slice_rst_n[N]`` flops, which the power
                           check's netlist reader did not find; not analysed
slack             fail     setup -55.4 ps at SS (666 endpoints), hold -61.1 ps
                           at SS and -58.9 ps at FF, at the command and
                           write-channel ports
================  =======  ==================================================

The refinished top (``5765b0c``: nets renamed apart from instances, supply
pins connected) was written by running the finish and GDS stage scripts by
hand on run 11's ``6_route.odb``, because the top's stage stamps had
changed with ``4d9ba03`` and make would have rebuilt the top from its
floorplan. The checks not listed had not reported when this record was
written.
