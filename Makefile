# Zebrafinch-EDEC build. Stages rerun when the content of their inputs changes (stamps in build/stamps).

SHELL := /bin/bash

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

# Empty keeps the RTL's own NUM_ENGINES
NUM_ENGINES ?=
BUILD := build
STAMPS := $(BUILD)/stamps

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all synth sim cases model-test lec lec-synth lec-layout early early-synth early-layout check-floorplan \
	scan-flush scan-flush-fails xcheck xcheck-fails own-checks eco-kit eco-trial signoff bench ci FORCE

include tools/tools.mk

# Design description
design_field = $(shell $(PYTHON) -c 'import json; value = json.load(open("design.json"))$(1); print(" ".join(value) if isinstance(value, list) else value)')
TOP := $(call design_field,["top"])
RTL_FILES := $(call design_field,["files"])
BENCH_TOP := $(call design_field,["bench"]["top"])
BENCH_FILES := $(call design_field,["bench"]["files"])

# Content stamps
# $(call content_stamp,FILES,WORDS) writes the target only when the hash of FILES and WORDS changes, so that the
# stages behind it follow content, not dates.
define content_stamp
@mkdir -p $(@D)
@{ printf '%s\n' '$(2)'; sha256sum $(1); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Layout stages
# The layout's own makefile names its stages and its last products; these defaults hold until it does.
-include flow/layout.mk
PLACE_TARGET ?= place
PLACED_NETLIST ?= $(BUILD)/layout/place.v
PLACED_DEF ?= $(BUILD)/layout/place.def
FINAL_TARGET ?= final
CHECK_FLOORPLAN ?= $(PYTHON) scripts/check_floorplan.py $(PLACED_DEF)

all: synth lec-synth
ifneq ($(wildcard flow/layout.mk),)
all: $(PLACE_TARGET) lec-layout early-layout
endif

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS := design.json $(RTL_FILES) constraints/edec_func.sdc tools/synth.tcl tools/tools.mk

$(STAMPS)/synth: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) NUM_ENGINES=$(NUM_ENGINES))

$(SYNTH_NETLIST): $(STAMPS)/synth
	$(call synthesize,$(SYNTH_DIR))
	$(PYTHON) scripts/unit_cells.py $@ --top $(TOP) > $(SYNTH_DIR)/units.txt
	cat $(SYNTH_DIR)/units.txt

synth: $(SYNTH_NETLIST)

# Equivalence with the RTL
LEC_TOOLS := tools/lec_job.py tools/lec_job.yaml.in tools/tools.mk

$(STAMPS)/lec-synth: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(RTL_FILES) $(LEC_TOOLS),$(LEC_VERSION))

$(BUILD)/lec/synth.passed: $(STAMPS)/lec-synth
	$(call prove_equal,$(BUILD)/lec/synth,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,synth)
	touch $@

$(STAMPS)/lec-layout: $(PLACED_NETLIST) FORCE
	$(call content_stamp,$(PLACED_NETLIST) $(RTL_FILES) $(LEC_TOOLS),$(LEC_VERSION))

$(BUILD)/lec/layout.passed: $(STAMPS)/lec-layout
	$(call prove_equal,$(BUILD)/lec/layout,$(PLACED_NETLIST),$(SYNTH_DIR)/stages,layout)
	touch $@

lec-synth: $(BUILD)/lec/synth.passed
lec-layout: $(BUILD)/lec/layout.passed
lec: lec-synth lec-layout

# Early sign-off of the constraints
early-synth: $(SYNTH_NETLIST)
	$(call sign_off,$(BUILD)/signoff/early-synth,--early $(SYNTH_NETLIST))

early-layout: $(PLACED_DEF)
	$(call sign_off,$(BUILD)/signoff/early-layout,--early $(PLACED_DEF))

early: early-layout

# Floorplan and scan targets
check-floorplan: $(PLACED_DEF)
	$(CHECK_FLOORPLAN)

# Scan flush and unknown outputs after reset
# Each check is also run once on a bad input that it must reject.
LAYOUT_DIR ?= $(BUILD)/edec
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt

scan-flush: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_flush.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(BUILD)/scan_flush

scan-flush-fails: $(SCAN_NETLIST)
	@mkdir -p $(BUILD)/scan_flush
	@if $(PYTHON) scripts/scan_flush.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		--work $(BUILD)/scan_flush --break cut > $(BUILD)/scan_flush/cut.log 2>&1; then \
		echo "scan flush passed a netlist with a cut chain"; exit 1; fi; \
	grep -q '^scan_flush: CHAIN 3 clk .* BROKEN' $(BUILD)/scan_flush/cut.log && echo "scan flush rejects a cut chain"

xcheck: $(SYNTH_NETLIST)
	$(PYTHON) scripts/xcheck.py --design rtl --work $(BUILD)/xcheck
	$(PYTHON) scripts/xcheck.py --netlist $(SYNTH_NETLIST) --work $(BUILD)/xcheck

xcheck-fails:
	@mkdir -p $(BUILD)/xcheck
	@if $(PYTHON) scripts/xcheck.py --design bad --work $(BUILD)/xcheck > $(BUILD)/xcheck/bad.log 2>&1; then \
		echo "xcheck passed RTL without the reset of reg_ack"; exit 1; fi; \
	grep -q '^xcheck bad: UNKNOWN reg_ack' $(BUILD)/xcheck/bad.log && echo "xcheck rejects a missing reset"

own-checks: check-floorplan scan-flush scan-flush-fails xcheck xcheck-fails

# Kit update: the derived kit and the trial of the ECO on the placed design
eco-kit:
	$(PYTHON) eco/derive_kit.py $(BUILD)/kit_eco

eco-trial: eco-kit $(PLACED_DEF)
	@mkdir -p $(BUILD)/eco_trial
	ECO_DATABASE=$(PLACED_DEF) ECO_SDC=constraints/edec_func.sdc ECO_TRIAL_KIT=installed \
		$(OPENROAD) -exit eco/trial.tcl > $(BUILD)/eco_trial/installed.log 2>&1
	ECO_DATABASE=$(PLACED_DEF) ECO_SDC=constraints/edec_func.sdc \
		$(OPENROAD) -exit eco/trial.tcl > $(BUILD)/eco_trial/derived.log 2>&1
	grep -h 'loop setup slack' $(BUILD)/eco_trial/installed.log $(BUILD)/eco_trial/derived.log

# Bench and model
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

BENCH_CHECKS := lock,design,bench,mutants

bench:
	$(call sign_off,$(BUILD)/signoff/bench,--only $(BENCH_CHECKS))

sim:
	$(call simulate,$(BUILD)/sim)

# Full sign-off, outside CI
signoff: synth $(FINAL_TARGET)
	$(call sign_off,$(BUILD)/signoff/edec)
	$(MAKE) --no-print-directory own-checks

# Continuous integration
# Each stage runs even after an earlier one failed, so that one landing shows every failure.
CI_STAGES := bench synth $(PLACE_TARGET) lec-layout early-layout check-floorplan scan-flush scan-flush-fails \
	xcheck xcheck-fails model-test

ci:
	@passed=0; failed=0; \
	for stage in $(CI_STAGES); do \
		echo "=== $$stage"; \
		if $(MAKE) --no-print-directory $$stage; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "=== $$stage failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

FORCE:
