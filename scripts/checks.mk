include tools/sim.mk

# INPUTS
# Each check reads both levels through the variables below, and any of them
# can be set on make's command line. CHECK_DATA chooses the layouts:
# - final: the sign-off command's views of the routed layouts (netlist, DEF
#   and the SPEF of every corner);
# - routed: the flow's last stage, extracted here with the kit's rules;
# - placed: the detailed placement, with the placement estimate of each net
#   and ideal clocks, until the routed databases exist.
CHECK_DATA ?= placed
CHECKS_DIR := build/checks/$(CHECK_DATA)
CHECK_TOP := carbon_lrc
CHECK_TOP_DIR := build/$(CHECK_TOP)
CHECK_COPIES := 4
CHECK_MODES := func func_off shift

# The design description, the constraints of each mode and the check benches
# of the release under check
CHECK_DESIGN ?= $(CHECK_TOP)
CHECK_SDC_DIR ?= constraints
CHECK_TESTS ?= tests

ifeq ($(CHECK_DATA),final)
CHECK_PARTITION_VIEWS ?= build/signoff/$(PARTITION)
CHECK_TOP_VIEWS ?= build/signoff/$(CHECK_TOP)
CHECK_PARTITION_NETLIST ?= $(CHECK_PARTITION_VIEWS)/layout/final.v
CHECK_PARTITION_DEF ?= $(CHECK_PARTITION_VIEWS)/layout/final.def
CHECK_TOP_NETLIST ?= $(CHECK_TOP_VIEWS)/layout/final.v
CHECK_TOP_DEF ?= $(CHECK_TOP_VIEWS)/layout/final.def
check_partition_spef = $(CHECK_PARTITION_VIEWS)/parasitics/$(1).spef
check_top_spef = $(CHECK_TOP_VIEWS)/parasitics/$(1).spef
CHECK_CLOCKS ?= propagated
else
ifeq ($(CHECK_DATA),routed)
CHECK_STAGE ?= 12_eco
CHECK_PARASITICS := extract
CHECK_CLOCKS ?= propagated
else
CHECK_STAGE ?= 7_detail_place
CHECK_PARASITICS := estimate
CHECK_CLOCKS ?= ideal
endif
CHECK_PARTITION_DEF ?= $(PARTITION_DIR)/$(CHECK_STAGE).def
CHECK_TOP_DEF ?= $(CHECK_TOP_DIR)/$(CHECK_STAGE).def
CHECK_PARTITION_NETLIST ?= $(CHECKS_DIR)/views/$(PARTITION).v
CHECK_TOP_NETLIST ?= $(CHECKS_DIR)/views/$(CHECK_TOP).v
check_partition_spef = $(CHECKS_DIR)/views/$(PARTITION).spef
check_top_spef = $(CHECKS_DIR)/views/$(CHECK_TOP).spef
endif
CHECK_PARTITION_CHAINS ?= $(PARTITION_DIR)/scan_chains.txt
CHECK_TOP_CHAINS ?= $(CHECK_TOP_DIR)/scan_chains.txt
CHECK_PARTITION_LEF ?= $(PARTITION_DIR)/views/$(PARTITION).lef
CHECK_PARTITION_LIB ?= $(PARTITION_DIR)/views/$(PARTITION)_SS.lib

# KIT VIEWS
CHECK_MACRO_LIBS := $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_64x64,$(LIB_DIR)/$(macro).lib)
check_liberty = $(subst _SS_,_$(1)_,$(SLOW_CELL_LIBS)) $(CHECK_MACRO_LIBS)
CHECK_PARTITION_LEFS := $(CELL_LEFS) $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram_256x128.lef
CHECK_TOP_LEFS := $(CELL_LEFS) $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeregfile_64x64.lef $(CHECK_PARTITION_LEF)
CHECK_MACRO_MODELS := models/fakeram_256x64.sv models/fakeram_256x128.sv models/fakeregfile_64x64.sv
CHECK_CELLS := build/checks/cells/cells.v
CHECK_NETLISTS := $(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST)
CHECK_GATES := $(CHECK_NETLISTS) $(CHECK_CELLS) $(CHECK_MACRO_MODELS)
CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(CHECK_DESIGN).json"))["files"]))')
CHECK_PACKAGE := $(filter %/carbon_lrc_pkg.sv,$(CHECK_RTL))
CHECK_RTL_DIR := $(patsubst %/,%,$(dir $(CHECK_PACKAGE)))
CHECK_BENCH := $(CHECK_PACKAGE) \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(CHECK_DESIGN).json"))["bench"]["files"]))')

