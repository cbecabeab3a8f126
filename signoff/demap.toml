include = "signoff/demap.limits.toml"
design = "design.json"

[files]
synth = "build/demap/synth.v"
def = "build/demap/final.def"
gds = "build/demap/final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/demap.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demap.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# The hardened partition, by the views and layout of its routed run
[[macro]]
name = "antenna"
lef = "build/antenna/abstract/antenna.lef"
lib = { slow = "build/antenna/abstract/antenna_ss.lib", typical = "build/antenna/abstract/antenna_tt.lib", fast = "build/antenna/abstract/antenna_ff.lib" }
gds = "build/antenna/final.gds"

# Input bits that no register field takes
[[allow]]
what = "unread_input"
names = ["reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register field lies above bit 24, and writes ignore the bits above it"

[[allow]]
what = "unread_input"
names = ["smp_tag[10]", "smp_tag[11]"]
reason = "the tag's carrier field is not used, since the segment gives the carrier"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
to = ["u_core_reset.u_sync.meta", "u_reg_reset.u_sync.meta"]
reason = "asynchronous reset pins, each released through a two-register synchronizer of its own clock"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.u_sync.q"]
to = ["u_core_reset_at_reg.meta"]
reason = "the synchronized core reset passes through a second two-register synchronizer to clk_reg, where it resets the status copy and the transfer state of the register file and aborts the configuration handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.request", "u_config_crossing.acknowledge", "u_status_crossing.request", "u_status_crossing.acknowledge"]
reason = "request and acknowledge of the four-phase configuration and status handshakes, each into a two-register synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.held"]
reason = "configuration word held in clk_reg from request to acknowledge; clk_core loads it only on capture, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.held"]
reason = "status word held in clk_core from request to acknowledge; the register file copies it only on capture, which follows the synchronized request"

