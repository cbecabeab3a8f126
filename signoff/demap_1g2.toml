include = "signoff/demap_1g2.limits.toml"
design = "designs/demap_1g2.json"

# The 1.2 GHz grade's build folder, which a trial run can point elsewhere with -D build=FOLDER
[vars]
build = "build/grade1g2"

[files]
synth = "$build/demap/synth.v"
def = "$build/demap/final.def"
gds = "$build/demap/final.gds"

# The grade's power goal at the TT workload, from release 1.5's breakdown scaled by the clock, the
# SRAM figure and the cell growth (physical design guide, section 1.2 GHz grade)
[[goal]]
figure = "power_mw"
max = 465

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/demap_1g2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demap_1g2.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# The hardened partition, by the views and layout of its routed run
[[macro]]
name = "antenna"
lef = "$build/antenna/abstract/antenna.lef"
lib = { slow = "$build/antenna/abstract/antenna_ss.lib", typical = "$build/antenna/abstract/antenna_tt.lib", fast = "$build/antenna/abstract/antenna_ff.lib" }
gds = "$build/antenna/final.gds"
report = "$build/signoff/antenna_1g2/report.json"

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
to = ["u_core_reset.u_sync.meta", "u_reg_reset.u_sync.meta", "u_station_reset.u_sync.meta"]
reason = "asynchronous reset pins, each released through a two-register synchronizer of its own clock; the LLR station's control registers have a second clk_core synchronizer of their own in the station's region"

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
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Supply bumps where the M9 straps cross the M8 straps of their net, as the grid stage writes them
[power]
sources.VDD = [["M9", 9.080, 9.080], ["M9", 9.080, 49.080], ["M9", 9.080, 89.080], ["M9", 9.080, 129.080], ["M9", 9.080, 169.080], ["M9", 9.080, 209.080], ["M9", 9.080, 249.080], ["M9", 9.080, 289.080], ["M9", 9.080, 329.080], ["M9", 9.080, 369.080], ["M9", 49.080, 29.080], ["M9", 49.080, 69.080], ["M9", 49.080, 109.080], ["M9", 49.080, 149.080], ["M9", 49.080, 189.080], ["M9", 49.080, 229.080], ["M9", 49.080, 269.080], ["M9", 49.080, 309.080], ["M9", 49.080, 349.080], ["M9", 89.080, 9.080], ["M9", 89.080, 49.080], ["M9", 89.080, 89.080], ["M9", 89.080, 129.080], ["M9", 89.080, 169.080], ["M9", 89.080, 209.080], ["M9", 89.080, 249.080], ["M9", 89.080, 289.080], ["M9", 89.080, 329.080], ["M9", 89.080, 369.080], ["M9", 129.080, 29.080], ["M9", 129.080, 69.080], ["M9", 129.080, 109.080], ["M9", 129.080, 149.080], ["M9", 129.080, 189.080], ["M9", 129.080, 229.080], ["M9", 129.080, 269.080], ["M9", 129.080, 309.080], ["M9", 129.080, 349.080], ["M9", 169.080, 9.080], ["M9", 169.080, 49.080], ["M9", 169.080, 89.080], ["M9", 169.080, 129.080], ["M9", 169.080, 169.080], ["M9", 169.080, 209.080], ["M9", 169.080, 249.080], ["M9", 169.080, 289.080], ["M9", 169.080, 329.080], ["M9", 169.080, 369.080], ["M9", 209.080, 29.080], ["M9", 209.080, 69.080], ["M9", 209.080, 109.080], ["M9", 209.080, 149.080], ["M9", 209.080, 189.080], ["M9", 209.080, 229.080], ["M9", 209.080, 269.080], ["M9", 209.080, 309.080], ["M9", 209.080, 349.080], ["M9", 249.080, 9.080], ["M9", 249.080, 49.080], ["M9", 249.080, 89.080], ["M9", 249.080, 129.080], ["M9", 249.080, 169.080], ["M9", 249.080, 209.080], ["M9", 249.080, 249.080], ["M9", 249.080, 289.080], ["M9", 249.080, 329.080], ["M9", 249.080, 369.080], ["M9", 289.080, 29.080], ["M9", 289.080, 69.080], ["M9", 289.080, 109.080], ["M9", 289.080, 149.080], ["M9", 289.080, 189.080], ["M9", 289.080, 229.080], ["M9", 289.080, 269.080], ["M9", 289.080, 309.080], ["M9", 289.080, 349.080], ["M9", 329.080, 9.080], ["M9", 329.080, 49.080], ["M9", 329.080, 89.080], ["M9", 329.080, 129.080], ["M9", 329.080, 169.080], ["M9", 329.080, 209.080], ["M9", 329.080, 249.080], ["M9", 329.080, 289.080], ["M9", 329.080, 329.080], ["M9", 329.080, 369.080], ["M9", 369.080, 29.080], ["M9", 369.080, 69.080], ["M9", 369.080, 109.080], ["M9", 369.080, 149.080], ["M9", 369.080, 189.080], ["M9", 369.080, 229.080], ["M9", 369.080, 269.080], ["M9", 369.080, 309.080], ["M9", 369.080, 349.080], ["M9", 409.080, 9.080], ["M9", 409.080, 49.080], ["M9", 409.080, 89.080], ["M9", 409.080, 129.080], ["M9", 409.080, 169.080], ["M9", 409.080, 209.080], ["M9", 409.080, 249.080], ["M9", 409.080, 289.080], ["M9", 409.080, 329.080], ["M9", 409.080, 369.080], ["M9", 449.080, 29.080], ["M9", 449.080, 69.080], ["M9", 449.080, 109.080], ["M9", 449.080, 149.080], ["M9", 449.080, 189.080], ["M9", 449.080, 229.080], ["M9", 449.080, 269.080], ["M9", 449.080, 309.080], ["M9", 449.080, 349.080]]
sources.VSS = [["M9", 24.080, 4.080], ["M9", 24.080, 44.080], ["M9", 24.080, 84.080], ["M9", 24.080, 124.080], ["M9", 24.080, 164.080], ["M9", 24.080, 204.080], ["M9", 24.080, 244.080], ["M9", 24.080, 284.080], ["M9", 24.080, 324.080], ["M9", 24.080, 364.080], ["M9", 64.080, 24.080], ["M9", 64.080, 64.080], ["M9", 64.080, 104.080], ["M9", 64.080, 144.080], ["M9", 64.080, 184.080], ["M9", 64.080, 224.080], ["M9", 64.080, 264.080], ["M9", 64.080, 304.080], ["M9", 64.080, 344.080], ["M9", 104.080, 4.080], ["M9", 104.080, 44.080], ["M9", 104.080, 84.080], ["M9", 104.080, 124.080], ["M9", 104.080, 164.080], ["M9", 104.080, 204.080], ["M9", 104.080, 244.080], ["M9", 104.080, 284.080], ["M9", 104.080, 324.080], ["M9", 104.080, 364.080], ["M9", 144.080, 24.080], ["M9", 144.080, 64.080], ["M9", 144.080, 104.080], ["M9", 144.080, 144.080], ["M9", 144.080, 184.080], ["M9", 144.080, 224.080], ["M9", 144.080, 264.080], ["M9", 144.080, 304.080], ["M9", 144.080, 344.080], ["M9", 184.080, 4.080], ["M9", 184.080, 44.080], ["M9", 184.080, 84.080], ["M9", 184.080, 124.080], ["M9", 184.080, 164.080], ["M9", 184.080, 204.080], ["M9", 184.080, 244.080], ["M9", 184.080, 284.080], ["M9", 184.080, 324.080], ["M9", 184.080, 364.080], ["M9", 224.080, 24.080], ["M9", 224.080, 64.080], ["M9", 224.080, 104.080], ["M9", 224.080, 144.080], ["M9", 224.080, 184.080], ["M9", 224.080, 224.080], ["M9", 224.080, 264.080], ["M9", 224.080, 304.080], ["M9", 224.080, 344.080], ["M9", 264.080, 4.080], ["M9", 264.080, 44.080], ["M9", 264.080, 84.080], ["M9", 264.080, 124.080], ["M9", 264.080, 164.080], ["M9", 264.080, 204.080], ["M9", 264.080, 244.080], ["M9", 264.080, 284.080], ["M9", 264.080, 324.080], ["M9", 264.080, 364.080], ["M9", 304.080, 24.080], ["M9", 304.080, 64.080], ["M9", 304.080, 104.080], ["M9", 304.080, 144.080], ["M9", 304.080, 184.080], ["M9", 304.080, 224.080], ["M9", 304.080, 264.080], ["M9", 304.080, 304.080], ["M9", 304.080, 344.080], ["M9", 344.080, 4.080], ["M9", 344.080, 44.080], ["M9", 344.080, 84.080], ["M9", 344.080, 124.080], ["M9", 344.080, 164.080], ["M9", 344.080, 204.080], ["M9", 344.080, 244.080], ["M9", 344.080, 284.080], ["M9", 344.080, 324.080], ["M9", 344.080, 364.080], ["M9", 384.080, 24.080], ["M9", 384.080, 64.080], ["M9", 384.080, 104.080], ["M9", 384.080, 144.080], ["M9", 384.080, 184.080], ["M9", 384.080, 224.080], ["M9", 384.080, 264.080], ["M9", 384.080, 304.080], ["M9", 384.080, 344.080], ["M9", 424.080, 4.080], ["M9", 424.080, 44.080], ["M9", 424.080, 84.080], ["M9", 424.080, 124.080], ["M9", 424.080, 164.080], ["M9", 424.080, 204.080], ["M9", 424.080, 244.080], ["M9", 424.080, 284.080], ["M9", 424.080, 324.080], ["M9", 424.080, 364.080]]
