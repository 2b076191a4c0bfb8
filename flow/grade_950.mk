# THE 950 MHZ GRADE
# The function of release 1.4, built again from synthesis at both levels with
# clk at 1,052 ps, in the outline of the 850 MHz grade. The sources are a copy
# of release 1.4's with the grade's own patch. Every stage runs the scripts of
# the 850 MHz grade in a make of its own, which takes the grade's sources,
# constraints, settings and build folders in place of the first grade's.
GRADE_950 := 950
GRADE_950_DIR := build/grade_950
GRADE_950_SRC := $(GRADE_950_DIR)/src
GRADE_950_PATCHES := $(sort $(wildcard eco/grade_950/*.patch))

$(GRADE_950_DIR)/sources.stamp: FORCE $(ECO_COPIED) $(ECO_PATCHES) $(SCAN_EXIT_PATCHES) $(SKID_DRAIN_PATCHES) $(GRADE_950_PATCHES)
	$(call stamp,$(ECO_COPIED) $(ECO_PATCHES) $(SCAN_EXIT_PATCHES) $(SKID_DRAIN_PATCHES) $(GRADE_950_PATCHES),)

$(GRADE_950_SRC)/applied: $(GRADE_950_DIR)/sources.stamp
	@rm -rf $(GRADE_950_SRC)
	@mkdir -p $(GRADE_950_SRC)
	cp -r rtl tb tests upf $(GRADE_950_SRC)/
	@for patch in $(ECO_PATCHES) $(SCAN_EXIT_PATCHES) $(SKID_DRAIN_PATCHES) $(GRADE_950_PATCHES); do \
	  echo "applying $$patch"; patch -p1 -s -d $(GRADE_950_SRC) < $$patch || exit 1; done
	@touch $@

.PHONY: grade-950-sources
grade-950-sources: $(GRADE_950_SRC)/applied

# THE GRADE'S MAKE
GRADE_950_PARTITION_DIR := build/$(PARTITION)_950
GRADE_950_TOP_DIR := build/$(TOP)_950
GRADE_950_JSON = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'
GRADE_950_PARTITION_RTL = $(shell $(GRADE_950_JSON) designs/$(PARTITION)_950.json)
GRADE_950_TOP_RTL = $(filter-out $(addprefix $(GRADE_950_SRC)/,$(TOP_PARTITION_RTL)),$(shell $(GRADE_950_JSON) designs/$(TOP)_950.json))
GRADE_950_PARTITION_SDC := $(addprefix constraints/grade_950/$(PARTITION)_,func.sdc func_off.sdc) \
  constraints/$(PARTITION)_shift.sdc constraints/$(PARTITION)_ports.sdc
GRADE_950_TOP_SDC := $(addprefix constraints/grade_950/$(TOP)_,func.sdc func_off.sdc shift.sdc common.sdc) \
  constraints/$(TOP)_common.sdc
GRADE_950_PARTITION_SETTINGS := flow/grade_950/partition.tcl flow/partition/settings.tcl
GRADE_950_TOP_SETTINGS := flow/grade_950/top.tcl flow/top/settings.tcl

# The spare stages start from the grade's routed levels, and the top is built
# on the views of the partition with its spares, as the 1.2 top was. Every
# folder of the first grade that a rule of the grade's make could reach is
# named anew under the grade's own folder.
GRADE_950_BASE_MAKE = $(MAKE) --no-print-directory \
  PARTITION_DIR=$(GRADE_950_PARTITION_DIR) TOP_DIR=$(GRADE_950_TOP_DIR) \
  PARTITION_RTL="$(GRADE_950_PARTITION_RTL)" PARTITION_INCLUDES=$(GRADE_950_SRC)/rtl \
  PARTITION_SDC="$(GRADE_950_PARTITION_SDC)" PARTITION_SYNTH_SDC=constraints/grade_950/$(PARTITION)_func.sdc \
  PARTITION_SETTINGS=flow/grade_950/partition.tcl \
  PARTITION_COMMON="$(GRADE_950_PARTITION_SETTINGS) $(GRADE_950_PARTITION_SDC) flow/common/checkpoint.tcl tools/tools.mk" \
  PARTITION_CONFIG=signoff/$(PARTITION)_950.toml \
  PARTITION_SIGNOFF="signoff/$(PARTITION)_950.toml signoff/$(PARTITION)_950.limits.toml designs/$(PARTITION)_950.json" \
  TOP_RTL="$(GRADE_950_TOP_RTL)" TOP_INCLUDES=$(GRADE_950_SRC)/rtl \
  TOP_SDC="$(GRADE_950_TOP_SDC)" TOP_SYNTH_SDC=constraints/grade_950/$(TOP)_func.sdc \
  TOP_SETTINGS=flow/grade_950/top.tcl \
  TOP_COMMON="$(GRADE_950_TOP_SETTINGS) flow/top/modes.tcl $(GRADE_950_TOP_SDC) flow/common/checkpoint.tcl tools/tools.mk" \
  TOP_CONFIG=signoff/$(TOP)_950.toml \
  TOP_SIGNOFF="signoff/$(TOP)_950.toml signoff/$(TOP)_950.limits.toml designs/$(TOP)_950.json" \
  SPARES_PARTITION_DIR=$(GRADE_950_PARTITION_DIR)_spares SPARES_TOP_DIR=$(GRADE_950_TOP_DIR)_spares \
  SPARES_TOP_START=$(GRADE_950_TOP_DIR)/12_eco.odb ECO_SDC="$(GRADE_950_TOP_SDC)" \
  ECO_DIR=$(GRADE_950_DIR)/no_eco SCAN_EXIT_DIR=$(GRADE_950_DIR)/no_scan_exit \
  HANDOFF_TOP_DIR=$(GRADE_950_TOP_DIR) HANDOFF_ECO_DIR=$(GRADE_950_DIR)/no_eco_views
GRADE_950_MAKE = $(GRADE_950_BASE_MAKE) \
  top_2_floorplan_input="$(GRADE_950_TOP_DIR)/synth/synth.v $(GRADE_950_PARTITION_DIR)_spares/views/$(PARTITION).lef $(GRADE_950_PIN_PLACES)" \
  TOP_PARTITION_LEF=$(GRADE_950_PARTITION_DIR)_spares/views/$(PARTITION).lef \
  TOP_PARTITION_LIB=$(GRADE_950_PARTITION_DIR)_spares/views/$(PARTITION)_SS.lib \
  TOP_PARTITION_LIB_TYPICAL=$(GRADE_950_PARTITION_DIR)_spares/views/$(PARTITION)_TT.lib \
  TOP_PARTITION_LIB_FAST=$(GRADE_950_PARTITION_DIR)_spares/views/$(PARTITION)_FF.lib TOP_FLAT_HOLDS=yes

# The grade's top takes its pin places from the floorplan of the 850 MHz
# grade's top (flow/grade_950/top.tcl).
GRADE_950_PIN_PLACES := $(TOP_DIR)/2_floorplan.def

# make grade-950 GOAL=NAME runs one goal of the grade's make, such as
# place-partition or gds-spares-top.
.PHONY: grade-950
grade-950: grade-950-sources $(GRADE_950_PIN_PLACES)
	@$(GRADE_950_MAKE) $(GOAL)

# The grade's final layouts, which make signoff judges: both levels with
# their spares, the partition's views and both GDS
GRADE_950_LAYOUTS := gds-spares-partition views-spares-partition gds-spares-top
.PHONY: grade-950-layouts
grade-950-layouts: grade-950-sources $(GRADE_950_PIN_PLACES)
	@$(GRADE_950_MAKE) $(GRADE_950_LAYOUTS)

# CONTINUOUS INTEGRATION
# The grade's partition through placement, with the equivalence of its
# stitched netlist, its early sign-off and the floorplan check, and the early
# sign-off of the grade's top on views of that placement, in a folder of its
# own as for the 850 MHz grade
.PHONY: ci-950
ci-950: grade-950-sources
	@$(GRADE_950_MAKE) equiv-partition early-partition check-floorplan
	@$(GRADE_950_BASE_MAKE) TOP_PARTITION_VIEWS=abstract TOP_DIR=$(GRADE_950_TOP_DIR)/ci early-top
CI_TARGETS += ci-950

# HAND-OFF OF BOTH GRADES
# make handoff writes release 1.4 in build/handoff, as before, and the 950 MHz
# grade beside it in build/handoff/grade_950 under the same file names, so
# that one set replaces the other in a slot. The grade's off-on run, idle
# power and spare maps go out as its own checks found them on the sign-off
# command's final views, which must hold the same routed layouts.
GRADE_950_HANDOFF := $(HANDOFF_DIR)/grade_950
GRADE_950_FINAL_PARTITION := $(GRADE_950_PARTITION_DIR)_spares
GRADE_950_FINAL_TOP := $(GRADE_950_TOP_DIR)_spares
GRADE_950_HANDOFF_CHECKS := build/checks/grade_950_final
GRADE_950_HANDOFF_SDC := $(sort $(wildcard constraints/grade_950/*.sdc))
GRADE_950_SOURCED_SDC := constraints/$(TOP)_common.sdc constraints/$(PARTITION)_ports.sdc \
  constraints/$(PARTITION)_shift.sdc

.PHONY: handoff handoff-950 handoff-checks-950
handoff-checks-950: grade-950-layouts
	@cmp -s build/signoff/$(PARTITION)_950/layout/final.def $(GRADE_950_FINAL_PARTITION)/1_spares.def && \
	  cmp -s build/signoff/$(TOP)_950/layout/final.def $(GRADE_950_FINAL_TOP)/1_spares.def || \
	  { echo "handoff: the grade's sign-off views are not its routed layouts: run make signoff"; exit 1; }
	@$(MAKE) --no-print-directory own-950-off-on own-950-idle-power own-950-spare-maps

handoff-950: handoff-checks-950 scripts/handoff_chains.py
	@$(GRADE_950_MAKE) views-spares
	@rm -rf $(GRADE_950_HANDOFF)
	@mkdir -p $(GRADE_950_HANDOFF)/constraints/grade_950 $(GRADE_950_HANDOFF)/results
	cp $(GRADE_950_FINAL_PARTITION)/1_spares.odb $(GRADE_950_HANDOFF)/$(PARTITION).odb
	cp $(GRADE_950_FINAL_PARTITION)/1_spares.def $(GRADE_950_HANDOFF)/$(PARTITION).def
	cp $(GRADE_950_FINAL_TOP)/1_spares.odb $(GRADE_950_HANDOFF)/$(TOP).odb
	cp $(GRADE_950_FINAL_TOP)/1_spares.def $(GRADE_950_HANDOFF)/$(TOP).def
	cp $(GRADE_950_FINAL_PARTITION)/$(PARTITION).gds $(GRADE_950_FINAL_TOP)/$(TOP).gds $(GRADE_950_HANDOFF)/
	cp $(GRADE_950_FINAL_PARTITION)/views/$(PARTITION).lef $(GRADE_950_FINAL_TOP)/views/$(TOP).lef $(GRADE_950_HANDOFF)/
	cp $(foreach level,$(GRADE_950_FINAL_PARTITION)/views/$(PARTITION) $(GRADE_950_FINAL_TOP)/views/$(TOP),\
	  $(level).v $(level)_pg.v $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef)) \
	  $(GRADE_950_HANDOFF)/
	cp $(GRADE_950_HANDOFF_CHECKS)/spare_map/$(PARTITION).tsv $(GRADE_950_HANDOFF)/spare_map_$(PARTITION).tsv
	cp $(GRADE_950_HANDOFF_CHECKS)/spare_map/$(TOP).tsv $(GRADE_950_HANDOFF)/spare_map_$(TOP).tsv
	cp $(GRADE_950_HANDOFF_SDC) $(GRADE_950_HANDOFF)/constraints/grade_950/
	cp $(GRADE_950_SOURCED_SDC) $(GRADE_950_HANDOFF)/constraints/
	cp $(GRADE_950_SRC)/upf/$(TOP).upf $(GRADE_950_HANDOFF)/
	cp $(GRADE_950_PARTITION_DIR)/scan_chains.txt $(GRADE_950_HANDOFF)/$(PARTITION)_scan_order.txt
	cp $(GRADE_950_TOP_DIR)/scan_chains.txt $(GRADE_950_HANDOFF)/$(TOP)_scan_order.txt
	python3 scripts/handoff_chains.py $(PARTITION) $(GRADE_950_PARTITION_DIR)/scan_chains.txt \
	  $(TOP) $(GRADE_950_TOP_DIR)/scan_chains.txt $(HANDOFF_PARTITION_COPIES) > $(GRADE_950_HANDOFF)/scan_chains.txt
	cp $(GRADE_950_HANDOFF_CHECKS)/off_on/off_on.log $(GRADE_950_HANDOFF_CHECKS)/power/idle_power.log \
	  $(GRADE_950_HANDOFF)/results/
	cp $(GRADE_950_HANDOFF_CHECKS)/power/idle.tsv $(GRADE_950_HANDOFF)/results/idle_power_idle.tsv
	cp $(GRADE_950_HANDOFF_CHECKS)/power/workload.tsv $(GRADE_950_HANDOFF)/results/idle_power_workload.tsv

handoff: handoff-1-4 handoff-950
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(find $(HANDOFF_DIR) -type f | wc -l) files in $(HANDOFF_DIR)," \
	  "$$(find $(GRADE_950_HANDOFF) -type f | wc -l) of them in $(GRADE_950_HANDOFF)"
