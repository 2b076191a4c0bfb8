include = "signoff/carbon_lrc.limits.toml"
name = "carbon_lrc_1_4"
design = "designs/carbon_lrc_1_4.json"

# Release 1.4: the top built again from the synthesis of the 1.3 RTL with the
# skid mend, with the groups of spare cells of release 1.2 added to the routed
# database by the same stage, and the 1.2 partition.
[vars]
partition_lef = "build/flow_partition_spares/views/flow_partition.lef"
partition_slow = "build/flow_partition_spares/views/flow_partition_SS.lib"
partition_typical = "build/flow_partition_spares/views/flow_partition_TT.lib"
partition_fast = "build/flow_partition_spares/views/flow_partition_FF.lib"

# The release's synthesis is the reference for equivalence.
[files]
synth = "build/carbon_lrc_1_4/synth/synth.v"
def = "build/carbon_lrc_1_4_spares/1_spares.def"
gds = "build/carbon_lrc_1_4_spares/carbon_lrc.gds"

# FROZEN
# Everything of the release's routed top stays where it is. The fillers under the
# spare groups are taken out and put back around them, which the placement
# check does not count. The spares and their ties join no clock, chain or
# existing net.
[frozen]
start = "build/carbon_lrc_1_4/12_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the logic and clock-tree checks count each spare flop as an added register and clock sink, though its clock is tied low; no other spare is counted"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/release_1_4/carbon_lrc_func.sdc"]

[[mode]]
name = "func_off"
sdc = ["constraints/release_1_4/carbon_lrc_func_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/release_1_4/carbon_lrc_shift.sdc"]

# MACROS
# The 1.2 partition is hardened on its own; the top reads its routed
# abstract, its timing views of each corner, its GDS and its sign-off run.
[[macro]]
name = "flow_partition"
lef = "$partition_lef"
lib = { slow = "$partition_slow", typical = "$partition_typical", fast = "$partition_fast" }
gds = "build/flow_partition_spares/flow_partition.gds"
report = "build/signoff/flow_partition_spares/report.json"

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

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/macro_views/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

