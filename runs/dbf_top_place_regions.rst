dbf_top placement: write-channel regions against the legaliser
==============================================================

The top keeps each write channel's last merge stage and output registers in
the east strip beside its row by an inclusive region per channel (``fbw0``,
``fbw1``, 398 registers each, found by the name pattern ``u_fbw<k>.*``). The
first placements ran on the provisional 150 x 172 um slice abstract.

First run
---------

The keep-outs were placement blockages at first. Global placement then gave
each region no free area at all::

    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    Automatically adjusting to uniform density -0.0000.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The placer takes every placement blockage of the die off a region's free area,
not only the part inside the region. With the blockages deleted the same
region placed normally. The floorplan now cuts rows out of the channels, the
west margin and the slice halos instead of blocking them.

Second run
----------

Global placement then worked, and detailed placement failed::

    [INFO DPL-0034] Detailed placement failed on the following 97 instances:
     output7918 ... (BUFx2 port buffers of fbw0_addr, fbw1_data) and _17289_
    [ERROR DPL-0036] Detailed placement failed.

The failing cells are port buffers at the east pins and one repair inverter,
none of them region members. The legaliser treats an inclusive region as a
fence against every other cell (changing it to SUGGESTED did not help), so the
port buffers of the same channel had no legal site within 500 sites. With the
regions deleted before ``detailed_placement`` all 21,113 cells legalised, with
an average move of 0.3 um and a maximum of 10.1 um.

The regions now steer global placement only, and ``flow/top_place.tcl``
removes them before legalisation.

=====================  ==============  ==============
figure                 regions kept    removed before DPL
=====================  ==============  ==============
cells not placed       97              0
WNS at SS, flow mode   n/a             +10.5 ps
=====================  ==============  ==============

The slack figure rests on the provisional slice abstract and is an estimate.
