dbf_slice first synthesis
=========================

The first synthesis of the full slice RTL, at SS with LVT, RVT and SLVT,
flops mapped to DFFHQNx1 and the clock gates to ICGx1. It decides ``LINES``
and the first core size. The two widths were compared on the RTL of the
first slice commit with the edits that followed it; the last column is the
committed RTL of e68495e at ``LINES`` = 2, which the second placement used.

Cells per unit
--------------

From ``build/dbf_slice/reports/synth_cells.rpt`` (cells include buffers and
ties; area is standard cells only):

=============  =========  =============  =============  ==============
unit           plan       ``LINES`` = 2  ``LINES`` = 4  e68495e, 2
=============  =========  =============  =============  ==============
slice_filter   9,000      44,856         78,753         42,363
slice_xpose    4,500      27,453         27,453         29,117
slice_dec      5,000      8,568          8,568          8,527
slice_band     (tile)     12,609         12,609         14,357
slice_seq      (tile)     11,058         11,058         11,158
slice_tile     4,000      10,011         10,254         8,714
slice_out      (tile)     9,223          9,305          11,136
slice_in       1,500      2,352          2,352          2,321
slice_cfg      2,000      1,372          1,372          1,369
slice_thresh   (filter)   640            662            639
total          26,000     128,148        162,392        129,707
cell area                 16,791 um2     21,123 um2     17,125 um2
=============  =========  =============  =============  ==============

Buffers and ties are 10,457 of the 129,707 at e68495e, and there are
about 18,900 flops. The locked limit is 52,000 cells and the size check
allows 1.5 times that, 78,000 cells without buffers and ties. The 119,250
such cells are 1.5 times over that bar, and the total is 5 times the plan.

Decision
--------

``LINES`` stays at 2. It is the nearest of the two widths that the loop
schedule supports (``LINES`` = 1 needs a nine-cycle loop), and four lines add
34,000 cells in the filter alone. The size has to come down in the RTL. The
largest excesses are the filter (five times the plan, about 22,000 cells a
lane) and the transpose array (six times, with 3,726 buffers on its fanout),
and the tile control split over ``slice_band``, ``slice_seq``,
``slice_tile`` and ``slice_out`` comes to 45,000 cells against 4,000.

The core follows from the netlist at 54%. At e68495e, 18,511 um2 of cells
after the scan swap and 9,357 um2 of SRAM give a core of 212.2 x 243.3 um
(die 214.7 x 245.6 um), against 150 x 172 um in the die plan.

Not checked
-----------

``LINES`` = 1 was not synthesized. No equivalence or gate simulation was
run on these netlists.
