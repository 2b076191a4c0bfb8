# OWN CHECKS OF RELEASE 1.3
# Every own check runs on the final views of the 1.3 top with the 1.2
# partition, the 1.3 constraints and patched benches, and the chains of 1.0.
# The metal change has put two spares of the top into the logic. The file
# is read once, also where the Makefile includes it and -f names it again.
ifndef SCAN_EXIT_CHECKS_FILE
SCAN_EXIT_CHECKS_FILE := $(lastword $(MAKEFILE_LIST))

SCAN_EXIT_CHECKS_DIR ?= build/checks/scan_exit_final
SCAN_EXIT_CHECK_VIEWS ?= build/signoff/$(SCAN_EXIT)
SCAN_EXIT_SPARES_USED := spare_g04_and2_1 spare_g04_inv_1
SCAN_EXIT_CHECK_VARS = CHECK_DATA=final CHECKS_DIR=$(SCAN_EXIT_CHECKS_DIR) CHECK_DESIGN=$(SCAN_EXIT) \
  CHECK_SDC_DIR=constraints/scan_exit CHECK_TESTS=$(SCAN_EXIT_SRC)/tests \
  CHECK_PARTITION_VIEWS=build/signoff/$(SPARES_PARTITION) CHECK_TOP_VIEWS=$(SCAN_EXIT_CHECK_VIEWS) \
  CHECK_PARTITION_LEF=$(SPARES_PARTITION_LEF) CHECK_PARTITION_LIB=$(call SPARES_PARTITION_LIB,SS) \
  CHECK_PARTITION_CHAINS=$(PARTITION_DIR)/scan_chains.txt CHECK_TOP_CHAINS=build/$(TOP)/scan_chains.txt \
  CHECK_SPARES=required

# The sub-make reads this file as well, whether the Makefile includes it or
# not, for the rules that only the 1.3 checks hold.
SCAN_EXIT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(SCAN_EXIT_CHECKS_FILE)
SCAN_EXIT_CHECKS_MAKE = $(SCAN_EXIT_MAKE) $(SCAN_EXIT_CHECK_VARS)

SCAN_EXIT_OWN_CHECKS := $(subst own-,own-scan-exit-,$(OWN_CHECKS))
SCAN_EXIT_OWN_CHECK_TESTS := $(subst own-,own-scan-exit-,$(OWN_CHECK_TESTS))
.PHONY: $(SCAN_EXIT_OWN_CHECKS) $(SCAN_EXIT_OWN_CHECK_TESTS)
$(filter-out own-scan-exit-floorplan,$(SCAN_EXIT_OWN_CHECKS)) $(SCAN_EXIT_OWN_CHECK_TESTS): own-scan-exit-%: \
    $(SCAN_EXIT_SRC)/applied
	@$(SCAN_EXIT_CHECKS_MAKE) own-$*

# The floorplan check's verdict, then its lines on the spares of each level
own-scan-exit-floorplan: $(SCAN_EXIT_SRC)/applied
	@status=0; $(SCAN_EXIT_CHECKS_MAKE) own-floorplan || status=$$?; \
	  for level in partition top; do grep -h '^spares' $(SCAN_EXIT_CHECKS_DIR)/floorplan/$$level.log | sed "s/^/  $$level /"; done; \
	  exit $$status

# The bad inputs of the 1.1 protocol that still apply: the shift before the
# rail term and the test-mode entry on the 1.0 top
SCAN_EXIT_ECO_TESTS := scan-wait off-on
.PHONY: $(addprefix own-test-scan-exit-,$(SCAN_EXIT_ECO_TESTS))
$(addprefix own-test-scan-exit-,$(SCAN_EXIT_ECO_TESTS)): own-test-scan-exit-%: $(SCAN_EXIT_SRC)/applied
	@$(SCAN_EXIT_CHECKS_MAKE) eco-test-$*

