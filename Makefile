# Minicoy-ICE build

TOP := minicoy_ice
DESIGN_JSON ?= design.json
BUILD := build/$(TOP)
LOGS := $(BUILD)/logs
# Every stage runs at this thread count, and the release is built at it, so
# that a rebuild repeats the release exactly.
NUM_THREADS ?= 12
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff

DESIGN_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

export PLATFORM_DIR NUM_THREADS DESIGN_FILES
export BUILD_DIR := $(BUILD)
export FLOW_SDC := constraints/$(TOP)_func.sdc

LIBRARY := flow/lib.tcl flow/minicoy_ice/setup.tcl $(FLOW_SDC)

# Each stage runs in its own tool session with its log, run time and peak
# memory under $(LOGS).
define stage
	@mkdir -p $(LOGS)
	@echo "$(1): running, log in $(LOGS)/$(1).log"
	@/usr/bin/time -f "$(1): %e s, %M KiB peak" -o $(LOGS)/$(1).time $(2) > $(LOGS)/$(1).log 2>&1 \
	  || { tail -n 40 $(LOGS)/$(1).log; cat $(LOGS)/$(1).time; exit 1; }
	@grep -h -E "^$(1): " $(LOGS)/$(1).log || true
	@cat $(LOGS)/$(1).time
endef

OPENROAD_RUN = $(OPENROAD) -no_init -exit -threads $(NUM_THREADS)

.PHONY: synth floorplan pdn gpl place cts route extract eco final gds image check-floorplan check-floorplan-case metal-rules metal-rules-library check-metal-rules-case release-pins early signoff-sources ci signoff clean-flow FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
gpl: $(BUILD)/gpl.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
extract: $(BUILD)/route.spef
eco: $(BUILD)/eco.odb
final gds: $(BUILD)/final.gds

# A stage reruns when the content of its inputs changes, not their dates:
# each stage depends on a stamp that holds a digest of its input files, and
# the stamp is rewritten only when the digest differs.
define content_stamp
$(BUILD)/$(1).stamp: FORCE
	@mkdir -p $(BUILD)
	@{ echo "$(2)"; cat $(2); } | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_stamp,synth,$(DESIGN_FILES) flow/synth.tcl flow/abc_delay.script flow/minicoy_ice/setup.tcl))
$(eval $(call content_stamp,floorplan,$(BUILD)/synth.v flow/floorplan.tcl flow/scan.tcl flow/minicoy_ice/floorplan.tcl flow/minicoy_ice/release_pins.txt $(LIBRARY)))
$(eval $(call content_stamp,pdn,$(BUILD)/floorplan.odb flow/pdn.tcl $(LIBRARY)))
$(eval $(call content_stamp,gpl,$(BUILD)/pdn.odb flow/gpl.tcl flow/scan.tcl $(LIBRARY)))
$(eval $(call content_stamp,place,$(BUILD)/gpl.odb flow/place.tcl $(LIBRARY)))
$(eval $(call content_stamp,cts,$(BUILD)/place.odb flow/cts.tcl flow/scan.tcl flow/scan_order.tcl flow/minicoy_ice/clock.tcl flow/minicoy_ice/closing.tcl flow/hold_classes.tcl $(LIBRARY)))
$(eval $(call content_stamp,route,$(BUILD)/cts.odb flow/route.tcl flow/minicoy_ice/closing.tcl flow/hold_classes.tcl $(LIBRARY)))
$(eval $(call content_stamp,finish,$(BUILD)/eco.odb flow/finish.tcl flow/trim.tcl $(LIBRARY)))
$(eval $(call content_stamp,stream,$(BUILD)/final.odb flow/stream.py flow/kit.py))
$(eval $(call content_stamp,extract,$(BUILD)/route.odb flow/extract.tcl $(LIBRARY)))
$(eval $(call content_stamp,eco,$(BUILD)/route.odb flow/eco.tcl flow/minicoy_ice/eco.tcl flow/minicoy_ice/closing.tcl flow/hold_classes.tcl $(LIBRARY)))

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@test -n "$(DESIGN_FILES)" || { echo "synth: $(DESIGN_JSON) names no RTL files"; exit 1; }
	$(call stage,synth,$(YOSYS) -c flow/synth.tcl)

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(BUILD)/floorplan.stamp
	$(call stage,floorplan,$(OPENROAD_RUN) flow/floorplan.tcl)

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb $(BUILD)/pdn.stamp
	$(call stage,pdn,$(OPENROAD_RUN) flow/pdn.tcl)

$(BUILD)/gpl.odb: $(BUILD)/pdn.odb $(BUILD)/gpl.stamp
	$(call stage,gpl,$(OPENROAD_RUN) flow/gpl.tcl)

