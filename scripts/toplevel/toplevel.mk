# Top-level timing check: the hand-off timing model against flat timing

TOPLEVEL_BUILD ?= build/minicoy_ice
TOPLEVEL_VIEWS ?= views
TOPLEVEL_PARASITICS ?= $(dir $(TOPLEVEL_BUILD))signoff/minicoy_ice/parasitics
TOPLEVEL_DIR ?= build/toplevel
TOPLEVEL_STA ?= sta
TOPLEVEL_PYTHON ?= python3
TOPLEVEL_PLATFORM ?= $(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7)
TOPLEVEL_TIMEOUT ?= 1800
TOPLEVEL_CASES := tests/cases/checks/toplevel

# The setup view is judged at SS and the hold view at FF, each port to the
# tolerances derived in the integration notes (Top-level timing check).
TOPLEVEL_OPTIMISM_PS ?= 2
TOPLEVEL_PESSIMISM_PS ?= 10
TOPLEVEL_COMPARE = $(TOPLEVEL_PYTHON) scripts/toplevel/compare.py \
  --optimism-ps $(TOPLEVEL_OPTIMISM_PS) --pessimism-ps $(TOPLEVEL_PESSIMISM_PS)

toplevel_upper = $(if $(filter ss,$(1)),SS,$(if $(filter ff,$(1)),FF,$(1)))

# One sta session: $(1) view, $(2) corner, $(3) work folder, $(4) more settings
define toplevel_session
	@echo "toplevel $(2): $(1) timing, log in $(3)/$(1)_$(2).log"
	@env PLATFORM_DIR=$(TOPLEVEL_PLATFORM) TOPLEVEL_VIEW=$(1) TOPLEVEL_CORNER=$(2) TOPLEVEL_OUT=$(3) $(4) \
	  timeout $(TOPLEVEL_TIMEOUT) $(TOPLEVEL_STA) -no_init -no_splash -exit scripts/toplevel/timing.tcl \
	  > $(3)/$(1)_$(2).log 2>&1 \
	  || { grep -E "^Error|^toplevel" $(3)/$(1)_$(2).log | tail -n 5 | cut -c 1-300; \
	       echo "toplevel $(2): $(1) session failed or ran past $(TOPLEVEL_TIMEOUT) s"; exit 1; }
endef

# One corner: the port nets of sign-off's SPEF, the flat session, which
# measures the clock arrivals, then the model session. Old reports go first,
# so that a session that stops leaves nothing to compare.
# $(1) work folder, $(2) corner, $(3) timing model
define toplevel_corner
	@mkdir -p $(1)
	@rm -f $(1)/ports_$(2).spef $(1)/clock_arrival_$(2).sdc $(1)/flat_$(2).* $(1)/model_$(2).*
	@test -r $(TOPLEVEL_BUILD)/final.v || { echo "toplevel $(2): $(TOPLEVEL_BUILD)/final.v is missing"; exit 1; }
	@test -r $(3) || { echo "toplevel $(2): $(3) is missing"; exit 1; }
	$(TOPLEVEL_PYTHON) scripts/toplevel/port_spef.py --spef $(TOPLEVEL_PARASITICS)/$(call toplevel_upper,$(2)).spef \
	  --instance u_ice --design minicoy_ice_top --out $(1)/ports_$(2).spef
	$(call toplevel_session,flat,$(2),$(1),TOPLEVEL_NETLIST=$(TOPLEVEL_BUILD)/final.v \
	  TOPLEVEL_SPEF=$(TOPLEVEL_PARASITICS)/$(call toplevel_upper,$(2)).spef TOPLEVEL_PORT_SPEF=$(1)/ports_$(2).spef)
	$(call toplevel_session,model,$(2),$(1),TOPLEVEL_MODEL=$(3))
endef

.PHONY: check-toplevel check-toplevel-ss check-toplevel-ff check-toplevel-selftest \
  toplevel-selftest-reports toplevel-selftest-model

check-toplevel-ss:
	$(call toplevel_corner,$(TOPLEVEL_DIR),ss,$(TOPLEVEL_VIEWS)/minicoy_ice_ss.lib)

check-toplevel-ff:
	$(call toplevel_corner,$(TOPLEVEL_DIR),ff,$(TOPLEVEL_VIEWS)/minicoy_ice_ff.lib)

# make -j2 check-toplevel runs the two corners side by side.
check-toplevel: check-toplevel-ss check-toplevel-ff
	@$(TOPLEVEL_COMPARE) --dir $(TOPLEVEL_DIR) --corners ss ff --judge ss:setup ff:hold \
	  > $(TOPLEVEL_DIR)/compare.txt 2>&1; status=$$?; cat $(TOPLEVEL_DIR)/compare.txt; exit $$status

# Self-test on bad inputs
# The hand-written reports must pass when good and fail on each fault. The
# bad model is the committed setup view with the edit recipe applied. Since
# the committed view may fail on its own, the test also requires that the
# edited port moved by exactly the recipe's amount against it.
TOPLEVEL_SELFTEST_DIR := $(TOPLEVEL_DIR)/selftest

check-toplevel-selftest: toplevel-selftest-reports toplevel-selftest-model
	@echo "TOPLEVEL SELFTEST PASS: 6 bad inputs caught"

