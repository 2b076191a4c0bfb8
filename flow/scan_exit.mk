# RELEASE 1.3: THE CLAMPS FOLLOW THE RAIL REQUEST AND THE RAIL TERM
# A metal-only ECO of the routed 1.2 top on a spare AND2 of the group beside
# the power controller. The RTL, bench, test and UPF changes stand as patches
# in eco/scan_exit/, applied here on a copy of the sources with the 1.1
# patches, and the 1.0, 1.1 and 1.2 sources and databases stay as they are.
SCAN_EXIT := $(TOP)_scan_exit
SCAN_EXIT_DIR := build/$(SCAN_EXIT)
SCAN_EXIT_SRC := $(SCAN_EXIT_DIR)/src
SCAN_EXIT_PATCHES := $(sort $(wildcard eco/scan_exit/*.patch))

$(SCAN_EXIT_DIR)/sources.stamp: FORCE $(ECO_COPIED) $(ECO_PATCHES) $(SCAN_EXIT_PATCHES)
	$(call stamp,$(ECO_COPIED) $(ECO_PATCHES) $(SCAN_EXIT_PATCHES),)

$(SCAN_EXIT_SRC)/applied: $(SCAN_EXIT_DIR)/sources.stamp
	@rm -rf $(SCAN_EXIT_SRC)
	@mkdir -p $(SCAN_EXIT_SRC)
	cp -r rtl tb tests upf $(SCAN_EXIT_SRC)/
	@for patch in $(ECO_PATCHES) $(SCAN_EXIT_PATCHES); do \
	  echo "applying $$patch"; patch -p1 -s -d $(SCAN_EXIT_SRC) < $$patch || exit 1; done
	@touch $@

SCAN_EXIT_RTL_NAMES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(SCAN_EXIT).json"))["files"]))')
SCAN_EXIT_TOP_RTL = $(filter-out $(addprefix $(SCAN_EXIT_SRC)/,$(TOP_PARTITION_RTL)),$(SCAN_EXIT_RTL_NAMES))
SCAN_EXIT_SDC := $(addprefix constraints/scan_exit/$(TOP)_,func.sdc func_off.sdc shift.sdc) $(ECO_SDC)

# SYNTHESIS OF THE PATCHED RTL
# The same settings as the 1.0 and 1.1 tops. The netlist is the reference of
# the ECO's equivalence; the layout takes no cell from it.
SCAN_EXIT_NETLIST := $(SCAN_EXIT_DIR)/synth/synth.v
SCAN_EXIT_SYNTH_INPUTS := $(ECO_PATCHES) $(SCAN_EXIT_PATCHES) $(ECO_COPIED) constraints/$(TOP)_func.sdc \
  $(TOP_PARTITION_LIB) tools/synth.tcl tools/tools.mk
$(SCAN_EXIT_DIR)/1_synth.stamp: FORCE $(SCAN_EXIT_SRC)/applied $(SCAN_EXIT_SYNTH_INPUTS)
	$(call stamp,$(SCAN_EXIT_SYNTH_INPUTS),$(TOP_LIBERTY) $(SYNTH_DONT_USE) $(SYNTH_EFFORT))

$(SCAN_EXIT_NETLIST): $(SCAN_EXIT_DIR)/1_synth.stamp
	@rm -rf $(SCAN_EXIT_DIR)/synth
	$(call logged,SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(SCAN_EXIT_TOP_RTL)" SYNTH_INCLUDES=$(SCAN_EXIT_SRC)/rtl \
	  SYNTH_LIBS="$(strip $(SLOW_CELL_LIBS))" SYNTH_MACRO_LIBS="$(strip $(TOP_MACRO_LIBS) $(TOP_PARTITION_LIB))" \
	  SYNTH_RESETS="rst_n presetn" SYNTH_SDC=constraints/$(TOP)_func.sdc SYNTH_SDC_DIRS="constraints /opt/signoff" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(THREADS) \
	  SYNTH_OUT=$(SCAN_EXIT_DIR)/synth $(SYNTH_RUN),$(SCAN_EXIT_DIR)/logs/1_synth.log)

.PHONY: scan-exit-sources synth-scan-exit
scan-exit-sources: $(SCAN_EXIT_SRC)/applied
synth-scan-exit: $(SCAN_EXIT_NETLIST)

# FUNCTION OF THE PATCHED RTL
.PHONY: function-scan-exit
function-scan-exit: $(SCAN_EXIT_SRC)/applied
	signoff run -j $(FUNCTION_JOBS) --out build/signoff/function_scan_exit signoff/$(SCAN_EXIT).toml --only $(SIGNOFF_FUNCTION)

# LAYOUT ECO
# One stage on the routed 1.2 top: the spare AND2 beside the power controller
# is connected in metal, and only the nets whose connections change are
# routed, on the layers that the specification names.
SCAN_EXIT_START := $(SPARES_TOP_DIR)/1_spares.odb
SCAN_EXIT_SCRIPT := flow/scan_exit/metal_eco.tcl
SCAN_EXIT_ENV = FLOW_SETTINGS=$(TOP_SETTINGS) FLOW_DIR=$(SCAN_EXIT_DIR) SCAN_EXIT_START=$(SCAN_EXIT_START) \
  SCAN_EXIT_SPARE_MAP=$(SPARES_TOP_DIR)/spare_map.tsv \
  FLOW_PLATFORM=$(PLATFORM) FLOW_THREADS=$(THREADS) \
  FLOW_LIBERTY="$(strip $(SPARES_TOP_LIBERTY))" FLOW_FAST_LIBERTY="$(strip $(SPARES_TOP_FAST_LIBERTY))" \
  FLOW_LEF="$(strip $(SPARES_TOP_LEFS))" FLOW_SDC_DIR=constraints/scan_exit
SCAN_EXIT_INPUTS := $(SCAN_EXIT_SCRIPT) $(SCAN_EXIT_START) $(SPARES_TOP_DIR)/spare_map.tsv $(SCAN_EXIT_SDC) \
  $(TOP_COMMON) flow/common/corners.tcl flow/common/checkpoint.tcl \
  $(SPARES_PARTITION_LEF) $(call SPARES_PARTITION_LIB,SS) $(call SPARES_PARTITION_LIB,FF)

$(SCAN_EXIT_DIR)/1_metal.stamp: FORCE $(SCAN_EXIT_INPUTS)
	$(call stamp,$(SCAN_EXIT_INPUTS),$(SPARES_TOP_LIBERTY) $(SPARES_TOP_FAST_LIBERTY) $(SPARES_TOP_LEFS))

$(SCAN_EXIT_DIR)/1_metal.odb: $(SCAN_EXIT_DIR)/1_metal.stamp
	$(call logged,$(SCAN_EXIT_ENV) $(LAYOUT_RUN) $(SCAN_EXIT_SCRIPT),$(SCAN_EXIT_DIR)/logs/1_metal.log)
	@sed -n '/^nets changed/,$$p' $(SCAN_EXIT_DIR)/reports/1_metal.txt

$(SCAN_EXIT_DIR)/1_metal.def $(SCAN_EXIT_DIR)/1_metal.v: $(SCAN_EXIT_DIR)/1_metal.odb ;

# GDS with the 1.2 partition's layout, and the pictures: the whole top and a
# close view of the change
SCAN_EXIT_GDS := $(SCAN_EXIT_DIR)/$(TOP).gds
$(SCAN_EXIT_GDS): $(SCAN_EXIT_DIR)/1_metal.def $(SPARES_TOP_PARTITION_GDS) flow/common/gds_merge.py
	$(call logged,$(PYTHON) flow/common/gds_merge.py --def $< --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(abspath $(SPARES_TOP_LEFS)) --gds $(PARTITION_CELL_GDS) $(SPARES_TOP_PARTITION_GDS) --empty 'fake.*' \
	  --out $@,$(SCAN_EXIT_DIR)/logs/gds.log)

$(SCAN_EXIT_DIR)/$(SCAN_EXIT).png: $(SCAN_EXIT_DIR)/1_metal.def flow/common/layout_image.tcl
	$(call logged,FLOW_LEF="$(strip $(SPARES_TOP_LEFS))" IMAGE_DEF=$< IMAGE_WIDTH=400 IMAGE_FILE=$@ \
	  $(PICTURE_RUN) flow/common/layout_image.tcl,$(SCAN_EXIT_DIR)/logs/picture.log)

.PHONY: scan-exit-layout gds-scan-exit
scan-exit-layout: $(SCAN_EXIT_DIR)/1_metal.odb
gds-scan-exit: $(SCAN_EXIT_GDS) $(SCAN_EXIT_DIR)/$(SCAN_EXIT).png

# A path of a layout through a pin, for the run records
# (make scan-exit-path PATH_DB=... PATH_PIN=...)
.PHONY: scan-exit-path
scan-exit-path:
	$(SCAN_EXIT_ENV) PROBE_DB=$(PATH_DB) PROBE_PIN=$(PATH_PIN) $(LAYOUT_RUN) scripts/path_through.tcl
