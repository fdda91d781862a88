# Arete-DM B0 sign-off

include = "signoff/arete_dm_b0.limits.toml"
name = "arete_dm-b0"
design = "design.json"
patience = 3.0

# A0's build, which the ECO starts from
[vars]
a0 = "build/flow"

[files]
synth = "$a0/synth/arete_dm.v"
def = "build/eco/final/arete_dm_b0.def"
gds = "build/eco/final/arete_dm_b0.gds"

# The ECO may add, resize and move cells and reroute the signal layers, so placement is not kept: a resized
# cell can be legalized a site or a row away. M5 to M7 carry signal wires beside the straps, so the power
# grid is held on the layers that carry power alone: V7, M8, V8 and M9. The macros' places and the power grid
# below V7 are held by B0's own frozen check (`make checks-b0`), which compares them with A0's final DEF.
[frozen]
start = "$a0/final/arete_dm.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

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
