# Carbon-LRC flow partition, 950 MHz grade: the specification's limits
kind = "block"
kit = "asap7"

# Planned 25,000 cells; synthesis settings alone move the count by half
cells = 50000

[[timing.clock]]
name = ["clk"]
modes = ["func", "func_off"]
period_ns = 1.052
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# 3% at 1.25 times the peak workload's power is 2.4% at the workload's own power.
# The partition grid takes 0.6% of it and the top 1.8%.
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Static SRAM power at one access per cycle: 2.4 and 1.5 mW at 850 MHz, scaled to 950 MHz
[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 1.68, fakeram_256x128 = 2.69 }

# Outline of the 850 MHz grade, kept so that either grade fits the same slot
[[goal]]
figure = "die_area_um2"
max = 20500
