# TOP LEVEL
# The top is built with each partition as a hard macro. Until the partition
# flow writes its routed views, the top takes views of the placed partition.
TOP := carbon_lrc
TOP_DIR := build/$(TOP)
TOP_SETTINGS := flow/top/settings.tcl
TOP_PARTITION_RTL := rtl/flow_partition.sv rtl/part_ingress.sv rtl/flow_lookup.sv \
  rtl/sack_merge.sv rtl/retx_classify.sv rtl/part_egress.sv rtl/sram_256x128.sv
TOP_RTL := $(filter-out $(TOP_PARTITION_RTL),\
  $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(TOP).json"))["files"]))'))
TOP_SDC := $(addprefix constraints/$(TOP)_,func.sdc func_off.sdc shift.sdc common.sdc)
TOP_MACROS := fakeram_256x64 fakeregfile_64x64
TOP_MACRO_LIBS := $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib)

# PARTITION VIEWS
# The top is built against the routed partition's abstract and its slow and
# fast timing views. Views of an earlier partition checkpoint can stand in
# while the partition is not routed (TOP_PARTITION_VIEWS=abstract).
TOP_ABSTRACT_DIR := $(TOP_DIR)/abstract
TOP_PARTITION_VIEWS ?= routed
ifeq ($(TOP_PARTITION_VIEWS),routed)
TOP_PARTITION_LEF := $(PARTITION_DIR)/views/$(PARTITION).lef
TOP_PARTITION_LIB := $(PARTITION_DIR)/views/$(PARTITION)_SS.lib
TOP_PARTITION_LIB_TYPICAL := $(PARTITION_DIR)/views/$(PARTITION)_TT.lib
TOP_PARTITION_LIB_FAST := $(PARTITION_DIR)/views/$(PARTITION)_FF.lib
else
TOP_PARTITION_LEF := $(TOP_ABSTRACT_DIR)/$(PARTITION).lef
TOP_PARTITION_LIB := $(TOP_ABSTRACT_DIR)/$(PARTITION)_slow.lib
TOP_PARTITION_LIB_TYPICAL := $(TOP_ABSTRACT_DIR)/$(PARTITION)_typical.lib
TOP_PARTITION_LIB_FAST := $(TOP_ABSTRACT_DIR)/$(PARTITION)_fast.lib
endif

TOP_ABSTRACT_SOURCE ?= 7_detail_place
TOP_ABSTRACT_INPUTS := flow/top/partition_abstract.tcl flow/common/corners.tcl \
  $(PARTITION_DIR)/$(TOP_ABSTRACT_SOURCE).odb $(PARTITION_COMMON)

$(TOP_ABSTRACT_DIR)/views.stamp: FORCE $(TOP_ABSTRACT_INPUTS)
	$(call stamp,$(TOP_ABSTRACT_INPUTS),$(PARTITION_LIBERTY))

$(TOP_ABSTRACT_DIR)/$(PARTITION).lef: $(TOP_ABSTRACT_DIR)/views.stamp
	$(call logged,ABSTRACT_DIR=$(TOP_ABSTRACT_DIR) ABSTRACT_SOURCE=$(TOP_ABSTRACT_SOURCE) ABSTRACT_CORNER=slow $(PARTITION_ENV) \
	  $(LAYOUT_RUN) flow/top/partition_abstract.tcl,$(TOP_DIR)/logs/partition_abstract.log)

$(TOP_ABSTRACT_DIR)/$(PARTITION)_slow.lib: $(TOP_ABSTRACT_DIR)/$(PARTITION).lef ;

