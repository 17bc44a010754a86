# Hand-off views of the finished block for the modem top level

HANDOFF := $(BUILD)/handoff
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(TOP),.gds .lef _ss.lib _ff.lib .v .spef _func.sdc _shift.sdc)

.PHONY: handoff

handoff: $(HANDOFF_VIEWS)

$(eval $(call content_stamp,handoff,$(BUILD)/final.odb flow/handoff.tcl constraints/$(TOP)_shift.sdc $(LIBRARY)))

# Each timing model comes from a session with one corner loaded and no
# input driving cells; the slow one also writes the abstract. Each mode's
# SDC comes from a session that reads the full constraints.
$(HANDOFF)/$(TOP)_ss.lib $(HANDOFF)/$(TOP).lef &: $(BUILD)/final.odb $(BUILD)/handoff.stamp
	$(call stage,handoff_model_ss,env HANDOFF_CORNER=ss HANDOFF_VIEW=model $(OPENROAD_RUN) flow/handoff.tcl)

$(HANDOFF)/$(TOP)_ff.lib: $(BUILD)/final.odb $(BUILD)/handoff.stamp
	$(call stage,handoff_model_ff,env HANDOFF_CORNER=ff HANDOFF_VIEW=model $(OPENROAD_RUN) flow/handoff.tcl)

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
