dbf_top placement: the merged reset flop and the mode for placement
===================================================================

These runs use the first views of the slice written by ``flow/slice_views.tcl``
from the slice's placed database of the first slice RTL (outline 140.4 x
170.528 um). Die 628.992 x 377.040 um (aspect 1.67), channels 11.664 um.

Merged reset flop
-----------------

The first placement on real views missed by 372 ps at SS in mode func::

    pipe0_blk_ready (output)   476.70  848.39 -371.69 (VIOLATED)
    u_cmd.g_tap[3].u_fifo.rd_valid$_SDFF_PN0_/D   792.43  843.43  -51.00 (VIOLATED)
    u_slice0/rst_n (dbf_slice)  485.25  515.74  -30.49 (VIOLATED)

Every failing path starts at ``u_reset.top_rst_n$_DFF_P_``. Synthesis merged
the eight slice reset flops of ``top_reset`` and the top's own into one flop,
which drove the eight slices and 6,000 top flops across the die through a
buffer tree of about 390 ps. Inside each slice, ``rst_n`` reaches
``blk_ready`` in about 290 ps (an arc of the slice's view), so the pipe ready
outputs could not meet the 340 ps budget from one flop in the middle of the
spine.

The floorplan now gives each slice its own reset flop again, named as in the
RTL (``u_reset.slice_rst_n[s]$_DFF_P_``) with the inverter that the merged
flop had, so that placement puts it at the slice's pins. The cells are found
by tracing back from each slice's ``rst_n`` pin.

Mode for placement
------------------

Placement first read the func SDC with the test pins free (``sdc_mode flow``),
as the slice flow does. The worst path was then::

    scan_en (in) ... 40 buffers ... u_slice0/scan_en   1293.4 arrival
    library setup time   -1693.6
    slack (VIOLATED)     -2170.3

The slice's view times ``scan_en`` against its whole scan-enable tree, which
is only meaningful in shift at 10 ns. Timing-driven placement and repair
chased that arc and strung 40 SLVT buffers along the spine. Placement now
reads mode func with the test pins held; shift paths get their hold repair
after clock tree synthesis.

Figures
-------

=====================================  =========  =========  ==========
run                                    WNS SS     TNS SS     cell area
=====================================  =========  =========  ==========
merged reset, flow mode                -371.7 ps  -2396.9    3,739.7 um2
reset flop per slice, flow mode        -11.0 ps   -11.0      3,767.7 um2
reset flop per slice, func mode        +15.6 ps   0.0        3,610.2 um2
=====================================  =========  =========  ==========

WNS and TNS are from ``flow/top_report.tcl`` in mode func with ideal clocks.
The last run is the one kept. Its SLVT share is 2.7% of cells. The figures
rest on a slice view from an early slice placement and on ideal clocks, so
they are estimates; the synchroniser and the port budgets were not timed at
the fast corner.

Note for synthesis: merging equal registers across the reset branches is a
Yosys optimisation that the RTL's one-flop-a-branch structure does not want.
Keeping them apart in synthesis would make the floorplan's step unnecessary.
