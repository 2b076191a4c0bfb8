include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: ci FORCE

# KIT
PLATFORM ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
LEF_DIR := $(PLATFORM)/lef
CELL_VT := LVT RVT SLVT
SLOW_CELL_LIBS := $(foreach vt,$(CELL_VT),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
CELL_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(patsubst %VT,%,$(CELL_VT)),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# A stage runs again only when the content of its inputs changes. Its stamp
# holds the hashes of those inputs and of its settings, and is rewritten only
# when they differ, so a newer date alone starts nothing.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A step's log is kept, and its end is shown when the step fails.
define logged
@mkdir -p $(dir $(2))
@echo "$(notdir $(2:.log=))"
@$(1) > $(2) 2>&1 || { tail -40 $(2); echo "failed: see $(2)"; exit 1; }
endef

# PARTITION
PARTITION := flow_partition
PARTITION_DIR := build/$(PARTITION)
PARTITION_SETTINGS := flow/partition/settings.tcl
PARTITION_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(PARTITION).json"))["files"]))')
PARTITION_SDC := $(addprefix constraints/$(PARTITION)_,func.sdc func_off.sdc shift.sdc ports.sdc)
PARTITION_MACROS := fakeram_256x64 fakeram_256x128
PARTITION_MACRO_LIBS := $(foreach macro,$(PARTITION_MACROS),$(LIB_DIR)/$(macro).lib)
PARTITION_LIBERTY := $(SLOW_CELL_LIBS) $(PARTITION_MACRO_LIBS)
PARTITION_LEFS := $(CELL_LEFS) $(foreach macro,$(PARTITION_MACROS),$(LEF_DIR)/$(macro).lef)
PARTITION_NETLIST := $(PARTITION_DIR)/synth/synth.v
PARTITION_INCLUDES := rtl
PARTITION_SYNTH_SDC := constraints/$(PARTITION)_func.sdc
PARTITION_CONFIG := signoff/$(PARTITION).toml

# Setup is timed at the slow corner and hold at the fast one. The SRAM views
# are typical only and serve every corner.
PARTITION_CORNER_LIBERTY = $(subst _SS_,_$(1)_,$(PARTITION_LIBERTY))
PARTITION_FAST_LIBERTY := $(call PARTITION_CORNER_LIBERTY,FF)

PARTITION_ENV = FLOW_SETTINGS=$(PARTITION_SETTINGS) FLOW_DIR=$(PARTITION_DIR) \
  FLOW_PLATFORM=$(PLATFORM) FLOW_THREADS=$(THREADS) FLOW_NETLIST=$(PARTITION_NETLIST) \
  FLOW_LIBERTY="$(strip $(PARTITION_LIBERTY))" FLOW_FAST_LIBERTY="$(strip $(PARTITION_FAST_LIBERTY))" \
  FLOW_LEF="$(strip $(PARTITION_LEFS))"
PARTITION_COMMON := $(PARTITION_SETTINGS) $(PARTITION_SDC) flow/common/checkpoint.tcl tools/tools.mk

# Synthesis at the slow corner with all three thresholds
$(PARTITION_DIR)/1_synth.stamp: FORCE $(PARTITION_RTL) $(PARTITION_SDC) tools/synth.tcl tools/tools.mk
	$(call stamp,$(PARTITION_RTL) $(PARTITION_SDC) tools/synth.tcl tools/tools.mk,$(PARTITION_LIBERTY) $(SYNTH_DONT_USE) $(SYNTH_EFFORT))

$(PARTITION_NETLIST): $(PARTITION_DIR)/1_synth.stamp
	@rm -rf $(PARTITION_DIR)/synth
	$(call logged,SYNTH_TOP=$(PARTITION) SYNTH_SOURCES="$(PARTITION_RTL)" SYNTH_INCLUDES=$(PARTITION_INCLUDES) \
	  SYNTH_LIBS="$(strip $(SLOW_CELL_LIBS))" SYNTH_MACRO_LIBS="$(strip $(PARTITION_MACRO_LIBS))" \
	  SYNTH_SDC=$(PARTITION_SYNTH_SDC) SYNTH_SDC_DIRS="constraints /opt/signoff" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(THREADS) \
	  SYNTH_OUT=$(PARTITION_DIR)/synth $(SYNTH_RUN),$(PARTITION_DIR)/logs/1_synth.log)

# Layout stages: the script, the checkpoint before and the common settings
PARTITION_STAGES := 2_floorplan 3_power_grid 4_scan_swap 5_global_place 6_scan_stitch 7_detail_place \
  8_clock_tree 9_global_route 10_detail_route 11_finish 12_eco
stage_script = $(firstword $(wildcard flow/partition/$(1).tcl flow/common/$(1).tcl))
stage_name = $(word 2,$(subst _, ,$(1)))$(if $(word 3,$(subst _, ,$(1))),_$(word 3,$(subst _, ,$(1))))
2_floorplan_input := $(PARTITION_NETLIST)
3_power_grid_input := $(PARTITION_DIR)/2_floorplan.odb
4_scan_swap_input := $(PARTITION_DIR)/3_power_grid.odb
5_global_place_input := $(PARTITION_DIR)/4_scan_swap.odb flow/common/checks.tcl
6_scan_stitch_input := $(PARTITION_DIR)/5_global_place.odb flow/common/checks.tcl
7_detail_place_input := $(PARTITION_DIR)/6_scan_stitch.odb
8_clock_tree_input := $(PARTITION_DIR)/7_detail_place.odb flow/common/corners.tcl
9_global_route_input := $(PARTITION_DIR)/8_clock_tree.odb flow/common/corners.tcl
10_detail_route_input := $(PARTITION_DIR)/9_global_route.odb flow/common/corners.tcl
11_finish_input := $(PARTITION_DIR)/10_detail_route.odb flow/common/corners.tcl
12_eco_input := $(PARTITION_DIR)/11_finish.odb flow/common/corners.tcl

define partition_stage
$(PARTITION_DIR)/$(1).stamp: FORCE $(call stage_script,$(call stage_name,$(1))) $($(1)_input) $(PARTITION_COMMON)
	$$(call stamp,$(call stage_script,$(call stage_name,$(1))) $($(1)_input) $(PARTITION_COMMON),$(PARTITION_LIBERTY) $(PARTITION_LEFS))

$(PARTITION_DIR)/$(1).odb: $(PARTITION_DIR)/$(1).stamp
	$$(call logged,$(PARTITION_ENV) $(LAYOUT_RUN) $(call stage_script,$(call stage_name,$(1))),$(PARTITION_DIR)/logs/$(1).log)

$(PARTITION_DIR)/$(1).def: $(PARTITION_DIR)/$(1).odb ;
endef
$(foreach stage,$(PARTITION_STAGES),$(eval $(call partition_stage,$(stage))))

$(PARTITION_DIR)/6_scan_stitch.v: $(PARTITION_DIR)/6_scan_stitch.odb ;
$(PARTITION_DIR)/12_eco.v: $(PARTITION_DIR)/12_eco.odb ;

# GDS
# The routed DEF is streamed with the kit's cell layouts. The SRAMs have no
# layout in the kit and stay empty cells, which sign-off takes as black boxes.
PYTHON ?= $(PYTHON_EXE)
PARTITION_GDS := $(PARTITION_DIR)/$(PARTITION).gds
PARTITION_CELL_GDS := $(foreach vt,$(patsubst %VT,%,$(CELL_VT)),$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(PARTITION_GDS): $(PARTITION_DIR)/12_eco.def flow/common/gds_merge.py
	$(call logged,$(PYTHON) flow/common/gds_merge.py --def $< --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(PARTITION_LEFS) --gds $(PARTITION_CELL_GDS) --empty 'fakeram.*' --out $@,$(PARTITION_DIR)/logs/gds.log)

# Layout picture for the README
PICTURE_RUN := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
$(PARTITION_DIR)/$(PARTITION).png: $(PARTITION_DIR)/12_eco.def flow/common/layout_image.tcl
	$(call logged,FLOW_LEF="$(strip $(PARTITION_LEFS))" IMAGE_DEF=$< IMAGE_WIDTH=400 IMAGE_FILE=$@ \
	  $(PICTURE_RUN) flow/common/layout_image.tcl,$(PARTITION_DIR)/logs/picture.log)

# Views for the top: the abstract with its supply pins free on M6, and a
# timing view of each corner, each written in a session with that corner alone.
PARTITION_VIEWS := $(PARTITION_DIR)/views
PARTITION_VIEW_CORNERS := SS TT FF
$(PARTITION_VIEWS)/$(PARTITION).lef: $(PARTITION_DIR)/12_eco.odb flow/common/abstract.tcl flow/common/abstract_supply.py
	$(call logged,ABSTRACT_FILE=$(PARTITION_VIEWS)/$(PARTITION)_blocked.lef $(PARTITION_ENV) \
	  $(LAYOUT_RUN) flow/common/abstract.tcl,$(PARTITION_DIR)/logs/abstract.log)
	$(PYTHON) flow/common/abstract_supply.py $(PARTITION_VIEWS)/$(PARTITION)_blocked.lef M6 0.08 $@

$(PARTITION_VIEWS)/$(PARTITION)_%.lib: $(PARTITION_DIR)/12_eco.odb flow/common/timing_view.tcl $(PARTITION_SDC)
	$(call logged,$(PARTITION_ENV) FLOW_LIBERTY="$(strip $(call PARTITION_CORNER_LIBERTY,$*))" \
	  VIEW_CORNER=$* VIEW_FILE=$@ $(LAYOUT_RUN) flow/common/timing_view.tcl,$(PARTITION_DIR)/logs/view_$*.log)

PARTITION_VIEW_FILES := $(PARTITION_VIEWS)/$(PARTITION).lef \
  $(foreach corner,$(PARTITION_VIEW_CORNERS),$(PARTITION_VIEWS)/$(PARTITION)_$(corner).lib)

# SRAM SIGN-OFF VIEWS
# The kit's macro Liberty carries a clock energy of its own, and the drop
# analysis adds the specified power to each instance. Sign-off reads copies
# without the power groups, timing unchanged, written here at build time.
MACRO_VIEWS := build/macro_views
MACRO_VIEW_NAMES := fakeram_256x64 fakeram_256x128 fakeregfile_64x64
$(MACRO_VIEWS)/%.lib: $(LIB_DIR)/%.lib scripts/macro_views.py
	@mkdir -p $(@D)
	python3 scripts/macro_views.py $< $@

MACRO_VIEW_FILES := $(foreach macro,$(MACRO_VIEW_NAMES),$(MACRO_VIEWS)/$(macro).lib)

# Sign-off of the routed partition, on the flow's thread count
.PHONY: signoff-partition
signoff-partition: $(PARTITION_DIR)/12_eco.def $(PARTITION_GDS) $(PARTITION_NETLIST) $(MACRO_VIEW_FILES)
	signoff run -j $(SIGNOFF_JOBS) $(PARTITION_CONFIG)

# Equivalence of the stitched netlist with the RTL, scan held off
$(PARTITION_DIR)/equiv.stamp: FORCE $(PARTITION_DIR)/6_scan_stitch.v $(PARTITION_NETLIST) $(PARTITION_RTL) tools/equiv.sh
	$(call stamp,$(PARTITION_DIR)/6_scan_stitch.v $(PARTITION_NETLIST) $(PARTITION_RTL) tools/equiv.sh,)

$(PARTITION_DIR)/equiv.pass: $(PARTITION_DIR)/equiv.stamp
	$(call logged,$(EQUIV_RUN) $(PARTITION_DIR)/equiv $(PARTITION) $(PARTITION_DIR)/6_scan_stitch.v \
	  $(PARTITION_DIR)/synth/stages "$(strip $(PARTITION_LIBERTY))" $(PARTITION_RTL),$(PARTITION_DIR)/logs/equiv.log)
	@touch $@

# Early sign-off of the constraints and taps on the stitched placement
PARTITION_SIGNOFF := $(PARTITION_CONFIG) signoff/$(PARTITION).limits.toml designs/$(PARTITION).json
$(PARTITION_DIR)/early.stamp: FORCE $(PARTITION_DIR)/6_scan_stitch.def $(PARTITION_SDC) $(PARTITION_SIGNOFF)
	$(call stamp,$(PARTITION_DIR)/6_scan_stitch.def $(PARTITION_SDC) $(PARTITION_SIGNOFF),)

$(PARTITION_DIR)/early.pass: $(PARTITION_DIR)/early.stamp $(MACRO_VIEW_FILES)
	$(call logged,signoff run -j $(THREADS) $(PARTITION_CONFIG) --early $(PARTITION_DIR)/6_scan_stitch.def,$(PARTITION_DIR)/logs/early.log)
	@tail -1 $(PARTITION_DIR)/logs/early.log
	@touch $@

# Floorplan and scan targets on the stitched placement
$(PARTITION_DIR)/floorplan_check.stamp: FORCE $(PARTITION_DIR)/6_scan_stitch.def scripts/check_floorplan.tcl $(PARTITION_SETTINGS)
	$(call stamp,$(PARTITION_DIR)/6_scan_stitch.def scripts/check_floorplan.tcl $(PARTITION_SETTINGS),)

$(PARTITION_DIR)/floorplan_check.pass: $(PARTITION_DIR)/floorplan_check.stamp
	$(call logged,CHECK_DEF=$(PARTITION_DIR)/6_scan_stitch.def CHECK_SETTINGS=$(PARTITION_SETTINGS) \
	  FLOW_LEF="$(strip $(PARTITION_LEFS))" $(LAYOUT_RUN) scripts/check_floorplan.tcl,$(PARTITION_DIR)/logs/floorplan_check.log)
	@grep -v '^read\|^\[INFO' $(PARTITION_DIR)/logs/floorplan_check.log
	@touch $@

# The floorplan check must fail on settings that the layout does not meet.
FLOORPLAN_BAD := tests/cases/check_floorplan_bad_settings.tcl
.PHONY: check-floorplan-test
check-floorplan-test: $(PARTITION_DIR)/6_scan_stitch.def
	@mkdir -p $(PARTITION_DIR)/logs
	@if CHECK_DEF=$(PARTITION_DIR)/6_scan_stitch.def CHECK_SETTINGS=$(FLOORPLAN_BAD) \
	    FLOW_LEF="$(strip $(PARTITION_LEFS))" $(LAYOUT_RUN) scripts/check_floorplan.tcl \
	    > $(PARTITION_DIR)/logs/floorplan_check_bad.log 2>&1; then \
	  echo "check-floorplan-test: the check passed bad settings"; exit 1; fi
	@for fault in 'utilization' 'routing reaches M7' 'pins are not on the north edge' 'channel between'; do \
	  grep -q "$$fault" $(PARTITION_DIR)/logs/floorplan_check_bad.log || \
	    { echo "check-floorplan-test: no fault '$$fault' reported"; exit 1; }; done
	@echo "check-floorplan-test: bad settings failed as expected"

# The checks of global placement must stop on each planted fault.
FLOW_FAULTS := unmatched:'constraint matches nothing' unconstrained:'not fully constrained' \
  overlap:'overlaps' supply:'is unconnected'
.PHONY: flow-checks-test
flow-checks-test: $(PARTITION_DIR)/4_scan_swap.odb
	@mkdir -p $(PARTITION_DIR)/logs
	@for case in $(FLOW_FAULTS); do \
	  fault=$${case%%:*}; message=$${case#*:}; log=$(PARTITION_DIR)/logs/flow_fault_$$fault.log; \
	  if CHECK_FAULT=$$fault $(PARTITION_ENV) $(LAYOUT_RUN) tests/cases/flow_checks_faults.tcl > $$log 2>&1; then \
	    echo "flow-checks-test: no check stopped on the fault $$fault"; exit 1; fi; \
	  grep -q "$$message" $$log || { echo "flow-checks-test: fault $$fault stopped without '$$message'"; exit 1; }; \
	  echo "flow-checks-test: $$fault stopped: $$(grep -m1 -A1 'Error' $$log | tail -1 | sed 's/^ *//')"; \
	done

# Worst setup slack of each path class on one stage, for the run records
CLASS_STAGE ?= 7_detail_place
.PHONY: class-slack-partition
class-slack-partition: $(PARTITION_DIR)/$(CLASS_STAGE).odb scripts/class_slack.tcl
	$(call logged,$(PARTITION_ENV) CLASS_STAGE=$(CLASS_STAGE) CLASS_LEVEL=partition \
	  $(LAYOUT_RUN) scripts/class_slack.tcl,$(PARTITION_DIR)/reports/class_slack_$(CLASS_STAGE).log)
	@sed -n '/^class/,$$p' $(PARTITION_DIR)/reports/class_slack_$(CLASS_STAGE).log

.PHONY: synth-partition floorplan-partition power-grid-partition global-place-partition \
  stitch-partition place-partition clock-tree-partition global-route-partition route-partition \
  finish-partition eco-partition gds-partition views-partition macro-views \
  equiv-partition early-partition check-floorplan ci-partition clean-partition
synth-partition: $(PARTITION_NETLIST)
floorplan-partition: $(PARTITION_DIR)/2_floorplan.odb
power-grid-partition: $(PARTITION_DIR)/3_power_grid.odb
global-place-partition: $(PARTITION_DIR)/5_global_place.odb
stitch-partition: $(PARTITION_DIR)/6_scan_stitch.odb
place-partition: $(PARTITION_DIR)/7_detail_place.odb
clock-tree-partition: $(PARTITION_DIR)/8_clock_tree.odb
global-route-partition: $(PARTITION_DIR)/9_global_route.odb
route-partition: $(PARTITION_DIR)/10_detail_route.odb
finish-partition: $(PARTITION_DIR)/11_finish.odb
eco-partition: $(PARTITION_DIR)/12_eco.odb
gds-partition: $(PARTITION_GDS) $(PARTITION_DIR)/$(PARTITION).png
views-partition: $(PARTITION_VIEW_FILES)
macro-views: $(MACRO_VIEW_FILES)
equiv-partition: $(PARTITION_DIR)/equiv.pass
early-partition: $(PARTITION_DIR)/early.pass
check-floorplan: $(PARTITION_DIR)/floorplan_check.pass
ci-partition: equiv-partition early-partition check-floorplan check-floorplan-test flow-checks-test
clean-partition:
	rm -rf $(PARTITION_DIR)

# FUNCTION
# The testbench and the design's description, judged by the sign-off command
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
FUNCTION_JOBS ?= 12
.PHONY: function model unit-test
function:
	signoff run -j $(FUNCTION_JOBS) --out build/signoff/function signoff/carbon_lrc.toml --only $(SIGNOFF_FUNCTION)

# Protocol models, outside CI
model:
	$(MAKE) -C model all

# Unit benches of the project's own
unit-test:
	tests/unit/run.sh

# OWN CHECKS OF THE FINAL LAYOUTS
-include scripts/checks.mk

# SIGN-OFF AND HAND-OFF
# make signoff builds the newest release of each level in each grade and
# judges it: the partitions of release 1.2 and of the 950 MHz grade side by
# side, then the top of release 1.4 and the grade's top, each of which counts
# its partition at the power of the partition's own run, and then the own
# checks of release 1.4 and of the grade. The ECO stages of the 1.1, 1.2 and
# 1.3 tops are outside it: make signoff-earlier builds them and judges the
# partition of release 1.0 and the tops of releases 1.0 to 1.3 (the 1.2 and
# 1.3 tops read the run of the 1.2 partition, so it comes after make signoff),
# with the own checks of those releases. Every run goes on past a failed
# check, and the target fails at the end if any verdict was FAIL.
.PHONY: signoff signoff-earlier signoff-top
# The layouts repeat exactly at the flow's thread count, and the sign-off runs
# take their own core count. SIGNOFF_ARGS passes more options to every run,
# such as --release, and the configurations named in SIGNOFF_RECORD also get
# --record.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_ARGS ?=
SIGNOFF_RECORD ?=
SIGNOFF_LOGS := build/signoff/logs
SIGNOFF_PARTITIONS = $(SPARES_PARTITION) $(PARTITION)_950
SIGNOFF_TOPS = $(RELEASE_1_4) $(TOP)_950
EARLIER_PARTITIONS = $(PARTITION)
EARLIER_TOPS = $(TOP) $(ECO) $(SPARES_TOP) $(SCAN_EXIT)
define signoff_side_by_side
pids=; for name in $(1); do \
  case " $(SIGNOFF_RECORD) " in *" $$name "*) record=--record;; *) record=;; esac; \
  signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $$record signoff/$$name.toml > $(SIGNOFF_LOGS)/$$name.log 2>&1 & \
  pids="$$pids $$!"; \
done; \
for pid in $$pids; do wait $$pid || failed=1; done; \
for name in $(1); do cat $(SIGNOFF_LOGS)/$$name.log; done
endef

define signoff_verdicts
for name in $(1); do \
  echo "$$name: $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
    build/signoff/$$name/report.json 2>/dev/null || echo 'no report')"; \
done
endef

