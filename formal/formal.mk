# FORMAL PROOFS
FORMAL_DIR := build/formal

# proof_verdict NAME,LOGS: passes when every log has NAME PROVED and exit
# status 0, and prints each log's verdict line.
define proof_verdict
@failed=0; for log in $(2); do \
  line=$$(grep -h '^$(1) ' $$log | tail -1); \
  if grep -q '^$(1) PROVED' $$log && grep -qx 'exit status 0' $$log; then \
    echo "$$line"; \
  else \
    echo "$${line:-$(1) FAILED: no verdict in $$log}"; failed=1; \
  fi; echo "  see $$log"; done; exit $$failed
endef

# CLAMP ENABLES
# Every clamp enable is low whenever pwr_req or the rail term is low, in any
# state and mode. Flops are cut, so each run is one SAT problem. The RTL of
# release 1.3 and its top netlist must pass, and the 1.2 logic must fail.
CLAMP_ENABLE_DIR := $(FORMAL_DIR)/clamp_enable
CLAMP_ENABLE_COUNT := 268
CLAMP_ENABLE_NETLIST ?= $(SCAN_EXIT_DIR)/1_metal.v
CLAMP_ENABLE_BAD_NETLIST ?= $(SPARES_TOP_DIR)/1_spares.v
CLAMP_ENABLE_INPUTS := formal/clamp_enable.tcl formal/clamp_probe.sv

# clamp_enable_run DESIGN,SOURCES,NETLIST,WORK
clamp_enable_run = FORMAL_DESIGN=$(1) FORMAL_SOURCES="$(strip $(2))" FORMAL_NETLIST=$(3) FORMAL_WORK=$(4) \
  FORMAL_LIBERTY="$(strip $(SLOW_CELL_LIBS))" FORMAL_MACRO_LIBERTY="$(strip $(CHECK_MACRO_LIBS))" \
  FORMAL_CLAMPS=$(CLAMP_ENABLE_COUNT) FORMAL_PROBE=formal/clamp_probe.sv \
  FORMAL_FLOPS="u_power.open_q u_power.pwr_req_q" yosys -q -c formal/clamp_enable.tcl

$(CLAMP_ENABLE_DIR)/rtl.log: $(SCAN_EXIT_SRC)/applied $(CLAMP_ENABLE_INPUTS)
	$(call checked_run,$(call clamp_enable_run,rtl,$(SCAN_EXIT_RTL_NAMES),,$(@:.log=)),$@)

$(CLAMP_ENABLE_DIR)/netlist.log: $(CLAMP_ENABLE_NETLIST) $(SCAN_EXIT_SRC)/applied $(CLAMP_ENABLE_INPUTS)
	$(call checked_run,$(call clamp_enable_run,netlist,$(SCAN_EXIT_RTL_NAMES),$<,$(@:.log=)),$@)

$(CLAMP_ENABLE_DIR)/rtl_release11.log: $(ECO_SRC)/applied $(CLAMP_ENABLE_INPUTS)
	$(call checked_run,$(call clamp_enable_run,rtl,$(ECO_RTL_NAMES),,$(@:.log=)),$@)

$(CLAMP_ENABLE_DIR)/netlist_release12.log: $(CLAMP_ENABLE_BAD_NETLIST) $(ECO_SRC)/applied $(CLAMP_ENABLE_INPUTS)
	$(call checked_run,$(call clamp_enable_run,netlist,$(ECO_RTL_NAMES),$<,$(@:.log=)),$@)

CLAMP_ENABLE_LOGS := $(CLAMP_ENABLE_DIR)/rtl.log $(if $(CLAMP_ENABLE_NETLIST),$(CLAMP_ENABLE_DIR)/netlist.log)
CLAMP_ENABLE_BAD_LOGS := $(CLAMP_ENABLE_DIR)/rtl_release11.log \
  $(if $(CLAMP_ENABLE_BAD_NETLIST),$(CLAMP_ENABLE_DIR)/netlist_release12.log)

.PHONY: proof-clamp-enable proof-clamp-enable-test
proof-clamp-enable: $(CLAMP_ENABLE_LOGS)
	$(call proof_verdict,CLAMP ENABLE,$^)

CLAMP_ENABLE_FAULT := CLAMP ENABLE FAILED: a clamp enable can be high while pwr_req or the rail term is low
proof-clamp-enable-test: $(CLAMP_ENABLE_BAD_LOGS)
	$(call expect_failure,$(CLAMP_ENABLE_DIR)/rtl_release11.log,$(CLAMP_ENABLE_FAULT))
	$(if $(CLAMP_ENABLE_BAD_NETLIST),$(call expect_failure,$(CLAMP_ENABLE_DIR)/netlist_release12.log,$(CLAMP_ENABLE_FAULT)))

