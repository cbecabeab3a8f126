include = "signoff/antenna.limits.toml"
design = "designs/antenna.json"

# Build folder, which a trial run can point elsewhere with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/antenna/synth.v"
def = "$build/antenna/final.def"
gds = "$build/antenna/final.gds"

[[macro]]
name = "fakeram_256x128"

# Release 1.2's power at the TT workload: the partition's share of the block's 420 mW, with the
# top's own 65.5 mW of release 1.1 (run signoff-04) beside four partitions
[[goal]]
figure = "power_mw"
max = 88.6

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

# Partition port budgets, derived in the physical design guide
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.570]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ctl*"
modes = ["func"]
input_ns = [0.0, 0.570]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg*"
modes = ["func"]
input_ns = [0.0, 0.570]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dec*"
modes = ["func"]
input_ns = [0.0, 0.570]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mf*"
modes = ["func"]
output_ns = [0.0, 0.570]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "loop_cycles*"
modes = ["func"]
output_ns = [0.0, 0.570]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
