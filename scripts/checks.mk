# Project checks that run after signoff: scan shift, four-state RTL, targets

CHECKS_PYTHON ?= python3
CHECKS_OPENROAD ?= openroad
CHECKS_THREADS ?= 4
CHECKS_PLATFORM ?= $(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7)
CHECKS_DIR ?= build/checks
CHECKS_BLOCK_DIR ?= build/minicoy_ice
CHECKS_NETLIST ?= $(CHECKS_BLOCK_DIR)/final.v
CHECKS_CHAINS ?= $(CHECKS_BLOCK_DIR)/scan_chains_ordered.txt
CHECKS_ODB ?= $(CHECKS_BLOCK_DIR)/final.odb
CHECKS_SYNTH ?= $(CHECKS_BLOCK_DIR)/synth.v
CHECKS_SPEF ?= $(CHECKS_BLOCK_DIR)/final.spef
CHECKS_CONFIG ?= signoff/minicoy_ice.toml
CHECKS_CASES := tests/cases/checks


.PHONY: checks check-scan check-four-state check-targets checks-selftest dead-registers

# Every check runs even when an earlier one fails, so that one run shows all.
checks:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-four-state || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-targets || status=1; \
	if [ $$status -ne 0 ]; then echo "CHECKS FAIL"; else echo "CHECKS PASS"; fi; \
	exit $$status

check-scan:
	@mkdir -p $(CHECKS_DIR)
	$(CHECKS_PYTHON) scripts/scan_shift.py --netlist $(CHECKS_NETLIST) --chains $(CHECKS_CHAINS) \
	  --platform $(CHECKS_PLATFORM) --work $(CHECKS_DIR)/scan --threads $(CHECKS_THREADS) \
	  > $(CHECKS_DIR)/scan.txt 2>&1; status=$$?; cat $(CHECKS_DIR)/scan.txt; exit $$status

check-four-state:
	@mkdir -p $(CHECKS_DIR)
	$(CHECKS_PYTHON) scripts/four_state.py --design design.json --work $(CHECKS_DIR)/four_state \
	  > $(CHECKS_DIR)/four_state.txt 2>&1; status=$$?; cat $(CHECKS_DIR)/four_state.txt; exit $$status

check-targets:
	@mkdir -p $(CHECKS_DIR)
	$(CHECKS_PYTHON) scripts/check_targets.py --odb $(CHECKS_ODB) --synth $(CHECKS_SYNTH) --spef '$(CHECKS_SPEF)' \
	  --config $(CHECKS_CONFIG) --platform $(CHECKS_PLATFORM) --work $(CHECKS_DIR)/targets --threads $(CHECKS_THREADS) \
	  > $(CHECKS_DIR)/targets.txt 2>&1; status=$$?; cat $(CHECKS_DIR)/targets.txt; exit $$status

# Registers of the synthesized netlist that no output port or macro input
# depends on. synth.v is read because scan replacement, which happens at the
# floorplan, would make every flop feed the next one in its chain. The list
# does not fail the target unless DEAD_REGISTERS_ARGS=--fail-on-dead.
DEAD_REGISTERS_LIBERTY = $(sort $(wildcard $(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib*)))
DEAD_REGISTERS_MACROS = $(CHECKS_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(CHECKS_PLATFORM)/lib/NLDM/fakeram_256x128.lib
DEAD_REGISTERS_ARGS ?=
DEAD_REGISTERS_RUN = $(CHECKS_PYTHON) scripts/dead_registers.py --liberty $(DEAD_REGISTERS_LIBERTY) \
  --macro-liberty $(DEAD_REGISTERS_MACROS)

dead-registers:
	@mkdir -p $(CHECKS_DIR)
	$(DEAD_REGISTERS_RUN) --netlist $(CHECKS_SYNTH) $(DEAD_REGISTERS_ARGS) \
	  > $(CHECKS_DIR)/dead_registers.txt 2>&1; status=$$?; cat $(CHECKS_DIR)/dead_registers.txt; exit $$status

# Self-test on the bad inputs
# Each case must make its check exit non-zero and print every line of its
# .expect file (extended regular expressions).
CHECKS_SELFTEST_DIR := $(CHECKS_DIR)/selftest
CHECKS_SELFTEST_CASES := scan_broken_chain scan_short_report scan_garbled_report scan_missing_netlist \
  four_state_unreset four_state_missing_design targets_square targets_missing_database \
  dead_registers_one_dead dead_registers_garbled dead_registers_missing_netlist

define checks_expect_failure
	@mkdir -p $(CHECKS_SELFTEST_DIR)
	@if $(2) > $(CHECKS_SELFTEST_DIR)/$(1).txt 2>&1; then \
	  echo "selftest $(1): the check passed a bad input"; exit 1; fi; \
	while IFS= read -r pattern; do \
	  case "$$pattern" in ''|'#'*) continue ;; esac; \
	  grep -Eq -- "$$pattern" $(CHECKS_SELFTEST_DIR)/$(1).txt || \
	    { echo "selftest $(1): '$$pattern' not in $(CHECKS_SELFTEST_DIR)/$(1).txt"; exit 1; }; \
	done < $(3); \
	echo "selftest $(1): caught"
endef

checks-selftest: $(addprefix selftest-,$(CHECKS_SELFTEST_CASES))
	@echo "CHECKS SELFTEST PASS: $(words $(CHECKS_SELFTEST_CASES)) bad inputs caught"

