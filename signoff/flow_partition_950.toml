include = "signoff/flow_partition_950.limits.toml"
name = "flow_partition_950"
design = "designs/flow_partition_950.json"

# Release 2.0, the 950 MHz grade: the partition built again from its own
# synthesis at 1,052 ps, with the groups of spare cells of release 1.2 added
# to the routed database by the same stage.
[files]
synth = "build/flow_partition_950/synth/synth.v"
def = "build/flow_partition_950_spares/1_spares.def"
gds = "build/flow_partition_950_spares/flow_partition.gds"

# FROZEN
# Everything of the grade's routed partition stays where it is. The fillers under
# the spare groups are taken out and put back around them, which the
# placement check does not count. The spares and their ties join no clock,
# chain or existing net.
[frozen]
start = "build/flow_partition_950/12_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the logic and clock-tree checks count each spare flop as an added register and clock sink, though its clock is tied low; no other spare is counted"

# The kit's SRAM views are typical only. Sign-off reads copies without their
# power groups (make macro-views), so that the drop analysis counts each SRAM
# at the specified power alone; their timing is the kit's.
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/macro_views/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "build/macro_views/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.sv"]

# The top's event buffer, which the bench needs around the partition
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# The partition's activity comes from the top's workload run, in the first
# copy (the bench's instance in the design description).
[power]
mode = "func"
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/grade_950/flow_partition_func.sdc"]

[[mode]]
name = "func_off"
sdc = ["constraints/grade_950/flow_partition_func_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flow_partition_shift.sdc"]

# The spine's registers drive the partition's inputs and its outputs go to the
# spine's registers and clamps. The outside shares are those of the 850 MHz
# grade, since the spine's wires and cells take the same time at either clock.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func", "func_off"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan is stitched in layout and held off in the functional modes.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in layout, after synthesis"

# GOALS OF THE SPARE ECO
# From the specification (Spare cells, Speed grades): 18 groups of 12 spares, each spare
# with a tie cell of its own, so 432 cells and 216 tie nets are added. No
# start cell is removed or moved, and no start net is routed again.
[[goal]]
figure = "cells_added"
min = 432
max = 432

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 216
max = 216
