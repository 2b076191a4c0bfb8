# SCAN EXITS AND RAIL FAULTS
# Four-state runs of the top netlist with its partitions: scan exits in the
# wrong order from loads of the power controller, and falls and dips of
# pwr_good in SERVING, with every partition output unknown while the rail is
# off or ramping. Every case passes on release 1.3. The 1.2 netlists must fail
# exactly the cases that the 1.3 change closes. The chains are those of 1.0.
EXIT_CASES_DIR ?= build/checks/exit_cases
EXIT_CASES_JOBS ?= 6
EXIT_CASES_CHAINS = build/$(TOP)/scan_chains.txt
EXIT_CASES_VARS = CHECK_DATA=final CHECK_DESIGN=$(SCAN_EXIT) CHECK_SDC_DIR=constraints/scan_exit \
  CHECK_TESTS=$(SCAN_EXIT_SRC)/tests CHECK_PARTITION_VIEWS=build/signoff/$(SPARES_PARTITION) \
  CHECK_TOP_CHAINS=$(EXIT_CASES_CHAINS) CHECK_THREADS=1

# The sub-make reads the makefile that this one was read with.
EXIT_CASES_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(EXIT_CASES_JOBS)

# CASES
# exit-STATE-OR-CLOCK: the controller loaded in STATE with open_q O and
# pwr_req_q R, then scan_mode lowered with clk running (a), with clk stopped
# until the rail is off and restarted before rst_n (b) or after it (c)
exit_cases = $(foreach load,00 01 10 11,$(foreach clock,a b c,exit-$(1)-$(load)-$(clock)))
EXIT_CASE_FAULTS := good-fall-clk-running good-fall-clk-stopped good-pulse-half good-pulse-1 good-pulse-2

# Each run takes one group, side by side with the others.
EXIT_CASE_GROUPS := serving-a serving-b serving-c down-wait-a down-wait-b down-wait-c faults
exit_case_group_serving-a := $(filter %-a,$(call exit_cases,serving))
exit_case_group_serving-b := $(filter %-b,$(call exit_cases,serving))
exit_case_group_serving-c := $(filter %-c,$(call exit_cases,serving))
exit_case_group_down-wait-a := $(filter %-a,$(call exit_cases,down-wait))
exit_case_group_down-wait-b := $(filter %-b,$(call exit_cases,down-wait))
exit_case_group_down-wait-c := $(filter %-c,$(call exit_cases,down-wait))
exit_case_group_faults := $(EXIT_CASE_FAULTS)
EXIT_CASES := $(foreach group,$(EXIT_CASE_GROUPS),$(exit_case_group_$(group)))

# Release 1.2 opens the functional clamps from open_q alone: an exit that
# leaves open_q 1 and pwr_req_q 0 opens them as pwr_req falls, a loaded
# SERVING sets both flops again at the first edge after the rail is off, and
# nothing shuts them when pwr_good falls.
EXIT_CASES_FAILING_1_2 := $(filter exit-%-10-a exit-%-10-b exit-%-10-c exit-serving-00-b,$(EXIT_CASES)) $(EXIT_CASE_FAULTS)

.PHONY: exit-cases exit-cases-release-1-2
exit-cases: $(SCAN_EXIT_SRC)/applied
	@$(EXIT_CASES_MAKE) $(EXIT_CASES_VARS) CHECKS_DIR=$(EXIT_CASES_DIR)/release_1_3 \
	  CHECK_TOP_VIEWS=$(or $(SCAN_EXIT_CHECK_VIEWS),build/signoff/$(SCAN_EXIT)) EXIT_CASES_FAILING= exit-case-verdicts

EXIT_CASES_1_2_VARS = CHECK_TOP_VIEWS=build/signoff/$(SPARES_TOP) CHECK_TOP_NETLIST=build/signoff/$(SPARES_TOP)/layout/final.v \
  CHECK_PARTITION_NETLIST=build/signoff/$(SPARES_PARTITION)/layout/final.v

exit-cases-release-1-2: $(SCAN_EXIT_SRC)/applied
	@$(EXIT_CASES_MAKE) $(EXIT_CASES_VARS) $(EXIT_CASES_1_2_VARS) CHECKS_DIR=$(EXIT_CASES_DIR)/release_1_2 \
	  EXIT_CASES_FAILING="$(EXIT_CASES_FAILING_1_2)" exit-case-verdicts

# BAD INPUT OF THE LOAD
# open_q moved one place along its chain, on the 1.2 netlists
EXIT_CASES_BAD_LOAD := $(EXIT_CASES_DIR)/bad_load
$(EXIT_CASES_BAD_LOAD)/scan_chains.txt: build/$(TOP)/scan_chains.txt
	@mkdir -p $(@D)
	awk '/u_power\.open_q\$$/ { held = $$0; next } { print } held != "" { print held; held = "" }' $< > $@

.PHONY: exit-cases-test-load
exit-cases-test-load: EXIT_CASES_CHAINS = $(EXIT_CASES_BAD_LOAD)/scan_chains.txt
exit-cases-test-load: $(SCAN_EXIT_SRC)/applied $(EXIT_CASES_BAD_LOAD)/scan_chains.txt
	@$(EXIT_CASES_MAKE) $(EXIT_CASES_VARS) $(EXIT_CASES_1_2_VARS) CHECKS_DIR=$(EXIT_CASES_BAD_LOAD) \
	  $(EXIT_CASES_BAD_LOAD)/serving-a.log
	$(call expect_failure,$(EXIT_CASES_BAD_LOAD)/serving-a.log,after the scan load: QN)

