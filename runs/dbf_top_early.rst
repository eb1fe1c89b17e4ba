dbf_top early sign-off
======================

``signoff run signoff/dbf_top.toml --early build/dbf_top/4_place.odb --out
build/signoff_early_top`` judges the top's constraints in both modes and its
taps, with ideal clocks and the slice views in ``build/dbf_slice/views``.

The first run read a configuration that held only the SRAM macros, and stopped
at once::

    ERROR placement    error run: the layout holds macros with no [[macro]] entry: dbf_slice
    ERROR sdc          error run: mode func: there is no file flow/dbf_top.sdc

With the configuration's own modes (``flow/dbf_top.func.sdc``,
``flow/dbf_top.shift.sdc``) and the ``dbf_slice`` entry pointing at the views,
every item passed on the placement from the first slice views::

    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: rst_n
    PASS  sdc          20 of 20 items passed
    SIGNOFF PARTIAL dbf_top (not signed off): 5 passed

After ``set_false_path -from [get_ports scan_in*]`` went into mode func, the
run on the placement with the full slice outline gave the same verdict with
eight exceptions and 38 excepted endpoints. On the floorplan database, which
CI uses, it passed too and noted that the 6,109 scan inputs are not stitched
yet there.

On the synthesized netlist the run cannot start::

    ERROR sdc   error run: openroad exited with 1: [ERROR STA-0171] build/dbf_top/1_synth.v line 97813, syntax error

Synthesis writes each ``dbf_slice`` black box with its ``LINES`` parameter,
which OpenSTA's reader refuses. The floorplan reads a copy without it; the
netlist itself must lose the parameter before the whole sign-off can read
``files.synth``.

Every run noted that ``design.json`` names ``flow/dbf_top.sdc`` as the flow's
SDC, which does not exist, and its design check fails on that and on the
missing ``dbf_slice`` entry among its macros.
