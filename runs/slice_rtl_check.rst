Netlist against RTL: why the slice failed the rtl check
=======================================================

The sign-off ``rtl`` check pairs every register of the netlist with one of
the RTL by name and proves their next states equal. On the slice it failed
in the whole runs of run 11 (4,412 of 21,691 registers, 794 of 1,309 SRAM
inputs), although both netlists pass every bench run. We resynthesised the
RTL of ``dc7b603`` with the flow of ``9f794c0`` and ran the check with
``--only rtl`` on single units and on the whole slice. The check read the
synthesised netlist, loaded into an unplaced database without scan, so
these runs judge synthesis and not the layout.

Causes
------

Each cause was isolated on ``u_out`` by changing one synthesis setting at a
time.

==========================================  ==============================================
``u_out`` synthesised with                  rtl check
==========================================  ==============================================
the flow of ``9f794c0``                     FAIL, 1,299 of 2,761 registers
no FSM recoding                             FAIL, 34 of 2,806
``--no-implicit-memories`` dropped          FAIL, 1,687 of 2,674, and 6 of 424 outputs
flag dropped, no FSM recoding               FAIL, 36 of 2,801
arrays mapped first, no FSM recoding        FAIL, 27 of 2,800
the flow of ``6471783``                     PASS, every register proved
==========================================  ==============================================

1. With ``--no-implicit-memories``, read_slang flattens a 1-bit unpacked
   array into a vector with element 0 at the top bit, so ``job_region[0]``
   of the netlist is element 1 of the RTL. The same happens in the filter
   lanes (417 of 4,736 registers of ``slice_filter``).
2. Wider arrays come out as one flat vector (``kind_unit_col[0..63]``),
   while the check names memory words (``kind_unit_col[1][4]``). Read as
   memories instead, synthesis's memory passes drop constant bits and
   renumber the rest unless the memories are mapped at once.
3. Yosys recodes ``list_phase`` of ``u_out`` to one-hot. The check follows
   a recoded state machine only when it has a reset, and this one has none.
4. An unreset flop that only ever loads 1 becomes a tie cell, while the
   check starts every unreset register at 0.
5. Across the whole slice, flops that are merged or tied off find no
   partner (``u_xpose.own_sel``, ``bound_p_4``, ``wr_mask``), and the SRAM
   inputs that they feed differ.

Note that a cheaper variant, which fixed causes 1 to 4 only, passed every
unit and still failed the whole slice. It also read the load-splitting
copies of ``slice_filter`` (``line_flags``, ``lane_slot``) as memories,
which lost their keep attribute, so the filter fell from 4,622 to 4,248
flops. We did not take it.

Fix
---

``flow/synth.tcl`` (``6471783``) reads the RTL without
``--no-implicit-memories``, maps the memories right after reading, and runs
the steps of ``synth`` with ``-keepdc`` on every optimisation and without
FSM recoding. No RTL changed.

=====================  ==============================  ==============================
figure                 flow of ``9f794c0``             flow of ``6471783``
=====================  ==============================  ==============================
rtl check, slice       FAIL, 4,424 of 21,691 and       PASS, 7 of 7 items; 21,727 of
                       794 of 1,309 SRAM inputs        22,112 registers proved, 385 on
                                                       random cycles (64 x 20,000)
rtl check, top         PASS                            PASS, 6 of 6
gatesim, slice         PASS                            PASS, 24 of 24
slice cells            139,689                         142,358
slice flops            21,251                          22,110
slice cell area        18,749 um2                      19,162 um2 (+2.2%)
top cells              15,567                          15,575
=====================  ==============================  ==============================

The top now keeps the eight reset flops of ``top_reset`` apart, so the top
floorplan's split of a merged reset flop finds nothing to do.

Not yet done
------------

Slice run 14 and top run 14 were synthesised before this change, so the
check has not run on a placed or routed netlist of the new synthesis, and
``dbf_slice:rtl`` stays in ``signoff/pending`` until a layout built from
it has passed a whole run. The new netlist has not been placed or timed,
and its 859 extra flops add to a slice that is already over its size
limit.
