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

# The hardened partition, by its placed views until the routed partition replaces them
[[macro]]
name = "antenna"
lef = "build/antenna/abstract/antenna.lef"
lib = { slow = "build/antenna/abstract/antenna_ss.lib", typical = "build/antenna/abstract/antenna_tt.lib", fast = "build/antenna/abstract/antenna_ff.lib" }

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
