# Hand-off views of the finished block for the modem top level

HANDOFF := $(BUILD)/handoff
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(TOP),.gds .lef _ss.lib _ff.lib .v .spef _func.sdc _shift.sdc)

.PHONY: handoff

handoff: $(HANDOFF_VIEWS)

$(eval $(call content_stamp,handoff,$(BUILD)/final.odb flow/handoff.tcl constraints/$(TOP)_shift.sdc $(LIBRARY)))

# Each timing view comes from a session with one corner loaded. The slow
# functional session also writes the abstract and the functional SDC.
$(HANDOFF)/$(TOP)_ss.lib $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP)_func.sdc &: $(BUILD)/final.odb $(BUILD)/handoff.stamp
	$(call stage,handoff_ss_func,env HANDOFF_CORNER=ss $(OPENROAD_RUN) flow/handoff.tcl)

$(HANDOFF)/$(TOP)_ff.lib: $(BUILD)/final.odb $(BUILD)/handoff.stamp
	$(call stage,handoff_ff_func,env HANDOFF_CORNER=ff $(OPENROAD_RUN) flow/handoff.tcl)

$(HANDOFF)/$(TOP)_shift.sdc: $(BUILD)/final.odb $(BUILD)/handoff.stamp
	$(call stage,handoff_ss_shift,env HANDOFF_CORNER=ss FLOW_SDC=constraints/$(TOP)_shift.sdc $(OPENROAD_RUN) flow/handoff.tcl)

# layout, netlist and parasitics as the flow wrote them
$(HANDOFF)/$(TOP).gds: $(BUILD)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).spef: $(HANDOFF)/$(TOP).%: $(BUILD)/final.odb
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/final.$* $@
