include = "signoff/flow_partition.limits.toml"
design = "designs/flow_partition.json"

[files]
synth = "build/flow_partition/synth/synth.v"
def = "build/flow_partition/7_detail_place.def"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/flow_partition_func.sdc"]

[[mode]]
name = "func_off"
sdc = ["constraints/flow_partition_func_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flow_partition_shift.sdc"]

# The spine's registers drive the partition's inputs and its outputs go to the
# spine's registers and clamps; the budgets are derived in the floorplan notes.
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