# A check's run keeps its log, whatever its exit status, and its verdict is
# read from the log afterwards, so that one failed check stops no other.
define checked_run
@mkdir -p $(dir $(2))
@echo "$(notdir $(basename $(2)))"
@status=0; $(1) > $(2).new 2>&1 || status=$$?; echo "exit status $$status" >> $(2).new; mv $(2).new $(2)
endef

# verdicts NAME,PATTERN,LOGS: passes when every log has NAME PASSED and exit
# status 0, and prints the lines that match PATTERN.
define verdicts
@failed=0; for log in $(3); do \
  grep -h -E '$(2)' $$log | sed 's/^/  /'; \
  if grep -q '$(1) PASSED' $$log && grep -qx 'exit status 0' $$log; then \
    echo "$(1) passed: $$log"; \
  else \
    grep -v 'names an instance and a net\|more like' $$log | grep -i -m 30 'fail\|error' | sed 's/^/  /'; \
    echo "$(1) FAILED: $$log"; failed=1; \
  fi; done; exit $$failed
endef

# LAYOUT VIEWS
# A netlist and SPEF of each level, written from the same database
CHECK_VIEWS_ENV = CHECK_PARASITICS=$(CHECK_PARASITICS) CHECK_CORNER_NAME=SS CHECK_PLATFORM=$(PLATFORM)
$(CHECKS_DIR)/views/$(PARTITION).v $(CHECKS_DIR)/views/$(PARTITION).spef &: $(CHECK_PARTITION_DEF) scripts/layout_views.tcl
	$(call logged,$(CHECK_VIEWS_ENV) CHECK_LEF="$(CHECK_PARTITION_LEFS)" CHECK_LIBERTY="$(call check_liberty,SS)" CHECK_DEF=$< \
	  CHECK_OUT=$(CHECKS_DIR)/views/$(PARTITION) $(CHECK_RUN) scripts/layout_views.tcl,$(CHECKS_DIR)/logs/views_$(PARTITION).log)

$(CHECKS_DIR)/views/$(CHECK_TOP).v $(CHECKS_DIR)/views/$(CHECK_TOP).spef &: $(CHECK_TOP_DEF) $(CHECK_PARTITION_LEF) scripts/layout_views.tcl
	$(call logged,$(CHECK_VIEWS_ENV) CHECK_LEF="$(CHECK_TOP_LEFS)" CHECK_LIBERTY="$(call check_liberty,SS) $(CHECK_PARTITION_LIB)" \
	  CHECK_DEF=$< CHECK_OUT=$(CHECKS_DIR)/views/$(CHECK_TOP) $(CHECK_RUN) scripts/layout_views.tcl,$(CHECKS_DIR)/logs/views_$(CHECK_TOP).log)

# SIMULATION VIEWS
$(CHECK_CELLS): scripts/cell_models.tcl
	@mkdir -p $(@D)
	tclsh scripts/cell_models.tcl $(SIM_CELL_MODELS) $@

CHECK_CLAMP_CELLS := u_clamp*u_and.u_cell
$(CHECKS_DIR)/probes/netlist_probes.svh: $(CHECK_NETLISTS) scripts/netlist_probes.tcl
	@mkdir -p $(@D)
	tclsh scripts/netlist_probes.tcl $@ $(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST) $(PARTITION) '$(CHECK_CLAMP_CELLS)'

# SCAN SHIFT
# Every chain of both levels is flushed at the shift period, and the top
# also captures once with scan_mode held.
SCAN_BENCH := $(CHECK_TESTS)/scan/scan_stream.sv
$(CHECKS_DIR)/scan/partition.args: $(CHECK_PARTITION_CHAINS) scripts/scan_chains.tcl
	@mkdir -p $(@D)
	tclsh scripts/scan_chains.tcl $@ 2 $(CHECK_PARTITION_CHAINS) > $@.log

$(CHECKS_DIR)/scan/top.args: $(CHECK_PARTITION_CHAINS) $(CHECK_TOP_CHAINS) scripts/scan_chains.tcl
	@mkdir -p $(@D)
	tclsh scripts/scan_chains.tcl $@ 12 $(CHECK_PARTITION_CHAINS) $(CHECK_TOP_CHAINS) $(CHECK_COPIES) > $@.log

$(CHECKS_DIR)/scan/partition.log: $(CHECKS_DIR)/scan/partition.args $(SCAN_BENCH) $(CHECK_TESTS)/scan/partition_scan_tb.sv \
    $(CHECK_PARTITION_NETLIST) $(CHECK_CELLS)
	$(call checked_run,$(call sim_run,partition_scan_tb,$(SCAN_BENCH) $(CHECK_TESTS)/scan/partition_scan_tb.sv \
	  $(CHECK_PARTITION_NETLIST) $(CHECK_CELLS) $(CHECK_MACRO_MODELS),,$<),$@)

