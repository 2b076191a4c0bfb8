# RELEASE 1.2: SPARE CELLS
# Groups of spare cells go into the free sites of both routed levels, each by
# one stage: the partition's from the routed 1.0 partition, the top's from the
# 1.1 ECO's database with the 1.2 partition's views. No start cell moves and
# no start net is routed again. The counts are those of doc/spec.rst (Spare
# cells).
SPARES_PARTITION := $(PARTITION)_spares
SPARES_PARTITION_DIR := build/$(SPARES_PARTITION)
SPARES_TOP := $(TOP)_spares
SPARES_TOP_DIR := build/$(SPARES_TOP)
SPARES_COMMON := flow/spares/spare_groups.tcl flow/spares/place_groups.tcl flow/common/checkpoint.tcl flow/common/corners.tcl

# PARTITION
SPARES_PARTITION_START := $(PARTITION_DIR)/12_eco.odb
SPARES_PARTITION_SCRIPT := flow/spares/partition_spares.tcl
SPARES_PARTITION_INPUTS := $(SPARES_PARTITION_SCRIPT) $(SPARES_COMMON) $(SPARES_PARTITION_START) $(PARTITION_COMMON)

$(SPARES_PARTITION_DIR)/1_spares.stamp: FORCE $(SPARES_PARTITION_INPUTS)
	$(call stamp,$(SPARES_PARTITION_INPUTS),$(PARTITION_LIBERTY) $(PARTITION_FAST_LIBERTY) $(PARTITION_LEFS))

$(SPARES_PARTITION_DIR)/1_spares.odb: $(SPARES_PARTITION_DIR)/1_spares.stamp
	$(call logged,$(PARTITION_ENV) FLOW_DIR=$(SPARES_PARTITION_DIR) SPARES_START=$(SPARES_PARTITION_START) \
	  $(LAYOUT_RUN) $(SPARES_PARTITION_SCRIPT),$(SPARES_PARTITION_DIR)/logs/1_spares.log)

$(SPARES_PARTITION_DIR)/1_spares.def $(SPARES_PARTITION_DIR)/1_spares.v: $(SPARES_PARTITION_DIR)/1_spares.odb ;

.PHONY: spares-partition
spares-partition: $(SPARES_PARTITION_DIR)/1_spares.odb

# PARTITION GDS, PICTURE AND VIEWS
# The 1.0 scripts write them. The view scripts read a folder's last stage
# under the name 12_eco, so the spare stage's database is linked under that
# name in a folder of its own.
SPARES_PARTITION_GDS := $(SPARES_PARTITION_DIR)/$(PARTITION).gds
$(SPARES_PARTITION_GDS): $(SPARES_PARTITION_DIR)/1_spares.def flow/common/gds_merge.py
	$(call logged,$(PYTHON) flow/common/gds_merge.py --def $< --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(PARTITION_LEFS) --gds $(PARTITION_CELL_GDS) --empty 'fakeram.*' --out $@,$(SPARES_PARTITION_DIR)/logs/gds.log)

$(SPARES_PARTITION_DIR)/$(SPARES_PARTITION).png: $(SPARES_PARTITION_DIR)/1_spares.def flow/common/layout_image.tcl
	$(call logged,FLOW_LEF="$(strip $(PARTITION_LEFS))" IMAGE_DEF=$< IMAGE_WIDTH=400 IMAGE_FILE=$@ \
	  $(PICTURE_RUN) flow/common/layout_image.tcl,$(SPARES_PARTITION_DIR)/logs/picture.log)

SPARES_PARTITION_VIEWS := $(SPARES_PARTITION_DIR)/views
SPARES_PARTITION_DB := $(SPARES_PARTITION_VIEWS)/db
$(SPARES_PARTITION_DB)/12_eco.odb: $(SPARES_PARTITION_DIR)/1_spares.odb
	@mkdir -p $(@D)
	ln -sfn ../../1_spares.odb $@

$(SPARES_PARTITION_VIEWS)/$(PARTITION).lef: $(SPARES_PARTITION_DB)/12_eco.odb flow/common/abstract.tcl flow/common/abstract_supply.py
	$(call logged,ABSTRACT_FILE=$(SPARES_PARTITION_VIEWS)/$(PARTITION)_blocked.lef $(PARTITION_ENV) FLOW_DIR=$(SPARES_PARTITION_DB) \
	  $(LAYOUT_RUN) flow/common/abstract.tcl,$(SPARES_PARTITION_DIR)/logs/abstract.log)
	$(PYTHON) flow/common/abstract_supply.py $(SPARES_PARTITION_VIEWS)/$(PARTITION)_blocked.lef M6 0.08 $@

