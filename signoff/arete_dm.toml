# Arete-DM A0 sign-off

include = "signoff/arete_dm.limits.toml"
design = "design.json"
patience = 3.0

[files]
synth = "build/flow/synth/arete_dm.v"
def = "build/flow/final/arete_dm.def"
gds = "build/flow/final/arete_dm.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