$(CHECKS_DIR)/scan/top.log: $(CHECKS_DIR)/scan/top.args $(CHECKS_DIR)/probes/netlist_probes.svh $(SCAN_BENCH) \
    $(CHECK_TESTS)/scan/top_scan_tb.sv $(CHECK_GATES)
	$(call checked_run,$(call sim_run,top_scan_tb,$(CHECK_PACKAGE) $(SCAN_BENCH) $(CHECK_TESTS)/scan/top_scan_tb.sv \
	  $(CHECK_GATES),$(CHECKS_DIR)/probes,$<),$@)

.PHONY: own-scan-shift
own-scan-shift: $(CHECKS_DIR)/scan/partition.log $(CHECKS_DIR)/scan/top.log
	$(call verdicts,SCAN SHIFT,^scan chain|^capture,$^)

# OFF-ON CYCLE
POWER_BENCH := $(CHECK_TESTS)/power/unknown_record.sv
$(CHECKS_DIR)/off_on/off_on.log: $(CHECKS_DIR)/probes/netlist_probes.svh $(POWER_BENCH) $(CHECK_TESTS)/power/off_on_tb.sv $(CHECK_GATES)
	$(call checked_run,$(call sim_run,off_on_tb,$(CHECK_PACKAGE) $(POWER_BENCH) $(CHECK_TESTS)/power/off_on_tb.sv \
	  $(CHECK_GATES),$(CHECKS_DIR)/probes),$@)

.PHONY: own-off-on
own-off-on: $(CHECKS_DIR)/off_on/off_on.log
	$(call verdicts,OFF-ON,^[0-9.]+ ns:|^off-on:,$^)

# UNKNOWNS AFTER RESET
$(CHECKS_DIR)/reset_x/rtl.log: $(CHECK_RTL) $(POWER_BENCH) $(CHECK_TESTS)/power/reset_x_tb.sv $(CHECK_CELLS)
	$(call checked_run,$(call sim_run,reset_x_tb,$(CHECK_RTL) $(CHECK_MACRO_MODELS) $(CHECK_CELLS) \
	  $(POWER_BENCH) $(CHECK_TESTS)/power/reset_x_tb.sv,$(CHECK_RTL_DIR)),$@)

$(CHECKS_DIR)/reset_x/netlist.log: $(POWER_BENCH) $(CHECK_TESTS)/power/reset_x_tb.sv $(CHECK_GATES)
	$(call checked_run,$(call sim_run,reset_x_tb,$(CHECK_PACKAGE) $(CHECK_GATES) \
	  $(POWER_BENCH) $(CHECK_TESTS)/power/reset_x_tb.sv),$@)

.PHONY: own-reset-x
own-reset-x: $(CHECKS_DIR)/reset_x/rtl.log $(CHECKS_DIR)/reset_x/netlist.log
	$(call verdicts,RESET-X,^reset-x:,$^)

# IDLE POWER
# The testbench's idle and workload runs on the final netlist. A first run
# of each gives the bench's verdict and its measurement window, and a second
# dumps the nets of both levels over that window. Power is at the slow
# corner, the limits' power corner, with each level's parasitics.
CHECK_IDLE_LIMIT_PCT := 15
CHECK_POWER_RUNS := idle workload
CHECK_BENCH_PLUSARGS ?=                 # such as another grade's clk period
CHECK_POWER_ENV = CHECK_CLOCKS=$(CHECK_CLOCKS) CHECK_LIBERTY="$(call check_liberty,SS)" CHECK_NETLISTS="$(CHECK_NETLISTS)" \
  CHECK_TOP=$(CHECK_TOP) CHECK_PARTITION=$(PARTITION) CHECK_TOP_SPEF=$(call check_top_spef,SS) \
  CHECK_PARTITION_SPEF=$(call check_partition_spef,SS) CHECK_SDC=$(CHECK_SDC_DIR)/$(CHECK_TOP)_func.sdc \
  CHECK_VCD_OPTIONS="$(CHECK_VCD_OPTIONS)" CHECK_VCD_SCOPE=bench_activity/bench/dut CHECK_CLOCK_PORT=clk

$(foreach run,$(CHECK_POWER_RUNS),$(CHECKS_DIR)/power/$(run).bench.log): $(CHECKS_DIR)/power/%.bench.log: \
    $(CHECK_BENCH) $(CHECK_GATES)
	$(call logged,$(call sim_run,carbon_lrc_tb,$(CHECK_BENCH) $(CHECK_GATES),,,+test=$* $(CHECK_BENCH_PLUSARGS)),$@)
	@grep -q '^BENCH PASS' $@ || { echo "the $* run did not pass on the netlist: see $@"; exit 1; }

