Flow gates on the globally placed slice
=======================================

``scripts/flow_check.tcl`` holds a placed database to the CI's flow gates:
every endpoint constrained, macros fixed inside the core, on the grid and
apart, every supply pin on a supply net and each macro met by the grid. CI
also reads its output and the place log for SDC names that match nothing.

On the globally placed slice of the full slice RTL
(``build/dbf_slice/4_1_global.odb``, read with ``flow/dbf_slice.sdc``)::

    unconstrained endpoints: 0
    macros: 10
    FLOW FAULT: 67704 supply pins on no supply net, such as place67701/VDD place67701/VSS place67689/VDD place67689/VSS
    flow faults: 1

The ``place*`` buffers come from timing-driven global placement, which runs
after the grid stage and its ``global_connect``. The same held for the
buffers of ``buffer_ports`` and ``repair_design`` on the first slice
placement (8,028 pins). The top's place stage runs ``global_connect`` after
legalisation and has none left; the slice's place stage needs the same after
global placement and again after repair, or CI fails here.

On the placed top with mode func the gate passes. An SDC with the write
channels' output delays removed, as a bad input, made it fail::

    FLOW FAULT: 394 unconstrained endpoints, listed in build/dbf_top/check_setup.rpt

which are the 394 write-channel outputs that are not tied low. Endpoints that
``check_setup`` lists but whose paths all lie under an exception
(``rst_n``'s synchroniser under its ``set_max_delay``, the scan inputs under
their false path in mode func) count as constrained.
