# Antenna partition of the 1.2 GHz grade: one receive chain at two lanes, placed four times in its top level.
kind = "block"
kit = "asap7"

# The 1.05 GHz partition synthesizes to 31,044 cells, and this grade's extra stages and faster cells to about 35,000; synthesis settings alone move the count by half.
cells = 70000

[limits]
# Static drop budget of 3% per rail is shared: 0.5% inside the partition, 2.5% in the top level.
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# Each 256x128 SRAM is taken at full access for the power map: 4 mW at 1.05 GHz, scaled to 1.2 GHz.
macro_mw.fakeram_256x128 = 4.6

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
