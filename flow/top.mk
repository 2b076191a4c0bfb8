# TOP LEVEL
# The top is built with each partition as a hard macro, from the partition's
# abstract (LEF) and its slow-corner timing view. Either can be pointed
# elsewhere on the command line.
TOP := carbon_lrc
TOP_DIR := build/$(TOP)
TOP_SYNTH_DIR := $(TOP_DIR)/synth
TOP_FLOW_DIR := $(TOP_DIR)/flow
TOP_SETTINGS := flow/top/settings.tcl
TOP_PARTITION_LEF ?= build/flow_partition/flow_partition.lef
TOP_PARTITION_LIB ?= build/flow_partition/flow_partition_SS.lib

# PLATFORM
TOP_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
TOP_LIB_DIR := $(TOP_PLATFORM)/lib/NLDM
TOP_VT ?= RVT LVT
TOP_CELL_LIBS := $(foreach vt,$(TOP_VT),\
  $(wildcard $(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_*.lib.gz) \
  $(wildcard $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_*.lib.gz) \
  $(wildcard $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_*.lib.gz) \
  $(wildcard $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_*.lib.gz) \
  $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
TOP_MACRO_LIBS ?= $(TOP_LIB_DIR)/fakeram_256x64.lib $(TOP_LIB_DIR)/fakeregfile_64x64.lib
TOP_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(patsubst %VT,%,$(TOP_VT)),$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_PLATFORM)/lef/fakeram_256x64.lef $(TOP_PLATFORM)/lef/fakeregfile_64x64.lef

# SOURCES
# Everything of the design but the partition, which is read as its timing view
TOP_RTL := rtl/carbon_lrc_pkg.sv rtl/sram_256x64.sv rtl/regfile_64x64.sv \
  rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clamp_and.sv rtl/clamp_or.sv \
  rtl/desc_ingress.sv rtl/power_ctrl.sv rtl/partition_clamp.sv rtl/event_merge.sv \
  rtl/service_counters.sv rtl/event_fifo.sv rtl/apb_regs.sv rtl/carbon_lrc.sv
TOP_SDC := constraints/carbon_lrc_func.sdc constraints/carbon_lrc_func_off.sdc \
  constraints/carbon_lrc_shift.sdc constraints/carbon_lrc_common.sdc

# STAGE ENVIRONMENT
TOP_ENV = FLOW_SETTINGS=$(TOP_SETTINGS) FLOW_DIR=$(TOP_FLOW_DIR) FLOW_PLATFORM=$(TOP_PLATFORM) \
  FLOW_THREADS=$(THREADS) FLOW_NETLIST=$(TOP_SYNTH_DIR)/synth.v \
  FLOW_LIBERTY="$(strip $(TOP_CELL_LIBS) $(TOP_MACRO_LIBS) $(TOP_PARTITION_LIB))" \
  FLOW_LEF="$(strip $(TOP_LEFS))" TOP_PARTITION_LEF=$(TOP_PARTITION_LEF)

TOP_STAGE_INPUTS := $(TOP_SETTINGS) flow/common/checkpoint.tcl flow/common/checks.tcl $(TOP_SDC)

# SYNTHESIS
$(TOP_SYNTH_DIR)/synth.v: $(TOP_RTL) $(TOP_SDC) $(TOP_PARTITION_LIB) tools/synth.tcl
	mkdir -p $(TOP_SYNTH_DIR)
	SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(TOP_RTL)" SYNTH_INCLUDES=rtl \
	SYNTH_LIBS="$(strip $(TOP_CELL_LIBS))" \
	SYNTH_MACRO_LIBS="$(strip $(TOP_MACRO_LIBS) $(TOP_PARTITION_LIB))" \
	SYNTH_SDC=constraints/carbon_lrc_func.sdc SYNTH_SDC_DIRS="/opt/signoff constraints" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(THREADS) SYNTH_OUT=$(TOP_SYNTH_DIR) \
	$(SYNTH_RUN) > $(TOP_SYNTH_DIR)/synth.log 2>&1

# LAYOUT STAGES
$(TOP_FLOW_DIR)/2_floorplan.odb: flow/top/floorplan.tcl $(TOP_SYNTH_DIR)/synth.v $(TOP_PARTITION_LEF) $(TOP_STAGE_INPUTS)
	mkdir -p $(TOP_FLOW_DIR)
	$(TOP_ENV) $(LAYOUT_RUN) $< > $(TOP_FLOW_DIR)/2_floorplan.log 2>&1

$(TOP_FLOW_DIR)/3_power_grid.odb: flow/top/power_grid.tcl $(TOP_FLOW_DIR)/2_floorplan.odb
	$(TOP_ENV) $(LAYOUT_RUN) $< > $(TOP_FLOW_DIR)/3_power_grid.log 2>&1

$(TOP_FLOW_DIR)/4_scan_swap.odb: flow/common/scan_swap.tcl $(TOP_FLOW_DIR)/3_power_grid.odb
	$(TOP_ENV) $(LAYOUT_RUN) $< > $(TOP_FLOW_DIR)/4_scan_swap.log 2>&1

$(TOP_FLOW_DIR)/5_global_place.odb: flow/common/global_place.tcl $(TOP_FLOW_DIR)/4_scan_swap.odb
	$(TOP_ENV) $(LAYOUT_RUN) $< > $(TOP_FLOW_DIR)/5_global_place.log 2>&1

$(TOP_FLOW_DIR)/6_scan_stitch.odb: flow/common/scan_stitch.tcl $(TOP_FLOW_DIR)/5_global_place.odb
	$(TOP_ENV) $(LAYOUT_RUN) $< > $(TOP_FLOW_DIR)/6_scan_stitch.log 2>&1

$(TOP_FLOW_DIR)/7_detail_place.odb: flow/common/detail_place.tcl $(TOP_FLOW_DIR)/6_scan_stitch.odb
	$(TOP_ENV) $(LAYOUT_RUN) $< > $(TOP_FLOW_DIR)/7_detail_place.log 2>&1

# TARGETS
.PHONY: synth-top floorplan-top power-grid-top global-place-top place-top clean-top
synth-top: $(TOP_SYNTH_DIR)/synth.v
floorplan-top: $(TOP_FLOW_DIR)/2_floorplan.odb
power-grid-top: $(TOP_FLOW_DIR)/3_power_grid.odb
global-place-top: $(TOP_FLOW_DIR)/5_global_place.odb
place-top: $(TOP_FLOW_DIR)/7_detail_place.odb
clean-top:
	rm -rf $(TOP_DIR)