signoff: gds-partition views-partition macro-views gds-spares-partition views-spares-partition \
    release-1-4-layouts grade-950-layouts
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=0; \
	$(call signoff_side_by_side,$(SIGNOFF_PARTITIONS)); \
	$(call signoff_side_by_side,$(SIGNOFF_TOPS)); \
	$(MAKE) --no-print-directory own-checks-1-4 || failed=1; \
	$(MAKE) --no-print-directory own-checks-950 || failed=1; \
	$(call signoff_verdicts,$(SIGNOFF_PARTITIONS) $(SIGNOFF_TOPS)); \
	exit $$failed

signoff-earlier: gds-partition views-partition macro-views gds-top gds-eco eco-sources \
    gds-spares-partition views-spares-partition gds-spares-top scan-exit-sources synth-scan-exit gds-scan-exit
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=0; \
	$(call signoff_side_by_side,$(EARLIER_PARTITIONS)); \
	$(call signoff_side_by_side,$(EARLIER_TOPS)); \
	$(MAKE) --no-print-directory own-checks CHECK_DATA=final || failed=1; \
	$(MAKE) --no-print-directory own-checks-eco || failed=1; \
	$(MAKE) --no-print-directory own-checks-spares || failed=1; \
	$(MAKE) --no-print-directory own-checks-scan-exit || failed=1; \
	$(call signoff_verdicts,$(EARLIER_PARTITIONS) $(EARLIER_TOPS)); \
	exit $$failed

signoff-top: gds-top macro-views
	signoff run -j $(SIGNOFF_JOBS) signoff/$(TOP).toml

# The views that chip integration takes, copied from each level's last stage
# and its views. The top's names are set here because flow/top.mk is read
# after this section.
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_TOP := carbon_lrc
HANDOFF_TOP_DIR := build/$(HANDOFF_TOP)
HANDOFF_PARTITION_COPIES := 4

# SCAN CHAINS
# The stitch stage of each level writes its chain report.
$(PARTITION_DIR)/scan_chains.txt: $(PARTITION_DIR)/6_scan_stitch.odb ;
$(HANDOFF_TOP_DIR)/scan_chains.txt: $(HANDOFF_TOP_DIR)/6_scan_stitch.odb ;

# RELEASE 1.1 TOP
# The hand-off carries the ECO's top with the unchanged partition. The view
# scripts read a folder's last stage under the name 12_eco, so the ECO's
# database is linked under that name in a folder of its own, and its views
# are written by the same scripts and settings as release 1.0's.
HANDOFF_ECO := carbon_lrc_eco
HANDOFF_ECO_DIR := build/$(HANDOFF_ECO)
HANDOFF_ECO_VIEWS := $(HANDOFF_ECO_DIR)/views
HANDOFF_ECO_DB := $(HANDOFF_ECO_VIEWS)/db
$(HANDOFF_ECO_DB)/12_eco.odb: $(HANDOFF_ECO_DIR)/1_eco.odb
	@mkdir -p $(@D)
	ln -sfn ../../1_eco.odb $@