.PHONY: $(addprefix selftest-,$(CHECKS_SELFTEST_CASES))

selftest-scan_broken_chain:
	$(call checks_expect_failure,scan_broken_chain,$(CHECKS_PYTHON) scripts/scan_shift.py \
	  --netlist $(CHECKS_CASES)/scan/broken_chain.v --chains $(CHECKS_CASES)/scan/broken_chain.txt \
	  --platform $(CHECKS_PLATFORM) --work $(CHECKS_SELFTEST_DIR)/scan_broken_chain,$(CHECKS_CASES)/scan/broken_chain.expect)

selftest-scan_short_report:
	$(call checks_expect_failure,scan_short_report,$(CHECKS_PYTHON) scripts/scan_shift.py \
	  --netlist $(CHECKS_CASES)/scan/broken_chain.v --chains $(CHECKS_CASES)/scan/short_report.txt \
	  --platform $(CHECKS_PLATFORM) --work $(CHECKS_SELFTEST_DIR)/scan_short_report,$(CHECKS_CASES)/scan/short_report.expect)

selftest-scan_garbled_report:
	$(call checks_expect_failure,scan_garbled_report,$(CHECKS_PYTHON) scripts/scan_shift.py \
	  --netlist $(CHECKS_CASES)/scan/broken_chain.v --chains $(CHECKS_CASES)/scan/garbled_report.txt \
	  --platform $(CHECKS_PLATFORM) --work $(CHECKS_SELFTEST_DIR)/scan_garbled_report,$(CHECKS_CASES)/scan/garbled_report.expect)

selftest-scan_missing_netlist:
	$(call checks_expect_failure,scan_missing_netlist,$(CHECKS_PYTHON) scripts/scan_shift.py \
	  --netlist $(CHECKS_SELFTEST_DIR)/no_such_netlist.v --chains $(CHECKS_CASES)/scan/broken_chain.txt \
	  --platform $(CHECKS_PLATFORM) --work $(CHECKS_SELFTEST_DIR)/scan_missing_netlist,$(CHECKS_CASES)/missing_input.expect)

selftest-four_state_unreset:
	$(call checks_expect_failure,four_state_unreset,$(CHECKS_PYTHON) scripts/four_state.py \
	  --design $(CHECKS_CASES)/four_state/design.json \
	  --work $(CHECKS_SELFTEST_DIR)/four_state_unreset,$(CHECKS_CASES)/four_state/unreset.expect)

selftest-four_state_missing_design:
	$(call checks_expect_failure,four_state_missing_design,$(CHECKS_PYTHON) scripts/four_state.py \
	  --design $(CHECKS_SELFTEST_DIR)/no_such_design.json \
	  --work $(CHECKS_SELFTEST_DIR)/four_state_missing_design,$(CHECKS_CASES)/missing_input.expect)

# The square case is built from its netlist at run time, database and parasitics alike.
$(CHECKS_SELFTEST_DIR)/square/square.odb: $(CHECKS_CASES)/targets/square_block.v $(CHECKS_CASES)/targets/square_block.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(CHECKS_PLATFORM) SQUARE_DIR=$(@D) $(CHECKS_OPENROAD) -no_init -no_splash -exit $(CHECKS_CASES)/targets/square_block.tcl \
	  > $(@D)/square_block.log 2>&1 || { cat $(@D)/square_block.log; exit 1; }

selftest-targets_square: $(CHECKS_SELFTEST_DIR)/square/square.odb
	$(call checks_expect_failure,targets_square,$(CHECKS_PYTHON) scripts/check_targets.py \
	  --odb $(CHECKS_SELFTEST_DIR)/square/square.odb --synth $(CHECKS_CASES)/targets/square_block.v \
	  --spef $(CHECKS_SELFTEST_DIR)/square/square.spef --config $(CHECKS_CASES)/targets/square_modes.toml \
	  --platform $(CHECKS_PLATFORM) --work $(CHECKS_SELFTEST_DIR)/targets_square,$(CHECKS_CASES)/targets/square.expect)

selftest-targets_missing_database:
	$(call checks_expect_failure,targets_missing_database,$(CHECKS_PYTHON) scripts/check_targets.py \
	  --odb $(CHECKS_SELFTEST_DIR)/no_such.odb --config $(CHECKS_CONFIG) \
	  --platform $(CHECKS_PLATFORM) --work $(CHECKS_SELFTEST_DIR)/targets_missing_database,$(CHECKS_CASES)/missing_input.expect)

selftest-dead_registers_one_dead:
	$(call checks_expect_failure,dead_registers_one_dead,$(DEAD_REGISTERS_RUN) \
	  --netlist $(CHECKS_CASES)/dead_registers/one_dead.v --fail-on-dead,$(CHECKS_CASES)/dead_registers/one_dead.expect)

selftest-dead_registers_garbled:
	$(call checks_expect_failure,dead_registers_garbled,$(DEAD_REGISTERS_RUN) \
	  --netlist $(CHECKS_CASES)/dead_registers/garbled.v,$(CHECKS_CASES)/dead_registers/garbled.expect)

selftest-dead_registers_missing_netlist:
	$(call checks_expect_failure,dead_registers_missing_netlist,$(DEAD_REGISTERS_RUN) \
	  --netlist $(CHECKS_SELFTEST_DIR)/no_such_netlist.v,$(CHECKS_CASES)/missing_input.expect)
