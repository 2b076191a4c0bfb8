# OWN CHECKS OF THE 950 MHZ GRADE
# Every own check of release 1.3 runs on the final views of both levels of
# the grade, with the grade's constraints, chain reports and copy of the
# benches, which run at the grade's clk period. No spare of the grade is in
# use. The file is read once, also where the Makefile includes it and -f
# names it again.
ifndef GRADE_950_CHECKS_FILE
GRADE_950_CHECKS_FILE := $(lastword $(MAKEFILE_LIST))

GRADE_950_CHECKS_DIR ?= build/checks/grade_950_final
GRADE_950_BAD_DIR ?= build/checks/grade_950_bad
GRADE_950_PARTITION_VIEWS ?= build/signoff/$(PARTITION)_950
GRADE_950_TOP_VIEWS ?= build/signoff/$(TOP)_950
GRADE_950_CHECK_SRC ?= $(GRADE_950_SRC)
GRADE_950_CHECK_DESIGN ?= $(TOP)_950
GRADE_950_CHECK_SDC ?= constraints/grade_950
GRADE_950_PARTITION_NETLIST = $(GRADE_950_PARTITION_VIEWS)/layout/final.v
GRADE_950_TOP_NETLIST = $(GRADE_950_TOP_VIEWS)/layout/final.v
GRADE_950_PARTITION_LEF = $(GRADE_950_PARTITION_DIR)_spares/views/$(PARTITION).lef
GRADE_950_PARTITION_LIB = $(GRADE_950_PARTITION_DIR)_spares/views/$(PARTITION)_$(1).lib
GRADE_950_PARTITION_CHAINS = $(GRADE_950_PARTITION_DIR)/scan_chains.txt
GRADE_950_TOP_CHAINS = $(GRADE_950_TOP_DIR)/scan_chains.txt
GRADE_950_RTL_NAMES = $(shell $(GRADE_950_JSON) designs/$(GRADE_950_CHECK_DESIGN).json)
GRADE_950_CLK_NS = $(shell python3 -c 'import json, sys; \
  print(next(clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"))' \
  designs/$(GRADE_950_CHECK_DESIGN).json)

GRADE_950_CHECK_VARS = CHECK_DATA=final CHECKS_DIR=$(GRADE_950_CHECKS_DIR) BAD_DIR=$(GRADE_950_BAD_DIR) \
  CHECK_DESIGN=$(GRADE_950_CHECK_DESIGN) CHECK_SDC_DIR=$(GRADE_950_CHECK_SDC) CHECK_TESTS=$(GRADE_950_CHECK_SRC)/tests \
  CHECK_PARTITION_VIEWS=$(GRADE_950_PARTITION_VIEWS) CHECK_TOP_VIEWS=$(GRADE_950_TOP_VIEWS) \
  CHECK_PARTITION_LEF=$(GRADE_950_PARTITION_LEF) CHECK_PARTITION_LIB=$(call GRADE_950_PARTITION_LIB,SS) \
  CHECK_PARTITION_CHAINS=$(GRADE_950_PARTITION_CHAINS) CHECK_TOP_CHAINS=$(GRADE_950_TOP_CHAINS) \
  CHECK_SPARES=required CHECK_BENCH_PLUSARGS=+period_ns=$(GRADE_950_CLK_NS) \
  SCAN_EXIT_CHECKS_DIR=$(GRADE_950_CHECKS_DIR) SCAN_EXIT_SPARES_USED=

# The sub-make reads the 1.3 rules, whose own block serves the grade's
# folder as well, and this file, whether the Makefile includes either or not.
GRADE_950_OWN_MAKE = $(SCAN_EXIT_MAKE) -f $(GRADE_950_CHECKS_FILE)
GRADE_950_CHECKS_MAKE = $(GRADE_950_OWN_MAKE) $(GRADE_950_CHECK_VARS)

