dbf_slice run 19: one chroma long gate per lane
===============================================

Run 19 is the slice flow of ``005e9f0`` from synthesis, at eight threads:
run 18's flow (``4b04c10``) with the RTL change that gives the VVC chroma
long decision a qualifier register and a last gate for each lane and the
second pair. Its reason was run 18's placement, whose only endpoints below
-42 ps were lane 1's copies of that decision, reached through the gate
that also drives lane 0's (``runs/slice_run_18.rst``). The slice bench
(15 of 15), coverage and mutants, and the top bench (8 of 8), coverage and
mutants pass on it (``signoff run --only design,bench,coverage,mutants``).

=============================  ====================  ====================
figure                         run 18 (e1de9b4)      run 19 (005e9f0)
=============================  ====================  ====================
after the first repair         -49.4 ps, 546 end     -121.9 ps, 385 end
placed setup WNS               -46.0 ps              -59.9 ps
placed setup TNS               -0.66 ns              -1.73 ns
failing endpoints (placed)     113                   153
cells, utilization             152,499, 56.7%        155,483, 57.1%
=============================  ====================  ====================

The change made placement worse: both lanes' chroma long copies now fail,
lane 0's at -59.9 ps and lane 1's at -47.9 ps, and the next endpoints are
lane 0's strong copies at -36.2 ps. The decision is formed at the
south-east and each lane lies about 250 um from it, so a gate of its own
shortens no wire; the new netlist also placed differently throughout.
The change is therefore taken back (the commit after this record), and
the RTL returns to that of ``e1de9b4``, which run 18 placed at -46.0 ps.
Run 19 stops at placement.
