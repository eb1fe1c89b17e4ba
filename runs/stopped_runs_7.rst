Runs stopped by the machine's restart: slice route 3, slice run 9, top run 3
============================================================================

Three runs were in flight when the machine stopped. Their databases and logs
were lost with it, so the figures below are those read off the logs while
the runs were going, and nothing after them was checked.

Slice route 3
-------------

``dbf_slice_route_3`` routed run 8's balanced tree (RTL of ``341d524``),
with the SRAMs moved onto the M4 track grid by ``flow/snap_srams.tcl`` and
the supply grid built again, with ``flow/route.tcl`` at eight threads.

==========================  ===============================
step                        figure
==========================  ===============================
global route overflow       0
setup at SS after GR        -318.9 ps (estimates, before setup repair)
hold after GR repair        +3.6 ps, 7 hold buffers
detailed route pass 0       105,291 violations, 48 minutes
detailed route pass 1       54,521 violations at 90% of the pass
memory                      29 to 31 GB
==========================  ===============================

The violations of pass 0 were mostly end-of-line keep-out and shorts on M2,
where the global router's adjustment leaves 85% of the tracks to it. The
off-track SRAM pins of route 1 were gone (no DRT-0255). At this rate the
route would have needed several hours more, and run 8's setup was 184 ps
short anyway. The next route raises the M2 and M3 adjustment if the global
route still closes without overflow (judged at global route).

Slice run 9
-----------

Run 9 placed the RTL of ``bbad87f`` (threshold index a cycle early) at six
threads. Timing repair was at -73.5 ps (from -225.9 ps at its start, worst
endpoint ``u_out.sel_first[22]``) when it stopped, against -90.6 ps for
run 8 at the same point's end. It lacks the registered clock-gate enables of
``7e70000``, so run 10 places the current RTL instead.

Top run 3
---------

``dbf_top_route_3`` (RTL of ``f0ecb16``, four threads) took the slice views
of route 3's tree, with insertion from 426 to 524 ps at SS.

==========================  =====================================
step                        figure
==========================  =====================================
placement, ideal clocks     -3.3 ps, 23,685 cells, 4,124 um2, 85.5%, SLVT 4.3%
after the tree              setup -80.6 ps, hold -48.4 ps
slice pins and balance      3.5 ps between slice clock pins, top registers -25.0 ps from the slices (limit 30)
after GR and its repair     setup -93.6 ps, hold -121.9 ps
detailed route              5,109 violations at half of pass 0
==========================  =====================================

Hold repair after global routing added only four buffers and stopped with
"unable to repair within margin", leaving -121.9 ps. The cause was not found
before the stop. It is the first thing to read in the next top run.