TOP_CORNER_fast := FF
TOP_CORNER_typical := TT
$(TOP_ABSTRACT_DIR)/$(PARTITION)_%.lib: $(TOP_ABSTRACT_DIR)/$(PARTITION).lef
	$(call logged,ABSTRACT_DIR=$(TOP_ABSTRACT_DIR) ABSTRACT_SOURCE=$(TOP_ABSTRACT_SOURCE) ABSTRACT_CORNER=$* $(PARTITION_ENV) \
	  FLOW_LIBERTY="$(strip $(subst _SS_,_$(TOP_CORNER_$*)_,$(SLOW_CELL_LIBS)) $(PARTITION_MACRO_LIBS))" \
	  $(LAYOUT_RUN) flow/top/partition_abstract.tcl,$(TOP_DIR)/logs/partition_abstract_$*.log)

# CORNERS
# Setup is timed at the slow corner and hold at the fast one. The SRAM views
# are typical only and serve both.
TOP_FAST_CELL_LIBS := $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))
TOP_LIBERTY := $(SLOW_CELL_LIBS) $(TOP_MACRO_LIBS) $(TOP_PARTITION_LIB)
TOP_FAST_LIBERTY := $(TOP_FAST_CELL_LIBS) $(TOP_MACRO_LIBS) $(TOP_PARTITION_LIB_FAST)
TOP_LEFS := $(CELL_LEFS) $(foreach macro,$(TOP_MACROS),$(LEF_DIR)/$(macro).lef) $(TOP_PARTITION_LEF)
TOP_NETLIST := $(TOP_DIR)/synth/synth.v
TOP_INCLUDES := rtl
TOP_SYNTH_SDC := constraints/$(TOP)_func.sdc
TOP_CONFIG := signoff/$(TOP).toml

TOP_ENV = FLOW_SETTINGS=$(TOP_SETTINGS) FLOW_DIR=$(TOP_DIR) \
  FLOW_PLATFORM=$(PLATFORM) FLOW_THREADS=$(THREADS) FLOW_NETLIST=$(TOP_NETLIST) \
  FLOW_LIBERTY="$(strip $(TOP_LIBERTY))" FLOW_FAST_LIBERTY="$(strip $(TOP_FAST_LIBERTY))" \
  FLOW_LEF="$(strip $(TOP_LEFS))"
# With TOP_FLAT_HOLDS=yes the ECO stage reads each input's hold flat, with
# the partition's netlist and parasitics beside its fast timing view.
TOP_FLAT_HOLDS ?= no
ifeq ($(TOP_FLAT_HOLDS),yes)
TOP_FLAT_PARTITION_NETLIST = $(patsubst %_FF.lib,%.v,$(TOP_PARTITION_LIB_FAST))
TOP_FLAT_PARTITION_SPEF = $(patsubst %.lib,%.spef,$(TOP_PARTITION_LIB_FAST))
TOP_FLAT_HOLD_INPUTS = flow/top/flat_holds.tcl scripts/flat_design.tcl $(TOP_FLAT_PARTITION_NETLIST) $(TOP_FLAT_PARTITION_SPEF)
TOP_ENV += FLOW_SESSION="$(LAYOUT_RUN)" FLOW_FLAT_PARTITION=$(PARTITION) \
  FLOW_FLAT_PARTITION_NETLIST=$(TOP_FLAT_PARTITION_NETLIST) FLOW_FLAT_PARTITION_SPEF=$(TOP_FLAT_PARTITION_SPEF) \
  FLOW_FLAT_LIBERTY="$(strip $(TOP_FAST_CELL_LIBS) $(sort $(TOP_MACRO_LIBS) $(PARTITION_MACRO_LIBS)))" \
  FLOW_FLAT_PARTITION_SRAMS="*/fakeram_256x128"
endif
TOP_COMMON := $(TOP_SETTINGS) flow/top/modes.tcl $(TOP_SDC) flow/common/checkpoint.tcl tools/tools.mk

# Synthesis at the slow corner, each partition read as its timing view
$(TOP_DIR)/1_synth.stamp: FORCE $(TOP_RTL) $(TOP_SDC) $(TOP_PARTITION_LIB) tools/synth.tcl tools/tools.mk
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(TOP_PARTITION_LIB) tools/synth.tcl tools/tools.mk,$(TOP_LIBERTY) $(SYNTH_DONT_USE) $(SYNTH_EFFORT))