# SCAN EXIT IN THE WRONG ORDER
# scan_mode lowered before rst_n, which 1.1 and 1.2 fail, must pass on 1.3.
# Its bad input is the 1.2 top with the same bench.
.PHONY: own-scan-exit-exit-order own-test-scan-exit-exit-order
own-scan-exit-exit-order: $(SCAN_EXIT_SRC)/applied
	@$(SCAN_EXIT_CHECKS_MAKE) scan-exit-order

own-test-scan-exit-exit-order: $(SCAN_EXIT_SRC)/applied
	@$(SCAN_EXIT_CHECKS_MAKE) scan-exit-test-order

# TESTBENCH POWER RUNS
# The bench's power test on the netlists, in four states, at its default
# clocks and at the slow pclk with the rail's own rise and fall times.
SCAN_EXIT_BENCH_RUNS := power power-seed2
scan_exit_bench_power := +test=power
scan_exit_bench_power-seed2 := +test=power +seed=2 +pclk_ns=9.97 +rise_ns=95.3 +fall_ns=431.7

.PHONY: own-scan-exit-bench-power bench-power-release-1-2
own-scan-exit-bench-power: $(SCAN_EXIT_SRC)/applied
	@$(SCAN_EXIT_CHECKS_MAKE) scan-exit-bench-power

# The same runs on the 1.2 netlists, for the record: the target reports each
# verdict and fails only on a run that gave none.
SCAN_EXIT_1_2_VARS = CHECK_TOP_VIEWS=build/signoff/$(SPARES_TOP) CHECK_TOP_NETLIST=build/signoff/$(SPARES_TOP)/layout/final.v \
  CHECKS_DIR=$(SCAN_EXIT_CHECKS_DIR)/release_1_2
bench-power-release-1-2: $(SCAN_EXIT_SRC)/applied
	@$(SCAN_EXIT_CHECKS_MAKE) $(SCAN_EXIT_1_2_VARS) scan-exit-bench-record

# SPARE RULES
.PHONY: own-test-scan-exit-spares
own-test-scan-exit-spares: $(SCAN_EXIT_SRC)/applied
	@$(SCAN_EXIT_CHECKS_MAKE) scan-exit-test-spares

# SPARE MAP
# The map of the 1.3 top marks the used spares with the kind "used". Its
# counts are those of 1.2 and the two spares in use.
SPARE_MAP_COUNTS_$(SCAN_EXIT) := 110 112 9 2
$(SCAN_EXIT_DIR)/spare_map.tsv: $(call spare_database,$(SCAN_EXIT)/1_metal.odb) scripts/spare_map.tcl
	$(call logged,SPARE_MAP_DB=$(SCAN_EXIT_DIR)/1_metal.odb SPARE_MAP_OUT=$@ SPARE_MAP_COUNTS="$(SPARE_MAP_COUNTS_$(SCAN_EXIT))" \
	  $(LAYOUT_RUN) scripts/spare_map.tcl,$(SCAN_EXIT_DIR)/logs/spare_map.log)
	@grep -h '^spare map' $(SCAN_EXIT_DIR)/logs/spare_map.log | sed 's/^/  /'

.PHONY: spare-map-scan-exit
spare-map-scan-exit: $(SCAN_EXIT_DIR)/spare_map.tsv

# The 1.2 top, whose spares are all free, given the 1.3 counts
SCAN_EXIT_BAD_MAP_DIR := $(SCAN_EXIT_CHECKS_DIR)/bad/spare_map
$(SCAN_EXIT_BAD_MAP_DIR)/release_1_2.map.log: $(call spare_database,$(SPARES_TOP)/1_spares.odb) scripts/spare_map.tcl
	$(call checked_run,SPARE_MAP_DB=$(SPARES_TOP_DIR)/1_spares.odb SPARE_MAP_OUT=$(@D)/release_1_2.tsv \
	  SPARE_MAP_COUNTS="$(SPARE_MAP_COUNTS_$(SCAN_EXIT))" $(LAYOUT_RUN) scripts/spare_map.tcl,$@)

.PHONY: own-test-scan-exit-spare-map
own-test-scan-exit-spare-map: $(SCAN_EXIT_BAD_MAP_DIR)/release_1_2.map.log
	$(call expect_failure,$<,SPARE MAP FAILED: 110 spares, 112 ties, 9 groups and 0 used)