$(SPARES_PARTITION_VIEWS)/$(PARTITION)_%.lib: $(SPARES_PARTITION_DB)/12_eco.odb flow/common/timing_view.tcl $(PARTITION_SDC)
	$(call logged,$(PARTITION_ENV) FLOW_DIR=$(SPARES_PARTITION_DB) FLOW_LIBERTY="$(strip $(call PARTITION_CORNER_LIBERTY,$*))" \
	  VIEW_CORNER=$* VIEW_FILE=$@ $(LAYOUT_RUN) flow/common/timing_view.tcl,$(SPARES_PARTITION_DIR)/logs/view_$*.log)

SPARES_PARTITION_VIEW_FILES := $(SPARES_PARTITION_VIEWS)/$(PARTITION).lef \
  $(foreach corner,$(PARTITION_VIEW_CORNERS),$(SPARES_PARTITION_VIEWS)/$(PARTITION)_$(corner).lib)

.PHONY: gds-spares-partition views-spares-partition
gds-spares-partition: $(SPARES_PARTITION_GDS) $(SPARES_PARTITION_DIR)/$(SPARES_PARTITION).png
views-spares-partition: $(SPARES_PARTITION_VIEW_FILES)

# TOP
# The 1.1 ECO's database holds the partition's abstract as 1.0 wrote it. The
# 1.2 partition's abstract must be the same file, since the spares change no
# pin or blockage of the partition, and the top is then timed by the 1.2
# partition's timing views.
SPARES_TOP_START := $(ECO_DIR)/1_eco.odb
SPARES_TOP_SCRIPT := flow/spares/top_spares.tcl
SPARES_PARTITION_LEF := $(SPARES_PARTITION_VIEWS)/$(PARTITION).lef
SPARES_PARTITION_LIB = $(SPARES_PARTITION_VIEWS)/$(PARTITION)_$(1).lib
SPARES_TOP_LIBERTY := $(SLOW_CELL_LIBS) $(TOP_MACRO_LIBS) $(call SPARES_PARTITION_LIB,SS)
SPARES_TOP_FAST_LIBERTY := $(TOP_FAST_CELL_LIBS) $(TOP_MACRO_LIBS) $(call SPARES_PARTITION_LIB,FF)
SPARES_TOP_LEFS := $(CELL_LEFS) $(foreach macro,$(TOP_MACROS),$(LEF_DIR)/$(macro).lef) $(SPARES_PARTITION_LEF)
SPARES_TOP_ENV = FLOW_SETTINGS=$(TOP_SETTINGS) FLOW_DIR=$(SPARES_TOP_DIR) SPARES_START=$(SPARES_TOP_START) \
  FLOW_PLATFORM=$(PLATFORM) FLOW_THREADS=$(THREADS) \
  FLOW_LIBERTY="$(strip $(SPARES_TOP_LIBERTY))" FLOW_FAST_LIBERTY="$(strip $(SPARES_TOP_FAST_LIBERTY))" \
  FLOW_LEF="$(strip $(SPARES_TOP_LEFS))"
SPARES_TOP_INPUTS := $(SPARES_TOP_SCRIPT) $(SPARES_COMMON) $(SPARES_TOP_START) $(ECO_SDC) $(TOP_COMMON) \
  $(SPARES_PARTITION_LEF) $(call SPARES_PARTITION_LIB,SS) $(call SPARES_PARTITION_LIB,FF)

$(SPARES_TOP_DIR)/1_spares.stamp: FORCE $(SPARES_TOP_INPUTS)
	$(call stamp,$(SPARES_TOP_INPUTS),$(SPARES_TOP_LIBERTY) $(SPARES_TOP_FAST_LIBERTY) $(SPARES_TOP_LEFS))

$(SPARES_TOP_DIR)/1_spares.odb: $(SPARES_TOP_DIR)/1_spares.stamp
	@cmp -s $(SPARES_PARTITION_LEF) $(TOP_PARTITION_LEF) || \
	  { echo "the 1.2 partition's abstract differs from the one in the 1.1 top's database"; exit 1; }
	$(call logged,$(SPARES_TOP_ENV) $(LAYOUT_RUN) $(SPARES_TOP_SCRIPT),$(SPARES_TOP_DIR)/logs/1_spares.log)

