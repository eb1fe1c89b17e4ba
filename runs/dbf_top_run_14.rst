dbf_top run 14: routed with M5 kept off the slices
====================================================

The top ran on the frozen RTL with the flow of ``f97f5a5``, four threads,
beside slice run 14, so it was synthesised before the synthesis change of
``6471783``. Its slice views (abstract
LEF and Liberty at SS, TT and FF, one session a corner) were written from
the slice's tree database, ``5_cts.odb``, since the routed slice did not
exist yet. Against run 11 the route script obstructs M5 over every slice
outline (``b85c2fe``), and the floorplan names the per-slice reset flops
with escaped brackets (``6d30b6a``).

======================  ==============================================================
stage                   figures
======================  ==============================================================
placement               -47.7 ps, TNS -4,923.3 ps (ideal clocks), 11 minutes
tree                    setup -125.2 ps, hold -84.7 ps, TNS -3.4 ns, 7 minutes
global route            setup -140.7 ps and hold -154.9 ps before repair, -137.7 ps and
                        -122.3 ps after (RSZ-0064, hold not repaired everywhere), no overflow
detailed route          11,012 violations after the first pass, then 1,348, 850, 91, 4,
                        3, 3 and 0; 57 minutes at four threads, peak 11.3 GB
route, extracted        setup -136.5 ps, TNS -35.6 ns, hold -46.1 ps (see below)
======================  ==============================================================

Track ownership
---------------

``make check-tracks`` on the routed database passes::

    routed nets: 33958
    top M5 and M6 shapes over the slices: 0, off the owned tracks: 0
    PASS

Run 11 had 42 M5 shapes of 18 nets inside the east edges of ``u_slice3``
and ``u_slice7``. The obstruction removes them without new routing
violations.

Clock
-----

``make check-clock`` on the routed database passes with 6.6 ps of skew at
the eight slice clock pins (limit 10 ps) and the top's registers 2.7 ps
from the slices' (limit 30 ps), against a slice insertion of 476.6 ps in
the views of the slice's tree.

Timing
------

The placement is 45 ps worse than run 11's (-2.6 ps), which was placed on
views of the slice's global route. The worst placed path runs from
``u_merge0.stage1_valid`` through two long-wire buffers and a 32-load
buffer into the 256 ``chain_word`` registers, where a NAND2x1 drives
15.3 fF with a 252 ps slew. After the route, the worst paths are the merge
skid's ``spare_valid`` into ``u_merge1.stage1_word`` (-136.5 ps), then
``fbw1_ready`` and ``cmd_data`` into their registers (about -100 ps).

The route stage's own figure is not final. Its SPEF names the internal
nodes of the top's trunk and H-tree nets (``clk_trunk_5:20``,
``clk_h1_w:20``) after instances of the same name, so the reader dropped
more than 1,000 of them (STA-1652), and those clock nets were timed
without their parasitics. The finish stage renames nets that share an
instance's name before it extracts and times the layout.

Finish
------

The finish stage ran once slice run 14 had its GDS. It renamed 31 nets
that shared an instance's name and timed the extracted layout at
-181.3 ps setup (TNS -38.5 ns) and -39.2 ps hold. Every one of the worst
setup paths now starts at a port (``fbw1_ready`` into ``u_fbw1.fbw_data``,
-181.3 ps, and ``cmd_data`` into ``u_cmd.spare_word``, -174.9 ps), which is
the port-budget problem of run 10's record made worse by a tree that is
now about 1.08 ns deep at the registers. Its timing uses the views of the
slice's tree, while the sign-off run reads those of the routed slice.

.. image:: dbf_top_route_14.png
    :alt: dbf_top run 14 after finish

Not run
-------

Sign-off
--------

The first whole run of the sign-off command, on the views and GDS of
routed slice run 14, was killed by the kernel for memory at 20:12 (a
15.7 GB process), while the slice's run and an ECO trial shared the
machine. Its first ten checks had passed. The second run, started at
22:09 with eight cores, had reported these by this record's commit:

=============  ======  ============================================================
check          result  figure
=============  ======  ============================================================
lock, design,  PASS
size,
structure,
rtl, bench,
equiv,
coverage,
gatesim,
placement,
mutants,
grid,
crossings
lvs            OPEN    one short of VDD, VSS and the nets into ``blk_data[29]`` of
                       ``u_slice0`` and ``u_slice4``; the mirrored slices sit in place
macros         FAIL    the routed slice's LEF differs in 12 obstruction layers from
                       the tree's abstract that the top was routed with
parasitics,    PASS
corners
slack          OPEN    setup -181.3 ps at SS (``fbw1_ready``), hold -53.8 ps at FF
                       (``fbw0_ready``), both modes
electrical     FAIL    6,139 pins over the slew limit at SS, worst the scan-enable
                       branch buffers' inputs at 2.753 ns
power          PASS    the reset flops now match (fails only on its pending row,
                       which is removed)
=============  ======  ============================================================

Flat timing of both levels is in ``runs/flat_timing_14.rst``.
