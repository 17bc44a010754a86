# Reports recorded with each pass

REPORTS_OPENROAD ?= openroad -no_init -no_splash -exit -threads 1
REPORTS_DIR ?= $(BUILD)/reports

# hold buffers, by stage and by endpoint class
HOLD_DESIGN ?= $(BUILD)/final.odb
HOLD_STAGES ?= cts $(BUILD)/cts.odb route $(BUILD)/route.odb eco $(BUILD)/eco.odb
HOLD_REPORT ?= $(REPORTS_DIR)/hold_buffers.txt

.PHONY: hold-count reports-selftest

hold-count:
	@mkdir -p $(dir $(HOLD_REPORT))
	HOLD_DESIGN='$(HOLD_DESIGN)' HOLD_STAGES='$(HOLD_STAGES)' HOLD_REPORT='$(HOLD_REPORT)' \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(REPORTS_OPENROAD) scripts/count_hold_buffers.tcl

# Each bad input must make its script exit non-zero and print every line of
# its .expect file.
HOLD_CASES := tests/cases/checks/hold_count

reports-selftest:
	$(call checks_expect_failure,hold_count_garbled,HOLD_DESIGN=$(HOLD_CASES)/garbled.v \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(REPORTS_OPENROAD) scripts/count_hold_buffers.tcl,$(HOLD_CASES)/garbled.expect)
	$(call checks_expect_failure,hold_count_missing_stage,HOLD_DESIGN=$(HOLD_CASES)/garbled.v \
	  HOLD_STAGES='cts $(CHECKS_SELFTEST_DIR)/no_such_stage.odb' \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(REPORTS_OPENROAD) scripts/count_hold_buffers.tcl,$(HOLD_CASES)/missing.expect)
	@echo "REPORTS SELFTEST PASS"
