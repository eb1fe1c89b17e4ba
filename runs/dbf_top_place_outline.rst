dbf_top placement on the full slice outline
===========================================

The slice views here come from the globally placed slice of the full slice
RTL (``build/dbf_slice/4_1_global.odb``, before the slice's own repair and
detailed placement). The slice is 212.976 x 243.872 um, against the
first estimate of 150 x 172 um, so the die grew from 668 x 380 um to
919.296 x 523.728 um (aspect 1.76):

========================  ==========================================
item                      derivation
========================  ==========================================
slice pitch in x          212.976 + 12, rounded down to 0.576 um:
                          224.640, so the channels are 11.664 um
south row                 x 6.336, y 6.016 (M6 track grid)
north row (MX)            y 6.016 + 243.872 + 24 = 273.888, less the
                          0.032 um that puts the mirrored slice's M6
                          tracks on the top's: 273.856, spine 23.968 um
east strip                20 um from the east slices, then 6 um margin
die                       919.296 x 523.728 um
========================  ==========================================

Scan inputs in mode func
------------------------

The first run on these views missed by 267 ps. Besides the line_ready paths
below, the scan inputs failed::

    u_cmd.g_tap[4].u_fifo.entry[133]$_DFF_P_/SI   742.49  936.89 -194.40 (VIOLATED)
    u_slice0/scan_in[3] (dbf_slice)               779.03  919.08 -140.06 (VIOLATED)

In mode func the test ports get 30% of the period, and ``scan_in`` then has
about 500 ps for up to 900 um of wire from the east edge to the first scan
flop of a chain. ``scan_en`` is held low in this mode, so these paths end only
on the unselected SI leg of a scan flop. The func SDC now has
``set_false_path -from [get_ports scan_in*]`` with that reason, and the early
sign-off accepted it (sdc, constrained and exceptions passed; 38 excepted
endpoints).

The slice's line_ready
----------------------

What is left is inside the slice::

    u_slice4/line_ready (dbf_slice)   101.56  368.35 -266.79 (VIOLATED)

The slice view gives ``line_ready`` a setup time of 715 ps at SS, so the
top's 340 ps input budget plus its 28 ps port buffer cannot meet it. The
slice's own SDC leaves that pin 471.7 ps, and the slice misses it alone, on
the same globally placed database::

    370.0  370.0 ^ input external delay
     31.5  401.5 ^ line_ready (in)
     48.4  449.9 v _173163_/Y (NOR2x1_ASAP7_75t_R)
    ...    (16 more cells)
     26.6 1118.0 ^ _180381_/Y (OAI22x1_ASAP7_75t_R)
                 u_out.list_phase[3]$_DFF_P_/D     slack -338.2 (VIOLATED)

``line_ready`` feeds the line-store drain's state in ``slice_out`` through
17 cells instead of a register at the pin. Repair may take some of that, but
the interface rule that every input is captured in a register of the level
that receives it settles it. The top can only shorten its port buffer.

Figures
-------

=======================================  =========  =========  ==========  =========
run                                      WNS SS     TNS SS     cell area   top only
=======================================  =========  =========  ==========  =========
full outline, first run                  -266.8 ps  -3040.0    3,810.7     -194.4 ps
scan_in false in mode func               -266.8 ps  -2134.1    3,772.3     +9.9 ps
=======================================  =========  =========  ==========  =========

The last row was made with ``make LEVEL=dbf_top THREADS=4 report`` after
``make THREADS=4 SLICE_VIEW_ODB=build/dbf_slice/4_1_global.odb slice-views``,
and three runs from the same inputs gave the same figures to the picosecond.

"Top only" is the worst slack of the paths that do not end inside a slice's
view. Utilization is 87.7% of the core with the slices, and the top's cells
take 6.0% of the area left by them. SLVT is 2.7% of the top's cells. The
layout picture is ``runs/dbf_top.png``. All figures use ideal clocks and a
slice view from before the slice's repair, so they are estimates.
