# Hand-off views of the finished block for the modem top level

HANDOFF := $(BUILD)/handoff
HANDOFF_MODEL := $(BUILD)/handoff_model
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(TOP),.gds .lef _ss.lib _ff.lib .v .spef _func.sdc _shift.sdc)

.PHONY: handoff

handoff: $(HANDOFF_VIEWS)

$(eval $(call content_stamp,handoff,$(BUILD)/final.odb flow/handoff.tcl flow/handoff_arcs.py constraints/$(TOP)_shift.sdc $(LIBRARY)))

# Each timing model comes from a session with one corner loaded and no
# input driving cells; the slow one also writes the abstract. The session
# also measures every arc with and without the derates, and
# handoff_arcs.py sets the model's arcs to the derated figures. Each mode's
# SDC comes from a session that reads the full constraints.
HANDOFF_ARCS = $(PYTHON) flow/handoff_arcs.py --model $(HANDOFF_MODEL)/$(TOP)_$(1).lib \
  --arcs $(HANDOFF_MODEL)/$(TOP)_$(1).arcs --out $(HANDOFF)/$(TOP)_$(1).lib

$(HANDOFF)/$(TOP)_ss.lib $(HANDOFF)/$(TOP).lef &: $(BUILD)/final.odb $(BUILD)/handoff.stamp
	$(call stage,handoff_model_ss,env HANDOFF_CORNER=ss HANDOFF_VIEW=model $(OPENROAD_RUN) flow/handoff.tcl)
	$(call HANDOFF_ARCS,ss)

$(HANDOFF)/$(TOP)_ff.lib: $(BUILD)/final.odb $(BUILD)/handoff.stamp
	$(call stage,handoff_model_ff,env HANDOFF_CORNER=ff HANDOFF_VIEW=model $(OPENROAD_RUN) flow/handoff.tcl)
	$(call HANDOFF_ARCS,ff)

$(HANDOFF)/$(TOP)_func.sdc: $(BUILD)/final.odb $(BUILD)/handoff.stamp
	$(call stage,handoff_sdc_func,env HANDOFF_CORNER=ss HANDOFF_VIEW=sdc $(OPENROAD_RUN) flow/handoff.tcl)

$(HANDOFF)/$(TOP)_shift.sdc: $(BUILD)/final.odb $(BUILD)/handoff.stamp
	$(call stage,handoff_sdc_shift,env HANDOFF_CORNER=ss HANDOFF_VIEW=sdc FLOW_SDC=constraints/$(TOP)_shift.sdc $(OPENROAD_RUN) flow/handoff.tcl)

# layout, netlist and parasitics as the flow wrote them
$(HANDOFF)/$(TOP).gds: $(BUILD)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).spef: $(HANDOFF)/$(TOP).%: $(BUILD)/final.odb
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/final.$* $@

# The views that an integrator reads and diffs are committed in views/, and
# sign-off compares them with each rebuild ([[rebuilt]]). make views copies
# the current build's over them.
.PHONY: views
views: $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP)_ss.lib $(HANDOFF)/$(TOP)_ff.lib
	@mkdir -p views
	cp $^ views/

# Self-test of the arc correction on a small model
# The good arcs must give the expected view, and each bad file must stop the
# correction with its message.
HANDOFF_CASES := tests/cases/checks/handoff
HANDOFF_SELFTEST_DIR := $(CHECKS_SELFTEST_DIR)/handoff
HANDOFF_SELFTEST_ARCS = $(PYTHON) flow/handoff_arcs.py --model $(HANDOFF_CASES)/model.lib \
  --arcs $(HANDOFF_CASES)/$(1).arcs --out $(HANDOFF_SELFTEST_DIR)/$(1).lib

.PHONY: handoff-selftest
handoff-selftest:
	@mkdir -p $(HANDOFF_SELFTEST_DIR)
	@$(call HANDOFF_SELFTEST_ARCS,good) > $(HANDOFF_SELFTEST_DIR)/good.txt 2>&1 \
	  || { cat $(HANDOFF_SELFTEST_DIR)/good.txt; echo "selftest handoff good: the correction failed"; exit 1; }
	@while IFS= read -r pattern; do \
	  case "$$pattern" in ''|'#'*) continue ;; esac; \
	  grep -Eq -- "$$pattern" $(HANDOFF_SELFTEST_DIR)/good.lib \
	    || { echo "selftest handoff good: '$$pattern' not in $(HANDOFF_SELFTEST_DIR)/good.lib"; exit 1; }; \
	done < $(HANDOFF_CASES)/good.expect
	@echo "selftest handoff good: corrected as expected"
	$(call checks_expect_failure,handoff_missing_arc,$(call HANDOFF_SELFTEST_ARCS,missing_arc),$(HANDOFF_CASES)/missing_arc.expect)
	$(call checks_expect_failure,handoff_wrong_model,$(call HANDOFF_SELFTEST_ARCS,wrong_model),$(HANDOFF_CASES)/wrong_model.expect)
	$(call checks_expect_failure,handoff_extra_arc,$(call HANDOFF_SELFTEST_ARCS,extra_arc),$(HANDOFF_CASES)/extra_arc.expect)
	@echo "HANDOFF SELFTEST PASS: 3 bad inputs caught"