# The reset-to-ready check times the ready ports at the grade's period.
GRADE_950_OWN_CHECKS := $(subst own-,own-950-,$(OWN_CHECKS) $(filter-out $(OWN_CHECKS),own-reset-ready))
GRADE_950_OWN_CHECK_TESTS := $(subst own-,own-950-,$(OWN_CHECK_TESTS) $(filter-out $(OWN_CHECK_TESTS),own-test-reset-ready))
.PHONY: $(GRADE_950_OWN_CHECKS) $(GRADE_950_OWN_CHECK_TESTS)
$(filter-out own-950-floorplan,$(GRADE_950_OWN_CHECKS)) $(GRADE_950_OWN_CHECK_TESTS): own-950-%: $(GRADE_950_CHECK_SRC)/applied
	@$(GRADE_950_CHECKS_MAKE) own-$*

# The floorplan check's verdict, then its lines on the spares of each level
own-950-floorplan: $(GRADE_950_CHECK_SRC)/applied
	@status=0; $(GRADE_950_CHECKS_MAKE) own-floorplan || status=$$?; \
	  for level in partition top; do grep -h '^spares' $(GRADE_950_CHECKS_DIR)/floorplan/$$level.log | sed "s/^/  $$level /"; done; \
	  exit $$status

# PROTOCOL RUNS OF RELEASE 1.3
# The scan exit with scan_mode lowered before rst_n, and the bench's power
# runs on the netlists
.PHONY: own-950-exit-order own-950-bench-power
own-950-exit-order: $(GRADE_950_CHECK_SRC)/applied
	@$(GRADE_950_CHECKS_MAKE) scan-exit-order

own-950-bench-power: $(GRADE_950_CHECK_SRC)/applied
	@$(GRADE_950_CHECKS_MAKE) scan-exit-bench-power

# Bad inputs: the shift one clk edge after pwr_good, the test-mode entry from
# OFF with the rail term cut off the test-mode enable, the exit in the wrong
# order with the open phase and rail request cut off the functional enable,
# and the spare rules
GRADE_950_PROTOCOL_TESTS := scan-wait off-on exit-order
grade_950_test_scan-wait := eco-test-scan-wait
grade_950_test_off-on := grade-950-test-off-on
grade_950_test_exit-order := grade-950-test-exit-order
.PHONY: $(addprefix own-test-950-,$(GRADE_950_PROTOCOL_TESTS)) own-test-950-spares
$(addprefix own-test-950-,$(GRADE_950_PROTOCOL_TESTS)): own-test-950-%: $(GRADE_950_CHECK_SRC)/applied
	@$(GRADE_950_CHECKS_MAKE) $(grade_950_test_$*)

# The grade's routed top before its spare stage stands for a top with none.
own-test-950-spares: $(GRADE_950_CHECK_SRC)/applied
	@$(GRADE_950_CHECKS_MAKE) SPARES_NONE_DEF=$(GRADE_950_TOP_DIR)/12_eco.def spares-test-floorplan

# FAULTY TOP NETLISTS
# The rail term tied high at the test-mode enable, so that every clamp opens
# as scan_mode rises, as on the 1.0 top, and the open phase and rail request
# tied high at the functional enable, so that the clamps follow the rail term
# alone
GRADE_950_RAIL_CUT := $(GRADE_950_BAD_DIR)/rail_cut/$(TOP).v
GRADE_950_OPEN_CUT := $(GRADE_950_BAD_DIR)/open_cut/$(TOP).v
$(GRADE_950_RAIL_CUT): $(GRADE_950_TOP_NETLIST) scripts/bad_input.tcl
	tclsh scripts/bad_input.tcl tie_pin $< $@ u_power.u_rail_and.u_cell A "1'b1"

$(GRADE_950_OPEN_CUT): $(GRADE_950_TOP_NETLIST) scripts/bad_input.tcl
	tclsh scripts/bad_input.tcl tie_pin $< $@ u_power.u_open_and.u_cell A "1'b1"

