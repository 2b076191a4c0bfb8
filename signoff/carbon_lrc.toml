include = "signoff/carbon_lrc.limits.toml"
design = "designs/carbon_lrc.json"

[files]
synth = "build/carbon_lrc/synth/synth.v"
def = "build/carbon_lrc/7_detail_place.def"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/carbon_lrc_func.sdc"]

[[mode]]
name = "func_off"
sdc = ["constraints/carbon_lrc_func_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carbon_lrc_shift.sdc"]

# MACROS
[[macro]]
name = "flow_partition"
lef = "build/carbon_lrc/abstract/flow_partition.lef"
lib = { slow = "build/carbon_lrc/abstract/flow_partition_SS.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in layout, after synthesis"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asserted asynchronously, released through reset_sync in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_good"]
reason = "regulator output, asynchronous to both clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q", "u_apb.ack_q"]
reason = "four-phase request and acknowledge between pclk and clk"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_apb.u_core_reset_sync.*"]
reason = "the pclk side watches the clk domain's reset to answer with an error"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_addr", "u_apb.held_write", "u_apb.held_cmd", "u_apb.response_q"]
reason = "held while the request or acknowledge is high, read after it is synchronized"
