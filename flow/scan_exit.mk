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

# VIEWS FOR INTEGRATION
# Written by the 1.0 scripts from the 1.3 database, linked under the name
# that they read, with the 1.2 partition's timing views
SCAN_EXIT_VIEWS := $(SCAN_EXIT_DIR)/views
SCAN_EXIT_DB := $(SCAN_EXIT_VIEWS)/db
$(SCAN_EXIT_DB)/12_eco.odb: $(SCAN_EXIT_DIR)/1_metal.odb
	@mkdir -p $(@D)
	ln -sfn ../../1_metal.odb $@

$(SCAN_EXIT_VIEWS)/$(TOP).lef: $(SCAN_EXIT_DB)/12_eco.odb flow/common/abstract.tcl flow/common/abstract_supply.py
	$(call logged,ABSTRACT_FILE=$(SCAN_EXIT_VIEWS)/$(TOP)_blocked.lef $(SPARES_TOP_ENV) FLOW_DIR=$(SCAN_EXIT_DB) \
	  $(LAYOUT_RUN) flow/common/abstract.tcl,$(SCAN_EXIT_DIR)/logs/abstract.log)
	$(PYTHON) flow/common/abstract_supply.py $(SCAN_EXIT_VIEWS)/$(TOP)_blocked.lef M9 0.08 $@

$(SCAN_EXIT_VIEWS)/$(TOP)_%.lib: $(SCAN_EXIT_DB)/12_eco.odb flow/top/timing_view.tcl $(call SPARES_PARTITION_LIB,%)
	$(call logged,$(SPARES_TOP_ENV) FLOW_DIR=$(SCAN_EXIT_DB) \
	  FLOW_LIBERTY="$(strip $(subst _SS_,_$*_,$(SLOW_CELL_LIBS)) $(TOP_MACRO_LIBS) $(call SPARES_PARTITION_LIB,$*))" \
	  VIEW_CORNER=$* VIEW_FILE=$@ $(LAYOUT_RUN) flow/top/timing_view.tcl,$(SCAN_EXIT_DIR)/logs/view_$*.log)

SCAN_EXIT_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(SCAN_EXIT_VIEWS)/$(TOP)_$(corner).spef)
$(SCAN_EXIT_SPEF) &: $(SCAN_EXIT_DB)/12_eco.odb flow/common/parasitics.tcl
	$(call logged,$(SPARES_TOP_ENV) FLOW_DIR=$(SCAN_EXIT_DB) SPEF_DIR=$(SCAN_EXIT_VIEWS) SPEF_CORNERS="$(HANDOFF_CORNERS)" \
	  $(LAYOUT_RUN) flow/common/parasitics.tcl,$(SCAN_EXIT_DIR)/logs/parasitics.log)

SCAN_EXIT_NETLISTS := $(SCAN_EXIT_VIEWS)/$(TOP).v $(SCAN_EXIT_VIEWS)/$(TOP)_pg.v
$(SCAN_EXIT_NETLISTS) &: $(SCAN_EXIT_DB)/12_eco.odb scripts/handoff_netlists.tcl
	$(call logged,FLOW_DIR=$(SCAN_EXIT_DB) NETLIST_OUT=$(SCAN_EXIT_VIEWS)/$(TOP) \
	  $(LAYOUT_RUN) scripts/handoff_netlists.tcl,$(SCAN_EXIT_DIR)/logs/netlists.log)

SCAN_EXIT_VIEW_FILES := $(SCAN_EXIT_VIEWS)/$(TOP).lef $(SCAN_EXIT_SPEF) $(SCAN_EXIT_NETLISTS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(SCAN_EXIT_VIEWS)/$(TOP)_$(corner).lib)
.PHONY: views-scan-exit
views-scan-exit: $(SPARES_PARTITION_VIEW_FILES) $(SPARES_PARTITION_SPEF) $(SPARES_PARTITION_NETLISTS) $(SCAN_EXIT_VIEW_FILES)

# HAND-OFF OF RELEASE 1.3
# The 1.3 top with the 1.2 partition. The off-on four-state run and the idle
# power go out as the own checks found them on the sign-off command's final
# views of the 1.2 partition and the 1.3 top, so make signoff comes first. A
# failed check stops the hand-off.
HANDOFF_CHECKS := build/checks/scan_exit_final
.PHONY: handoff-1-3 handoff-checks
handoff-checks: $(SPARES_PARTITION_DIR)/1_spares.def $(SCAN_EXIT_DIR)/1_metal.def
	@cmp -s build/signoff/$(SPARES_PARTITION)/layout/final.def $(SPARES_PARTITION_DIR)/1_spares.def && \
	  cmp -s build/signoff/$(SCAN_EXIT)/layout/final.def $(SCAN_EXIT_DIR)/1_metal.def || \
	  { echo "handoff: the sign-off views are not the routed layouts: run make signoff"; exit 1; }
	@$(MAKE) --no-print-directory own-scan-exit-off-on own-scan-exit-idle-power spare-maps spare-map-scan-exit

