# Antenna partition of the one-lane derivative: one receive chain at one lane, placed four times in its top level.
kind = "block"
kit = "asap7"

# The first one-lane synthesis counts 20,568 cells; synthesis settings alone move the count by half.
cells = 42000

[limits]
# Static drop budget of 3% per rail is shared: 0.5% inside the partition, 2.5% in the top level.
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# Each 256x128 SRAM is taken at full access for the power map.
macro_mw.fakeram_256x128 = 4.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
