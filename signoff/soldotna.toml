include = "signoff/soldotna.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/syn/soldotna.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/soldotna_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/soldotna_shift.sdc"]

# MACROS

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by location after placement"

# REDUCED STACK

[platform]
lef = [
  "build/kit/asap7_tech_m7.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
]
