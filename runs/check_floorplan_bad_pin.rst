Floorplan check on a bad input
==============================

``flow/check_floorplan.tcl`` was run on the placed top with one pin moved to
the wrong edge, to see it fail. The bad database was made from
``build/dbf_top/4_place.odb`` in a scratch session::

    place_pin -pin_name {fbw0_valid} -layer M5 -location {300.0 377.04} -pin_size {0.024 0.2} -force_to_die_boundary
    write_db /tmp/dbf_top_bad_pin.odb

The check then reported::

    MISS pin_sides              1 of 3854 ports off their place {fbw0_valid on north M5}
    PASS top_m6_tracks          12648 top M6 shapes over the slices, 0 off the top-owned tracks
    PASS scan_chains            34 chains, 6109 of 6109 scan flops on them
    dbf_top: 1 misses

and exited with status 1. On the unchanged database every item passed and it
exited with 0.

On the globally placed slice of the full slice RTL, with the grid stage's
database for the start of placement, it gave::

    INFO utilization            59.0% after placement's buffering
    PASS utilization            54.0% (target 54 +/- 3)
    PASS scan_chains            4 chains, 18875 of 18875 scan flops on them
    PASS chain_lengths          own chains of 4719 4719 4718 4719 flops (within 2), 0 through the slices
    PASS m6_ownership           0 slice M6 shapes on top-owned tracks

Measured on the globally placed database alone, utilization read 59.0% and
missed, because timing-driven global placement keeps the buffers that it
adds. The check therefore takes the start of placement from the grid stage's
database when it is given one.

While the scan trace was written it also failed once on a good database, with
``chain 1 splits or ends after 1024 flops at _02594_ (2 ways)``: the trace
followed ``u_cmd.cmd_ready`` through its output inverter to the port
``cmd_ready``. It now counts only ``scan_out`` ports as chain ends.

Finished databases
------------------

On slice run 24's ``7_final.odb`` (2026-12-25) the check found none of the
22,158 scan flops on a chain, since the hold repair had put a delay cell
(``HB4xp67``) on each ``scan_in`` net and the chain walk passed only
buffers and inverters, and its routing-layer item stopped on
``odb::dbWireShapeItr``, which this OpenROAD's Tcl interface does not
have. With delay cells passed on and the wires read by
``odb::dbWirePathItr``, every item passed on that database (``scan_chains
4 chains, 22158 of 22158 scan flops on them``; ``routing_layers ... 0 pin
or wire shapes above it``; 0 misses). A scratch copy with the slice's top
routing layer set to M5 reported ``MISS routing_layers flow/place.tcl
routes signals up to M6 (target M5), 69417 pin or wire shapes above it``
and exited with status 1 on the same database.
