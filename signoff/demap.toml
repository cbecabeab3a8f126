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

# Supply bumps on the M9 straps, as the grid stage writes them
[power]
sources.VDD = [["M9", 31.080, 20.000], ["M9", 31.080, 60.000], ["M9", 31.080, 100.000], ["M9", 31.080, 140.000], ["M9", 31.080, 180.000], ["M9", 31.080, 220.000], ["M9", 31.080, 260.000], ["M9", 31.080, 300.000], ["M9", 31.080, 340.000], ["M9", 71.080, 20.000], ["M9", 71.080, 60.000], ["M9", 71.080, 100.000], ["M9", 71.080, 140.000], ["M9", 71.080, 180.000], ["M9", 71.080, 220.000], ["M9", 71.080, 260.000], ["M9", 71.080, 300.000], ["M9", 71.080, 340.000], ["M9", 111.080, 20.000], ["M9", 111.080, 60.000], ["M9", 111.080, 100.000], ["M9", 111.080, 140.000], ["M9", 111.080, 180.000], ["M9", 111.080, 220.000], ["M9", 111.080, 260.000], ["M9", 111.080, 300.000], ["M9", 111.080, 340.000], ["M9", 151.080, 20.000], ["M9", 151.080, 60.000], ["M9", 151.080, 100.000], ["M9", 151.080, 140.000], ["M9", 151.080, 180.000], ["M9", 151.080, 220.000], ["M9", 151.080, 260.000], ["M9", 151.080, 300.000], ["M9", 151.080, 340.000], ["M9", 191.080, 20.000], ["M9", 191.080, 60.000], ["M9", 191.080, 100.000], ["M9", 191.080, 140.000], ["M9", 191.080, 180.000], ["M9", 191.080, 220.000], ["M9", 191.080, 260.000], ["M9", 191.080, 300.000], ["M9", 191.080, 340.000], ["M9", 231.080, 20.000], ["M9", 231.080, 60.000], ["M9", 231.080, 100.000], ["M9", 231.080, 140.000], ["M9", 231.080, 180.000], ["M9", 231.080, 220.000], ["M9", 231.080, 260.000], ["M9", 231.080, 300.000], ["M9", 231.080, 340.000], ["M9", 271.080, 20.000], ["M9", 271.080, 60.000], ["M9", 271.080, 100.000], ["M9", 271.080, 140.000], ["M9", 271.080, 180.000], ["M9", 271.080, 220.000], ["M9", 271.080, 260.000], ["M9", 271.080, 300.000], ["M9", 271.080, 340.000], ["M9", 311.080, 20.000], ["M9", 311.080, 60.000], ["M9", 311.080, 100.000], ["M9", 311.080, 140.000], ["M9", 311.080, 180.000], ["M9", 311.080, 220.000], ["M9", 311.080, 260.000], ["M9", 311.080, 300.000], ["M9", 311.080, 340.000], ["M9", 351.080, 20.000], ["M9", 351.080, 60.000], ["M9", 351.080, 100.000], ["M9", 351.080, 140.000], ["M9", 351.080, 180.000], ["M9", 351.080, 220.000], ["M9", 351.080, 260.000], ["M9", 351.080, 300.000], ["M9", 351.080, 340.000], ["M9", 391.080, 20.000], ["M9", 391.080, 60.000], ["M9", 391.080, 100.000], ["M9", 391.080, 140.000], ["M9", 391.080, 180.000], ["M9", 391.080, 220.000], ["M9", 391.080, 260.000], ["M9", 391.080, 300.000], ["M9", 391.080, 340.000], ["M9", 431.080, 20.000], ["M9", 431.080, 60.000], ["M9", 431.080, 100.000], ["M9", 431.080, 140.000], ["M9", 431.080, 180.000], ["M9", 431.080, 220.000], ["M9", 431.080, 260.000], ["M9", 431.080, 300.000], ["M9", 431.080, 340.000]]
sources.VSS = [["M9", 11.080, 40.000], ["M9", 11.080, 80.000], ["M9", 11.080, 120.000], ["M9", 11.080, 160.000], ["M9", 11.080, 200.000], ["M9", 11.080, 240.000], ["M9", 11.080, 280.000], ["M9", 11.080, 320.000], ["M9", 11.080, 360.000], ["M9", 51.080, 40.000], ["M9", 51.080, 80.000], ["M9", 51.080, 120.000], ["M9", 51.080, 160.000], ["M9", 51.080, 200.000], ["M9", 51.080, 240.000], ["M9", 51.080, 280.000], ["M9", 51.080, 320.000], ["M9", 51.080, 360.000], ["M9", 91.080, 40.000], ["M9", 91.080, 80.000], ["M9", 91.080, 120.000], ["M9", 91.080, 160.000], ["M9", 91.080, 200.000], ["M9", 91.080, 240.000], ["M9", 91.080, 280.000], ["M9", 91.080, 320.000], ["M9", 91.080, 360.000], ["M9", 131.080, 40.000], ["M9", 131.080, 80.000], ["M9", 131.080, 120.000], ["M9", 131.080, 160.000], ["M9", 131.080, 200.000], ["M9", 131.080, 240.000], ["M9", 131.080, 280.000], ["M9", 131.080, 320.000], ["M9", 131.080, 360.000], ["M9", 171.080, 40.000], ["M9", 171.080, 80.000], ["M9", 171.080, 120.000], ["M9", 171.080, 160.000], ["M9", 171.080, 200.000], ["M9", 171.080, 240.000], ["M9", 171.080, 280.000], ["M9", 171.080, 320.000], ["M9", 171.080, 360.000], ["M9", 211.080, 40.000], ["M9", 211.080, 80.000], ["M9", 211.080, 120.000], ["M9", 211.080, 160.000], ["M9", 211.080, 200.000], ["M9", 211.080, 240.000], ["M9", 211.080, 280.000], ["M9", 211.080, 320.000], ["M9", 211.080, 360.000], ["M9", 251.080, 40.000], ["M9", 251.080, 80.000], ["M9", 251.080, 120.000], ["M9", 251.080, 160.000], ["M9", 251.080, 200.000], ["M9", 251.080, 240.000], ["M9", 251.080, 280.000], ["M9", 251.080, 320.000], ["M9", 251.080, 360.000], ["M9", 291.080, 40.000], ["M9", 291.080, 80.000], ["M9", 291.080, 120.000], ["M9", 291.080, 160.000], ["M9", 291.080, 200.000], ["M9", 291.080, 240.000], ["M9", 291.080, 280.000], ["M9", 291.080, 320.000], ["M9", 291.080, 360.000], ["M9", 331.080, 40.000], ["M9", 331.080, 80.000], ["M9", 331.080, 120.000], ["M9", 331.080, 160.000], ["M9", 331.080, 200.000], ["M9", 331.080, 240.000], ["M9", 331.080, 280.000], ["M9", 331.080, 320.000], ["M9", 331.080, 360.000], ["M9", 371.080, 40.000], ["M9", 371.080, 80.000], ["M9", 371.080, 120.000], ["M9", 371.080, 160.000], ["M9", 371.080, 200.000], ["M9", 371.080, 240.000], ["M9", 371.080, 280.000], ["M9", 371.080, 320.000], ["M9", 371.080, 360.000], ["M9", 411.080, 40.000], ["M9", 411.080, 80.000], ["M9", 411.080, 120.000], ["M9", 411.080, 160.000], ["M9", 411.080, 200.000], ["M9", 411.080, 240.000], ["M9", 411.080, 280.000], ["M9", 411.080, 320.000], ["M9", 411.080, 360.000], ["M9", 451.080, 40.000], ["M9", 451.080, 80.000], ["M9", 451.080, 120.000], ["M9", 451.080, 160.000], ["M9", 451.080, 200.000], ["M9", 451.080, 240.000], ["M9", 451.080, 280.000], ["M9", 451.080, 320.000], ["M9", 451.080, 360.000]]
