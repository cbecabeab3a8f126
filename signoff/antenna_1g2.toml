include = "signoff/antenna_1g2.limits.toml"
design = "designs/antenna_1g2.json"

# The 1.2 GHz grade's build folder, which a trial run can point elsewhere with -D build=FOLDER
[vars]
build = "build/grade1g2"

[files]
synth = "$build/antenna/synth.v"
def = "$build/antenna/final.def"
gds = "$build/antenna/final.gds"

[[macro]]
name = "fakeram_256x128"

# The grade's power goal at the TT workload, from release 1.5's breakdown scaled by the clock, the
# SRAM figure and the cell growth (physical design guide, section 1.2 GHz grade)
[[goal]]
figure = "power_mw"
max = 100

[[mode]]
name = "func"
sdc = ["constraints/antenna_1g2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/antenna_1g2.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# Partition port budgets of the grade, derived in the physical design guide
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.540]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ctl*"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg*"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dec*"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mf*"
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "loop_cycles*"
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
