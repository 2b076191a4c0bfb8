# RELEASE 1.1 ECO
# The routed 1.0 top is changed by a functional ECO. The RTL and test changes
# stand as patches in eco/, applied here to a copy of the sources, and the 1.0
# sources, scripts and databases stay as they are.
ECO := carbon_lrc_eco
ECO_DIR := build/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(wildcard rtl/*.sv tb/*.sv tb/*.txt tests/*/* upf/*.upf)

$(ECO_DIR)/sources.stamp: FORCE $(ECO_COPIED) $(ECO_PATCHES)
	$(call stamp,$(ECO_COPIED) $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(ECO_DIR)/sources.stamp
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb tests upf $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

ECO_RTL_NAMES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(ECO).json"))["files"]))')
ECO_TOP_RTL = $(filter-out $(addprefix $(ECO_SRC)/,$(TOP_PARTITION_RTL)),$(ECO_RTL_NAMES))
ECO_SDC := $(addprefix constraints/eco/$(TOP)_,func.sdc func_off.sdc shift.sdc) constraints/$(TOP)_common.sdc

# SYNTHESIS OF THE PATCHED RTL
# The same settings as the 1.0 top. The netlist is the reference of the
# ECO's equivalence and the source of its new cells.
ECO_NETLIST := $(ECO_DIR)/synth/synth.v
$(ECO_DIR)/1_synth.stamp: FORCE $(ECO_SRC)/applied $(ECO_PATCHES) constraints/$(TOP)_func.sdc $(TOP_PARTITION_LIB) tools/synth.tcl tools/tools.mk
	$(call stamp,$(ECO_PATCHES) $(ECO_COPIED) constraints/$(TOP)_func.sdc $(TOP_PARTITION_LIB) tools/synth.tcl tools/tools.mk,$(TOP_LIBERTY) $(SYNTH_DONT_USE) $(SYNTH_EFFORT))

$(ECO_NETLIST): $(ECO_DIR)/1_synth.stamp
	@rm -rf $(ECO_DIR)/synth
	$(call logged,SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(ECO_TOP_RTL)" SYNTH_INCLUDES=$(ECO_SRC)/rtl \
	  SYNTH_LIBS="$(strip $(SLOW_CELL_LIBS))" SYNTH_MACRO_LIBS="$(strip $(TOP_MACRO_LIBS) $(TOP_PARTITION_LIB))" \
	  SYNTH_RESETS="rst_n presetn" SYNTH_SDC=constraints/$(TOP)_func.sdc SYNTH_SDC_DIRS="constraints /opt/signoff" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(THREADS) \
	  SYNTH_OUT=$(ECO_DIR)/synth $(SYNTH_RUN),$(ECO_DIR)/logs/1_synth.log)

.PHONY: eco-sources synth-eco
eco-sources: $(ECO_SRC)/applied
synth-eco: $(ECO_NETLIST)

# FUNCTION OF THE PATCHED RTL
# The testbench, coverage and mutants of the ECO's configuration
.PHONY: function-eco
function-eco: $(ECO_SRC)/applied
	signoff run -j $(FUNCTION_JOBS) --out build/signoff/function_eco signoff/$(ECO).toml --only $(SIGNOFF_FUNCTION)

# OWN CHECKS OF THE ECO
-include scripts/checks_eco.mk

# LAYOUT ECO
# The new cells go into the routed 1.0 top by a stage of their own, which
# reads the 1.0 database where the top flow wrote it and takes the new cells
# from the patched synthesis.
ECO_START := $(TOP_DIR)/12_eco.odb
ECO_SCRIPT := flow/eco/functional_eco.tcl
ECO_ENV = FLOW_SETTINGS=$(TOP_SETTINGS) FLOW_DIR=$(ECO_DIR) ECO_START=$(ECO_START) \
  FLOW_PLATFORM=$(PLATFORM) FLOW_THREADS=$(THREADS) FLOW_NETLIST=$(ECO_NETLIST) \
  FLOW_LIBERTY="$(strip $(TOP_LIBERTY))" FLOW_FAST_LIBERTY="$(strip $(TOP_FAST_LIBERTY))" \
  FLOW_LEF="$(strip $(TOP_LEFS))"
ECO_LAYOUT_INPUTS := $(ECO_SCRIPT) $(ECO_START) $(ECO_NETLIST) $(ECO_SDC) $(TOP_COMMON) flow/common/corners.tcl

$(ECO_DIR)/1_eco.stamp: FORCE $(ECO_LAYOUT_INPUTS)
	$(call stamp,$(ECO_LAYOUT_INPUTS),$(TOP_LIBERTY) $(TOP_FAST_LIBERTY) $(TOP_LEFS))

$(ECO_DIR)/1_eco.odb: $(ECO_DIR)/1_eco.stamp
	$(call logged,$(ECO_ENV) $(LAYOUT_RUN) $(ECO_SCRIPT),$(ECO_DIR)/logs/1_eco.log)
	@sed -n '/^cells added/,$$p' $(ECO_DIR)/reports/1_eco.txt

$(ECO_DIR)/1_eco.def $(ECO_DIR)/1_eco.v: $(ECO_DIR)/1_eco.odb ;

# GDS and picture, as for the 1.0 top
ECO_GDS := $(ECO_DIR)/$(TOP).gds
$(ECO_GDS): $(ECO_DIR)/1_eco.def $(TOP_PARTITION_GDS) flow/common/gds_merge.py
	$(call logged,$(PYTHON) flow/common/gds_merge.py --def $< --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(abspath $(TOP_LEFS)) --gds $(PARTITION_CELL_GDS) $(TOP_PARTITION_GDS) --empty 'fake.*' \
	  --out $@,$(ECO_DIR)/logs/gds.log)

$(ECO_DIR)/$(ECO).png: $(ECO_DIR)/1_eco.def flow/common/layout_image.tcl
	$(call logged,FLOW_LEF="$(strip $(TOP_LEFS))" IMAGE_DEF=$< IMAGE_WIDTH=400 IMAGE_FILE=$@ \
	  $(PICTURE_RUN) flow/common/layout_image.tcl,$(ECO_DIR)/logs/picture.log)

.PHONY: eco-layout gds-eco
eco-layout: $(ECO_DIR)/1_eco.odb
gds-eco: $(ECO_GDS) $(ECO_DIR)/$(ECO).png
