# Demapper top level of the 1.2 GHz grade: four antenna partitions, chain combiner, slicer, LLR path and register file.
kind = "block"
kit = "asap7"

# The 1.05 GHz top level synthesizes to 62,535 cells of its own, and this grade with its sample stations and extra stages to about 70,000; synthesis settings alone move the count by half.
cells = 140000

[limits]
# Static drop budget of 3% per rail is shared: 2.5% in the top level, 0.5% inside each partition.
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Each 256x128 SRAM is taken at full access for the power map: 4 mW at 1.05 GHz, scaled to 1.2 GHz.
macro_mw.fakeram_256x128 = 4.6

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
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

# Port delays stay as specified in ns, since the neighbours' floorplans are frozen and their delays do not shrink with this clock.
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

# Two resource elements per cycle (2.4 G RE/s at 1.2 GHz) with the framer always ready.
[[goal]]
figure = "bench_res_per_cycle"
min = 2.0

# Sample in to LLR out, without back-pressure.
[[goal]]
figure = "bench_latency_cycles"
max = 40

# From a lane's prediction to the next prediction of the same segment.
[[goal]]
figure = "bench_loop_cycles"
max = 32

# The outline of the 1.05 GHz block, 452.3 um (south) by 376.9 um, so that this grade replaces it in place.
[[goal]]
figure = "die_area_um2"
max = 170500
