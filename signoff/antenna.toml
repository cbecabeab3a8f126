include = "signoff/antenna.limits.toml"
design = "designs/antenna.json"

[files]
synth = "build/antenna/synth.v"
def = "build/antenna/final.def"
gds = "build/antenna/final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/antenna.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/antenna.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"