# CLAMP ENABLE UNDER THE REGULATOR'S CONTRACT
# A miter of the 1.3 and 1.2 power controllers in functional mode. The 1.2
# copy is renamed here, and the modules that both use must be the same in
# both trees. The kit cells that the controller instantiates are written
# from the Liberty.
CONTRACT_DIR := $(FORMAL_DIR)/contract
CONTRACT_SOURCES := $(CONTRACT_DIR)/src
CONTRACT_SHARED := carbon_lrc_pkg sync_2ff reset_sync clamp_and clamp_or clamp_inv
CONTRACT_INPUTS := $(CONTRACT_SOURCES)/staged formal/clamp_contract.sby formal/clamp_contract.sv formal/contract_verdict.py

$(CONTRACT_SOURCES)/staged: $(SCAN_EXIT_SRC)/applied $(ECO_SRC)/applied $(SLOW_CELL_LIBS)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for module in $(CONTRACT_SHARED); do \
	  cmp -s $(SCAN_EXIT_SRC)/rtl/$$module.sv $(ECO_SRC)/rtl/$$module.sv || \
	    { echo "$$module.sv differs between releases 1.2 and 1.3"; exit 1; }; \
	  cp $(SCAN_EXIT_SRC)/rtl/$$module.sv $(@D)/; done
	@cp $(SCAN_EXIT_SRC)/rtl/power_ctrl.sv $(@D)/
	@sed 's/^module power_ctrl$$/module power_ctrl_release12/' $(ECO_SRC)/rtl/power_ctrl.sv > $(@D)/power_ctrl_release12.sv
	@grep -q '^module power_ctrl_release12$$' $(@D)/power_ctrl_release12.sv || { echo "power_ctrl of release 1.2 not renamed"; exit 1; }
	@echo "kit cell models"
	@yosys -q -p "$(foreach lib,$(SLOW_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(@D)/kit_cells.v"
	@touch $@

# contract_run TASK: the solver's summary, then the verdict
contract_run = { FORMAL_SOURCES=$(CONTRACT_SOURCES) sby -f -d $(CONTRACT_DIR)/$(1) formal/clamp_contract.sby $(1) \
  | grep -E 'summary: |DONE'; python3 formal/contract_verdict.py $(CONTRACT_DIR)/$(1); }

CONTRACT_TASKS := contract reach
CONTRACT_BAD_TASKS := free no_rise_rule no_fall_rule
$(foreach task,$(CONTRACT_TASKS) $(CONTRACT_BAD_TASKS),$(CONTRACT_DIR)/$(task).log): $(CONTRACT_DIR)/%.log: $(CONTRACT_INPUTS)
	$(call checked_run,$(call contract_run,$*),$@)

.PHONY: proof-clamp-contract proof-clamp-contract-test
proof-clamp-contract: $(CONTRACT_DIR)/contract.log $(CONTRACT_DIR)/reach.log
	@grep -q '^CLAMP CONTRACT COVERED' $(CONTRACT_DIR)/reach.log && grep -qx 'exit status 0' $(CONTRACT_DIR)/reach.log || \
	  { grep '^CLAMP CONTRACT' $(CONTRACT_DIR)/reach.log; echo "CLAMP CONTRACT FAILED: the open phase is not reached under the contract"; exit 1; }
	$(call proof_verdict,CLAMP CONTRACT,$(CONTRACT_DIR)/contract.log)

# Without the contract, or without either of its rules, a counterexample
# must be found.
proof-clamp-contract-test: $(foreach task,$(CONTRACT_BAD_TASKS),$(CONTRACT_DIR)/$(task).log)
	$(call expect_failure,$(CONTRACT_DIR)/free.log,CLAMP CONTRACT FAILED: clamp_open differs)
	$(call expect_failure,$(CONTRACT_DIR)/no_rise_rule.log,CLAMP CONTRACT FAILED: clamp_open differs)
	$(call expect_failure,$(CONTRACT_DIR)/no_fall_rule.log,CLAMP CONTRACT FAILED: clamp_open differs)

# ALL PROOFS
.PHONY: proofs
proofs: proof-clamp-enable proof-clamp-enable-test proof-clamp-contract proof-clamp-contract-test