$(BUILD)/place.odb: $(BUILD)/gpl.odb $(BUILD)/place.stamp
	$(call stage,place,$(OPENROAD_RUN) flow/place.tcl)

$(BUILD)/cts.odb: $(BUILD)/place.odb $(BUILD)/cts.stamp
	$(call stage,cts,$(OPENROAD_RUN) flow/cts.tcl)

$(BUILD)/route.odb: $(BUILD)/cts.odb $(BUILD)/route.stamp
	$(call stage,route,$(OPENROAD_RUN) flow/route.tcl)

$(BUILD)/final.odb: $(BUILD)/eco.odb $(BUILD)/finish.stamp
	$(call stage,finish,$(OPENROAD_RUN) flow/finish.tcl)
	$(call stage,trim_swap,env TRIM_STEP=swap $(OPENROAD_RUN) flow/trim.tcl)
	$(call stage,trim_check,env TRIM_STEP=check $(OPENROAD_RUN) flow/trim.tcl)

STREAM = $(KLAYOUT) -zz -r flow/stream.py -rd platform=$(PLATFORM_DIR)

$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/stream.stamp
	$(call stage,stream,$(STREAM) -rd def=$(BUILD)/final.def -rd gds=$@)

# Repairs on the extracted parasitics of the routed database, then a new
# detailed route; finishing starts from its database. The SPEF is left out
# of the ECO's stamp because write_spef dates it.
$(BUILD)/route.spef: $(BUILD)/route.odb $(BUILD)/extract.stamp
	$(call stage,extract,$(OPENROAD_RUN) flow/extract.tcl)

$(BUILD)/eco.odb: $(BUILD)/route.spef $(BUILD)/eco.stamp
	$(call stage,eco,$(OPENROAD_RUN) flow/eco.tcl)

# layout pictures: make image STAGE=place IMAGE_WIDTH=640
STAGE ?= final
IMAGE_WIDTH ?= 1200
image: $(BUILD)/$(STAGE).odb flow/image.tcl
	@mkdir -p $(LOGS)
	STAGE=$(STAGE) IMAGE_WIDTH=$(IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/image.tcl > $(LOGS)/image_$(STAGE).log 2>&1
	@echo "image: $(BUILD)/$(STAGE)_$(IMAGE_WIDTH).png"

# checks of the placed design, on the global placement or the repaired one
CHECK_STAGE ?= place
export CHECK_STAGE

check-floorplan: $(BUILD)/$(CHECK_STAGE).odb scripts/check_floorplan.tcl
	$(OPENROAD_RUN) scripts/check_floorplan.tcl

# The check must fail on a design that breaks each kind of target.
check-floorplan-case: $(BUILD)/$(CHECK_STAGE).odb scripts/check_floorplan.tcl tests/cases/floorplan_faults.tcl
	@mkdir -p $(LOGS)
	@CHECK_CASE=tests/cases/floorplan_faults.tcl $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_case.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) " $(LOGS)/check_floorplan_case.log; \
	  if [ $$status -eq 0 ]; then echo "check_floorplan passed a faulty design"; exit 1; fi; \
	  for item in outline release_die release_pins orientation pin_side chain_link routing_layers; do \
	    grep -q "^FAIL $$item" $(LOGS)/check_floorplan_case.log || { echo "check_floorplan missed $$item"; exit 1; }; \
	  done; echo "check_floorplan: the faulty design fails as expected"

# Die and pins of release 1.0, listed from its committed abstract. The
# floorplan places every pin from the list and check-floorplan compares.
# Release 1.0 drew clk and pclk 0.048 um wide on M5, twice the minimum
# width, which the kit's rule M5.W.3 forbids (no M5 width that is an even
# multiple of the minimum); they keep their centres and are one track wide.
RELEASE_LEF_COMMIT := e88cb41
RELEASE_PIN_WIDTHS := clk=0.024 pclk=0.024
release-pins:
	@mkdir -p $(BUILD)
	git show $(RELEASE_LEF_COMMIT):views/$(TOP).lef > $(BUILD)/release.lef
	$(PYTHON) scripts/release_pins.py $(BUILD)/release.lef \
	  --source "the abstract of release 1.0 (views/$(TOP).lef at commit $(RELEASE_LEF_COMMIT))" \
	  $(addprefix --width ,$(RELEASE_PIN_WIDTHS)) > flow/$(TOP)/release_pins.txt