$(SPARES_TOP_DIR)/1_spares.def $(SPARES_TOP_DIR)/1_spares.v: $(SPARES_TOP_DIR)/1_spares.odb ;

# GDS with the 1.2 partition's layout, and the picture
SPARES_TOP_PARTITION_GDS := $(SPARES_TOP_DIR)/$(PARTITION)_cells.gds
$(SPARES_TOP_PARTITION_GDS): $(SPARES_PARTITION_GDS) flow/top/partition_gds.py
	$(call logged,$(PYTHON) flow/top/partition_gds.py --gds $< --cells $(PARTITION_CELL_GDS) --out $@,$(SPARES_TOP_DIR)/logs/partition_gds.log)

SPARES_TOP_GDS := $(SPARES_TOP_DIR)/$(TOP).gds
$(SPARES_TOP_GDS): $(SPARES_TOP_DIR)/1_spares.def $(SPARES_TOP_PARTITION_GDS) flow/common/gds_merge.py
	$(call logged,$(PYTHON) flow/common/gds_merge.py --def $< --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(abspath $(SPARES_TOP_LEFS)) --gds $(PARTITION_CELL_GDS) $(SPARES_TOP_PARTITION_GDS) --empty 'fake.*' \
	  --out $@,$(SPARES_TOP_DIR)/logs/gds.log)

$(SPARES_TOP_DIR)/$(SPARES_TOP).png: $(SPARES_TOP_DIR)/1_spares.def flow/common/layout_image.tcl
	$(call logged,FLOW_LEF="$(strip $(SPARES_TOP_LEFS))" IMAGE_DEF=$< IMAGE_WIDTH=400 IMAGE_FILE=$@ \
	  $(PICTURE_RUN) flow/common/layout_image.tcl,$(SPARES_TOP_DIR)/logs/picture.log)

.PHONY: spares-top gds-spares-top
spares-top: $(SPARES_TOP_DIR)/1_spares.odb
gds-spares-top: $(SPARES_TOP_GDS) $(SPARES_TOP_DIR)/$(SPARES_TOP).png

# VIEWS FOR INTEGRATION
# Written by the 1.0 scripts from each level's spare database, linked under
# the name that they read: the partition's parasitics and netlists beside
# its views, and the top's abstract, timing views of each corner with the
# 1.2 partition's, parasitics and netlists.
SPARES_PARTITION_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(SPARES_PARTITION_VIEWS)/$(PARTITION)_$(corner).spef)
$(SPARES_PARTITION_SPEF) &: $(SPARES_PARTITION_DB)/12_eco.odb flow/common/parasitics.tcl
	$(call logged,$(PARTITION_ENV) FLOW_DIR=$(SPARES_PARTITION_DB) SPEF_DIR=$(SPARES_PARTITION_VIEWS) \
	  SPEF_CORNERS="$(HANDOFF_CORNERS)" $(LAYOUT_RUN) flow/common/parasitics.tcl,$(SPARES_PARTITION_DIR)/logs/parasitics.log)

SPARES_PARTITION_NETLISTS := $(SPARES_PARTITION_VIEWS)/$(PARTITION).v $(SPARES_PARTITION_VIEWS)/$(PARTITION)_pg.v
$(SPARES_PARTITION_NETLISTS) &: $(SPARES_PARTITION_DB)/12_eco.odb scripts/handoff_netlists.tcl
	$(call logged,FLOW_DIR=$(SPARES_PARTITION_DB) NETLIST_OUT=$(SPARES_PARTITION_VIEWS)/$(PARTITION) \
	  $(LAYOUT_RUN) scripts/handoff_netlists.tcl,$(SPARES_PARTITION_DIR)/logs/netlists.log)

SPARES_TOP_VIEWS := $(SPARES_TOP_DIR)/views
SPARES_TOP_DB := $(SPARES_TOP_VIEWS)/db
$(SPARES_TOP_DB)/12_eco.odb: $(SPARES_TOP_DIR)/1_spares.odb
	@mkdir -p $(@D)
	ln -sfn ../../1_spares.odb $@