toplevel-selftest-reports:
	@mkdir -p $(TOPLEVEL_SELFTEST_DIR)
	@$(TOPLEVEL_COMPARE) --dir $(TOPLEVEL_CASES)/good --corners ss --judge ss:setup \
	  > $(TOPLEVEL_SELFTEST_DIR)/good.txt 2>&1 \
	  || { cat $(TOPLEVEL_SELFTEST_DIR)/good.txt; echo "selftest good: the check failed good reports"; exit 1; }
	@echo "selftest good: passed"
	$(call checks_expect_failure,toplevel_garbled,$(TOPLEVEL_COMPARE) \
	  --dir $(TOPLEVEL_CASES)/garbled --corners ss --judge ss:setup,$(TOPLEVEL_CASES)/garbled.expect)
	$(call checks_expect_failure,toplevel_cut_short,$(TOPLEVEL_COMPARE) \
	  --dir $(TOPLEVEL_CASES)/cut_short --corners ss --judge ss:setup,$(TOPLEVEL_CASES)/cut_short.expect)
	$(call checks_expect_failure,toplevel_no_scan,$(TOPLEVEL_COMPARE) \
	  --dir $(TOPLEVEL_CASES)/no_scan --corners ss --judge ss:setup,$(TOPLEVEL_CASES)/no_scan.expect)
	$(call checks_expect_failure,toplevel_unchecked_port,$(TOPLEVEL_COMPARE) \
	  --dir $(TOPLEVEL_CASES)/unchecked_port --corners ss --judge ss:setup,$(TOPLEVEL_CASES)/unchecked_port.expect)
	$(call checks_expect_failure,toplevel_missing_report,$(TOPLEVEL_COMPARE) \
	  --dir $(TOPLEVEL_CASES)/good --corners ss ff --judge ss:setup ff:hold,$(TOPLEVEL_CASES)/missing_report.expect)

TOPLEVEL_BAD_PORT = $(shell awk '$$1 == "pin" {print $$2; exit}' $(TOPLEVEL_CASES)/fast_output.edit)
TOPLEVEL_BAD_SHIFT_PS = $(shell awk '$$1 == "pin" {print -$$4; exit}' $(TOPLEVEL_CASES)/fast_output.edit)

toplevel-selftest-model:
	$(call toplevel_corner,$(TOPLEVEL_SELFTEST_DIR)/good,ss,$(TOPLEVEL_VIEWS)/minicoy_ice_ss.lib)
	@mkdir -p $(TOPLEVEL_SELFTEST_DIR)/bad
	@rm -f $(TOPLEVEL_SELFTEST_DIR)/bad/*
	$(TOPLEVEL_PYTHON) scripts/toplevel/edit_model.py --model $(TOPLEVEL_VIEWS)/minicoy_ice_ss.lib \
	  --recipe $(TOPLEVEL_CASES)/fast_output.edit --out $(TOPLEVEL_SELFTEST_DIR)/bad/minicoy_ice_ss.lib
	cp $(TOPLEVEL_SELFTEST_DIR)/good/flat_ss.txt $(TOPLEVEL_SELFTEST_DIR)/good/clock_arrival_ss.sdc $(TOPLEVEL_SELFTEST_DIR)/bad/
	$(call toplevel_session,model,ss,$(TOPLEVEL_SELFTEST_DIR)/bad,TOPLEVEL_MODEL=$(TOPLEVEL_SELFTEST_DIR)/bad/minicoy_ice_ss.lib)
	@$(TOPLEVEL_COMPARE) --dir $(TOPLEVEL_SELFTEST_DIR)/good --corners ss --judge ss:setup --show $(TOPLEVEL_BAD_PORT) \
	  > $(TOPLEVEL_SELFTEST_DIR)/fast_output_reference.txt 2>&1 || true
	$(call checks_expect_failure,toplevel_fast_output,$(TOPLEVEL_COMPARE) --dir $(TOPLEVEL_SELFTEST_DIR)/bad \
	  --corners ss --judge ss:setup --show $(TOPLEVEL_BAD_PORT),$(TOPLEVEL_CASES)/fast_output.expect)
	@reference=$$(awk '$$1 == "show" && $$3 == "setup" {print $$NF}' $(TOPLEVEL_SELFTEST_DIR)/fast_output_reference.txt); \
	  edited=$$(awk '$$1 == "show" && $$3 == "setup" {print $$NF}' $(CHECKS_SELFTEST_DIR)/toplevel_fast_output.txt); \
	  echo "selftest fast_output: $(TOPLEVEL_BAD_PORT) setup at SS, model minus flat $$reference ps with the committed view, $$edited ps with the edited one"; \
	  awk -v a="$$reference" -v b="$$edited" -v s=$(TOPLEVEL_BAD_SHIFT_PS) \
	    'BEGIN { d = b - a - s; exit !(a != "" && b != "" && d < 0.02 && d > -0.02) }' \
	  || { echo "selftest fast_output: the edit did not move $(TOPLEVEL_BAD_PORT) by $(TOPLEVEL_BAD_SHIFT_PS) ps"; exit 1; }