$(HANDOFF_ECO_VIEWS)/$(HANDOFF_TOP).lef: $(HANDOFF_ECO_DB)/12_eco.odb flow/common/abstract.tcl flow/common/abstract_supply.py
	$(call logged,ABSTRACT_FILE=$(HANDOFF_ECO_VIEWS)/$(HANDOFF_TOP)_blocked.lef $(TOP_ENV) FLOW_DIR=$(HANDOFF_ECO_DB) \
	  $(LAYOUT_RUN) flow/common/abstract.tcl,$(HANDOFF_ECO_DIR)/logs/abstract.log)
	$(PYTHON) flow/common/abstract_supply.py $(HANDOFF_ECO_VIEWS)/$(HANDOFF_TOP)_blocked.lef M9 0.08 $@

$(HANDOFF_ECO_VIEWS)/$(HANDOFF_TOP)_%.lib: $(HANDOFF_ECO_DB)/12_eco.odb flow/top/timing_view.tcl $(PARTITION_VIEWS)/$(PARTITION)_%.lib
	$(call logged,$(TOP_ENV) FLOW_DIR=$(HANDOFF_ECO_DB) \
	  FLOW_LIBERTY="$(strip $(subst _SS_,_$*_,$(SLOW_CELL_LIBS)) $(TOP_MACRO_LIBS) $(PARTITION_VIEWS)/$(PARTITION)_$*.lib)" \
	  VIEW_CORNER=$* VIEW_FILE=$@ $(LAYOUT_RUN) flow/top/timing_view.tcl,$(HANDOFF_ECO_DIR)/logs/view_$*.log)

