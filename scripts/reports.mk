# Reports recorded with each pass: hold buffers and worst-path excerpts

REPORTS_OPENROAD ?= openroad -no_init -no_splash -exit -threads 1
REPORTS_DIR ?= $(BUILD)/reports

# hold buffers, by stage and by endpoint class
HOLD_DESIGN ?= $(BUILD)/final.odb
HOLD_STAGES ?= cts $(BUILD)/cts.odb route $(BUILD)/route.odb eco $(BUILD)/eco.odb
HOLD_REPORT ?= $(REPORTS_DIR)/hold_buffers.txt

.PHONY: hold-count excerpts reports-selftest

hold-count:
	@mkdir -p $(dir $(HOLD_REPORT))
	HOLD_DESIGN='$(HOLD_DESIGN)' HOLD_STAGES='$(HOLD_STAGES)' HOLD_REPORT='$(HOLD_REPORT)' \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(REPORTS_OPENROAD) scripts/count_hold_buffers.tcl

# worst paths: one session for each corner and mode, then one file
EXCERPT_ODB ?= $(BUILD)/final.odb
EXCERPT_SPEF_ss ?= $(BUILD)/final.spef
EXCERPT_SPEF_ff ?= $(BUILD)/final.spef
EXCERPT_DIR ?= $(REPORTS_DIR)/excerpts
EXCERPT_REPORT ?= $(REPORTS_DIR)/excerpts.txt
EXCERPT_PARTS := ss_func ss_shift ff_func ff_shift

$(EXCERPT_DIR)/%.txt: FORCE
	@mkdir -p $(EXCERPT_DIR)
	@rm -f $@
	EXCERPT_CORNER=$(word 1,$(subst _, ,$*)) EXCERPT_MODE=$(word 2,$(subst _, ,$*)) \
	  EXCERPT_ODB='$(EXCERPT_ODB)' EXCERPT_SPEF='$(EXCERPT_SPEF_$(word 1,$(subst _, ,$*)))' \
	  EXCERPT_OUTPUT=$@ $(if $(filter ss_func,$*),EXCERPT_LAYERS=1) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(REPORTS_OPENROAD) scripts/excerpts.tcl > $(EXCERPT_DIR)/$*.log 2>&1 \
	  || { tail -n 20 $(EXCERPT_DIR)/$*.log; exit 1; }
	@test -s $@ || { echo "excerpts: $* wrote nothing"; exit 1; }

excerpts: $(addprefix $(EXCERPT_DIR)/,$(addsuffix .txt,$(EXCERPT_PARTS)))
	@{ echo "# Written by make excerpts from $(EXCERPT_ODB), parasitics $(EXCERPT_SPEF_ss) (SS) and $(EXCERPT_SPEF_ff) (FF)"; \
	  for part in $(EXCERPT_PARTS); do echo; cat $(EXCERPT_DIR)/$$part.txt; done; } > $(EXCERPT_REPORT)
	@echo "excerpts: $(EXCERPT_REPORT)"

# Each bad input must make its script exit non-zero and print every line of
# its .expect file.
HOLD_CASES := tests/cases/checks/hold_count
EXCERPT_CASES := tests/cases/checks/excerpts

reports-selftest: $(CHECKS_SELFTEST_DIR)/square/square.odb
	$(call checks_expect_failure,hold_count_garbled,HOLD_DESIGN=$(HOLD_CASES)/garbled.v \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(REPORTS_OPENROAD) scripts/count_hold_buffers.tcl,$(HOLD_CASES)/garbled.expect)
	$(call checks_expect_failure,hold_count_missing_stage,HOLD_DESIGN=$(HOLD_CASES)/garbled.v \
	  HOLD_STAGES='cts $(CHECKS_SELFTEST_DIR)/no_such_stage.odb' \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(REPORTS_OPENROAD) scripts/count_hold_buffers.tcl,$(HOLD_CASES)/missing.expect)
	$(call checks_expect_failure,excerpts_no_gates,EXCERPT_CORNER=ss EXCERPT_MODE=func \
	  EXCERPT_ODB=$(CHECKS_SELFTEST_DIR)/square/square.odb EXCERPT_SPEF=$(CHECKS_SELFTEST_DIR)/square/square.spef \
	  EXCERPT_SDC=tests/cases/checks/targets/tight_clock_slew.sdc EXCERPT_OUTPUT=$(CHECKS_SELFTEST_DIR)/excerpts_no_gates.txt \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(REPORTS_OPENROAD) scripts/excerpts.tcl,$(EXCERPT_CASES)/no_gates.expect)
	@echo "REPORTS SELFTEST PASS"