$(foreach run,$(CHECK_POWER_RUNS),$(CHECKS_DIR)/power/$(run).vcd): %.vcd: %.bench.log $(CHECK_TESTS)/power/bench_activity.sv
	@start=$$(sed -n 's/^FIGURE window_start_ns //p' $<); end=$$(sed -n 's/^FIGURE window_end_ns //p' $<); \
	if [ -z "$$start" ] || [ -z "$$end" ]; then echo "no measurement window in $<"; exit 1; fi; \
	echo "$(notdir $@): $$start to $$end ns"; \
	$(call sim_run,bench_activity,$(CHECK_BENCH) $(CHECK_TESTS)/power/bench_activity.sv $(CHECK_GATES),,, \
	  +test=$(notdir $*) $(CHECK_BENCH_PLUSARGS) +activity_file=$@ +activity_start_ns=$$start +activity_end_ns=$$end) > $*.dump.log 2>&1 || \
	  { tail -20 $*.dump.log; echo "failed: see $*.dump.log"; exit 1; }

$(foreach run,$(CHECK_POWER_RUNS),$(CHECKS_DIR)/power/$(run).tsv): %.tsv: %.vcd scripts/power_profile.tcl $(CHECK_NETLISTS) \
    $(call check_top_spef,SS) $(call check_partition_spef,SS)
	$(call logged,$(CHECK_POWER_ENV) CHECK_VCD=$< CHECK_OUT=$* $(CHECK_RUN) scripts/power_profile.tcl,$*.power.log)

$(CHECKS_DIR)/power/idle_power.log: $(CHECKS_DIR)/power/idle.tsv $(CHECKS_DIR)/power/workload.tsv scripts/idle_power.tcl
	$(call checked_run,tclsh scripts/idle_power.tcl $(CHECK_IDLE_LIMIT_PCT) $(filter %.tsv,$^),$@)

.PHONY: own-idle-power
own-idle-power: $(CHECKS_DIR)/power/idle_power.log
	@grep -h '^activity:' $(CHECKS_DIR)/power/*.power.log | sed 's/^/  /'
	$(call verdicts,IDLE POWER,^(idle|workload) run|^  [a-z]|^idle standard,$^)

# SLVT SHARE
CHECK_SLVT_LIMIT_PCT := 35
$(CHECKS_DIR)/slvt/slvt_share.log: $(CHECK_NETLISTS) scripts/slvt_share.tcl
	$(call checked_run,tclsh scripts/slvt_share.tcl $(CHECK_SLVT_LIMIT_PCT) $(PARTITION) $(CHECK_PARTITION_NETLIST) \
	  $(CHECK_COPIES) $(CHECK_TOP) $(CHECK_TOP_NETLIST) 1,$@)

.PHONY: own-slvt-share
own-slvt-share: $(CHECKS_DIR)/slvt/slvt_share.log
	$(call verdicts,SLVT SHARE,cells:,$^)

# TOP FLOORPLAN
# The partition's utilization and layers from its own layout, and the rest
# from the top's.
CHECK_UTILIZATION_PCT := 52
CHECK_UTILIZATION_TOLERANCE := 2
CHECK_CHANNEL_UM := 12
CHECK_PIN_SIDES := desc_* west evt_* east apb_* south pwr_* south scan_* south clk south pclk south rst_n south presetn south
$(CHECKS_DIR)/floorplan/partition.log: $(CHECK_PARTITION_DEF) scripts/top_floorplan.tcl
	$(call checked_run,CHECK_LEVEL=partition CHECK_LEF="$(CHECK_PARTITION_LEFS)" CHECK_DEF=$< \
	  CHECK_UTILIZATION=$(CHECK_UTILIZATION_PCT) CHECK_UTILIZATION_TOLERANCE=$(CHECK_UTILIZATION_TOLERANCE) \
	  CHECK_SIGNAL_TOP=M6 CHECK_SUPPLY_TOP=M6 $(CHECK_RUN) scripts/top_floorplan.tcl,$@)

$(CHECKS_DIR)/floorplan/top.log: $(CHECK_TOP_DEF) $(CHECK_PARTITION_LEF) scripts/top_floorplan.tcl
	$(call checked_run,CHECK_LEVEL=top CHECK_LEF="$(CHECK_TOP_LEFS)" CHECK_DEF=$< CHECK_PARTITION=$(PARTITION) \
	  CHECK_CHANNEL=$(CHECK_CHANNEL_UM) CHECK_PIN_SIDES="$(CHECK_PIN_SIDES)" \
	  CHECK_SIGNAL_TOP=M7 CHECK_SUPPLY_TOP=M9 $(CHECK_RUN) scripts/top_floorplan.tcl,$@)

.PHONY: own-floorplan
own-floorplan: $(CHECKS_DIR)/floorplan/partition.log $(CHECKS_DIR)/floorplan/top.log
	$(call verdicts,FLOORPLAN TARGETS,^(partition|die|pins|layers),$^)

# FLAT TIMING
# Both levels linked, in every mode, at the slow and the fast corner, each
# partition copy with its own reading of the partition's parasitics.
check_flat_env = CHECK_CLOCKS=$(CHECK_CLOCKS) CHECK_LIBERTY="$(call check_liberty,$(2))" CHECK_NETLISTS="$(CHECK_NETLISTS)" \
  CHECK_TOP=$(CHECK_TOP) CHECK_PARTITION=$(PARTITION) CHECK_TOP_SPEF=$(call check_top_spef,$(2)) \
  CHECK_PARTITION_SPEF=$(call check_partition_spef,$(2)) CHECK_PARTITION_SRAMS="*/fakeram_256x128" \
  CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(3)