# SPARE MAPS
# Each level's spare database, whose DEF must be the final view's, with the
# counts of release 1.2. The databases are named by absolute paths, which no
# rule makes, so that a map never starts a layout stage.
GRADE_950_MAP_DIR := $(GRADE_950_CHECKS_DIR)/spare_map
grade_950_spare_db = $(abspath $(1))_spares/1_spares.odb

# grade_950_spare_map LEVEL DIR,VIEWS,COUNTS,OUT
grade_950_spare_map = ( cmp -s $(2)/layout/final.def $(1)_spares/1_spares.def || \
    { echo "SPARE MAP FAILED: $(2)/layout/final.def is not $(1)_spares/1_spares.def"; exit 1; }; \
  SPARE_MAP_DB=$(call grade_950_spare_db,$(1)) SPARE_MAP_OUT=$(4) SPARE_MAP_COUNTS="$(3)" \
  $(LAYOUT_RUN) scripts/spare_map.tcl )

$(GRADE_950_MAP_DIR)/$(PARTITION).log: $(call grade_950_spare_db,$(GRADE_950_PARTITION_DIR)) \
    $(GRADE_950_PARTITION_VIEWS)/layout/final.def scripts/spare_map.tcl
	$(call checked_run,$(call grade_950_spare_map,$(GRADE_950_PARTITION_DIR),$(GRADE_950_PARTITION_VIEWS), \
	  $(SPARE_MAP_COUNTS_$(SPARES_PARTITION)),$(@:.log=.tsv)),$@)

$(GRADE_950_MAP_DIR)/$(TOP).log: $(call grade_950_spare_db,$(GRADE_950_TOP_DIR)) \
    $(GRADE_950_TOP_VIEWS)/layout/final.def scripts/spare_map.tcl
	$(call checked_run,$(call grade_950_spare_map,$(GRADE_950_TOP_DIR),$(GRADE_950_TOP_VIEWS), \
	  $(SPARE_MAP_COUNTS_$(SPARES_TOP)),$(@:.log=.tsv)),$@)

.PHONY: own-950-spare-maps
own-950-spare-maps: $(GRADE_950_MAP_DIR)/$(PARTITION).log $(GRADE_950_MAP_DIR)/$(TOP).log
	$(call verdicts,SPARE MAP,^spare map,$^)

# Bad inputs: one partition spare taken out, and the grade's routed top
# before its spare stage
GRADE_950_BAD_MAP_DIR := $(GRADE_950_BAD_DIR)/spare_map
$(GRADE_950_BAD_MAP_DIR)/removed.odb: $(call grade_950_spare_db,$(GRADE_950_PARTITION_DIR)) tests/cases/spare_removed.tcl
	$(call logged,BAD_DB=$< BAD_SPARE=spare_g07_nor2_2 BAD_OUT=$@ $(LAYOUT_RUN) tests/cases/spare_removed.tcl,$(@D)/removed.log)

$(GRADE_950_BAD_MAP_DIR)/removed.map.log: $(GRADE_950_BAD_MAP_DIR)/removed.odb scripts/spare_map.tcl
	$(call checked_run,SPARE_MAP_DB=$< SPARE_MAP_OUT=$(@D)/removed.tsv \
	  SPARE_MAP_COUNTS="$(SPARE_MAP_COUNTS_$(SPARES_PARTITION))" $(LAYOUT_RUN) scripts/spare_map.tcl,$@)

$(GRADE_950_BAD_MAP_DIR)/no_spares.map.log: $(abspath $(GRADE_950_TOP_DIR))/12_eco.odb scripts/spare_map.tcl
	$(call checked_run,SPARE_MAP_DB=$< SPARE_MAP_OUT=$(@D)/no_spares.tsv \
	  SPARE_MAP_COUNTS="$(SPARE_MAP_COUNTS_$(SPARES_TOP))" $(LAYOUT_RUN) scripts/spare_map.tcl,$@)

