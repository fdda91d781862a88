# Arete-DM compact derivative sign-off

include = "signoff/arete_dm_compact.limits.toml"
design = "design.json"
patience = 3.0

[files]
synth = "build/compact/synth/arete_dm.v"
def = "build/compact/final/arete_dm.def"
gds = "build/compact/final/arete_dm.gds"

# B0's constraints: A0's with 10 ps of hold uncertainty and a 75 ps data transition limit
[[mode]]
name = "func"
sdc = ["build/eco/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "both resets come from the DSP's reset controller without a timing relation to clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "in scan shift the tester holds both resets still, and the second synchronizer stages are on scan chains"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so the low response bit is always 0"

[[allow]]
what = "unread_input"
names = ["axil_awprot", "axil_arprot"]
reason = "the slave ignores the protection type, as the interface specification states"
