# OWN CHECKS OF THE ECO
# Every own check runs on the ECO's top views with the unchanged partition,
# the ECO's constraints and its patched benches and RTL. The ECO keeps the
# scan chains of release 1.0.
ECO_CHECKS_DIR ?= build/checks/eco_final
ECO_CHECK_VIEWS ?= build/signoff/$(ECO)
ECO_CHECK_NETLIST ?= $(ECO_CHECK_VIEWS)/layout/final.v
ECO_CHECK_VARS = CHECK_DATA=final CHECKS_DIR=$(ECO_CHECKS_DIR) CHECK_DESIGN=$(ECO) CHECK_SDC_DIR=constraints/eco \
  CHECK_TESTS=$(ECO_SRC)/tests CHECK_PARTITION_VIEWS=build/signoff/$(PARTITION) CHECK_TOP_VIEWS=$(ECO_CHECK_VIEWS) \
  CHECK_TOP_NETLIST=$(ECO_CHECK_NETLIST) CHECK_TOP_CHAINS=build/$(TOP)/scan_chains.txt

ECO_OWN_CHECKS := $(subst own-,own-eco-,$(OWN_CHECKS))
ECO_OWN_CHECK_TESTS := $(subst own-,own-eco-,$(OWN_CHECK_TESTS))
.PHONY: $(ECO_OWN_CHECKS) $(ECO_OWN_CHECK_TESTS)
$(ECO_OWN_CHECKS) $(ECO_OWN_CHECK_TESTS): own-eco-%: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory $(ECO_CHECK_VARS) own-$*

# BAD INPUTS OF THE ECO
# Shift one clk edge after pwr_good, before the rail term has risen
$(BAD_DIR)/scan_wait/top.log: $(CHECKS_DIR)/scan/top.args $(CHECKS_DIR)/probes/netlist_probes.svh $(SCAN_BENCH) \
    $(CHECK_TESTS)/scan/top_scan_tb.sv $(CHECK_GATES)
	$(call checked_run,$(call sim_run,top_scan_tb,$(CHECK_PACKAGE) $(SCAN_BENCH) $(CHECK_TESTS)/scan/top_scan_tb.sv \
	  $(CHECK_GATES),$(CHECKS_DIR)/probes,$<,+rail_edges=1),$@)

.PHONY: eco-test-scan-wait
eco-test-scan-wait: $(BAD_DIR)/scan_wait/top.log
	$(call expect_failure,$<,a clamp is shut)