# EQUIVALENCE
# The final top against the synthesis of the 1.3 RTL, with no input held, so
# that every mode is covered. Synthesis has no scan chains, so the reference
# takes the chains of the chain report: each listed flop becomes its scan twin,
# linked QN to SI in the report's order. The partition is a box compared at
# its pins. The synthesis is named by its absolute path, which no rule makes,
# so that the check never starts it.
SCAN_EXIT_EQUIV_DIR := $(SCAN_EXIT_CHECKS_DIR)/equiv
SCAN_EXIT_EQUIV_SYNTH ?= $(abspath build)/$(SCAN_EXIT)/synth/synth.v
SCAN_EXIT_EQUIV_CHAINS ?= build/$(TOP)/scan_chains.txt
SCAN_EXIT_EQUIV_NETLIST ?= $(SCAN_EXIT_CHECK_VIEWS)/layout/final.v
SCAN_EXIT_BASE_NETLIST ?= build/signoff/$(SPARES_TOP)/layout/final.v

scan_exit_equiv = { EQUIV_CLOCKS="clk pclk" EQUIV_RESETS="rst_n presetn" EQUIV_CONSTANTS=none \
  $(EQUIV_NETLISTS_RUN) $(1) $(TOP) $(2) $(3) "$(strip $(call check_liberty,SS) $(call SPARES_PARTITION_LIB,SS))" && \
  echo "SCAN EXIT EQUIVALENCE PASSED"; }

$(SCAN_EXIT_EQUIV_DIR)/reference.v: $(SCAN_EXIT_EQUIV_SYNTH) $(SCAN_EXIT_EQUIV_CHAINS) scripts/scan_reference.py
	@mkdir -p $(@D)
	python3 scripts/scan_reference.py $(SCAN_EXIT_EQUIV_SYNTH) $(SCAN_EXIT_EQUIV_CHAINS) $@

$(SCAN_EXIT_EQUIV_DIR)/top.log: $(SCAN_EXIT_EQUIV_DIR)/reference.v $(SCAN_EXIT_EQUIV_NETLIST) \
    $(call SPARES_PARTITION_LIB,SS) tools/equiv_netlists.sh
	$(call checked_run,$(call scan_exit_equiv,$(@D)/top,$<,$(SCAN_EXIT_EQUIV_NETLIST)),$@)

.PHONY: own-scan-exit-equivalence
own-scan-exit-equivalence: $(SCAN_EXIT_EQUIV_DIR)/top.log
	$(call verdicts,SCAN EXIT EQUIVALENCE,^equivalence:|Verdict,$^)

# The 1.2 final top, and the reference built with two flops of one chain
# swapped. Each must fail on a difference (exit 1), not on a netlist that
# could not be read.
SCAN_EXIT_BAD_EQUIV_DIR := $(SCAN_EXIT_CHECKS_DIR)/bad/equiv
$(SCAN_EXIT_BAD_EQUIV_DIR)/release_1_2.log: $(SCAN_EXIT_EQUIV_DIR)/reference.v $(SCAN_EXIT_BASE_NETLIST) \
    $(call SPARES_PARTITION_LIB,SS) tools/equiv_netlists.sh
	$(call checked_run,$(call scan_exit_equiv,$(@D)/release_1_2,$<,$(SCAN_EXIT_BASE_NETLIST)),$@)

# The first two flops of the chain on scan_in[9]
$(SCAN_EXIT_BAD_EQUIV_DIR)/scan_chains.txt: $(SCAN_EXIT_EQUIV_CHAINS)
	@mkdir -p $(@D)
	awk '/^chain / { chain = $$2; place = 0; print; next } chain == "scan_in[9]" && ++place == 1 { held = $$0; next } \
	  { print } held != "" { print held; held = "" }' $< > $@