$(SPARES_TOP_VIEWS)/$(TOP).lef: $(SPARES_TOP_DB)/12_eco.odb flow/common/abstract.tcl flow/common/abstract_supply.py
	$(call logged,ABSTRACT_FILE=$(SPARES_TOP_VIEWS)/$(TOP)_blocked.lef $(SPARES_TOP_ENV) FLOW_DIR=$(SPARES_TOP_DB) \
	  $(LAYOUT_RUN) flow/common/abstract.tcl,$(SPARES_TOP_DIR)/logs/abstract.log)
	$(PYTHON) flow/common/abstract_supply.py $(SPARES_TOP_VIEWS)/$(TOP)_blocked.lef M9 0.08 $@

$(SPARES_TOP_VIEWS)/$(TOP)_%.lib: $(SPARES_TOP_DB)/12_eco.odb flow/top/timing_view.tcl $(call SPARES_PARTITION_LIB,%)
	$(call logged,$(SPARES_TOP_ENV) FLOW_DIR=$(SPARES_TOP_DB) \
	  FLOW_LIBERTY="$(strip $(subst _SS_,_$*_,$(SLOW_CELL_LIBS)) $(TOP_MACRO_LIBS) $(call SPARES_PARTITION_LIB,$*))" \
	  VIEW_CORNER=$* VIEW_FILE=$@ $(LAYOUT_RUN) flow/top/timing_view.tcl,$(SPARES_TOP_DIR)/logs/view_$*.log)

SPARES_TOP_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(SPARES_TOP_VIEWS)/$(TOP)_$(corner).spef)
$(SPARES_TOP_SPEF) &: $(SPARES_TOP_DB)/12_eco.odb flow/common/parasitics.tcl
	$(call logged,$(SPARES_TOP_ENV) FLOW_DIR=$(SPARES_TOP_DB) SPEF_DIR=$(SPARES_TOP_VIEWS) SPEF_CORNERS="$(HANDOFF_CORNERS)" \
	  $(LAYOUT_RUN) flow/common/parasitics.tcl,$(SPARES_TOP_DIR)/logs/parasitics.log)

SPARES_TOP_NETLISTS := $(SPARES_TOP_VIEWS)/$(TOP).v $(SPARES_TOP_VIEWS)/$(TOP)_pg.v
$(SPARES_TOP_NETLISTS) &: $(SPARES_TOP_DB)/12_eco.odb scripts/handoff_netlists.tcl
	$(call logged,FLOW_DIR=$(SPARES_TOP_DB) NETLIST_OUT=$(SPARES_TOP_VIEWS)/$(TOP) \
	  $(LAYOUT_RUN) scripts/handoff_netlists.tcl,$(SPARES_TOP_DIR)/logs/netlists.log)

SPARES_VIEW_FILES := $(SPARES_PARTITION_VIEW_FILES) $(SPARES_PARTITION_SPEF) $(SPARES_PARTITION_NETLISTS) \
  $(SPARES_TOP_VIEWS)/$(TOP).lef $(SPARES_TOP_SPEF) $(SPARES_TOP_NETLISTS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(SPARES_TOP_VIEWS)/$(TOP)_$(corner).lib)
.PHONY: views-spares
views-spares: $(SPARES_VIEW_FILES)

# HAND-OFF OF RELEASE 1.2
# The off-on four-state run and the idle power go out as the own checks found
# them on the sign-off command's final views of both 1.2 levels. Those views
# must hold the same routed layouts as the hand-off, so make signoff comes
# first. A failed check stops the hand-off.
# Since release 1.3 this is make handoff-1-2, which fills the same folder.
HANDOFF_CHECKS_1_2 := build/checks/spares_final
.PHONY: handoff-1-2 handoff-checks-1-2
handoff-checks-1-2: $(SPARES_PARTITION_DIR)/1_spares.def $(SPARES_TOP_DIR)/1_spares.def
	@cmp -s build/signoff/$(SPARES_PARTITION)/layout/final.def $(SPARES_PARTITION_DIR)/1_spares.def && \
	  cmp -s build/signoff/$(SPARES_TOP)/layout/final.def $(SPARES_TOP_DIR)/1_spares.def || \
	  { echo "handoff: the sign-off views are not the routed layouts: run make signoff and make signoff-earlier"; exit 1; }
	@$(MAKE) --no-print-directory own-spares-off-on own-spares-idle-power spare-maps