$(TOP_NETLIST): $(TOP_DIR)/1_synth.stamp
	@rm -rf $(TOP_DIR)/synth
	$(call logged,SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(TOP_RTL)" SYNTH_INCLUDES=$(TOP_INCLUDES) \
	  SYNTH_LIBS="$(strip $(SLOW_CELL_LIBS))" SYNTH_MACRO_LIBS="$(strip $(TOP_MACRO_LIBS) $(TOP_PARTITION_LIB))" \
	  SYNTH_RESETS="rst_n presetn" SYNTH_SDC=$(TOP_SYNTH_SDC) SYNTH_SDC_DIRS="constraints /opt/signoff" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(THREADS) \
	  SYNTH_OUT=$(TOP_DIR)/synth $(SYNTH_RUN),$(TOP_DIR)/logs/1_synth.log)

# Layout stages: the script, the checkpoint before and the common settings
TOP_STAGES := 2_floorplan 3_power_grid 4_scan_swap 5_global_place 6_scan_stitch 7_detail_place \
  8_clock_tree 9_global_route 10_detail_route 11_finish 12_eco
top_stage_script = $(firstword $(wildcard flow/top/$(1).tcl flow/common/$(1).tcl))
top_2_floorplan_input := $(TOP_NETLIST) $(TOP_PARTITION_LEF)
top_3_power_grid_input := $(TOP_DIR)/2_floorplan.odb
top_4_scan_swap_input := $(TOP_DIR)/3_power_grid.odb
top_5_global_place_input := $(TOP_DIR)/4_scan_swap.odb flow/common/checks.tcl
top_6_scan_stitch_input := $(TOP_DIR)/5_global_place.odb flow/common/checks.tcl
top_7_detail_place_input := $(TOP_DIR)/6_scan_stitch.odb
top_8_clock_tree_input := $(TOP_DIR)/7_detail_place.odb flow/common/corners.tcl $(TOP_PARTITION_LIB_FAST)
top_9_global_route_input := $(TOP_DIR)/8_clock_tree.odb flow/common/corners.tcl
top_10_detail_route_input := $(TOP_DIR)/9_global_route.odb flow/common/corners.tcl
top_11_finish_input := $(TOP_DIR)/10_detail_route.odb flow/common/corners.tcl
top_12_eco_input := $(TOP_DIR)/11_finish.odb flow/common/corners.tcl $(TOP_FLAT_HOLD_INPUTS)

define top_stage
$(TOP_DIR)/$(1).stamp: FORCE $(call top_stage_script,$(call stage_name,$(1))) $(top_$(1)_input) $(TOP_COMMON)
	$$(call stamp,$(call top_stage_script,$(call stage_name,$(1))) $(top_$(1)_input) $(TOP_COMMON),$(TOP_LIBERTY) $(TOP_FAST_LIBERTY) $(TOP_LEFS))

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).stamp
	$$(call logged,$(TOP_ENV) $(LAYOUT_RUN) $(call top_stage_script,$(call stage_name,$(1))),$(TOP_DIR)/logs/$(1).log)

$(TOP_DIR)/$(1).def: $(TOP_DIR)/$(1).odb ;
endef
$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage,$(stage))))

$(TOP_DIR)/12_eco.v: $(TOP_DIR)/12_eco.odb ;

# GDS
# The routed DEF is streamed with the kit's cell layouts and the partition's
# own GDS. The SRAMs have no layout in the kit and stay empty cells.
# The reader finds relative LEF paths from the DEF's folder, so all are
# given in full.
TOP_GDS := $(TOP_DIR)/$(TOP).gds
TOP_PARTITION_GDS := $(TOP_DIR)/$(PARTITION)_cells.gds
$(TOP_PARTITION_GDS): $(PARTITION_GDS) flow/top/partition_gds.py
	$(call logged,$(PYTHON) flow/top/partition_gds.py --gds $< --cells $(PARTITION_CELL_GDS) --out $@,$(TOP_DIR)/logs/partition_gds.log)