$(SCAN_EXIT_BAD_EQUIV_DIR)/reference.v: $(SCAN_EXIT_EQUIV_SYNTH) $(SCAN_EXIT_BAD_EQUIV_DIR)/scan_chains.txt scripts/scan_reference.py
	python3 scripts/scan_reference.py $(SCAN_EXIT_EQUIV_SYNTH) $(@D)/scan_chains.txt $@

$(SCAN_EXIT_BAD_EQUIV_DIR)/chain_order.log: $(SCAN_EXIT_BAD_EQUIV_DIR)/reference.v $(SCAN_EXIT_EQUIV_NETLIST) \
    $(call SPARES_PARTITION_LIB,SS) tools/equiv_netlists.sh
	$(call checked_run,$(call scan_exit_equiv,$(@D)/chain_order,$<,$(SCAN_EXIT_EQUIV_NETLIST)),$@)

.PHONY: own-test-scan-exit-equivalence
own-test-scan-exit-equivalence: $(SCAN_EXIT_BAD_EQUIV_DIR)/release_1_2.log $(SCAN_EXIT_BAD_EQUIV_DIR)/chain_order.log
	$(call expect_failure,$(SCAN_EXIT_BAD_EQUIV_DIR)/release_1_2.log,equivalence: not proved (exit 1))
	$(call expect_failure,$(SCAN_EXIT_BAD_EQUIV_DIR)/chain_order.log,equivalence: not proved (exit 1))

# ALL CHECKS OF RELEASE 1.3
.PHONY: own-checks-scan-exit own-checks-scan-exit-test
# The proofs take the final netlists of the 1.3 and 1.2 tops, and the
# four-state exit cases the final views of both.
SCAN_EXIT_PROOF_NETLISTS = CLAMP_ENABLE_NETLIST=$(SCAN_EXIT_CHECK_VIEWS)/layout/final.v \
  CLAMP_ENABLE_BAD_NETLIST=build/signoff/$(SPARES_TOP)/layout/final.v

own-checks-scan-exit:
	@status=0; \
	$(SCAN_EXIT_MAKE) -k $(SCAN_EXIT_OWN_CHECKS) \
	  own-scan-exit-exit-order own-scan-exit-bench-power spare-map-scan-exit own-scan-exit-equivalence || status=1; \
	$(SCAN_EXIT_MAKE) -k proof-clamp-enable proof-clamp-contract $(SCAN_EXIT_PROOF_NETLISTS) || status=1; \
	$(SCAN_EXIT_MAKE) exit-cases || status=1; \
	exit $$status

own-checks-scan-exit-test:
	@status=0; \
	$(SCAN_EXIT_MAKE) -k $(SCAN_EXIT_OWN_CHECK_TESTS) \
	  $(addprefix own-test-scan-exit-,$(SCAN_EXIT_ECO_TESTS)) own-test-scan-exit-exit-order own-test-scan-exit-spares \
	  own-test-scan-exit-spare-map own-test-scan-exit-equivalence || status=1; \
	$(SCAN_EXIT_MAKE) -k proof-clamp-enable-test proof-clamp-contract-test $(SCAN_EXIT_PROOF_NETLISTS) || status=1; \
	$(SCAN_EXIT_MAKE) -k exit-cases-release-1-2 exit-cases-test-load || status=1; \
	exit $$status

# RULES OF THE SUB-MAKE
ifneq ($(filter $(SCAN_EXIT_CHECKS_DIR) $(SCAN_EXIT_CHECKS_DIR)/%,$(CHECKS_DIR)),)

# The used spares are named for the top's floorplan check alone, since the
# partition's spares carry the same names and are all free.
$(CHECKS_DIR)/floorplan/top.log $(BAD_DIR)/floorplan/top.log: export CHECK_SPARES_USED := $(SCAN_EXIT_SPARES_USED)

# The off-on bench loads the controller's flops through the chains.
$(CHECKS_DIR)/off_on/off_on.log: $(CHECKS_DIR)/probes/exit_flops.svh
$(BAD_DIR)/clamp_open/off_on.log: $(BAD_DIR)/clamp_open/exit_flops.svh
$(BAD_DIR)/release_1_0/off_on.log: $(BAD_DIR)/release_1_0/exit_flops.svh