# The test-mode entry from OFF on the 1.0 top netlist, which opens every
# clamp as scan_mode rises
ECO_BASE_NETLIST ?= build/signoff/$(TOP)/layout/final.v
$(BAD_DIR)/release_1_0/$(CHECK_TOP).v: $(ECO_BASE_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(BAD_DIR)/release_1_0/off_on.log: $(BAD_DIR)/release_1_0/$(CHECK_TOP).v $(BAD_DIR)/release_1_0/netlist_probes.svh \
    $(POWER_BENCH) $(CHECK_TESTS)/power/off_on_tb.sv $(CHECK_PARTITION_NETLIST) $(CHECK_CELLS)
	$(call checked_run,$(call sim_run,off_on_tb,$(CHECK_PACKAGE) $(POWER_BENCH) $(CHECK_TESTS)/power/off_on_tb.sv $< \
	  $(CHECK_PARTITION_NETLIST) $(CHECK_CELLS) $(CHECK_MACRO_MODELS),$(@D)),$@)

.PHONY: eco-test-off-on
eco-test-off-on: $(BAD_DIR)/release_1_0/off_on.log
	$(call expect_failure,$<,clamps opened before pwr_good was high across 2 edges)

.PHONY: own-test-eco-scan-wait own-test-eco-off-on own-test-eco-scan-exit
own-test-eco-scan-wait own-test-eco-off-on own-test-eco-scan-exit: own-test-eco-%: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory $(ECO_CHECK_VARS) eco-test-$*

# SCAN EXIT FROM THE OPEN PHASE
# The off-on run of the ECO loads the controller's open phase and rail
# request through the chains, so it takes their chain, place from scan_in,
# chain length and start inverter from the top's chain order, and probes
# their QN.
ECO_EXIT_FLOPS := OPEN=u_power.open_q REQUEST=u_power.pwr_req_q
%/exit_flops.svh: $(CHECK_TOP_CHAINS)
	@mkdir -p $(@D)
	awk -v wanted='$(ECO_EXIT_FLOPS)' -v source=$< ' \
	  BEGIN { print "// Generated from " source " for the scan exit of the off-on run."; count = split(wanted, pairs, " "); \
	    for (i = 1; i <= count; i++) { split(pairs[i], pair, "="); prefix[pair[2]] = pair[1] } } \
	  /^chain / { if (NF != 11 || $$2 !~ /^scan_in\[[0-9]+\]$$/) { print "unread line: " $$0 > "/dev/stderr"; exit 1 } \
	    chain = $$2; gsub(/[^0-9]/, "", chain); clock = $$5; size = $$9; start = $$11 == "inverter"; place = 0; next } \
	  NF != 1 || chain == "" { print "unread line: " $$0 > "/dev/stderr"; exit 1 } \
	  { flop = $$1; gsub(/\\/, "", flop); base = flop; sub(/\$$.*/, "", base); \
	    if (base in prefix) { name = prefix[base]; found[name]++; \
	      if (clock != "clk") { print flop " is on a " clock " chain" > "/dev/stderr"; exit 1 } \
	      printf "localparam int %s_CHAIN = %d;\nlocalparam int %s_PLACE = %d;\n", name, chain, name, place; \
	      printf "localparam int %s_LENGTH = %d;\nlocalparam bit %s_START_INVERTER = %d;\n", name, size, name, start; \
	      printf "wire %s_flop_qn = dut.\\%s .QN;\n", tolower(name), flop } \
	    place++ } \
	  END { for (base in prefix) if (found[prefix[base]] != 1) { \
	    print base " is in " found[prefix[base]] + 0 " places of the chains" > "/dev/stderr"; exit 1 } }' \
	  $< > $@.new
	mv $@.new $@

# Only the ECO's off-on bench includes them.
ifeq ($(CHECK_TESTS),$(ECO_SRC)/tests)
$(CHECKS_DIR)/off_on/off_on.log: $(CHECKS_DIR)/probes/exit_flops.svh
$(BAD_DIR)/clamp_open/off_on.log: $(BAD_DIR)/clamp_open/exit_flops.svh
$(BAD_DIR)/release_1_0/off_on.log: $(BAD_DIR)/release_1_0/exit_flops.svh
endif

# BAD INPUT OF THE SCAN EXIT
# scan_mode lowered before rst_n is asserted
$(BAD_DIR)/scan_exit/off_on.log: $(CHECKS_DIR)/probes/exit_flops.svh $(CHECKS_DIR)/probes/netlist_probes.svh $(POWER_BENCH) \
    $(CHECK_TESTS)/power/off_on_tb.sv $(CHECK_GATES)
	$(call checked_run,$(call sim_run,off_on_tb,$(CHECK_PACKAGE) $(POWER_BENCH) $(CHECK_TESTS)/power/off_on_tb.sv \
	  $(CHECK_GATES),$(CHECKS_DIR)/probes,,+exit_order=mode_first),$@)

.PHONY: eco-test-scan-exit
eco-test-scan-exit: $(BAD_DIR)/scan_exit/off_on.log
	$(call expect_failure,$<,clamps not shut with output 0 when pwr_req fell)

# FUNCTIONAL EQUIVALENCE
# The ECO's top netlist against 1.0's with scan_mode and scan_en held low.
# This shows only that functional mode is unchanged, since the new logic acts
# in test mode alone.
ECO_EQUIV_GOLDEN ?= build/signoff/$(TOP)/layout/final.v
ECO_EQUIV_NETLIST ?= $(ECO_CHECK_NETLIST)
eco_equiv = { EQUIV_CLOCKS="clk pclk" EQUIV_RESETS="rst_n presetn" EQUIV_CONSTANTS="scan_mode=0 scan_en=0" \
  $(EQUIV_NETLISTS_RUN) $(1) $(TOP) $(ECO_EQUIV_GOLDEN) $(2) "$(strip $(call check_liberty,SS) $(CHECK_PARTITION_LIB))" && \
  echo "FUNCTIONAL EQUIVALENCE PASSED"; }

$(ECO_CHECKS_DIR)/equiv/equiv.log: $(ECO_EQUIV_GOLDEN) $(ECO_EQUIV_NETLIST) tools/equiv_netlists.sh
	$(call checked_run,$(call eco_equiv,$(@D)/work,$(ECO_EQUIV_NETLIST)),$@)

.PHONY: own-eco-equivalence
own-eco-equivalence: $(ECO_CHECKS_DIR)/equiv/equiv.log
	$(call verdicts,FUNCTIONAL EQUIVALENCE,^equivalence:|Verdict,$^)

# The ECO's netlist with the open phase cut off the clamp enable
$(ECO_CHECKS_DIR)/bad/equiv/$(TOP).v: $(ECO_EQUIV_NETLIST) scripts/bad_input.tcl
	@mkdir -p $(@D)
	tclsh scripts/bad_input.tcl tie_pin $< $@ u_power.u_open_or.u_cell A "1'b0"

$(ECO_CHECKS_DIR)/bad/equiv/equiv.log: $(ECO_CHECKS_DIR)/bad/equiv/$(TOP).v $(ECO_EQUIV_GOLDEN) tools/equiv_netlists.sh
	$(call checked_run,$(call eco_equiv,$(@D)/work,$<),$@)

.PHONY: own-test-eco-equivalence
own-test-eco-equivalence: $(ECO_CHECKS_DIR)/bad/equiv/equiv.log
	$(call expect_failure,$<,equivalence: not proved)

# ALL CHECKS OF THE ECO
.PHONY: own-checks-eco own-checks-eco-test
own-checks-eco:
	@$(MAKE) --no-print-directory -k $(ECO_OWN_CHECKS) own-eco-equivalence

own-checks-eco-test:
	@$(MAKE) --no-print-directory -k $(ECO_OWN_CHECK_TESTS) own-test-eco-scan-wait own-test-eco-off-on own-test-eco-scan-exit \
	  own-test-eco-equivalence