# POWER
# The workload run of the bench, in the functional mode with VDD_FT on. The
# feed points are three on each M9 strap under a bump, as written by
# flow/top/power_grid.tcl (build/carbon_lrc_1_4/ir_sources.toml, the same bumps as the 1.0 top).
[power]
mode = "func"
corner = "SS"
workload = "test=workload"
sources.VDD_AON = [["M9", 21.963, 160.320], ["M9", 21.963, 166.320], ["M9", 21.963, 172.320], ["M9", 14.820, 160.320], ["M9", 14.820, 166.320], ["M9", 14.820, 172.320], ["M9", 121.963, 160.320], ["M9", 121.963, 166.320], ["M9", 121.963, 172.320], ["M9", 114.820, 160.320], ["M9", 114.820, 166.320], ["M9", 114.820, 172.320], ["M9", 164.820, 10.320], ["M9", 164.820, 16.320], ["M9", 164.820, 22.320], ["M9", 164.820, 110.320], ["M9", 164.820, 116.320], ["M9", 164.820, 122.320], ["M9", 164.820, 210.320], ["M9", 164.820, 216.320], ["M9", 164.820, 222.320], ["M9", 164.820, 310.320], ["M9", 164.820, 316.320], ["M9", 164.820, 322.320], ["M9", 221.963, 160.320], ["M9", 221.963, 166.320], ["M9", 221.963, 172.320], ["M9", 214.820, 160.320], ["M9", 214.820, 166.320], ["M9", 214.820, 172.320], ["M9", 321.963, 160.320], ["M9", 321.963, 166.320], ["M9", 321.963, 172.320], ["M9", 314.820, 160.320], ["M9", 314.820, 166.320], ["M9", 314.820, 172.320]]
sources.VDD_FT = [["M9", 21.963, 60.320], ["M9", 21.963, 66.320], ["M9", 21.963, 72.320], ["M9", 14.820, 60.320], ["M9", 14.820, 66.320], ["M9", 14.820, 72.320], ["M9", 21.963, 260.320], ["M9", 21.963, 266.320], ["M9", 21.963, 272.320], ["M9", 14.820, 260.320], ["M9", 14.820, 266.320], ["M9", 14.820, 272.320], ["M9", 71.963, 10.320], ["M9", 71.963, 16.320], ["M9", 71.963, 22.320], ["M9", 64.820, 10.320], ["M9", 64.820, 16.320], ["M9", 64.820, 22.320], ["M9", 71.963, 110.320], ["M9", 71.963, 116.320], ["M9", 71.963, 122.320], ["M9", 64.820, 110.320], ["M9", 64.820, 116.320], ["M9", 64.820, 122.320], ["M9", 71.963, 210.320], ["M9", 71.963, 216.320], ["M9", 71.963, 222.320], ["M9", 64.820, 210.320], ["M9", 64.820, 216.320], ["M9", 64.820, 222.320], ["M9", 71.963, 310.320], ["M9", 71.963, 316.320], ["M9", 71.963, 322.320], ["M9", 64.820, 310.320], ["M9", 64.820, 316.320], ["M9", 64.820, 322.320], ["M9", 121.963, 60.320], ["M9", 121.963, 66.320], ["M9", 121.963, 72.320], ["M9", 114.820, 60.320], ["M9", 114.820, 66.320], ["M9", 114.820, 72.320], ["M9", 121.963, 260.320], ["M9", 121.963, 266.320], ["M9", 121.963, 272.320], ["M9", 114.820, 260.320], ["M9", 114.820, 266.320], ["M9", 114.820, 272.320], ["M9", 221.963, 60.320], ["M9", 221.963, 66.320], ["M9", 221.963, 72.320], ["M9", 214.820, 60.320], ["M9", 214.820, 66.320], ["M9", 214.820, 72.320], ["M9", 221.963, 260.320], ["M9", 221.963, 266.320], ["M9", 221.963, 272.320], ["M9", 214.820, 260.320], ["M9", 214.820, 266.320], ["M9", 214.820, 272.320], ["M9", 271.963, 10.320], ["M9", 271.963, 16.320], ["M9", 271.963, 22.320], ["M9", 264.820, 10.320], ["M9", 264.820, 16.320], ["M9", 264.820, 22.320], ["M9", 271.963, 110.320], ["M9", 271.963, 116.320], ["M9", 271.963, 122.320], ["M9", 264.820, 110.320], ["M9", 264.820, 116.320], ["M9", 264.820, 122.320], ["M9", 271.963, 210.320], ["M9", 271.963, 216.320], ["M9", 271.963, 222.320], ["M9", 264.820, 210.320], ["M9", 264.820, 216.320], ["M9", 264.820, 222.320], ["M9", 271.963, 310.320], ["M9", 271.963, 316.320], ["M9", 271.963, 322.320], ["M9", 264.820, 310.320], ["M9", 264.820, 316.320], ["M9", 264.820, 322.320], ["M9", 314.820, 60.320], ["M9", 314.820, 66.320], ["M9", 314.820, 72.320], ["M9", 314.820, 260.320], ["M9", 314.820, 266.320], ["M9", 314.820, 272.320]]
sources.VSS = [["M9", 10.678, 10.320], ["M9", 10.678, 16.320], ["M9", 10.678, 22.320], ["M9", 17.820, 10.320], ["M9", 17.820, 16.320], ["M9", 17.820, 22.320], ["M9", 10.678, 110.320], ["M9", 10.678, 116.320], ["M9", 10.678, 122.320], ["M9", 17.820, 110.320], ["M9", 17.820, 116.320], ["M9", 17.820, 122.320], ["M9", 10.678, 210.320], ["M9", 10.678, 216.320], ["M9", 10.678, 222.320], ["M9", 17.820, 210.320], ["M9", 17.820, 216.320], ["M9", 17.820, 222.320], ["M9", 10.678, 310.320], ["M9", 10.678, 316.320], ["M9", 10.678, 322.320], ["M9", 17.820, 310.320], ["M9", 17.820, 316.320], ["M9", 17.820, 322.320], ["M9", 60.678, 60.320], ["M9", 60.678, 66.320], ["M9", 60.678, 72.320], ["M9", 67.820, 60.320], ["M9", 67.820, 66.320], ["M9", 67.820, 72.320], ["M9", 60.678, 160.320], ["M9", 60.678, 166.320], ["M9", 60.678, 172.320], ["M9", 67.820, 160.320], ["M9", 67.820, 166.320], ["M9", 67.820, 172.320], ["M9", 60.678, 260.320], ["M9", 60.678, 266.320], ["M9", 60.678, 272.320], ["M9", 67.820, 260.320], ["M9", 67.820, 266.320], ["M9", 67.820, 272.320], ["M9", 110.678, 10.320], ["M9", 110.678, 16.320], ["M9", 110.678, 22.320], ["M9", 117.820, 10.320], ["M9", 117.820, 16.320], ["M9", 117.820, 22.320], ["M9", 110.678, 110.320], ["M9", 110.678, 116.320], ["M9", 110.678, 122.320], ["M9", 117.820, 110.320], ["M9", 117.820, 116.320], ["M9", 117.820, 122.320], ["M9", 110.678, 210.320], ["M9", 110.678, 216.320], ["M9", 110.678, 222.320], ["M9", 117.820, 210.320], ["M9", 117.820, 216.320], ["M9", 117.820, 222.320], ["M9", 110.678, 310.320], ["M9", 110.678, 316.320], ["M9", 110.678, 322.320], ["M9", 117.820, 310.320], ["M9", 117.820, 316.320], ["M9", 117.820, 322.320], ["M9", 167.820, 60.320], ["M9", 167.820, 66.320], ["M9", 167.820, 72.320], ["M9", 160.678, 160.320], ["M9", 160.678, 166.320], ["M9", 160.678, 172.320], ["M9", 167.820, 160.320], ["M9", 167.820, 166.320], ["M9", 167.820, 172.320], ["M9", 167.820, 260.320], ["M9", 167.820, 266.320], ["M9", 167.820, 272.320], ["M9", 210.678, 10.320], ["M9", 210.678, 16.320], ["M9", 210.678, 22.320], ["M9", 217.820, 10.320], ["M9", 217.820, 16.320], ["M9", 217.820, 22.320], ["M9", 210.678, 110.320], ["M9", 210.678, 116.320], ["M9", 210.678, 122.320], ["M9", 217.820, 110.320], ["M9", 217.820, 116.320], ["M9", 217.820, 122.320], ["M9", 210.678, 210.320], ["M9", 210.678, 216.320], ["M9", 210.678, 222.320], ["M9", 217.820, 210.320], ["M9", 217.820, 216.320], ["M9", 217.820, 222.320], ["M9", 210.678, 310.320], ["M9", 210.678, 316.320], ["M9", 210.678, 322.320], ["M9", 217.820, 310.320], ["M9", 217.820, 316.320], ["M9", 217.820, 322.320], ["M9", 260.678, 60.320], ["M9", 260.678, 66.320], ["M9", 260.678, 72.320], ["M9", 267.820, 60.320], ["M9", 267.820, 66.320], ["M9", 267.820, 72.320], ["M9", 260.678, 160.320], ["M9", 260.678, 166.320], ["M9", 260.678, 172.320], ["M9", 267.820, 160.320], ["M9", 267.820, 166.320], ["M9", 267.820, 172.320], ["M9", 260.678, 260.320], ["M9", 260.678, 266.320], ["M9", 260.678, 272.320], ["M9", 267.820, 260.320], ["M9", 267.820, 266.320], ["M9", 267.820, 272.320], ["M9", 310.678, 10.320], ["M9", 310.678, 16.320], ["M9", 310.678, 22.320], ["M9", 317.820, 10.320], ["M9", 317.820, 16.320], ["M9", 317.820, 22.320], ["M9", 310.678, 110.320], ["M9", 310.678, 116.320], ["M9", 310.678, 122.320], ["M9", 317.820, 110.320], ["M9", 317.820, 116.320], ["M9", 317.820, 122.320], ["M9", 310.678, 210.320], ["M9", 310.678, 216.320], ["M9", 310.678, 222.320], ["M9", 317.820, 210.320], ["M9", 317.820, 216.320], ["M9", 317.820, 222.320], ["M9", 310.678, 310.320], ["M9", 310.678, 316.320], ["M9", 310.678, 322.320], ["M9", 317.820, 310.320], ["M9", 317.820, 316.320], ["M9", 317.820, 322.320]]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in layout, after synthesis"