$(TOP_GDS): $(TOP_DIR)/12_eco.def $(TOP_PARTITION_GDS) flow/common/gds_merge.py
	$(call logged,$(PYTHON) flow/common/gds_merge.py --def $< --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(abspath $(TOP_LEFS)) --gds $(PARTITION_CELL_GDS) $(TOP_PARTITION_GDS) --empty 'fake.*' \
	  --out $@,$(TOP_DIR)/logs/gds.log)

# Layout picture for the README
$(TOP_DIR)/$(TOP).png: $(TOP_DIR)/12_eco.def flow/common/layout_image.tcl
	$(call logged,FLOW_LEF="$(strip $(TOP_LEFS))" IMAGE_DEF=$< IMAGE_WIDTH=400 IMAGE_FILE=$@ \
	  $(PICTURE_RUN) flow/common/layout_image.tcl,$(TOP_DIR)/logs/picture.log)

# The grid stage writes the bump feed points for the drop analysis
$(TOP_DIR)/ir_sources.toml: $(TOP_DIR)/3_power_grid.odb ;

# VIEWS FOR INTEGRATION
# The abstract with the bump pins free on M9, a timing view of each corner,
# written in a session with that corner's cells and partition view alone, and
# the parasitics of each corner.
TOP_VIEWS := $(TOP_DIR)/views
TOP_VIEW_CORNERS := SS TT FF
$(TOP_VIEWS)/$(TOP).lef: $(TOP_DIR)/12_eco.odb flow/common/abstract.tcl flow/common/abstract_supply.py
	$(call logged,ABSTRACT_FILE=$(TOP_VIEWS)/$(TOP)_blocked.lef $(TOP_ENV) \
	  $(LAYOUT_RUN) flow/common/abstract.tcl,$(TOP_DIR)/logs/abstract.log)
	$(PYTHON) flow/common/abstract_supply.py $(TOP_VIEWS)/$(TOP)_blocked.lef M9 0.08 $@

$(TOP_VIEWS)/$(TOP)_%.lib: $(TOP_DIR)/12_eco.odb flow/top/timing_view.tcl $(TOP_SDC) $(PARTITION_VIEWS)/$(PARTITION)_%.lib
	$(call logged,$(TOP_ENV) FLOW_LIBERTY="$(strip $(subst _SS_,_$*_,$(SLOW_CELL_LIBS)) $(TOP_MACRO_LIBS) \
	  $(PARTITION_VIEWS)/$(PARTITION)_$*.lib)" VIEW_CORNER=$* VIEW_FILE=$@ \
	  $(LAYOUT_RUN) flow/top/timing_view.tcl,$(TOP_DIR)/logs/view_$*.log)

TOP_SPEF_FILES := $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/$(TOP)_$(corner).spef)
$(TOP_SPEF_FILES) &: $(TOP_DIR)/12_eco.odb flow/common/parasitics.tcl
	$(call logged,$(TOP_ENV) SPEF_DIR=$(TOP_VIEWS) SPEF_CORNERS="$(TOP_VIEW_CORNERS)" \
	  $(LAYOUT_RUN) flow/common/parasitics.tcl,$(TOP_DIR)/logs/parasitics.log)

TOP_VIEW_FILES := $(TOP_VIEWS)/$(TOP).lef $(TOP_SPEF_FILES) \
  $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/$(TOP)_$(corner).lib)

# Early sign-off of the constraints on the synthesized netlist, which needs no
# placement of the top
TOP_SIGNOFF := $(TOP_CONFIG) signoff/$(TOP).limits.toml designs/$(TOP).json
TOP_PARTITION_VIEW_FILES := $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB) $(TOP_PARTITION_LIB_TYPICAL) $(TOP_PARTITION_LIB_FAST)
$(TOP_DIR)/early.stamp: FORCE $(TOP_NETLIST) $(TOP_SDC) $(TOP_SIGNOFF) $(TOP_PARTITION_VIEW_FILES)
	$(call stamp,$(TOP_NETLIST) $(TOP_SDC) $(TOP_SIGNOFF) $(TOP_PARTITION_VIEW_FILES),)