flat_mode = $(firstword $(subst -, ,$(1)))
flat_corner = $(lastword $(subst -, ,$(1)))

CHECK_FLAT_LOGS := $(foreach mode,$(CHECK_MODES),$(foreach corner,SS FF,$(CHECKS_DIR)/flat_timing/$(mode)-$(corner).log))
$(CHECK_FLAT_LOGS): $(CHECKS_DIR)/flat_timing/%.log: scripts/flat_timing.tcl scripts/flat_design.tcl $(CHECK_NETLISTS) \
    $(foreach corner,SS FF,$(call check_top_spef,$(corner)) $(call check_partition_spef,$(corner))) constraints/$(CHECK_TOP)_common.sdc \
    $(CHECK_SDC_DIR)/$(CHECK_TOP)_func.sdc $(CHECK_SDC_DIR)/$(CHECK_TOP)_func_off.sdc $(CHECK_SDC_DIR)/$(CHECK_TOP)_shift.sdc
	$(call checked_run,$(call check_flat_env,$(call flat_mode,$*),$(call flat_corner,$*),$(CHECK_SDC_DIR)/$(CHECK_TOP)_$(call flat_mode,$*).sdc) \
	  CHECK_REPORT=$(@:.log=.rpt) $(CHECK_RUN) scripts/flat_timing.tcl,$@)

.PHONY: own-flat-timing
own-flat-timing: $(CHECK_FLAT_LOGS)
	$(call verdicts,FLAT TIMING,^flat timing,$^)

# RESET TO READY
# From each reset pin through the synchronizer's clear arc to the port that
# must fall in the cycle the reset is asserted, at the slow corner in func,
# against the port clock's period less the port's budget outside the block
CHECK_READY_PATHS := desc_ready rst_n clk 470 evt_valid rst_n clk 590 apb_pready presetn pclk 4000
check_ready_run = $(call check_flat_env,func,SS,$(CHECK_SDC_DIR)/$(CHECK_TOP)_func.sdc) CHECK_READY_PATHS="$(1)" \
  CHECK_REPORT=$(2:.log=.rpt) $(CHECK_RUN) scripts/reset_ready.tcl

$(CHECKS_DIR)/reset_ready/func-SS.log: scripts/reset_ready.tcl scripts/flat_design.tcl $(CHECK_NETLISTS) \
    $(call check_top_spef,SS) $(call check_partition_spef,SS) $(CHECK_SDC_DIR)/$(CHECK_TOP)_func.sdc
	$(call checked_run,$(call check_ready_run,$(CHECK_READY_PATHS),$@),$@)

.PHONY: own-reset-ready
own-reset-ready: $(CHECKS_DIR)/reset_ready/func-SS.log
	$(call verdicts,RESET TO READY,^reset to ready,$^)

# CLOCK SLEW
# Every clock-tree pin against the constraints' clock-path limit, in each mode
# at each corner. A mode whose constraints set no such limit fails.
CHECK_SLEW_LOGS := $(foreach mode,$(CHECK_MODES),$(foreach corner,SS TT FF,$(CHECKS_DIR)/clock_slew/$(mode)-$(corner).log))
$(CHECK_SLEW_LOGS): $(CHECKS_DIR)/clock_slew/%.log: scripts/clock_slew.tcl scripts/flat_design.tcl $(CHECK_NETLISTS) \
    $(foreach corner,SS TT FF,$(call check_top_spef,$(corner)) $(call check_partition_spef,$(corner))) constraints/$(CHECK_TOP)_common.sdc \
    $(CHECK_SDC_DIR)/$(CHECK_TOP)_func.sdc $(CHECK_SDC_DIR)/$(CHECK_TOP)_func_off.sdc $(CHECK_SDC_DIR)/$(CHECK_TOP)_shift.sdc
	$(call checked_run,$(call check_flat_env,$(call flat_mode,$*),$(call flat_corner,$*),$(CHECK_SDC_DIR)/$(CHECK_TOP)_$(call flat_mode,$*).sdc) \
	  CHECK_REPORT=$(@:.log=.rpt) $(CHECK_RUN) scripts/clock_slew.tcl,$@)