handoff-1-3: gds-spares-partition gds-scan-exit views-scan-exit handoff-checks scan-exit-sources \
    $(PARTITION_DIR)/scan_chains.txt $(TOP_DIR)/scan_chains.txt scripts/handoff_chains.py
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/constraints/eco $(HANDOFF_DIR)/constraints/scan_exit $(HANDOFF_DIR)/results
	cp $(SPARES_PARTITION_DIR)/1_spares.odb $(HANDOFF_DIR)/$(PARTITION).odb
	cp $(SPARES_PARTITION_DIR)/1_spares.def $(HANDOFF_DIR)/$(PARTITION).def
	cp $(SCAN_EXIT_DIR)/1_metal.odb $(HANDOFF_DIR)/$(TOP).odb
	cp $(SCAN_EXIT_DIR)/1_metal.def $(HANDOFF_DIR)/$(TOP).def
	cp $(SPARES_PARTITION_GDS) $(SCAN_EXIT_GDS) $(HANDOFF_DIR)/
	cp $(SPARES_PARTITION_VIEWS)/$(PARTITION).lef $(SCAN_EXIT_VIEWS)/$(TOP).lef $(HANDOFF_DIR)/
	cp $(SPARES_PARTITION_NETLISTS) $(SCAN_EXIT_NETLISTS) $(HANDOFF_DIR)/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(call SPARES_PARTITION_LIB,$(corner)) \
	  $(SPARES_PARTITION_VIEWS)/$(PARTITION)_$(corner).spef $(SCAN_EXIT_VIEWS)/$(TOP)_$(corner).lib \
	  $(SCAN_EXIT_VIEWS)/$(TOP)_$(corner).spef) $(HANDOFF_DIR)/
	cp $(SPARES_PARTITION_DIR)/spare_map.tsv $(HANDOFF_DIR)/spare_map_$(PARTITION).tsv
	cp $(SCAN_EXIT_DIR)/spare_map.tsv $(HANDOFF_DIR)/spare_map_$(TOP).tsv
	cp $(TOP_SDC) $(PARTITION_SDC) $(HANDOFF_DIR)/constraints/
	cp $(wildcard constraints/eco/*.sdc) $(HANDOFF_DIR)/constraints/eco/
	cp $(wildcard constraints/scan_exit/*.sdc) $(HANDOFF_DIR)/constraints/scan_exit/
	cp $(SCAN_EXIT_SRC)/upf/$(TOP).upf $(HANDOFF_DIR)/
	cp $(PARTITION_DIR)/scan_chains.txt $(HANDOFF_DIR)/$(PARTITION)_scan_order.txt
	cp $(TOP_DIR)/scan_chains.txt $(HANDOFF_DIR)/$(TOP)_scan_order.txt
	python3 scripts/handoff_chains.py $(PARTITION) $(PARTITION_DIR)/scan_chains.txt \
	  $(TOP) $(TOP_DIR)/scan_chains.txt $(HANDOFF_PARTITION_COPIES) > $(HANDOFF_DIR)/scan_chains.txt
	cp $(HANDOFF_CHECKS)/off_on/off_on.log $(HANDOFF_CHECKS)/power/idle_power.log $(HANDOFF_DIR)/results/
	cp $(HANDOFF_CHECKS)/power/idle.tsv $(HANDOFF_DIR)/results/idle_power_idle.tsv
	cp $(HANDOFF_CHECKS)/power/workload.tsv $(HANDOFF_DIR)/results/idle_power_workload.tsv
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(find $(HANDOFF_DIR) -type f | wc -l) files in $(HANDOFF_DIR)"

# A close view of the change: the two spares in red, the controller's gates,
# flops and drivers in orange, and the five routed nets by layer
SCAN_EXIT_PICTURE_NETS := _03819_ _02442_ eco_req_inv_Y eco_req_and_Y eco_rail_sync_reset_out_n_inv_Y
SCAN_EXIT_PICTURE_GATES := u_power.u_open_and.u_cell u_power.u_rail_and.u_cell u_power.u_open_or.u_cell \
  u_power.u_test_inv.u_cell u_power.open_q$$_SDFF_PP0_ u_power.pwr_req_q$$_SDFF_PP0_ \
  u_power.u_rail_sync.reset_out_n$$_DFF_PN0_ eco_rail_sync_reset_out_n_inv _06816_
$(SCAN_EXIT_DIR)/change.png: $(SCAN_EXIT_DIR)/1_metal.def scripts/change_picture.py scripts/spare_picture.py
	python3 scripts/change_picture.py --def $< --lef $(SPARES_PICTURE_LEFS) --window 155 90 182 156 \
	  --nets $(SCAN_EXIT_PICTURE_NETS) --marked spare_g04_and2_1 spare_g04_inv_1 \
	  --gates $(foreach gate,$(SCAN_EXIT_PICTURE_GATES),'$(gate)') --scale 12 --out $@

.PHONY: scan-exit-picture
scan-exit-picture: $(SCAN_EXIT_DIR)/change.png