# Scan ports in functional mode, and drivers of the clock, reset and scan enable ports
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Supply bumps where the M9 straps cross the M8 straps of their net, as the grid stage writes them
[power]
sources.VDD = [["M9", 31.080, 16.080], ["M9", 31.080, 56.080], ["M9", 31.080, 96.080], ["M9", 31.080, 136.080], ["M9", 31.080, 176.080], ["M9", 31.080, 216.080], ["M9", 31.080, 256.080], ["M9", 31.080, 296.080], ["M9", 31.080, 336.080], ["M9", 71.080, 16.080], ["M9", 71.080, 56.080], ["M9", 71.080, 96.080], ["M9", 71.080, 136.080], ["M9", 71.080, 176.080], ["M9", 71.080, 216.080], ["M9", 71.080, 256.080], ["M9", 71.080, 296.080], ["M9", 71.080, 336.080], ["M9", 111.080, 16.080], ["M9", 111.080, 56.080], ["M9", 111.080, 96.080], ["M9", 111.080, 136.080], ["M9", 111.080, 176.080], ["M9", 111.080, 216.080], ["M9", 111.080, 256.080], ["M9", 111.080, 296.080], ["M9", 111.080, 336.080], ["M9", 151.080, 16.080], ["M9", 151.080, 56.080], ["M9", 151.080, 96.080], ["M9", 151.080, 136.080], ["M9", 151.080, 176.080], ["M9", 151.080, 216.080], ["M9", 151.080, 256.080], ["M9", 151.080, 296.080], ["M9", 151.080, 336.080], ["M9", 191.080, 16.080], ["M9", 191.080, 56.080], ["M9", 191.080, 96.080], ["M9", 191.080, 136.080], ["M9", 191.080, 176.080], ["M9", 191.080, 216.080], ["M9", 191.080, 256.080], ["M9", 191.080, 296.080], ["M9", 191.080, 336.080], ["M9", 231.080, 16.080], ["M9", 231.080, 56.080], ["M9", 231.080, 96.080], ["M9", 231.080, 136.080], ["M9", 231.080, 176.080], ["M9", 231.080, 216.080], ["M9", 231.080, 256.080], ["M9", 231.080, 296.080], ["M9", 231.080, 336.080], ["M9", 271.080, 16.080], ["M9", 271.080, 56.080], ["M9", 271.080, 96.080], ["M9", 271.080, 136.080], ["M9", 271.080, 176.080], ["M9", 271.080, 216.080], ["M9", 271.080, 256.080], ["M9", 271.080, 296.080], ["M9", 271.080, 336.080], ["M9", 311.080, 16.080], ["M9", 311.080, 56.080], ["M9", 311.080, 96.080], ["M9", 311.080, 136.080], ["M9", 311.080, 176.080], ["M9", 311.080, 216.080], ["M9", 311.080, 256.080], ["M9", 311.080, 296.080], ["M9", 311.080, 336.080], ["M9", 351.080, 16.080], ["M9", 351.080, 56.080], ["M9", 351.080, 96.080], ["M9", 351.080, 136.080], ["M9", 351.080, 176.080], ["M9", 351.080, 216.080], ["M9", 351.080, 256.080], ["M9", 351.080, 296.080], ["M9", 351.080, 336.080], ["M9", 391.080, 16.080], ["M9", 391.080, 56.080], ["M9", 391.080, 96.080], ["M9", 391.080, 136.080], ["M9", 391.080, 176.080], ["M9", 391.080, 216.080], ["M9", 391.080, 256.080], ["M9", 391.080, 296.080], ["M9", 391.080, 336.080], ["M9", 431.080, 16.080], ["M9", 431.080, 56.080], ["M9", 431.080, 96.080], ["M9", 431.080, 136.080], ["M9", 431.080, 176.080], ["M9", 431.080, 216.080], ["M9", 431.080, 256.080], ["M9", 431.080, 296.080], ["M9", 431.080, 336.080]]
sources.VSS = [["M9", 11.080, 6.080], ["M9", 11.080, 46.080], ["M9", 11.080, 86.080], ["M9", 11.080, 126.080], ["M9", 11.080, 166.080], ["M9", 11.080, 206.080], ["M9", 11.080, 246.080], ["M9", 11.080, 286.080], ["M9", 11.080, 326.080], ["M9", 11.080, 366.080], ["M9", 51.080, 6.080], ["M9", 51.080, 46.080], ["M9", 51.080, 86.080], ["M9", 51.080, 126.080], ["M9", 51.080, 166.080], ["M9", 51.080, 206.080], ["M9", 51.080, 246.080], ["M9", 51.080, 286.080], ["M9", 51.080, 326.080], ["M9", 51.080, 366.080], ["M9", 91.080, 6.080], ["M9", 91.080, 46.080], ["M9", 91.080, 86.080], ["M9", 91.080, 126.080], ["M9", 91.080, 166.080], ["M9", 91.080, 206.080], ["M9", 91.080, 246.080], ["M9", 91.080, 286.080], ["M9", 91.080, 326.080], ["M9", 91.080, 366.080], ["M9", 131.080, 6.080], ["M9", 131.080, 46.080], ["M9", 131.080, 86.080], ["M9", 131.080, 126.080], ["M9", 131.080, 166.080], ["M9", 131.080, 206.080], ["M9", 131.080, 246.080], ["M9", 131.080, 286.080], ["M9", 131.080, 326.080], ["M9", 131.080, 366.080], ["M9", 171.080, 6.080], ["M9", 171.080, 46.080], ["M9", 171.080, 86.080], ["M9", 171.080, 126.080], ["M9", 171.080, 166.080], ["M9", 171.080, 206.080], ["M9", 171.080, 246.080], ["M9", 171.080, 286.080], ["M9", 171.080, 326.080], ["M9", 171.080, 366.080], ["M9", 211.080, 6.080], ["M9", 211.080, 46.080], ["M9", 211.080, 86.080], ["M9", 211.080, 126.080], ["M9", 211.080, 166.080], ["M9", 211.080, 206.080], ["M9", 211.080, 246.080], ["M9", 211.080, 286.080], ["M9", 211.080, 326.080], ["M9", 211.080, 366.080], ["M9", 251.080, 6.080], ["M9", 251.080, 46.080], ["M9", 251.080, 86.080], ["M9", 251.080, 126.080], ["M9", 251.080, 166.080], ["M9", 251.080, 206.080], ["M9", 251.080, 246.080], ["M9", 251.080, 286.080], ["M9", 251.080, 326.080], ["M9", 251.080, 366.080], ["M9", 291.080, 6.080], ["M9", 291.080, 46.080], ["M9", 291.080, 86.080], ["M9", 291.080, 126.080], ["M9", 291.080, 166.080], ["M9", 291.080, 206.080], ["M9", 291.080, 246.080], ["M9", 291.080, 286.080], ["M9", 291.080, 326.080], ["M9", 291.080, 366.080], ["M9", 331.080, 6.080], ["M9", 331.080, 46.080], ["M9", 331.080, 86.080], ["M9", 331.080, 126.080], ["M9", 331.080, 166.080], ["M9", 331.080, 206.080], ["M9", 331.080, 246.080], ["M9", 331.080, 286.080], ["M9", 331.080, 326.080], ["M9", 331.080, 366.080], ["M9", 371.080, 6.080], ["M9", 371.080, 46.080], ["M9", 371.080, 86.080], ["M9", 371.080, 126.080], ["M9", 371.080, 166.080], ["M9", 371.080, 206.080], ["M9", 371.080, 246.080], ["M9", 371.080, 286.080], ["M9", 371.080, 326.080], ["M9", 371.080, 366.080], ["M9", 411.080, 6.080], ["M9", 411.080, 46.080], ["M9", 411.080, 86.080], ["M9", 411.080, 126.080], ["M9", 411.080, 166.080], ["M9", 411.080, 206.080], ["M9", 411.080, 246.080], ["M9", 411.080, 286.080], ["M9", 411.080, 326.080], ["M9", 411.080, 366.080], ["M9", 451.080, 6.080], ["M9", 451.080, 46.080], ["M9", 451.080, 86.080], ["M9", 451.080, 126.080], ["M9", 451.080, 166.080], ["M9", 451.080, 206.080], ["M9", 451.080, 246.080], ["M9", 451.080, 286.080], ["M9", 451.080, 326.080], ["M9", 451.080, 366.080]]