# Outside test mode the top's chain outputs keep 40% of the period outside
# (chain 11 on pclk has 4 ns), and the partitions' chain outputs are clamped
# to 0.
[[timing.port]]
name = ["scan_out*"]
modes = ["func", "func_off"]
output_ns = [0.0, 0.47]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["desc_data[361]", "desc_data[362]", "desc_data[363]", "desc_data[364]", "desc_data[365]",
  "desc_data[366]", "desc_data[367]", "desc_data[368]", "desc_data[369]", "desc_data[370]",
  "desc_data[371]", "desc_data[372]", "desc_data[373]", "desc_data[374]", "desc_data[375]",
  "desc_data[376]", "desc_data[377]", "desc_data[378]", "desc_data[379]", "desc_data[380]",
  "desc_data[381]", "desc_data[382]", "desc_data[383]"]
reason = "reserved descriptor bits, written as zero and never read"

[[allow]]
what = "unread_input"
names = ["desc_data[135]", "desc_data[136]", "desc_data[137]", "desc_data[138]", "desc_data[139]",
  "desc_data[140]", "desc_data[141]", "desc_data[142]", "desc_data[143]", "desc_data[144]"]
reason = "timestamp[31:22]: only the low 22 bits of the arrival time are used"

[[allow]]
what = "unread_input"
names = ["desc_data[148]", "desc_data[149]", "desc_data[150]", "desc_data[151]", "desc_data[152]",
  "desc_data[153]"]