# The faulty database is as large as the partition's, and the disk is shared.
.INTERMEDIATE: $(GRADE_950_BAD_MAP_DIR)/removed.odb

.PHONY: own-test-950-spare-maps
own-test-950-spare-maps: $(GRADE_950_BAD_MAP_DIR)/removed.map.log $(GRADE_950_BAD_MAP_DIR)/no_spares.map.log
	$(call expect_failure,$(GRADE_950_BAD_MAP_DIR)/removed.map.log,SPARE MAP FAILED: 215 spares)
	$(call expect_failure,$(GRADE_950_BAD_MAP_DIR)/no_spares.map.log,SPARE MAP FAILED: no spare cells)

# EQUIVALENCE
# Each final netlist against the synthesis of its function, with no input
# held, so that every mode is covered: the partition against the 850 MHz
# grade's synthesis, since release 1.3 left the partition's RTL as it was,
# and the top against the 1.4 synthesis, which has the grade's function at
# 850 MHz. The grade's top has no u_power.u_test_inv, which has no load
# there, and SLVT cells in the clamp
# and clock-gate wrappers, with the same functions. Each reference takes the
# chains of the grade's chain report, and the partition is a box at the top,
# compared at its pins. The syntheses are named by absolute paths, which no
# rule makes, so that the check never starts one.
GRADE_950_EQUIV_DIR := $(GRADE_950_CHECKS_DIR)/equivalence
GRADE_950_PARTITION_SYNTH ?= $(abspath build)/$(PARTITION)/synth/synth.v
GRADE_950_TOP_SYNTH ?= $(abspath build)/$(RELEASE_1_4)/synth/synth.v

grade_950_equiv_partition = { EQUIV_CONSTANTS=none $(EQUIV_NETLISTS_RUN) $(1) $(PARTITION) $(2) $(3) \
  "$(strip $(call check_liberty,SS))" && echo "GRADE EQUIVALENCE PASSED"; }
grade_950_equiv_top = { EQUIV_CLOCKS="clk pclk" EQUIV_RESETS="rst_n presetn" EQUIV_CONSTANTS=none \
  $(EQUIV_NETLISTS_RUN) $(1) $(TOP) $(2) $(3) "$(strip $(call check_liberty,SS) $(call GRADE_950_PARTITION_LIB,SS))" && \
  echo "GRADE EQUIVALENCE PASSED"; }

$(GRADE_950_EQUIV_DIR)/$(PARTITION)_reference.v: $(GRADE_950_PARTITION_SYNTH) $(GRADE_950_PARTITION_CHAINS) scripts/scan_reference.py
	@mkdir -p $(@D)
	python3 scripts/scan_reference.py $(GRADE_950_PARTITION_SYNTH) $(GRADE_950_PARTITION_CHAINS) $@

$(GRADE_950_EQUIV_DIR)/$(TOP)_reference.v: $(GRADE_950_TOP_SYNTH) $(GRADE_950_TOP_CHAINS) scripts/scan_reference.py
	@mkdir -p $(@D)
	python3 scripts/scan_reference.py $(GRADE_950_TOP_SYNTH) $(GRADE_950_TOP_CHAINS) $@

$(GRADE_950_EQUIV_DIR)/partition.log: $(GRADE_950_EQUIV_DIR)/$(PARTITION)_reference.v $(GRADE_950_PARTITION_NETLIST) \
    tools/equiv_netlists.sh
	$(call checked_run,$(call grade_950_equiv_partition,$(@D)/partition,$<,$(GRADE_950_PARTITION_NETLIST)),$@)

$(GRADE_950_EQUIV_DIR)/top.log: $(GRADE_950_EQUIV_DIR)/$(TOP)_reference.v $(GRADE_950_TOP_NETLIST) \
    $(call GRADE_950_PARTITION_LIB,SS) tools/equiv_netlists.sh
	$(call checked_run,$(call grade_950_equiv_top,$(@D)/top,$<,$(GRADE_950_TOP_NETLIST)),$@)

