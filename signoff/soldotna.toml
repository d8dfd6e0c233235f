include = ["signoff/soldotna.limits.toml", "signoff/soldotna.power.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/pnr"

[files]
synth = "build/syn/soldotna.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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
reason = "scan flops are swapped in after the floorplan, and the 16 chains stitched by location after placement and again along the clock tree"

# CORNERS
# Every corner is extracted with the reduced stack's rules, derived into the
# build with the rest of the stack. The kit's own rules count ten layers, and
# on the seven-layer stack the extractor then reads the wrong table for a wire
# between two metal layers.

[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns.rules"

# REDUCED STACK

[platform]
lef = [
  "build/kit/asap7_tech_m7.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
]

# CLOCK-DOMAIN CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_reg.u_handshake.request_level"]
reason = "register request level from the cfg_clk side into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg.acknowledge_level"]
reason = "acknowledge level from the core clock back to the cfg_clk side"

[[crossing]]
scheme = "qualified"
from = ["u_reg.u_handshake.held_write", "u_reg.u_handshake.held_word", "u_reg.u_handshake.held_wdata"]
reason = "request fields held stable from before the request level rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_reg.read_data"]
reason = "read data loaded at each access and held from before the acknowledge level rises until the next access, which waits until that acknowledge has fallen"

# STRUCTURE

[[allow]]
what = "unread_input"
names = [
  "rsp*_data[7]", "rsp*_data[8]", "rsp*_data[9]", "rsp*_data[10]", "rsp*_data[11]",
  "rsp*_data[12]", "rsp*_data[13]", "rsp*_data[14]", "rsp*_data[15]", "rsp*_data[16]",
  "rsp*_data[17]", "rsp*_data[18]", "rsp*_data[19]", "rsp*_data[20]", "rsp*_data[21]",
  "rsp*_data[22]", "rsp*_data[23]", "rsp*_data[24]", "rsp*_data[25]", "rsp*_data[26]",
  "rsp*_data[27]", "rsp*_data[28]", "rsp*_data[29]", "rsp*_data[30]", "rsp*_data[31]",
  "cfg_addr[0]", "cfg_addr[1]",
]
reason = "bits 31:7 of a snoop response carry the responder's status, which the block does not read, and register addresses are word addresses, so cfg_addr[1:0] is ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the other"
