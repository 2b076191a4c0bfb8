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

.PHONY: own-test-eco-scan-wait own-test-eco-off-on
own-test-eco-scan-wait own-test-eco-off-on: own-test-eco-%: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory $(ECO_CHECK_VARS) eco-test-$*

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
	@$(MAKE) --no-print-directory -k $(ECO_OWN_CHECK_TESTS) own-test-eco-scan-wait own-test-eco-off-on own-test-eco-equivalence