.PHONY: own-clock-slew
own-clock-slew: $(CHECK_SLEW_LOGS)
	$(call verdicts,CLOCK SLEW,^clock slew,$^)

# ALL CHECKS
OWN_CHECKS := own-scan-shift own-off-on own-reset-x own-idle-power own-slvt-share own-floorplan own-flat-timing own-clock-slew
.PHONY: own-checks
own-checks:
	@$(MAKE) --no-print-directory -k $(OWN_CHECKS)

# BAD INPUTS
# Each check is fed one faulty input and must fail on it with its own message.
BAD_DIR := $(CHECKS_DIR)/bad

# expect_failure LOG,MESSAGE
define expect_failure
@if grep -qx 'exit status 0' $(1); then echo "$(notdir $(1)): the check passed a bad input"; exit 1; fi
@grep -q -F -- '$(2)' $(1) || { tail -20 $(1); echo "$(notdir $(1)): failed without '$(2)'"; exit 1; }
@echo "$(1) failed as expected: $$(grep -m1 -F -- '$(2)' $(1) | sed 's/^ *//' | cut -c1-160)"
endef

# A partition chain one flop longer than the report says
$(BAD_DIR)/scan_length/partition.args: $(CHECK_PARTITION_CHAINS) scripts/bad_input.tcl scripts/scan_chains.tcl
	tclsh scripts/bad_input.tcl chain_length $(CHECK_PARTITION_CHAINS) $(@D)/scan_chains.txt 0 1
	tclsh scripts/scan_chains.tcl $@ 2 $(@D)/scan_chains.txt > $@.log

$(BAD_DIR)/scan_length/partition.log: $(BAD_DIR)/scan_length/partition.args $(SCAN_BENCH) $(CHECK_TESTS)/scan/partition_scan_tb.sv \
    $(CHECK_PARTITION_NETLIST) $(CHECK_CELLS)
	$(call checked_run,$(call sim_run,partition_scan_tb,$(SCAN_BENCH) $(CHECK_TESTS)/scan/partition_scan_tb.sv \
	  $(CHECK_PARTITION_NETLIST) $(CHECK_CELLS) $(CHECK_MACRO_MODELS),,$<),$@)

# The test input of the kept OR on the rail request tied low
$(BAD_DIR)/scan_request/$(CHECK_TOP).v: $(CHECK_TOP_NETLIST) scripts/bad_input.tcl
	tclsh scripts/bad_input.tcl tie_pin $< $@ u_power.u_req_or.u_cell B "1'b0"

$(BAD_DIR)/%/netlist_probes.svh: $(BAD_DIR)/%/$(CHECK_TOP).v $(CHECK_PARTITION_NETLIST) scripts/netlist_probes.tcl
	tclsh scripts/netlist_probes.tcl $@ $< $(CHECK_PARTITION_NETLIST) $(PARTITION) '$(CHECK_CLAMP_CELLS)'

$(BAD_DIR)/scan_request/top.log: $(BAD_DIR)/scan_request/$(CHECK_TOP).v $(BAD_DIR)/scan_request/netlist_probes.svh \
    $(CHECKS_DIR)/scan/top.args $(SCAN_BENCH) $(CHECK_TESTS)/scan/top_scan_tb.sv $(CHECK_PARTITION_NETLIST) $(CHECK_CELLS)
	$(call checked_run,$(call sim_run,top_scan_tb,$(CHECK_PACKAGE) $(SCAN_BENCH) $(CHECK_TESTS)/scan/top_scan_tb.sv $< \
	  $(CHECK_PARTITION_NETLIST) $(CHECK_CELLS) $(CHECK_MACRO_MODELS),$(@D),$(CHECKS_DIR)/scan/top.args),$@)

# The test input of the kept OR on the clamp enable tied low
$(BAD_DIR)/scan_clamp/$(CHECK_TOP).v: $(CHECK_TOP_NETLIST) scripts/bad_input.tcl
	tclsh scripts/bad_input.tcl tie_pin $< $@ u_power.u_open_or.u_cell B "1'b0"

