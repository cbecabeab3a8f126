include = "signoff/antenna_1l.limits.toml"
design = "designs/antenna_1l.json"

# One-lane build folder, which a trial run can point elsewhere with -D build=FOLDER
[vars]
build = "build/lanes1"

[files]
synth = "$build/antenna/synth.v"
def = "$build/antenna/final.def"
gds = "$build/antenna/final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/antenna.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/antenna.sdc"]

# Input bits that the one-lane datapath does not take
[[allow]]
what = "unread_input"
names = ["smp_i[16]", "smp_i[17]", "smp_i[18]", "smp_i[19]", "smp_i[20]", "smp_i[21]", "smp_i[22]", "smp_i[23]", "smp_i[24]", "smp_i[25]", "smp_i[26]", "smp_i[27]", "smp_i[28]", "smp_i[29]", "smp_i[30]", "smp_i[31]", "smp_q[16]", "smp_q[17]", "smp_q[18]", "smp_q[19]", "smp_q[20]", "smp_q[21]", "smp_q[22]", "smp_q[23]", "smp_q[24]", "smp_q[25]", "smp_q[26]", "smp_q[27]", "smp_q[28]", "smp_q[29]", "smp_q[30]", "smp_q[31]"]
reason = "at one lane a transfer carries one RE in bits 15 to 0, and the port keeps the two-lane width so that the neighbours see one interface"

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