HANDOFF_ECO_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ECO_VIEWS)/$(HANDOFF_TOP)_$(corner).spef)
$(HANDOFF_ECO_SPEF) &: $(HANDOFF_ECO_DB)/12_eco.odb flow/common/parasitics.tcl
	$(call logged,$(TOP_ENV) FLOW_DIR=$(HANDOFF_ECO_DB) SPEF_DIR=$(HANDOFF_ECO_VIEWS) SPEF_CORNERS="$(HANDOFF_CORNERS)" \
	  $(LAYOUT_RUN) flow/common/parasitics.tcl,$(HANDOFF_ECO_DIR)/logs/parasitics.log)

# Each level once without fillers, taps and supply pins, for timing and
# simulation, and once with all of them, for LVS and supply-aware simulation.
HANDOFF_ECO_NETLISTS := $(HANDOFF_ECO_VIEWS)/$(HANDOFF_TOP).v $(HANDOFF_ECO_VIEWS)/$(HANDOFF_TOP)_pg.v
$(HANDOFF_ECO_NETLISTS) &: $(HANDOFF_ECO_DB)/12_eco.odb scripts/handoff_netlists.tcl
	$(call logged,FLOW_DIR=$(HANDOFF_ECO_DB) NETLIST_OUT=$(HANDOFF_ECO_VIEWS)/$(HANDOFF_TOP) \
	  $(LAYOUT_RUN) scripts/handoff_netlists.tcl,$(HANDOFF_ECO_DIR)/logs/netlists.log)

