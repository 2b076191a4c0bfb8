# RELEASE 1.4: DESCRIPTORS IN THE SKID REGISTER ARE SERVED THROUGH DRAIN
# The top of the 850 MHz grade, built again from synthesis with the function
# of release 1.3 and the skid mend of eco/skid_drain/, in the 1.0 top's
# outline and pin places, on the 1.2 partition. The sources are a copy of
# release 1.3's with the mend's patches. Every stage runs the 1.0 top's
# scripts in a make of its own, with the release's sources, settings and
# build folders, and the spares are added by the 1.2 stage.
SKID_DRAIN_PATCHES := $(sort $(wildcard eco/skid_drain/*.patch))
RELEASE_1_4 := $(TOP)_1_4
RELEASE_1_4_DIR := build/release_1_4
RELEASE_1_4_SRC := $(RELEASE_1_4_DIR)/src

$(RELEASE_1_4_DIR)/sources.stamp: FORCE $(ECO_COPIED) $(ECO_PATCHES) $(SCAN_EXIT_PATCHES) $(SKID_DRAIN_PATCHES)
	$(call stamp,$(ECO_COPIED) $(ECO_PATCHES) $(SCAN_EXIT_PATCHES) $(SKID_DRAIN_PATCHES),)

$(RELEASE_1_4_SRC)/applied: $(RELEASE_1_4_DIR)/sources.stamp
	@rm -rf $(RELEASE_1_4_SRC)
	@mkdir -p $(RELEASE_1_4_SRC)
	cp -r rtl tb tests upf $(RELEASE_1_4_SRC)/
	@for patch in $(ECO_PATCHES) $(SCAN_EXIT_PATCHES) $(SKID_DRAIN_PATCHES); do \
	  echo "applying $$patch"; patch -p1 -s -d $(RELEASE_1_4_SRC) < $$patch || exit 1; done
	@touch $@

.PHONY: release-1-4-sources
release-1-4-sources: $(RELEASE_1_4_SRC)/applied

# THE RELEASE'S MAKE
RELEASE_1_4_TOP_DIR := build/$(RELEASE_1_4)
RELEASE_1_4_JSON = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'
RELEASE_1_4_TOP_RTL = $(filter-out $(addprefix $(RELEASE_1_4_SRC)/,$(TOP_PARTITION_RTL)),\
  $(shell $(RELEASE_1_4_JSON) designs/$(RELEASE_1_4).json))
RELEASE_1_4_TOP_SDC := $(addprefix constraints/release_1_4/$(TOP)_,func.sdc func_off.sdc shift.sdc reset_ready.sdc) \
  $(addprefix constraints/scan_exit/$(TOP)_,func.sdc func_off.sdc shift.sdc) \
  $(addprefix constraints/eco/$(TOP)_,func.sdc func_off.sdc shift.sdc) \
  $(addprefix constraints/$(TOP)_,func.sdc func_off.sdc shift.sdc common.sdc)
RELEASE_1_4_TOP_SETTINGS := flow/release_1_4/top.tcl flow/top/settings.tcl
RELEASE_1_4_PARTITION_VIEWS := $(SPARES_PARTITION_DIR)/views

# The partition is the 1.2 one, whose rules the release's make shares with
# this one. The top's folders are the release's own.
RELEASE_1_4_BASE_MAKE = $(MAKE) --no-print-directory \
  TOP_DIR=$(RELEASE_1_4_TOP_DIR) TOP_RTL="$(RELEASE_1_4_TOP_RTL)" TOP_INCLUDES=$(RELEASE_1_4_SRC)/rtl \
  TOP_SDC="$(RELEASE_1_4_TOP_SDC)" TOP_SYNTH_SDC=constraints/scan_exit/$(TOP)_func.sdc \
  TOP_SETTINGS=flow/release_1_4/top.tcl \
  TOP_COMMON="$(RELEASE_1_4_TOP_SETTINGS) flow/top/modes.tcl $(RELEASE_1_4_TOP_SDC) flow/common/checkpoint.tcl tools/tools.mk" \
  TOP_CONFIG=signoff/$(RELEASE_1_4).toml \
  TOP_SIGNOFF="signoff/$(RELEASE_1_4).toml signoff/$(TOP).limits.toml designs/$(RELEASE_1_4).json" \
  SPARES_TOP_DIR=$(RELEASE_1_4_TOP_DIR)_spares SPARES_TOP_START=$(RELEASE_1_4_TOP_DIR)/12_eco.odb \
  ECO_SDC="$(RELEASE_1_4_TOP_SDC)" ECO_DIR=$(RELEASE_1_4_DIR)/no_eco SCAN_EXIT_DIR=$(RELEASE_1_4_DIR)/no_scan_exit \
  HANDOFF_TOP_DIR=$(RELEASE_1_4_TOP_DIR) HANDOFF_ECO_DIR=$(RELEASE_1_4_DIR)/no_eco_views
RELEASE_1_4_MAKE = $(RELEASE_1_4_BASE_MAKE) \
  top_2_floorplan_input="$(RELEASE_1_4_TOP_DIR)/synth/synth.v $(RELEASE_1_4_PARTITION_VIEWS)/$(PARTITION).lef $(TOP_DIR)/2_floorplan.def" \
  TOP_PARTITION_LEF=$(RELEASE_1_4_PARTITION_VIEWS)/$(PARTITION).lef \
  TOP_PARTITION_LIB=$(RELEASE_1_4_PARTITION_VIEWS)/$(PARTITION)_SS.lib \
  TOP_PARTITION_LIB_TYPICAL=$(RELEASE_1_4_PARTITION_VIEWS)/$(PARTITION)_TT.lib \
  TOP_PARTITION_LIB_FAST=$(RELEASE_1_4_PARTITION_VIEWS)/$(PARTITION)_FF.lib TOP_FLAT_HOLDS=yes

# make release-1-4 GOAL=NAME runs one goal of the release's make, such as
# place-top or gds-spares-top.
.PHONY: release-1-4 release-1-4-layouts
release-1-4: release-1-4-sources $(TOP_DIR)/2_floorplan.def
	@$(RELEASE_1_4_MAKE) $(GOAL)

# The final top, which make signoff judges, with the 1.2 partition's views
release-1-4-layouts: release-1-4-sources $(TOP_DIR)/2_floorplan.def gds-spares-partition views-spares-partition
	@$(RELEASE_1_4_MAKE) gds-spares-top

# HAND-OFF OF RELEASE 1.4
# The 1.4 top with the 1.2 partition in build/handoff, under the file names of
# earlier releases. The off-on run, idle power and spare maps go out as the
# release's own checks found them on the sign-off command's final views,
# which must hold the same routed layouts.
RELEASE_1_4_FINAL_TOP := $(RELEASE_1_4_TOP_DIR)_spares
RELEASE_1_4_HANDOFF_CHECKS := build/checks/release_1_4_final

.PHONY: handoff-1-4 handoff-checks-1-4
handoff-checks-1-4: release-1-4-layouts
	@cmp -s build/signoff/$(SPARES_PARTITION)/layout/final.def $(SPARES_PARTITION_DIR)/1_spares.def && \
	  cmp -s build/signoff/$(RELEASE_1_4)/layout/final.def $(RELEASE_1_4_FINAL_TOP)/1_spares.def || \
	  { echo "handoff: the release's sign-off views are not its routed layouts: run make signoff"; exit 1; }
	@$(MAKE) --no-print-directory own-1-4-off-on own-1-4-idle-power own-1-4-spare-maps

handoff-1-4: handoff-checks-1-4 $(PARTITION_DIR)/scan_chains.txt scripts/handoff_chains.py
	@$(RELEASE_1_4_MAKE) views-spares
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/constraints/eco $(HANDOFF_DIR)/constraints/scan_exit $(HANDOFF_DIR)/constraints/release_1_4 \
	  $(HANDOFF_DIR)/results
	cp $(SPARES_PARTITION_DIR)/1_spares.odb $(HANDOFF_DIR)/$(PARTITION).odb
	cp $(SPARES_PARTITION_DIR)/1_spares.def $(HANDOFF_DIR)/$(PARTITION).def
	cp $(RELEASE_1_4_FINAL_TOP)/1_spares.odb $(HANDOFF_DIR)/$(TOP).odb
	cp $(RELEASE_1_4_FINAL_TOP)/1_spares.def $(HANDOFF_DIR)/$(TOP).def
	cp $(SPARES_PARTITION_GDS) $(RELEASE_1_4_FINAL_TOP)/$(TOP).gds $(HANDOFF_DIR)/
	cp $(SPARES_PARTITION_VIEWS)/$(PARTITION).lef $(RELEASE_1_4_FINAL_TOP)/views/$(TOP).lef $(HANDOFF_DIR)/
	cp $(foreach level,$(SPARES_PARTITION_VIEWS)/$(PARTITION) $(RELEASE_1_4_FINAL_TOP)/views/$(TOP),\
	  $(level).v $(level)_pg.v $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef)) \
	  $(HANDOFF_DIR)/
	cp $(RELEASE_1_4_HANDOFF_CHECKS)/spare_map/$(PARTITION).tsv $(HANDOFF_DIR)/spare_map_$(PARTITION).tsv
	cp $(RELEASE_1_4_HANDOFF_CHECKS)/spare_map/$(TOP).tsv $(HANDOFF_DIR)/spare_map_$(TOP).tsv
	cp $(TOP_SDC) $(PARTITION_SDC) $(HANDOFF_DIR)/constraints/
	cp $(wildcard constraints/eco/*.sdc) $(HANDOFF_DIR)/constraints/eco/
	cp $(wildcard constraints/scan_exit/*.sdc) $(HANDOFF_DIR)/constraints/scan_exit/
	cp $(wildcard constraints/release_1_4/*.sdc) $(HANDOFF_DIR)/constraints/release_1_4/
	cp $(RELEASE_1_4_SRC)/upf/$(TOP).upf $(HANDOFF_DIR)/
	cp $(PARTITION_DIR)/scan_chains.txt $(HANDOFF_DIR)/$(PARTITION)_scan_order.txt
	cp $(RELEASE_1_4_TOP_DIR)/scan_chains.txt $(HANDOFF_DIR)/$(TOP)_scan_order.txt
	python3 scripts/handoff_chains.py $(PARTITION) $(PARTITION_DIR)/scan_chains.txt \
	  $(TOP) $(RELEASE_1_4_TOP_DIR)/scan_chains.txt $(HANDOFF_PARTITION_COPIES) > $(HANDOFF_DIR)/scan_chains.txt
	cp $(RELEASE_1_4_HANDOFF_CHECKS)/off_on/off_on.log $(RELEASE_1_4_HANDOFF_CHECKS)/power/idle_power.log \
	  $(HANDOFF_DIR)/results/
	cp $(RELEASE_1_4_HANDOFF_CHECKS)/power/idle.tsv $(HANDOFF_DIR)/results/idle_power_idle.tsv
	cp $(RELEASE_1_4_HANDOFF_CHECKS)/power/workload.tsv $(HANDOFF_DIR)/results/idle_power_workload.tsv

# CONTINUOUS INTEGRATION
# The release's design description and testbench, with the new case, and
# the early sign-off of its top on views of the placed partition, in a folder
# of its own as for the 1.0 top
.PHONY: ci-1-4
ci-1-4: release-1-4-sources $(PARTITION_DIR)/7_detail_place.odb
	signoff validate signoff/$(RELEASE_1_4).toml
	signoff run -j $(FUNCTION_JOBS) --out build/signoff/ci_1_4 signoff/$(RELEASE_1_4).toml --only lock,design,bench
	@$(RELEASE_1_4_BASE_MAKE) TOP_PARTITION_VIEWS=abstract TOP_DIR=$(RELEASE_1_4_TOP_DIR)/ci early-top
CI_TARGETS += ci-1-4