# Scan exit in the wrong order
scan_exit_order_run = $(call sim_run,off_on_tb,$(CHECK_PACKAGE) $(POWER_BENCH) $(CHECK_TESTS)/power/off_on_tb.sv \
  $(1) $(CHECK_PARTITION_NETLIST) $(CHECK_CELLS) $(CHECK_MACRO_MODELS),$(2),,+exit_order=mode_first)

$(CHECKS_DIR)/exit_order/off_on.log: $(CHECKS_DIR)/probes/exit_flops.svh $(CHECKS_DIR)/probes/netlist_probes.svh \
    $(POWER_BENCH) $(CHECK_TESTS)/power/off_on_tb.sv $(CHECK_GATES)
	$(call checked_run,$(call scan_exit_order_run,$(CHECK_TOP_NETLIST),$(CHECKS_DIR)/probes),$@)

.PHONY: scan-exit-order
scan-exit-order: $(CHECKS_DIR)/exit_order/off_on.log
	$(call verdicts,OFF-ON,^[0-9.]+ ns:|^off-on:,$^)

$(BAD_DIR)/release_1_2/$(CHECK_TOP).v: $(SCAN_EXIT_BASE_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(BAD_DIR)/release_1_2/exit_order.log: $(BAD_DIR)/release_1_2/$(CHECK_TOP).v $(BAD_DIR)/release_1_2/netlist_probes.svh \
    $(BAD_DIR)/release_1_2/exit_flops.svh $(POWER_BENCH) $(CHECK_TESTS)/power/off_on_tb.sv $(CHECK_PARTITION_NETLIST) \
    $(CHECK_CELLS)
	$(call checked_run,$(call scan_exit_order_run,$<,$(@D)),$@)

.PHONY: scan-exit-test-order
scan-exit-test-order: $(BAD_DIR)/release_1_2/exit_order.log
	$(call expect_failure,$<,clamps not shut with output 0 when pwr_req fell)

# Testbench power runs
SCAN_EXIT_BENCH_LOGS := $(foreach run,$(SCAN_EXIT_BENCH_RUNS),$(CHECKS_DIR)/bench/$(run).log)
$(SCAN_EXIT_BENCH_LOGS): $(CHECKS_DIR)/bench/%.log: $(CHECK_BENCH) $(CHECK_GATES)
	$(call checked_run,$(call sim_run,carbon_lrc_tb,$(CHECK_BENCH) $(CHECK_GATES),,,$(scan_exit_bench_$*) $(CHECK_BENCH_PLUSARGS)),$@)

.PHONY: scan-exit-bench-power scan-exit-bench-record
scan-exit-bench-power: $(SCAN_EXIT_BENCH_LOGS)
	@failed=0; for log in $^; do \
	  grep -h '^descriptors' $$log | sed 's/^/  /'; \
	  if grep -qx 'BENCH PASS' $$log && grep -qx 'exit status 0' $$log; then echo "bench power passed: $$log"; \
	  else grep -h -m 10 'BENCH FAIL\|rror' $$log | sed 's/^/  /'; echo "bench power FAILED: $$log"; failed=1; fi; \
	done; exit $$failed

scan-exit-bench-record: $(SCAN_EXIT_BENCH_LOGS)
	@echo "bench power on $(CHECK_TOP_NETLIST) with $(CHECK_PARTITION_NETLIST)"
	@unread=0; for log in $^; do \
	  if grep -qx 'BENCH PASS' $$log && grep -qx 'exit status 0' $$log; then echo "  $$log: BENCH PASS"; \
	  elif grep -q '^BENCH FAIL' $$log; then echo "  $$log: $$(grep -m 1 '^BENCH FAIL' $$log)"; \
	    grep -h '^BENCH FAIL with' $$log | sed 's/^/    /'; \
	  else echo "  $$log: no verdict"; grep -h -m 3 -i 'error' $$log | sed 's/^/    /'; unread=1; fi; \
	done; exit $$unread

# Spare rules with spares in use: the 1.2 top, whose spares are still on
# their ties, the 1.3 top with no spare listed, a listed name that is no
# spare, an input of a used spare back on its tie, and a used spare's output
# left open
SCAN_EXIT_BASE_DEF ?= build/signoff/$(SPARES_TOP)/layout/final.def
SCAN_EXIT_SPARE_FAULTS := tied unlisted unknown retied unloaded
scan_exit_spare_def_tied := $(SCAN_EXIT_BASE_DEF)
scan_exit_spare_def_unlisted := $(CHECK_TOP_DEF)
scan_exit_spare_def_unknown := $(CHECK_TOP_DEF)
scan_exit_spare_def_retied := $(BAD_DIR)/used_retied/$(CHECK_TOP).def
scan_exit_spare_def_unloaded := $(BAD_DIR)/used_unloaded/$(CHECK_TOP).def
scan_exit_spare_list_tied := $(SCAN_EXIT_SPARES_USED)
scan_exit_spare_list_unlisted :=
scan_exit_spare_list_unknown := $(SCAN_EXIT_SPARES_USED) spare_g04_nand2_9
scan_exit_spare_list_retied := $(SCAN_EXIT_SPARES_USED)
scan_exit_spare_list_unloaded := $(SCAN_EXIT_SPARES_USED)
scan_exit_spare_fault_retied := move_pin spare_g04_and2_1 B spare_g04_and2_1_lo
scan_exit_spare_fault_unloaded := open_pin u_power.u_open_and.u_cell A

$(BAD_DIR)/used_retied/$(CHECK_TOP).def $(BAD_DIR)/used_unloaded/$(CHECK_TOP).def: $(BAD_DIR)/used_%/$(CHECK_TOP).def: \
    $(CHECK_TOP_DEF) scripts/bad_input.tcl
	tclsh scripts/bad_input.tcl $(word 1,$(scan_exit_spare_fault_$*)) $< $@ $(wordlist 2,9,$(scan_exit_spare_fault_$*))

define scan_exit_spare_case
$(BAD_DIR)/used_$(1)/top.log: $(scan_exit_spare_def_$(1)) $(CHECK_PARTITION_LEF) scripts/top_floorplan.tcl
	$$(call checked_run,CHECK_SPARES_USED="$(scan_exit_spare_list_$(1))" $$(call spare_top_floorplan,$$<),$$@)
endef
$(foreach fault,$(SCAN_EXIT_SPARE_FAULTS),$(eval $(call scan_exit_spare_case,$(fault))))

# The 1.2 faults of supply and place, on the 1.3 top
$(BAD_DIR)/spare_supply/top.log $(BAD_DIR)/spare_box/top.log: export CHECK_SPARES_USED := $(SCAN_EXIT_SPARES_USED)

.PHONY: scan-exit-test-spares
scan-exit-test-spares: $(foreach fault,$(SCAN_EXIT_SPARE_FAULTS),$(BAD_DIR)/used_$(fault)/top.log) \
    $(BAD_DIR)/spare_supply/top.log $(BAD_DIR)/spare_box/top.log
	$(call expect_failure,$(BAD_DIR)/used_tied/top.log,used spare spare_g04_and2_1 input A is still on its tie spare_g04_and2_1_tielo)
	$(call expect_failure,$(BAD_DIR)/used_unlisted/top.log,spare spare_g04_and2_1 is in use but not listed as used)
	$(call expect_failure,$(BAD_DIR)/used_unknown/top.log,spare_g04_nand2_9 is listed as a used spare)
	$(call expect_failure,$(BAD_DIR)/used_retied/top.log,tie spare_g04_and2_1_tielo of used spare spare_g04_and2_1 is not open)
	$(call expect_failure,$(BAD_DIR)/used_unloaded/top.log,used spare spare_g04_and2_1 output Y drives no load)
	$(call expect_failure,$(BAD_DIR)/spare_supply/top.log,spare spare_g04_dffasrhqn_1 pin VDD is on VDD_FT)
	$(call expect_failure,$(BAD_DIR)/spare_box/top.log,is inside the box of u_part0)
endif

endif