.PHONY: own-950-equivalence
own-950-equivalence: $(GRADE_950_EQUIV_DIR)/partition.log $(GRADE_950_EQUIV_DIR)/top.log
	$(call verdicts,GRADE EQUIVALENCE,^equivalence:|Verdict,$^)

# Bad inputs: each reference with the first two flops of one chain swapped,
# and the top with the open phase and rail request cut. Each must fail on a
# difference (exit 1), not on a netlist that could not be read.
GRADE_950_BAD_EQUIV_DIR := $(GRADE_950_BAD_DIR)/equiv
grade_950_swap_chain = awk -v wanted='$(1)' '/^chain / { chain = $$2; place = 0; print; next } \
  chain == wanted && ++place == 1 { held = $$0; next } { print } held != "" { print held; held = "" }'

$(GRADE_950_BAD_EQUIV_DIR)/$(PARTITION)_chains.txt: $(GRADE_950_PARTITION_CHAINS)
	@mkdir -p $(@D)
	$(call grade_950_swap_chain,scan_in[0]) $< > $@

$(GRADE_950_BAD_EQUIV_DIR)/$(TOP)_chains.txt: $(GRADE_950_TOP_CHAINS)
	@mkdir -p $(@D)
	$(call grade_950_swap_chain,scan_in[9]) $< > $@

$(GRADE_950_BAD_EQUIV_DIR)/$(PARTITION)_reference.v: $(GRADE_950_PARTITION_SYNTH) \
    $(GRADE_950_BAD_EQUIV_DIR)/$(PARTITION)_chains.txt scripts/scan_reference.py
	python3 scripts/scan_reference.py $(GRADE_950_PARTITION_SYNTH) $(@D)/$(PARTITION)_chains.txt $@

$(GRADE_950_BAD_EQUIV_DIR)/$(TOP)_reference.v: $(GRADE_950_TOP_SYNTH) $(GRADE_950_BAD_EQUIV_DIR)/$(TOP)_chains.txt \
    scripts/scan_reference.py
	python3 scripts/scan_reference.py $(GRADE_950_TOP_SYNTH) $(@D)/$(TOP)_chains.txt $@

$(GRADE_950_BAD_EQUIV_DIR)/partition_chain_order.log: $(GRADE_950_BAD_EQUIV_DIR)/$(PARTITION)_reference.v \
    $(GRADE_950_PARTITION_NETLIST) tools/equiv_netlists.sh
	$(call checked_run,$(call grade_950_equiv_partition,$(@D)/partition_chain_order,$<,$(GRADE_950_PARTITION_NETLIST)),$@)

$(GRADE_950_BAD_EQUIV_DIR)/top_chain_order.log: $(GRADE_950_BAD_EQUIV_DIR)/$(TOP)_reference.v $(GRADE_950_TOP_NETLIST) \
    $(call GRADE_950_PARTITION_LIB,SS) tools/equiv_netlists.sh
	$(call checked_run,$(call grade_950_equiv_top,$(@D)/top_chain_order,$<,$(GRADE_950_TOP_NETLIST)),$@)

$(GRADE_950_BAD_EQUIV_DIR)/open_cut.log: $(GRADE_950_EQUIV_DIR)/$(TOP)_reference.v $(GRADE_950_OPEN_CUT) \
    $(call GRADE_950_PARTITION_LIB,SS) tools/equiv_netlists.sh
	$(call checked_run,$(call grade_950_equiv_top,$(@D)/open_cut,$<,$(GRADE_950_OPEN_CUT)),$@)

