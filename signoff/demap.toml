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
