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