reason = "flags[8:3]: only FIN, SYN and RST of the TCP flags are used"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]",
  "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]",
  "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
  "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
  "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
  "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "CMD is the only writable register and uses bits 1:0 of the write data"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asserted asynchronously, released through reset_sync in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_good"]
to = ["u_power.u_good_sync.*"]
reason = "regulator output, asynchronous to both clocks"

[[crossing]]
scheme = "reset"
from = ["pwr_good"]
to = ["u_power.u_rail_sync.*"]
reason = "the rail term of every clamp enable clears at once when pwr_good falls and sets through two clk edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q", "u_apb.ack_q"]
reason = "four-phase request and acknowledge between pclk and clk"

[[crossing]]
scheme = "reset"
from = ["u_clk_reset.reset_out_n"]
to = ["u_apb.u_core_reset_sync.*"]
reason = "the pclk side watches the clk domain's synchronized reset through a reset_sync of its own, to answer with an error"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_addr", "u_apb.held_write", "u_apb.held_cmd", "u_apb.response_q"]
reason = "held while the request or acknowledge is high, read after it is synchronized"

# GOALS OF THE SPARE ECO
# From the specification (Spare cells, Release 1.4): 9 groups of 12 spares, of which the
# two beside the power controller and the APB port also hold an asynchronous
# flop. Each spare has a tie low of its own and the asynchronous flops a tie
# high as well, so 110 spares and 112 ties, 222 cells, and 112 tie nets are
# added. No start cell is removed or moved, and no start net is routed again.
[[goal]]
figure = "cells_added"
min = 222
max = 222

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 112
max = 112