$(BAD_DIR)/scan_clamp/top.log: $(BAD_DIR)/scan_clamp/$(CHECK_TOP).v $(BAD_DIR)/scan_clamp/netlist_probes.svh \
    $(CHECKS_DIR)/scan/top.args $(SCAN_BENCH) $(CHECK_TESTS)/scan/top_scan_tb.sv $(CHECK_PARTITION_NETLIST) $(CHECK_CELLS)
	$(call checked_run,$(call sim_run,top_scan_tb,$(CHECK_PACKAGE) $(SCAN_BENCH) $(CHECK_TESTS)/scan/top_scan_tb.sv $< \
	  $(CHECK_PARTITION_NETLIST) $(CHECK_CELLS) $(CHECK_MACRO_MODELS),$(@D),$(CHECKS_DIR)/scan/top.args),$@)

.PHONY: own-test-scan-shift
own-test-scan-shift: $(BAD_DIR)/scan_length/partition.log $(BAD_DIR)/scan_request/top.log $(BAD_DIR)/scan_clamp/top.log
	$(call expect_failure,$(BAD_DIR)/scan_length/partition.log,SCAN FAIL chain 0)
	$(call expect_failure,$(BAD_DIR)/scan_request/top.log,pwr_req is)
	$(call expect_failure,$(BAD_DIR)/scan_clamp/top.log,a clamp is shut)

# One clamp whose enable is tied open
BAD_CLAMP := u_clamp0.gen_bit[1].u_and.u_cell
$(BAD_DIR)/clamp_open/$(CHECK_TOP).v: $(CHECK_TOP_NETLIST) scripts/bad_input.tcl
	tclsh scripts/bad_input.tcl tie_pin $< $@ '$(BAD_CLAMP)' B "1'b1"

$(BAD_DIR)/clamp_open/off_on.log: $(BAD_DIR)/clamp_open/$(CHECK_TOP).v $(BAD_DIR)/clamp_open/netlist_probes.svh \
    $(POWER_BENCH) $(CHECK_TESTS)/power/off_on_tb.sv $(CHECK_PARTITION_NETLIST) $(CHECK_CELLS)
	$(call checked_run,$(call sim_run,off_on_tb,$(CHECK_PACKAGE) $(POWER_BENCH) $(CHECK_TESTS)/power/off_on_tb.sv $< \
	  $(CHECK_PARTITION_NETLIST) $(CHECK_CELLS) $(CHECK_MACRO_MODELS),$(@D)),$@)

.PHONY: own-test-off-on
own-test-off-on: $(BAD_DIR)/clamp_open/off_on.log
	$(call expect_failure,$<,clamp $(BAD_CLAMP) unknown)

# The rail request register without its reset
CHECK_POWER_CTRL := $(filter %/power_ctrl.sv,$(CHECK_RTL))
$(BAD_DIR)/request_reset/power_ctrl.sv: $(CHECK_POWER_CTRL) scripts/bad_input.tcl
	tclsh scripts/bad_input.tcl drop_reset $< $@ pwr_req_q

$(BAD_DIR)/request_reset/rtl.log: $(BAD_DIR)/request_reset/power_ctrl.sv $(CHECK_RTL) $(POWER_BENCH) $(CHECK_TESTS)/power/reset_x_tb.sv \
    $(CHECK_CELLS)
	$(call checked_run,$(call sim_run,reset_x_tb,$(subst $(CHECK_POWER_CTRL),$<,$(CHECK_RTL)) $(CHECK_MACRO_MODELS) \
	  $(CHECK_CELLS) $(POWER_BENCH) $(CHECK_TESTS)/power/reset_x_tb.sv,$(CHECK_RTL_DIR)),$@)

.PHONY: own-test-reset-x
own-test-reset-x: $(BAD_DIR)/request_reset/rtl.log
	$(call expect_failure,$<,RESET-X FAIL: pwr_req unknown)

# The workload's power given as the idle run's
$(BAD_DIR)/idle_power.log: $(CHECKS_DIR)/power/workload.tsv scripts/idle_power.tcl
	$(call checked_run,tclsh scripts/idle_power.tcl $(CHECK_IDLE_LIMIT_PCT) $< $<,$@)

.PHONY: own-test-idle-power
own-test-idle-power: $(BAD_DIR)/idle_power.log
	$(call expect_failure,$<,IDLE POWER FAILED)

# Every RVT cell of the partition made SLVT
$(BAD_DIR)/slvt/$(PARTITION).v: $(CHECK_PARTITION_NETLIST) scripts/bad_input.tcl
	tclsh scripts/bad_input.tcl threshold $< $@ R SL

