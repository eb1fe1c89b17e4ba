# Kumamoto-DBF filter slice, as implemented by the project's flow
include = "signoff/dbf_slice.limits.toml"
design = "designs/dbf_slice.json"

# At about 150,000 cells every tool takes longer than at the kit's usual sizes
patience = 3

[files]
synth = "build/dbf_slice/1_synth.v"
odb = "build/dbf_slice/7_final.odb"
gds = "build/dbf_slice/dbf_slice.gds"

[[mode]]
name = "func"
sdc = ["flow/dbf_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dbf_slice.sdc"]

# Pipe ports pass through the top with only its port buffer and a few um of
# wire, so the slice sees the top's 340 ps plus 30 ps
[[timing.port]]
name = ["blk_*", "side_*", "line_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Spine ports leave 40% of the cycle to the top for the wire to its spine taps
[[timing.port]]
name = ["cfg_*", "out_*", "rst_n"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Clock and test ports, as at the top
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after global placement; the RTL ties scan_out low"

# SRAM power at full rate, as the specification gives it (Power and IR drop):
# 4 mW a 256x128 bank, 2 mW a 128x64 two-port register file, 0.5 mW the
# 64x28 program memory, 30.5 mW a slice
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_64x28 = 0.5
