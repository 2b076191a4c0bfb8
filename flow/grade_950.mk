# RELEASE 2.0: THE 950 MHZ GRADE
# The function of release 1.3, built again from synthesis at both levels with
# clk at 1,052 ps, in the outline of the 850 MHz grade. The sources are a copy
# of release 1.3's with the grade's own patch. Every stage runs the scripts of
# the 850 MHz grade in a make of its own, which takes the grade's sources,
# constraints, settings and build folders in place of the first grade's.
GRADE_950 := 950
GRADE_950_DIR := build/grade_950
GRADE_950_SRC := $(GRADE_950_DIR)/src
GRADE_950_PATCHES := $(sort $(wildcard eco/grade_950/*.patch))

$(GRADE_950_DIR)/sources.stamp: FORCE $(ECO_COPIED) $(ECO_PATCHES) $(SCAN_EXIT_PATCHES) $(GRADE_950_PATCHES)
	$(call stamp,$(ECO_COPIED) $(ECO_PATCHES) $(SCAN_EXIT_PATCHES) $(GRADE_950_PATCHES),)

$(GRADE_950_SRC)/applied: $(GRADE_950_DIR)/sources.stamp
	@rm -rf $(GRADE_950_SRC)
	@mkdir -p $(GRADE_950_SRC)
	cp -r rtl tb tests upf $(GRADE_950_SRC)/
	@for patch in $(ECO_PATCHES) $(SCAN_EXIT_PATCHES) $(GRADE_950_PATCHES); do \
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
  TOP_PARTITION_LIB_FAST=$(GRADE_950_PARTITION_DIR)_spares/views/$(PARTITION)_FF.lib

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