$(BAD_DIR)/slvt/slvt_share.log: $(BAD_DIR)/slvt/$(PARTITION).v $(CHECK_TOP_NETLIST) scripts/slvt_share.tcl
	$(call checked_run,tclsh scripts/slvt_share.tcl $(CHECK_SLVT_LIMIT_PCT) $(PARTITION) $< \
	  $(CHECK_COPIES) $(CHECK_TOP) $(CHECK_TOP_NETLIST) 1,$@)

.PHONY: own-test-slvt-share
own-test-slvt-share: $(BAD_DIR)/slvt/slvt_share.log
	$(call expect_failure,$<,SLVT SHARE FAILED)

# A top die made 2 um wider than high
$(BAD_DIR)/floorplan/$(CHECK_TOP).def: $(CHECK_TOP_DEF) scripts/bad_input.tcl
	tclsh scripts/bad_input.tcl die_width $< $@ 2

$(BAD_DIR)/floorplan/top.log: $(BAD_DIR)/floorplan/$(CHECK_TOP).def $(CHECK_PARTITION_LEF) scripts/top_floorplan.tcl
	$(call checked_run,CHECK_LEVEL=top CHECK_LEF="$(CHECK_TOP_LEFS)" CHECK_DEF=$< CHECK_PARTITION=$(PARTITION) \
	  CHECK_CHANNEL=$(CHECK_CHANNEL_UM) CHECK_PIN_SIDES="$(CHECK_PIN_SIDES)" \
	  CHECK_SIGNAL_TOP=M7 CHECK_SUPPLY_TOP=M9 $(CHECK_RUN) scripts/top_floorplan.tcl,$@)

.PHONY: own-test-floorplan
own-test-floorplan: $(BAD_DIR)/floorplan/top.log
	$(call expect_failure,$<,not square)

# Shift constraints that no path meets, in the mode that meets its own, a
# clock slew limit that no pin meets, and clocks with no slew limit at all
$(BAD_DIR)/flat_timing.log: $(CHECK_TESTS)/cases/flat_timing_tight.sdc scripts/flat_timing.tcl scripts/flat_design.tcl $(CHECK_NETLISTS) \
    $(call check_top_spef,SS) $(call check_partition_spef,SS)
	$(call checked_run,$(call check_flat_env,shift,SS,$<) CHECK_REPORT=$(@:.log=.rpt) $(CHECK_RUN) scripts/flat_timing.tcl,$@)

$(BAD_DIR)/clock_slew.log: $(CHECK_TESTS)/cases/clock_slew_limit.sdc scripts/clock_slew.tcl scripts/flat_design.tcl $(CHECK_NETLISTS) \
    $(call check_top_spef,SS) $(call check_partition_spef,SS)
	$(call checked_run,$(call check_flat_env,func,SS,$<) CHECK_REPORT=$(@:.log=.rpt) $(CHECK_RUN) scripts/clock_slew.tcl,$@)

$(BAD_DIR)/clock_slew_unset.log: $(CHECK_TESTS)/cases/clock_slew_unset.sdc scripts/clock_slew.tcl scripts/flat_design.tcl \
    $(CHECK_NETLISTS) $(call check_top_spef,SS) $(call check_partition_spef,SS)
	$(call checked_run,$(call check_flat_env,func,SS,$<) CHECK_REPORT=$(@:.log=.rpt) $(CHECK_RUN) scripts/clock_slew.tcl,$@)

# A budget for desc_ready of the whole clk period leaves the reset no time
$(BAD_DIR)/reset_ready.log: scripts/reset_ready.tcl scripts/flat_design.tcl $(CHECK_NETLISTS) \
    $(call check_top_spef,SS) $(call check_partition_spef,SS) $(CHECK_SDC_DIR)/$(CHECK_TOP)_func.sdc
	$(call checked_run,$(call check_ready_run,desc_ready rst_n clk 1500,$@),$@)

.PHONY: own-test-reset-ready
own-test-reset-ready: $(BAD_DIR)/reset_ready.log
	$(call expect_failure,$<,RESET TO READY FAILED: func at SS)

.PHONY: own-test-flat-timing own-test-clock-slew
own-test-flat-timing: $(BAD_DIR)/flat_timing.log
	$(call expect_failure,$<,FLAT TIMING FAILED: shift at SS has negative setup)

own-test-clock-slew: $(BAD_DIR)/clock_slew.log $(BAD_DIR)/clock_slew_unset.log
	$(call expect_failure,$(BAD_DIR)/clock_slew.log,pins in func at SS)
	$(call expect_failure,$(BAD_DIR)/clock_slew_unset.log,sets no slew limit on clock paths in func)

OWN_CHECK_TESTS := $(subst own-,own-test-,$(OWN_CHECKS))
.PHONY: own-checks-test
own-checks-test:
	@$(MAKE) --no-print-directory -k $(OWN_CHECK_TESTS)
