# Carbon-LRC top level, 950 MHz grade: the specification's limits
kind = "block"
kit = "asap7"

# Planned 12,000 cells at the top; synthesis settings alone move the count by half
cells = 24000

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

[[timing.clock]]
name = ["pclk"]
modes = ["func", "func_off", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Neighbouring blocks on the same die drive and load every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["desc_*"]
modes = ["func", "func_off"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["evt_*"]
modes = ["func", "func_off"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "func_off", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan shift at 100 MHz: 40% of the period outside the block, each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# 3% at 1.25 times the peak workload's power is 2.4% at the workload's own power.
# The top takes 1.8% of it and each partition grid 0.6%.
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static SRAM power at one access per cycle: 1.5 mW at 850 MHz, scaled to 950 MHz
[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 1.68, fakeregfile_64x64 = 1.68 }

# Sustained throughput, flows spread evenly, from the workload run
[[goal]]
figure = "bench_descriptors_per_cycle"
min = 1.0

# Descriptor accepted to event out, without contention
[[goal]]
figure = "bench_max_uncontended_latency_cycles"
max = 20

[[goal]]
figure = "all_levels_cells"

# Outline of the 850 MHz grade, kept so that either grade fits the same slot:
# the smallest square that holds the four partitions
# at 52% utilization, the spine and the channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 110700