HANDOFF_ECO_VIEW_FILES := $(HANDOFF_ECO_VIEWS)/$(HANDOFF_TOP).lef $(HANDOFF_ECO_SPEF) $(HANDOFF_ECO_NETLISTS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ECO_VIEWS)/$(HANDOFF_TOP)_$(corner).lib)
.PHONY: views-eco
views-eco: $(HANDOFF_ECO_VIEW_FILES)

# The release 1.2 hand-off (make handoff) is in flow/spares.mk, after the
# names of its layouts.

# CONTINUOUS INTEGRATION
# The release 1.1 ECO adds its design description and testbench on the
# patched RTL.
.PHONY: ci-eco
ci-eco: eco-sources
	signoff run -j $(FUNCTION_JOBS) --out build/signoff/ci_eco signoff/carbon_lrc_eco.toml --only lock,design,bench

# The release 1.2 configurations are read, and must include the locked
# limits; their design and testbench are those of release 1.1.
.PHONY: ci-spares
ci-spares:
	signoff validate signoff/$(PARTITION)_spares.toml
	signoff validate signoff/$(TOP)_spares.toml
	signoff run --out build/signoff/ci_spares_partition signoff/$(PARTITION)_spares.toml --only lock
	signoff run --out build/signoff/ci_spares_top signoff/$(TOP)_spares.toml --only lock

# Release 1.3 adds its design description, its testbench on the patched RTL,
# and the proofs on the RTL of releases 1.1 and 1.3. The proofs on the layout
# netlists run with the own checks.
.PHONY: ci-scan-exit
ci-scan-exit: scan-exit-sources eco-sources
	signoff validate signoff/$(SCAN_EXIT).toml
	signoff run -j $(FUNCTION_JOBS) --out build/signoff/ci_scan_exit signoff/$(SCAN_EXIT).toml --only lock,design,bench
	$(MAKE) --no-print-directory -k proofs CLAMP_ENABLE_NETLIST= CLAMP_ENABLE_BAD_NETLIST=

CI_TARGETS += function unit-test ci-partition ci-eco ci-spares ci-scan-exit
-include flow/top.mk
-include flow/eco.mk
-include flow/spares.mk
-include flow/scan_exit.mk
-include flow/release_1_4.mk
-include flow/grade_950.mk
-include scripts/checks_spares.mk
-include scripts/checks_scan_exit.mk
-include scripts/checks_exit_cases.mk
-include formal/formal.mk
-include scripts/checks_950.mk
-include scripts/checks_1_4.mk

# The checks run side by side, each keeping its output together. The top's
# early run reads the partition's placement in a make of its own, so that
# placement is built here first, once for both.
CI_JOBS ?= 5
ci-top: $(PARTITION_DIR)/7_detail_place.odb
ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target $(CI_TARGETS)

FORCE:
