# OWN CHECKS OF THE SPARE CELLS
# Every own check runs on the final views of both 1.2 levels, with the
# function, constraints and patched benches of 1.1. The spares are on no
# chain, so the chain reports of 1.0 stand.
SPARES_CHECKS_DIR ?= build/checks/spares_final
SPARES_CHECK_VARS = CHECK_DATA=final CHECKS_DIR=$(SPARES_CHECKS_DIR) CHECK_DESIGN=$(ECO) CHECK_SDC_DIR=constraints/eco \
  CHECK_TESTS=$(ECO_SRC)/tests CHECK_PARTITION_VIEWS=build/signoff/$(SPARES_PARTITION) \
  CHECK_TOP_VIEWS=build/signoff/$(SPARES_TOP) CHECK_PARTITION_LEF=$(SPARES_PARTITION_LEF) \
  CHECK_PARTITION_LIB=$(call SPARES_PARTITION_LIB,SS) CHECK_PARTITION_CHAINS=$(PARTITION_DIR)/scan_chains.txt \
  CHECK_TOP_CHAINS=build/$(TOP)/scan_chains.txt CHECK_SPARES=required

SPARES_OWN_CHECKS := $(subst own-,own-spares-,$(OWN_CHECKS))
SPARES_OWN_CHECK_TESTS := $(subst own-,own-spares-,$(OWN_CHECK_TESTS))
.PHONY: $(SPARES_OWN_CHECKS) $(SPARES_OWN_CHECK_TESTS)
$(filter-out own-spares-floorplan,$(SPARES_OWN_CHECKS)) $(SPARES_OWN_CHECK_TESTS): own-spares-%: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory $(SPARES_CHECK_VARS) own-$*

# The floorplan check's verdict, then its lines on the spares of each level
own-spares-floorplan: $(ECO_SRC)/applied
	@status=0; $(MAKE) --no-print-directory $(SPARES_CHECK_VARS) own-floorplan || status=$$?; \
	  for level in partition top; do grep -h '^spares' $(SPARES_CHECKS_DIR)/floorplan/$$level.log | sed "s/^/  $$level /"; done; \
	  exit $$status

# The bad inputs of the 1.1 protocol checks: the shift before the rail term,
# the test-mode entry on the 1.0 top and the scan exit in the wrong order
SPARES_ECO_TESTS := scan-wait off-on scan-exit
.PHONY: $(addprefix own-test-spares-,$(SPARES_ECO_TESTS))
$(addprefix own-test-spares-,$(SPARES_ECO_TESTS)): own-test-spares-%: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory $(SPARES_CHECK_VARS) eco-test-$*

# BAD INPUTS OF THE SPARE RULES
# One fault in a final DEF for each rule of the floorplan check on spares. The
# partition takes the faults of connection, the top those of supply and place.
spare_partition_floorplan = CHECK_LEVEL=partition CHECK_LEF="$(CHECK_PARTITION_LEFS)" CHECK_DEF=$(1) \
  CHECK_UTILIZATION=$(CHECK_UTILIZATION_PCT) CHECK_UTILIZATION_TOLERANCE=$(CHECK_UTILIZATION_TOLERANCE) \
  CHECK_SIGNAL_TOP=M6 CHECK_SUPPLY_TOP=M6 CHECK_SPARES=required $(CHECK_RUN) scripts/top_floorplan.tcl
spare_top_floorplan = CHECK_LEVEL=top CHECK_LEF="$(CHECK_TOP_LEFS)" CHECK_DEF=$(1) CHECK_PARTITION=$(PARTITION) \
  CHECK_CHANNEL=$(CHECK_CHANNEL_UM) CHECK_PIN_SIDES="$(CHECK_PIN_SIDES)" \
  CHECK_SIGNAL_TOP=M7 CHECK_SUPPLY_TOP=M9 CHECK_SPARES=required $(CHECK_RUN) scripts/top_floorplan.tcl

SPARE_PARTITION_FAULTS := shared clock output open
SPARE_TOP_FAULTS := supply box
spare_fault_shared := move_pin spare_g02_nand2_1 B scan_en
spare_fault_clock := move_pin spare_g03_sdfh_1 CLK clk
spare_fault_output := move_pin spare_g05_inv_1 Y busy
spare_fault_open := open_pin spare_g06_or2_1 B
spare_fault_supply := move_pin spare_g04_dffasrhqn_1 VDD VDD_FT
# A place inside the box of u_part0
spare_fault_box := move_cell spare_g02_inv_1 20.142 217.080

$(foreach fault,$(SPARE_PARTITION_FAULTS),$(BAD_DIR)/spare_$(fault)/$(PARTITION).def): $(BAD_DIR)/spare_%/$(PARTITION).def: \
    $(CHECK_PARTITION_DEF) scripts/bad_input.tcl
	tclsh scripts/bad_input.tcl $(word 1,$(spare_fault_$*)) $< $@ $(wordlist 2,9,$(spare_fault_$*))

$(foreach fault,$(SPARE_TOP_FAULTS),$(BAD_DIR)/spare_$(fault)/$(CHECK_TOP).def): $(BAD_DIR)/spare_%/$(CHECK_TOP).def: \
    $(CHECK_TOP_DEF) scripts/bad_input.tcl
	tclsh scripts/bad_input.tcl $(word 1,$(spare_fault_$*)) $< $@ $(wordlist 2,9,$(spare_fault_$*))

$(BAD_DIR)/spare_%/partition.log: $(BAD_DIR)/spare_%/$(PARTITION).def scripts/top_floorplan.tcl
	$(call checked_run,$(call spare_partition_floorplan,$<),$@)

$(BAD_DIR)/spare_%/top.log: $(BAD_DIR)/spare_%/$(CHECK_TOP).def $(CHECK_PARTITION_LEF) scripts/top_floorplan.tcl
	$(call checked_run,$(call spare_top_floorplan,$<),$@)

# The 1.1 top, which holds no spares
SPARES_NONE_DEF ?= build/signoff/$(ECO)/layout/final.def
$(BAD_DIR)/spare_none/top.log: $(SPARES_NONE_DEF) $(CHECK_PARTITION_LEF) scripts/top_floorplan.tcl
	$(call checked_run,$(call spare_top_floorplan,$<),$@)

.PHONY: spares-test-floorplan
spares-test-floorplan: $(foreach fault,$(SPARE_PARTITION_FAULTS),$(BAD_DIR)/spare_$(fault)/partition.log) \
    $(foreach fault,$(SPARE_TOP_FAULTS) none,$(BAD_DIR)/spare_$(fault)/top.log)
	$(call expect_failure,$(BAD_DIR)/spare_shared/partition.log,spare spare_g02_nand2_1 input B shares net scan_en)
	$(call expect_failure,$(BAD_DIR)/spare_clock/partition.log,spare spare_g03_sdfh_1 pin CLK is on clock net clk)
	$(call expect_failure,$(BAD_DIR)/spare_output/partition.log,spare spare_g05_inv_1 output Y is on net busy)
	$(call expect_failure,$(BAD_DIR)/spare_open/partition.log,spare spare_g06_or2_1 input B is open)
	$(call expect_failure,$(BAD_DIR)/spare_supply/top.log,spare spare_g04_dffasrhqn_1 pin VDD is on VDD_FT)
	$(call expect_failure,$(BAD_DIR)/spare_box/top.log,is inside the box of u_part0)
	$(call expect_failure,$(BAD_DIR)/spare_none/top.log,the layout holds no spare cells)

.PHONY: own-test-spares-floorplan
own-test-spares-floorplan: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory $(SPARES_CHECK_VARS) spares-test-floorplan

# EQUIVALENCE
# Each 1.2 netlist against its start, the partition against 1.0's and the
# top against 1.1's, with no input held, so that every mode is covered. The
# partition is a box at the top, compared at its pins.
SPARES_EQUIV_DIR := $(SPARES_CHECKS_DIR)/equiv
SPARES_PARTITION_GOLDEN ?= build/signoff/$(PARTITION)/layout/final.v
SPARES_PARTITION_NETLIST ?= build/signoff/$(SPARES_PARTITION)/layout/final.v
SPARES_TOP_GOLDEN ?= build/signoff/$(ECO)/layout/final.v
SPARES_TOP_NETLIST ?= build/signoff/$(SPARES_TOP)/layout/final.v

spares_equiv_partition = { EQUIV_CONSTANTS=none $(EQUIV_NETLISTS_RUN) $(1) $(PARTITION) $(SPARES_PARTITION_GOLDEN) $(2) \
  "$(strip $(call check_liberty,SS))" && echo "SPARE EQUIVALENCE PASSED"; }
spares_equiv_top = { EQUIV_CLOCKS="clk pclk" EQUIV_RESETS="rst_n presetn" EQUIV_CONSTANTS=none \
  $(EQUIV_NETLISTS_RUN) $(1) $(TOP) $(SPARES_TOP_GOLDEN) $(2) \
  "$(strip $(call check_liberty,SS) $(call SPARES_PARTITION_LIB,SS))" && echo "SPARE EQUIVALENCE PASSED"; }

$(SPARES_EQUIV_DIR)/partition.log: $(SPARES_PARTITION_GOLDEN) $(SPARES_PARTITION_NETLIST) tools/equiv_netlists.sh
	$(call checked_run,$(call spares_equiv_partition,$(@D)/partition,$(SPARES_PARTITION_NETLIST)),$@)

$(SPARES_EQUIV_DIR)/top.log: $(SPARES_TOP_GOLDEN) $(SPARES_TOP_NETLIST) $(call SPARES_PARTITION_LIB,SS) tools/equiv_netlists.sh
	$(call checked_run,$(call spares_equiv_top,$(@D)/top,$(SPARES_TOP_NETLIST)),$@)

.PHONY: own-spares-equivalence
own-spares-equivalence: $(SPARES_EQUIV_DIR)/partition.log $(SPARES_EQUIV_DIR)/top.log
	$(call verdicts,SPARE EQUIVALENCE,^equivalence:|Verdict,$^)

# A spare inverter, its input tied low, drives one load of a live net in place
# of its driver: the buffer of el_valid in the partition and the test input
# of the rail request's OR at the top.
SPARES_BAD_EQUIV_DIR := $(SPARES_CHECKS_DIR)/bad/equiv
$(SPARES_BAD_EQUIV_DIR)/$(PARTITION).v: $(SPARES_PARTITION_NETLIST) scripts/bad_input.tcl
	tclsh scripts/bad_input.tcl spare_drive $< $@ spare_g01_inv_1 Y output413 A

$(SPARES_BAD_EQUIV_DIR)/$(TOP).v: $(SPARES_TOP_NETLIST) scripts/bad_input.tcl
	tclsh scripts/bad_input.tcl spare_drive $< $@ spare_g04_inv_1 Y u_power.u_req_or.u_cell B

$(SPARES_BAD_EQUIV_DIR)/partition.log: $(SPARES_BAD_EQUIV_DIR)/$(PARTITION).v $(SPARES_PARTITION_GOLDEN) tools/equiv_netlists.sh
	$(call checked_run,$(call spares_equiv_partition,$(@D)/partition,$<),$@)

$(SPARES_BAD_EQUIV_DIR)/top.log: $(SPARES_BAD_EQUIV_DIR)/$(TOP).v $(SPARES_TOP_GOLDEN) $(call SPARES_PARTITION_LIB,SS) \
    tools/equiv_netlists.sh
	$(call checked_run,$(call spares_equiv_top,$(@D)/top,$<),$@)

# Each must fail on a difference (exit 1), not on a netlist that could not be read.
.PHONY: own-test-spares-equivalence
own-test-spares-equivalence: $(SPARES_BAD_EQUIV_DIR)/partition.log $(SPARES_BAD_EQUIV_DIR)/top.log
	$(call expect_failure,$(SPARES_BAD_EQUIV_DIR)/partition.log,equivalence: not proved (exit 1))
	$(call expect_failure,$(SPARES_BAD_EQUIV_DIR)/top.log,equivalence: not proved (exit 1))

# SPARE MAPS
# Every spare and tie of a level with its place, supply and group. The counts
# of spares, ties and groups are those the release sets for each level.
SPARE_MAP_COUNTS_$(SPARES_PARTITION) := 216 216 18
SPARE_MAP_COUNTS_$(SPARES_TOP) := 110 112 9
# The databases are named by absolute paths, which no rule makes, so that
# a map never starts a layout stage. The path is not resolved, because build/
# need not exist yet when make reads this file.
spare_database = $(abspath build)/$(1)
SPARE_MAPS := $(SPARES_PARTITION_DIR)/spare_map.tsv $(SPARES_TOP_DIR)/spare_map.tsv
$(SPARE_MAPS): build/%/spare_map.tsv: $(call spare_database,%/1_spares.odb) scripts/spare_map.tcl
	$(call logged,SPARE_MAP_DB=build/$*/1_spares.odb SPARE_MAP_OUT=$@ SPARE_MAP_COUNTS="$(SPARE_MAP_COUNTS_$*)" \
	  $(LAYOUT_RUN) scripts/spare_map.tcl,build/$*/logs/spare_map.log)
	@grep -h '^spare map' build/$*/logs/spare_map.log | sed 's/^/  /'

.PHONY: spare-maps
spare-maps: $(SPARE_MAPS)

# One partition spare taken out, and the 1.1 top, which has none
SPARES_BAD_MAP_DIR := $(SPARES_CHECKS_DIR)/bad/spare_map
$(SPARES_BAD_MAP_DIR)/removed.odb: $(call spare_database,$(SPARES_PARTITION)/1_spares.odb) tests/cases/spare_removed.tcl
	$(call logged,BAD_DB=$(SPARES_PARTITION_DIR)/1_spares.odb BAD_SPARE=spare_g07_nor2_2 BAD_OUT=$@ $(LAYOUT_RUN) tests/cases/spare_removed.tcl,$(@D)/removed.log)

$(SPARES_BAD_MAP_DIR)/removed.map.log: $(SPARES_BAD_MAP_DIR)/removed.odb scripts/spare_map.tcl
	$(call checked_run,SPARE_MAP_DB=$< SPARE_MAP_OUT=$(@D)/removed.tsv \
	  SPARE_MAP_COUNTS="$(SPARE_MAP_COUNTS_$(SPARES_PARTITION))" $(LAYOUT_RUN) scripts/spare_map.tcl,$@)

$(SPARES_BAD_MAP_DIR)/release_1_1.map.log: $(call spare_database,$(ECO)/1_eco.odb) scripts/spare_map.tcl
	$(call checked_run,SPARE_MAP_DB=$(ECO_DIR)/1_eco.odb SPARE_MAP_OUT=$(@D)/release_1_1.tsv \
	  SPARE_MAP_COUNTS="$(SPARE_MAP_COUNTS_$(SPARES_TOP))" $(LAYOUT_RUN) scripts/spare_map.tcl,$@)

.PHONY: own-test-spare-maps
own-test-spare-maps: $(SPARES_BAD_MAP_DIR)/removed.map.log $(SPARES_BAD_MAP_DIR)/release_1_1.map.log
	$(call expect_failure,$(SPARES_BAD_MAP_DIR)/removed.map.log,SPARE MAP FAILED: 215 spares)
	$(call expect_failure,$(SPARES_BAD_MAP_DIR)/release_1_1.map.log,SPARE MAP FAILED: no spare cells)

# ALL CHECKS OF THE SPARES
.PHONY: own-checks-spares own-checks-spares-test
own-checks-spares:
	@$(MAKE) --no-print-directory -k $(SPARES_OWN_CHECKS) own-spares-equivalence

own-checks-spares-test:
	@$(MAKE) --no-print-directory -k $(SPARES_OWN_CHECK_TESTS) $(addprefix own-test-spares-,$(SPARES_ECO_TESTS)) \
	  own-test-spares-floorplan own-test-spares-equivalence own-test-spare-maps
