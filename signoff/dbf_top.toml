# The bump source points are generated from the supply grid (make bumps)
include = ["signoff/dbf_top.limits.toml", "signoff/dbf_top.bumps.toml"]
design = "design.json"

# Views and GDS of the slice; -D slice_views=... points elsewhere
[vars]
slice_views = "build/dbf_slice/views"
slice_gds = "build/dbf_slice/dbf_slice.gds"

[files]
synth = "build/dbf_top/1_synth.v"
odb = "build/dbf_top/7_final.odb"
gds = "build/dbf_top/dbf_top.gds"

# The project's own rule deck beside the kit's: gaps under 18 nm on M1 to M3
# at edges of any length, which the kit's deck passes where a short edge
# touches the gap, and on M2 and M3 the larger gaps at short edges
# (flow/metal_gaps.drc; items own/metal_gaps/RULE)
[decks]
own = ["flow/metal_gaps.drc"]

[[mode]]
name = "func"
sdc = ["flow/dbf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dbf_top.shift.sdc"]

[[macro]]
name = "dbf_slice"
lef = "$slice_views/dbf_slice.lef"
gds = "$slice_gds"
lib = { slow = "$slice_views/dbf_slice_ss.lib", typical = "$slice_views/dbf_slice_tt.lib", fast = "$slice_views/dbf_slice_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and reaches only the two-flop synchroniser in top_reset"

# Mode shift is not searched for crossings, so an entry for it matches
# nothing; the synchroniser's two stages stay in order on the chains.

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan_en is held low in func, so each slice chain's scan_in pin reaches only the unselected SI leg of the chain's first scan flop inside the slice; the func SDC takes it as a false path for the same reason"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the top's chains 0 and 1 after global placement"

[[allow]]
what = "constant_output"
reason = "a write-channel beat puts each 10-bit sample in the upper bits of a 16-bit container, so the low six bits are zero"
names = [
    "fbw0_data[0]", "fbw0_data[1]", "fbw0_data[2]", "fbw0_data[3]", "fbw0_data[4]", "fbw0_data[5]", "fbw0_data[16]", "fbw0_data[17]",
    "fbw0_data[18]", "fbw0_data[19]", "fbw0_data[20]", "fbw0_data[21]", "fbw0_data[32]", "fbw0_data[33]", "fbw0_data[34]", "fbw0_data[35]",
    "fbw0_data[36]", "fbw0_data[37]", "fbw0_data[48]", "fbw0_data[49]", "fbw0_data[50]", "fbw0_data[51]", "fbw0_data[52]", "fbw0_data[53]",
    "fbw0_data[64]", "fbw0_data[65]", "fbw0_data[66]", "fbw0_data[67]", "fbw0_data[68]", "fbw0_data[69]", "fbw0_data[80]", "fbw0_data[81]",
    "fbw0_data[82]", "fbw0_data[83]", "fbw0_data[84]", "fbw0_data[85]", "fbw0_data[96]", "fbw0_data[97]", "fbw0_data[98]", "fbw0_data[99]",
    "fbw0_data[100]", "fbw0_data[101]", "fbw0_data[112]", "fbw0_data[113]", "fbw0_data[114]", "fbw0_data[115]", "fbw0_data[116]", "fbw0_data[117]",
    "fbw0_data[128]", "fbw0_data[129]", "fbw0_data[130]", "fbw0_data[131]", "fbw0_data[132]", "fbw0_data[133]", "fbw0_data[144]", "fbw0_data[145]",
    "fbw0_data[146]", "fbw0_data[147]", "fbw0_data[148]", "fbw0_data[149]", "fbw0_data[160]", "fbw0_data[161]", "fbw0_data[162]", "fbw0_data[163]",
    "fbw0_data[164]", "fbw0_data[165]", "fbw0_data[176]", "fbw0_data[177]", "fbw0_data[178]", "fbw0_data[179]", "fbw0_data[180]", "fbw0_data[181]",
    "fbw0_data[192]", "fbw0_data[193]", "fbw0_data[194]", "fbw0_data[195]", "fbw0_data[196]", "fbw0_data[197]", "fbw0_data[208]", "fbw0_data[209]",
    "fbw0_data[210]", "fbw0_data[211]", "fbw0_data[212]", "fbw0_data[213]", "fbw0_data[224]", "fbw0_data[225]", "fbw0_data[226]", "fbw0_data[227]",
    "fbw0_data[228]", "fbw0_data[229]", "fbw0_data[240]", "fbw0_data[241]", "fbw0_data[242]", "fbw0_data[243]", "fbw0_data[244]", "fbw0_data[245]",
    "fbw1_data[0]", "fbw1_data[1]", "fbw1_data[2]", "fbw1_data[3]", "fbw1_data[4]", "fbw1_data[5]", "fbw1_data[16]", "fbw1_data[17]",
    "fbw1_data[18]", "fbw1_data[19]", "fbw1_data[20]", "fbw1_data[21]", "fbw1_data[32]", "fbw1_data[33]", "fbw1_data[34]", "fbw1_data[35]",
    "fbw1_data[36]", "fbw1_data[37]", "fbw1_data[48]", "fbw1_data[49]", "fbw1_data[50]", "fbw1_data[51]", "fbw1_data[52]", "fbw1_data[53]",
    "fbw1_data[64]", "fbw1_data[65]", "fbw1_data[66]", "fbw1_data[67]", "fbw1_data[68]", "fbw1_data[69]", "fbw1_data[80]", "fbw1_data[81]",
    "fbw1_data[82]", "fbw1_data[83]", "fbw1_data[84]", "fbw1_data[85]", "fbw1_data[96]", "fbw1_data[97]", "fbw1_data[98]", "fbw1_data[99]",
    "fbw1_data[100]", "fbw1_data[101]", "fbw1_data[112]", "fbw1_data[113]", "fbw1_data[114]", "fbw1_data[115]", "fbw1_data[116]", "fbw1_data[117]",
    "fbw1_data[128]", "fbw1_data[129]", "fbw1_data[130]", "fbw1_data[131]", "fbw1_data[132]", "fbw1_data[133]", "fbw1_data[144]", "fbw1_data[145]",
    "fbw1_data[146]", "fbw1_data[147]", "fbw1_data[148]", "fbw1_data[149]", "fbw1_data[160]", "fbw1_data[161]", "fbw1_data[162]", "fbw1_data[163]",
    "fbw1_data[164]", "fbw1_data[165]", "fbw1_data[176]", "fbw1_data[177]", "fbw1_data[178]", "fbw1_data[179]", "fbw1_data[180]", "fbw1_data[181]",
    "fbw1_data[192]", "fbw1_data[193]", "fbw1_data[194]", "fbw1_data[195]", "fbw1_data[196]", "fbw1_data[197]", "fbw1_data[208]", "fbw1_data[209]",
    "fbw1_data[210]", "fbw1_data[211]", "fbw1_data[212]", "fbw1_data[213]", "fbw1_data[224]", "fbw1_data[225]", "fbw1_data[226]", "fbw1_data[227]",
    "fbw1_data[228]", "fbw1_data[229]", "fbw1_data[240]", "fbw1_data[241]", "fbw1_data[242]", "fbw1_data[243]", "fbw1_data[244]", "fbw1_data[245]",
]