# Own metal rules (rules/metal.drc): W.3 of M4 to M7 and the short-edge
# spacings of M1 to M3, over the whole die. signoff's drc check runs the
# deck on the final GDS; metal-rules runs it on any GDS and counts the
# markers, and check-metal-rules-case holds it to its bad and good cases.
METAL_RULES_GDS ?= $(BUILD)/final.gds
METAL_RULES_DIR := build/metal_rules
metal-rules: rules/metal.drc scripts/metal_rules_case.py
	@mkdir -p $(METAL_RULES_DIR)
	klayout -b -r rules/metal.drc -rd input=$(abspath $(METAL_RULES_GDS)) -rd top_cell=$(TOP) \
	  -rd report=$(abspath $(METAL_RULES_DIR))/die.lyrdb > $(METAL_RULES_DIR)/die.log 2>&1 || { cat $(METAL_RULES_DIR)/die.log; exit 1; }
	@$(PYTHON) scripts/metal_rules_case.py --count $(METAL_RULES_DIR)/die.lyrdb > $(METAL_RULES_DIR)/die.txt; \
	  status=$$?; cat $(METAL_RULES_DIR)/die.txt; exit $$status

# The same deck on the kit's cell libraries alone, each cell placed once.
METAL_RULES_LIBRARIES ?= $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
metal-rules-library: rules/metal.drc scripts/library_sheet.py scripts/metal_rules_case.py
	@mkdir -p $(METAL_RULES_DIR)
	klayout -b -r scripts/library_sheet.py -rd libraries="$(METAL_RULES_LIBRARIES)" -rd gds=$(abspath $(METAL_RULES_DIR))/library.gds
	klayout -b -r rules/metal.drc -rd input=$(abspath $(METAL_RULES_DIR))/library.gds -rd top_cell=library \
	  -rd report=$(abspath $(METAL_RULES_DIR))/library.lyrdb > $(METAL_RULES_DIR)/library.log 2>&1 || { cat $(METAL_RULES_DIR)/library.log; exit 1; }
	@$(PYTHON) scripts/metal_rules_case.py --count $(METAL_RULES_DIR)/library.lyrdb > $(METAL_RULES_DIR)/library.txt; \
	  status=$$?; cat $(METAL_RULES_DIR)/library.txt; exit $$status

check-metal-rules-case: rules/metal.drc tests/cases/metal_rules/layout.py scripts/metal_rules_case.py
	@mkdir -p $(METAL_RULES_DIR)
	klayout -b -r tests/cases/metal_rules/layout.py -rd gds=$(METAL_RULES_DIR)/cases.gds -rd cases=$(METAL_RULES_DIR)/cases.txt
	klayout -b -r rules/metal.drc -rd input=$(abspath $(METAL_RULES_DIR))/cases.gds -rd top_cell=metal_rules \
	  -rd report=$(abspath $(METAL_RULES_DIR))/cases.lyrdb > $(METAL_RULES_DIR)/cases.log 2>&1 || { cat $(METAL_RULES_DIR)/cases.log; exit 1; }
	$(PYTHON) scripts/metal_rules_case.py $(METAL_RULES_DIR)/cases.txt $(METAL_RULES_DIR)/cases.lyrdb

early: $(BUILD)/$(CHECK_STAGE).odb
	$(SIGNOFF) run signoff/$(TOP).toml --early $(BUILD)/$(CHECK_STAGE).odb --out build/signoff/$(TOP).early

# Sign-off of the sources on every landing: lock, design, bench, mutants and
# coverage.
signoff-sources:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage -j $(NUM_THREADS) --out build/signoff/$(TOP).sources

# The README's test command: the sources' sign-off, then the flow through
# global placement with its checks and the early sign-off of the placed
# database, then the own metal rules deck on its cases.
ci:
	@passed=0; failed=0; \
	  if $(MAKE) signoff-sources; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  if $(MAKE) gpl check-floorplan check-floorplan-case early CHECK_STAGE=gpl; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  if $(MAKE) check-metal-rules-case; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  echo "ci: $$passed passed, $$failed failed"; \
	  test $$failed -eq 0

# Every level from a clean checkout to GDS, the sign-off command, and the
# project's own checks of what it does not measure. SIGNOFF_ARGS=--record
# writes the run's figures to runs/signoff.csv. The hold-buffer count, the
# worst-path excerpts and the top-level check of the views, all on
# sign-off's parasitics, are recorded with every pass.
SIGNOFF_ARGS ?=
SIGNOFF_PARASITICS := build/signoff/$(TOP)/parasitics
signoff: $(BUILD)/final.gds handoff
	@status=0; \
	  $(SIGNOFF) run signoff/$(TOP).toml -j $(NUM_THREADS) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) checks || status=1; \
	  $(MAKE) hold-count excerpts EXCERPT_SPEF_ss=$(SIGNOFF_PARASITICS)/SS.spef \
	    EXCERPT_SPEF_ff=$(SIGNOFF_PARASITICS)/FF.spef || status=1; \
	  $(MAKE) check-toplevel || status=1; \
	  exit $$status

clean-flow:
	rm -rf $(BUILD)

include model/model.mk
include tb/bench.mk
include scripts/checks.mk
include scripts/reports.mk
include flow/handoff.mk
include scripts/toplevel/toplevel.mk