GRADE_950_NOT_PROVED := equivalence: not proved (exit 1)
.PHONY: own-test-950-equivalence
own-test-950-equivalence: $(addprefix $(GRADE_950_BAD_EQUIV_DIR)/,partition_chain_order.log top_chain_order.log open_cut.log)
	$(call expect_failure,$(GRADE_950_BAD_EQUIV_DIR)/partition_chain_order.log,$(GRADE_950_NOT_PROVED))
	$(call expect_failure,$(GRADE_950_BAD_EQUIV_DIR)/top_chain_order.log,$(GRADE_950_NOT_PROVED))
	$(call expect_failure,$(GRADE_950_BAD_EQUIV_DIR)/open_cut.log,$(GRADE_950_NOT_PROVED))

# CLAMP ENABLES
# The proof of release 1.3 on the grade's RTL and final top netlist
.PHONY: own-950-clamp-enable own-test-950-clamp-enable
own-950-clamp-enable: $(GRADE_950_CHECK_SRC)/applied
	@$(GRADE_950_OWN_MAKE) FORMAL_DIR=$(GRADE_950_CHECKS_DIR)/formal CLAMP_ENABLE_NETLIST=$(GRADE_950_TOP_NETLIST) \
	  SCAN_EXIT_RTL_NAMES="$(GRADE_950_RTL_NAMES)" proof-clamp-enable

# Bad input: the top with the open phase and rail request cut
$(GRADE_950_BAD_DIR)/clamp_enable/open_cut.log: $(GRADE_950_OPEN_CUT) $(GRADE_950_CHECK_SRC)/applied $(CLAMP_ENABLE_INPUTS)
	$(call checked_run,$(call clamp_enable_run,netlist,$(GRADE_950_RTL_NAMES),$<,$(@:.log=)),$@)

own-test-950-clamp-enable: $(GRADE_950_BAD_DIR)/clamp_enable/open_cut.log
	$(call expect_failure,$<,CLAMP ENABLE FAILED: a clamp enable can be high while pwr_req is low)

# EXIT CASES
# Every case of release 1.3 on the grade's netlists must pass, four runs at a
# time to keep within four threads. The cases that the 1.2 netlists must
# fail are a comparison between releases and are not run for the grade.
GRADE_950_EXIT_VARS = CHECK_DATA=final CHECK_DESIGN=$(GRADE_950_CHECK_DESIGN) CHECK_SDC_DIR=$(GRADE_950_CHECK_SDC) \
  CHECK_TESTS=$(GRADE_950_CHECK_SRC)/tests CHECK_PARTITION_VIEWS=$(GRADE_950_PARTITION_VIEWS) \
  CHECK_TOP_VIEWS=$(GRADE_950_TOP_VIEWS) CHECK_THREADS=1 EXIT_CASES_FAILING=
GRADE_950_EXIT_DIR := $(GRADE_950_CHECKS_DIR)/exit_cases

.PHONY: own-950-exit-cases own-test-950-exit-cases
own-950-exit-cases own-test-950-exit-cases: EXIT_CASES_JOBS = 4
own-950-exit-cases: $(GRADE_950_CHECK_SRC)/applied
	@$(EXIT_CASES_MAKE) $(GRADE_950_EXIT_VARS) EXIT_CASES_DIR=$(GRADE_950_EXIT_DIR) CHECKS_DIR=$(GRADE_950_EXIT_DIR)/cases \
	  CHECK_TOP_CHAINS=$(GRADE_950_TOP_CHAINS) exit-case-verdicts

# Bad input: open_q moved one place along its chain
GRADE_950_BAD_LOAD := $(GRADE_950_BAD_DIR)/exit_cases
$(GRADE_950_BAD_LOAD)/scan_chains.txt: $(GRADE_950_TOP_CHAINS)
	@mkdir -p $(@D)
	awk '/u_power\.open_q\$$/ { held = $$0; next } { print } held != "" { print held; held = "" }' $< > $@

own-test-950-exit-cases: $(GRADE_950_CHECK_SRC)/applied $(GRADE_950_BAD_LOAD)/scan_chains.txt
	@$(EXIT_CASES_MAKE) $(GRADE_950_EXIT_VARS) EXIT_CASES_DIR=$(GRADE_950_BAD_LOAD) CHECKS_DIR=$(GRADE_950_BAD_LOAD)/load \
	  CHECK_TOP_CHAINS=$(GRADE_950_BAD_LOAD)/scan_chains.txt $(GRADE_950_BAD_LOAD)/load/serving-a.log
	$(call expect_failure,$(GRADE_950_BAD_LOAD)/load/serving-a.log,after the scan load: QN)

# ALL CHECKS OF THE GRADE
.PHONY: own-checks-950 own-checks-950-test
own-checks-950:
	@$(GRADE_950_OWN_MAKE) -k $(GRADE_950_OWN_CHECKS) own-950-exit-order own-950-bench-power own-950-spare-maps \
	  own-950-equivalence own-950-clamp-enable own-950-exit-cases

own-checks-950-test:
	@$(GRADE_950_OWN_MAKE) -k $(GRADE_950_OWN_CHECK_TESTS) $(addprefix own-test-950-,$(GRADE_950_PROTOCOL_TESTS)) \
	  own-test-950-spares own-test-950-spare-maps own-test-950-equivalence own-test-950-clamp-enable \
	  own-test-950-exit-cases

# RULES OF THE SUB-MAKE
ifeq ($(CHECKS_DIR),$(GRADE_950_CHECKS_DIR))

# The power dumps and the faulty copies of the final DEFs take about a
# gigabyte, and the disk is shared, so they go once they have been read.
.INTERMEDIATE: $(foreach run,$(CHECK_POWER_RUNS),$(CHECKS_DIR)/power/$(run).vcd) $(BAD_DIR)/floorplan/$(CHECK_TOP).def \
  $(foreach fault,$(SPARE_PARTITION_FAULTS),$(BAD_DIR)/spare_$(fault)/$(PARTITION).def) \
  $(foreach fault,$(SPARE_TOP_FAULTS),$(BAD_DIR)/spare_$(fault)/$(CHECK_TOP).def)

# Test-mode entry from OFF with the rail term cut
$(BAD_DIR)/rail_cut/off_on.log: $(GRADE_950_RAIL_CUT) $(BAD_DIR)/rail_cut/netlist_probes.svh $(BAD_DIR)/rail_cut/exit_flops.svh \
    $(POWER_BENCH) $(CHECK_TESTS)/power/off_on_tb.sv $(CHECK_PARTITION_NETLIST) $(CHECK_CELLS)
	$(call checked_run,$(call sim_run,off_on_tb,$(CHECK_PACKAGE) $(POWER_BENCH) $(CHECK_TESTS)/power/off_on_tb.sv $< \
	  $(CHECK_PARTITION_NETLIST) $(CHECK_CELLS) $(CHECK_MACRO_MODELS),$(@D)),$@)

.PHONY: grade-950-test-off-on
grade-950-test-off-on: $(BAD_DIR)/rail_cut/off_on.log
	$(call expect_failure,$<,clamps opened before pwr_good was high across 2 edges)

# Scan exit in the wrong order with the open phase and rail request cut
$(BAD_DIR)/open_cut/exit_order.log: $(GRADE_950_OPEN_CUT) $(BAD_DIR)/open_cut/netlist_probes.svh \
    $(BAD_DIR)/open_cut/exit_flops.svh $(POWER_BENCH) $(CHECK_TESTS)/power/off_on_tb.sv $(CHECK_PARTITION_NETLIST) \
    $(CHECK_CELLS)
	$(call checked_run,$(call scan_exit_order_run,$<,$(@D)),$@)

.PHONY: grade-950-test-exit-order
grade-950-test-exit-order: $(BAD_DIR)/open_cut/exit_order.log
	$(call expect_failure,$<,clamps not shut with output 0 when pwr_req fell)
endif

endif