# RUNS
# Only the sub-makes, whose CHECKS_DIR lies in EXIT_CASES_DIR, hold these rules.
ifneq ($(filter $(EXIT_CASES_DIR)/%,$(CHECKS_DIR)),)
EXIT_CASES_BENCH := $(CHECK_TESTS)/power/exit_cases_tb.sv
EXIT_CASES_LOGS := $(foreach group,$(EXIT_CASE_GROUPS),$(CHECKS_DIR)/$(group).log)

# A netlist given by name may be older than the one it replaces.
$(CHECKS_DIR)/netlists.stamp: FORCE $(CHECK_NETLISTS)
	$(call stamp,$(CHECK_NETLISTS),$(CHECK_NETLISTS))

$(CHECKS_DIR)/probes/netlist_probes.svh: $(CHECKS_DIR)/netlists.stamp

# The flops that each case loads, with their chain and place
$(CHECKS_DIR)/probes/exit_flops.svh: ECO_EXIT_FLOPS = OPEN=u_power.open_q REQUEST=u_power.pwr_req_q \
  STATE0=u_power.state[0] STATE1=u_power.state[1] STATE2=u_power.state[2] PART_RESET=u_power.part_rst_n_q \
  STEER=u_power.steer_q GATE_PHASE=u_power.gate_phase_q CLEAR_START=u_power.clear_start_q \
  DRAIN_IDLE=u_power.drain_idle_q KEPT_UP=u_power.kept_up KEPT_DOWN=u_power.kept_down \
  CMD_UP=u_apb.cmd_up_q CMD_DOWN=u_apb.cmd_down_q

$(EXIT_CASES_LOGS): $(CHECKS_DIR)/%.log: $(CHECKS_DIR)/netlists.stamp $(CHECKS_DIR)/probes/exit_flops.svh \
    $(CHECKS_DIR)/probes/netlist_probes.svh $(EXIT_CASES_BENCH) $(CHECK_GATES)
	$(call checked_run,$(call sim_run,exit_cases_tb,$(CHECK_PACKAGE) $(EXIT_CASES_BENCH) $(CHECK_GATES),$(CHECKS_DIR)/probes,, \
	  +cases=$$(echo $(exit_case_group_$*) | tr ' ' ,)),$@)

# Every case has one verdict, each case of EXIT_CASES_FAILING fails on a
# clamp and every other passes, and a run exits 0 exactly when all its cases
# pass. A case that failed in a step of the bench, or was not run, matches
# neither.
.PHONY: exit-case-verdicts
exit-case-verdicts: $(EXIT_CASES_LOGS)
	@echo "exit cases on $(CHECK_TOP_NETLIST) with $(CHECK_PARTITION_NETLIST)"
	@awk -v cases='$(EXIT_CASES)' -v failing='$(EXIT_CASES_FAILING)' ' \
	  BEGIN { total = split(cases, names, " "); for (i = 1; i <= total; i++) listed[names[i]] = 1; \
	    count = split(failing, expected, " "); for (i = 1; i <= count; i++) { \
	      if (!(expected[i] in listed)) { print "  " expected[i] ": no such case"; bad = 1 } fails[expected[i]] = 1 } } \
	  FNR == 1 { logs[FILENAME] = 1 } \
	  /^exit case [^ ]+: (PASS|FAIL)/ { name = $$3; sub(/:$$/, "", name); \
	    if (name in verdict) { print "  " name ": two verdicts"; bad = 1 } \
	    verdict[name] = $$4 ~ /^PASS/ ? "PASS" : $$0 ~ /: FAIL at [0-9.]+ ns: clamp / ? "FAIL" : "not judged"; \
	    line[name] = $$0; if (verdict[name] != "PASS") failed[FILENAME] = 1 } \
	  /^EXIT CASES PASSED/ { passed[FILENAME] = 1 } \
	  /^exit status / { status[FILENAME] = $$3 } \
	  END { for (file in logs) { \
	      if (!(file in status)) { print "  " file ": no exit status"; bad = 1 } \
	      else if ((file in failed) ? status[file] == 0 : (status[file] != 0 || !(file in passed))) { \
	        print "  " file ": exit status " status[file] " does not match its verdicts"; bad = 1 } } \
	    for (i = 1; i <= total; i++) { name = names[i]; want = name in fails ? "FAIL" : "PASS"; \
	      if (!(name in verdict)) { print "  " name ": no verdict"; bad = 1; continue } \
	      print "  " line[name] (verdict[name] == want ? "" : "   <- expected " want); \
	      if (verdict[name] != want) bad = 1; else if (want == "FAIL") matched++ } \
	    if (bad) { print "EXIT CASES FAILED: the verdicts differ from the list, or a run is incomplete"; exit 1 } \
	    if (matched) printf "EXIT CASES PASSED: the %d listed cases fail on a clamp, the other %d pass\n", matched, total - matched; \
	    else printf "EXIT CASES PASSED: all %d cases pass\n", total }' \
	  $(EXIT_CASES_LOGS)
endif