$(TOP_DIR)/early.pass: $(TOP_DIR)/early.stamp
	$(call logged,signoff run $(TOP_CONFIG) --early $(TOP_NETLIST) -D partition_lef=$(TOP_PARTITION_LEF) \
	  -D partition_slow=$(TOP_PARTITION_LIB) -D partition_typical=$(TOP_PARTITION_LIB_TYPICAL) \
	  -D partition_fast=$(TOP_PARTITION_LIB_FAST),$(TOP_DIR)/logs/early.log)
	@tail -1 $(TOP_DIR)/logs/early.log
	@touch $@

.PHONY: partition-views synth-top floorplan-top power-grid-top global-place-top stitch-top place-top \
  clock-tree-top global-route-top route-top finish-top eco-top gds-top views-top early-top clean-top
partition-views: $(TOP_PARTITION_VIEW_FILES)
synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP_DIR)/2_floorplan.odb
power-grid-top: $(TOP_DIR)/3_power_grid.odb $(TOP_DIR)/ir_sources.toml
global-place-top: $(TOP_DIR)/5_global_place.odb
stitch-top: $(TOP_DIR)/6_scan_stitch.odb
place-top: $(TOP_DIR)/7_detail_place.odb
clock-tree-top: $(TOP_DIR)/8_clock_tree.odb
global-route-top: $(TOP_DIR)/9_global_route.odb
route-top: $(TOP_DIR)/10_detail_route.odb
finish-top: $(TOP_DIR)/11_finish.odb
eco-top: $(TOP_DIR)/12_eco.odb
gds-top: $(TOP_GDS) $(TOP_DIR)/$(TOP).png
views-top: $(TOP_VIEW_FILES)
early-top: $(TOP_DIR)/early.pass
clean-top:
	rm -rf $(TOP_DIR)
# CI checks the top's synthesized netlist against views of the placed
# partition, in a folder of its own, so that it needs no partition routing.
.PHONY: ci-top
ci-top:
	$(MAKE) early-top TOP_PARTITION_VIEWS=abstract TOP_DIR=$(TOP_DIR)/ci
CI_TARGETS += ci-top

# Worst setup slack of each path class on one stage, for the run records
.PHONY: class-slack-top
class-slack-top: $(TOP_DIR)/$(CLASS_STAGE).odb scripts/class_slack.tcl
	$(call logged,$(TOP_ENV) CLASS_STAGE=$(CLASS_STAGE) CLASS_LEVEL=top \
	  $(LAYOUT_RUN) scripts/class_slack.tcl,$(TOP_DIR)/reports/class_slack_$(CLASS_STAGE).log)
	@sed -n '/^class/,$$p' $(TOP_DIR)/reports/class_slack_$(CLASS_STAGE).log

# HOLD BUFFERS
# The top's hold buffers counted by the paths they sit on, with the clock
# arrivals behind each class, on the routed database or another stage's
HOLD_BUFFERS_STAGE ?= 12_eco
HOLD_BUFFERS_LOG ?= $(TOP_DIR)/reports/hold_buffers.log
.PHONY: hold-buffers-top
hold-buffers-top: $(TOP_DIR)/$(HOLD_BUFFERS_STAGE).odb scripts/hold_buffers.tcl
	$(call logged,$(TOP_ENV) HOLD_STAGE=$(HOLD_BUFFERS_STAGE) $(LAYOUT_RUN) scripts/hold_buffers.tcl,$(HOLD_BUFFERS_LOG))
	@sed -n '/^hold buffers in/,$$p' $(HOLD_BUFFERS_LOG)
