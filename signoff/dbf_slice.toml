# Kumamoto-DBF filter slice, as implemented by the project's flow
include = "signoff/dbf_slice.limits.toml"
design = "designs/dbf_slice.json"

# At about 150,000 cells every tool takes longer than at the kit's usual sizes
patience = 3

[files]
synth = "build/dbf_slice/1_synth.v"
odb = "build/dbf_slice/7_final.odb"
gds = "build/dbf_slice/dbf_slice.gds"

# The project's own rule deck beside the kit's: gaps under 18 nm on M1 to M3
# at edges of any length, which the kit's deck passes where a short edge
# touches the gap, and on M2 and M3 the larger gaps at short edges
# (flow/metal_gaps.drc; items own/metal_gaps/RULE)
[decks]
own = ["flow/metal_gaps.drc"]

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

# Unread inputs of the final netlist, each named by bit
[[allow]]
what = "unread_input"
names = ["cfg_data[55]", "cfg_data[56]", "cfg_data[57]", "cfg_data[58]", "cfg_data[59]", "cfg_data[60]", "cfg_data[61]", "cfg_data[62]"]
reason = "in a header word bits 62:55 are the slice mask, which only the top's command router reads, and no slice register has a field above bit 54 of a payload word (interface, Command packets and Registers), so the slice keeps bits 63 and 54:0"

[[allow]]
what = "unread_input"
names = ["side_data[0]", "side_data[1]", "side_data[2]", "side_data[3]", "side_data[4]", "side_data[5]", "side_data[6]"]
reason = "bits 6:0 of a block side word are zero (interface, Block side word), so the slice does not read them"
