# Demapper top level of the one-lane derivative: four one-lane antenna partitions, chain combiner, slicer, LLR path and register file.
kind = "block"
kit = "asap7"

# The first one-lane synthesis counts 44,624 cells in the top level's own logic; synthesis settings alone move the count by half.
cells = 90000

[limits]
# Static drop budget of 3% per rail is shared: 2.5% in the top level, 0.5% inside each partition.
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Each 256x128 SRAM is taken at full access for the power map.
macro_mw.fakeram_256x128 = 4.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "llr_ready"
modes = ["func"]
input_ns = [0.0, 0.475]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "llr_*"
modes = ["func"]
output_ns = [0.0, 0.475]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# One resource element per cycle (1.05 G RE/s, two carriers) with the framer always ready.
[[goal]]
figure = "bench_res_per_cycle"
min = 1.0

# Sample in to LLR out, without back-pressure.
[[goal]]
figure = "bench_latency_cycles"
max = 40

# From a lane's prediction to the next prediction of the same segment.
[[goal]]
figure = "bench_loop_cycles"
max = 32

# Outline about 1.2:1 with the long side south: partitions with their seven SRAMs in one row, about 151 x 123 um
# at 62% utilization, around a column of about 70 um for the top's logic and its four SRAMs, with 10.8 um channels,
# come to about 115,000 um2; the bound adds 4% for the arrangement.
[[goal]]
figure = "die_area_um2"
max = 120000