# Release 1.2: both levels with their spares, the spare maps, and the 1.1
# constraints and UPF
handoff-1-2: gds-spares-partition gds-spares-top views-spares handoff-checks-1-2 $(PARTITION_DIR)/scan_chains.txt \
    $(TOP_DIR)/scan_chains.txt scripts/handoff_chains.py
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/constraints/eco $(HANDOFF_DIR)/results
	cp $(SPARES_PARTITION_DIR)/1_spares.odb $(HANDOFF_DIR)/$(PARTITION).odb
	cp $(SPARES_PARTITION_DIR)/1_spares.def $(HANDOFF_DIR)/$(PARTITION).def
	cp $(SPARES_TOP_DIR)/1_spares.odb $(HANDOFF_DIR)/$(TOP).odb
	cp $(SPARES_TOP_DIR)/1_spares.def $(HANDOFF_DIR)/$(TOP).def
	cp $(SPARES_PARTITION_GDS) $(SPARES_TOP_GDS) $(HANDOFF_DIR)/
	cp $(SPARES_PARTITION_VIEWS)/$(PARTITION).lef $(SPARES_TOP_VIEWS)/$(TOP).lef $(HANDOFF_DIR)/
	cp $(SPARES_PARTITION_NETLISTS) $(SPARES_TOP_NETLISTS) $(HANDOFF_DIR)/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(call SPARES_PARTITION_LIB,$(corner)) \
	  $(SPARES_PARTITION_VIEWS)/$(PARTITION)_$(corner).spef $(SPARES_TOP_VIEWS)/$(TOP)_$(corner).lib \
	  $(SPARES_TOP_VIEWS)/$(TOP)_$(corner).spef) $(HANDOFF_DIR)/
	cp $(SPARES_PARTITION_DIR)/spare_map.tsv $(HANDOFF_DIR)/spare_map_$(PARTITION).tsv
	cp $(SPARES_TOP_DIR)/spare_map.tsv $(HANDOFF_DIR)/spare_map_$(TOP).tsv
	cp $(TOP_SDC) $(PARTITION_SDC) $(HANDOFF_DIR)/constraints/
	cp $(wildcard constraints/eco/*.sdc) $(HANDOFF_DIR)/constraints/eco/
	cp $(ECO_SRC)/upf/$(TOP).upf $(HANDOFF_DIR)/
	cp $(PARTITION_DIR)/scan_chains.txt $(HANDOFF_DIR)/$(PARTITION)_scan_order.txt
	cp $(TOP_DIR)/scan_chains.txt $(HANDOFF_DIR)/$(TOP)_scan_order.txt
	python3 scripts/handoff_chains.py $(PARTITION) $(PARTITION_DIR)/scan_chains.txt \
	  $(TOP) $(TOP_DIR)/scan_chains.txt $(HANDOFF_PARTITION_COPIES) > $(HANDOFF_DIR)/scan_chains.txt
	cp $(HANDOFF_CHECKS_1_2)/off_on/off_on.log $(HANDOFF_CHECKS_1_2)/power/idle_power.log $(HANDOFF_DIR)/results/
	cp $(HANDOFF_CHECKS_1_2)/power/idle.tsv $(HANDOFF_DIR)/results/idle_power_idle.tsv
	cp $(HANDOFF_CHECKS_1_2)/power/workload.tsv $(HANDOFF_DIR)/results/idle_power_workload.tsv
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(find $(HANDOFF_DIR) -type f | wc -l) files in $(HANDOFF_DIR)"

# Pictures of where the groups sit, over the macros and the placed cells
SPARES_PICTURE_LEFS := $(foreach vt,$(patsubst %VT,%,$(CELL_VT)),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
$(SPARES_PARTITION_DIR)/spare_groups.png: $(SPARES_PARTITION_DIR)/1_spares.def scripts/spare_picture.py
	python3 scripts/spare_picture.py --def $< --lef $(SPARES_PICTURE_LEFS) $(foreach macro,$(PARTITION_MACROS),$(LEF_DIR)/$(macro).lef) \
	  --scale 3 --out $@

$(SPARES_TOP_DIR)/spare_groups.png: $(SPARES_TOP_DIR)/1_spares.def $(SPARES_PARTITION_LEF) scripts/spare_picture.py
	python3 scripts/spare_picture.py --def $< --lef $(SPARES_PICTURE_LEFS) $(foreach macro,$(TOP_MACROS),$(LEF_DIR)/$(macro).lef) \
	  $(SPARES_PARTITION_LEF) --scale 1.5 --out $@

.PHONY: spare-pictures
spare-pictures: $(SPARES_PARTITION_DIR)/spare_groups.png $(SPARES_TOP_DIR)/spare_groups.png
