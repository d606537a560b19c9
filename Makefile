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
.PHONY: all synth sim cases model-test lec lec-synth lec-layout early early-synth early-layout early-eco check-floorplan \
	scan-flush scan-flush-fails xcheck xcheck-fails own-checks eco-kit eco-trial eco eco-checks-fail handoff-eco signoff release bench assertions-fails merge-bench merge-bench-fails crossing-bench crossing-bench-fails engine-bench ci \
	meco-design meco-synth lec-meco meco-assertions-fails meco-clear-fails early-meco early-g160 meco-bench meco-mutants \
	mqdec-proof mqdec-proof-fails FORCE

include tools/tools.mk
include tools/eco.mk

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
SYNTH_INPUTS := design.json $(RTL_FILES) $(LAYOUT_SDC_FILES) tools/synth.tcl tools/tools.mk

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

early: early-layout early-eco

# Floorplan and scan targets
check-floorplan: $(PLACED_DEF)
	$(CHECK_FLOORPLAN)

# Scan flush and unknown outputs after reset
# Each check is also run once on a bad input that it must reject.
LAYOUT_DIR ?= $(BUILD)/edec
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_FLUSH_WORK ?= $(BUILD)/scan_flush
XCHECK_WORK ?= $(BUILD)/xcheck

scan-flush: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_flush.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(SCAN_FLUSH_WORK)

scan-flush-fails: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_FLUSH_WORK)
	@if $(PYTHON) scripts/scan_flush.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		--work $(SCAN_FLUSH_WORK) --break cut > $(SCAN_FLUSH_WORK)/cut.log 2>&1; then \
		echo "scan flush passed a netlist with a cut chain"; exit 1; fi; \
	grep -q '^scan_flush: CHAIN 3 clk .* BROKEN' $(SCAN_FLUSH_WORK)/cut.log && echo "scan flush rejects a cut chain"

xcheck: $(SYNTH_NETLIST)
	$(PYTHON) scripts/xcheck.py --design rtl --work $(XCHECK_WORK)
	$(PYTHON) scripts/xcheck.py --design netlist --netlist $(SYNTH_NETLIST) --work $(XCHECK_WORK)

xcheck-fails:
	@mkdir -p $(XCHECK_WORK)
	@if $(PYTHON) scripts/xcheck.py --design bad --work $(XCHECK_WORK) > $(XCHECK_WORK)/bad.log 2>&1; then \
		echo "xcheck passed RTL without the reset of reg_ack"; exit 1; fi; \
	grep -q '^xcheck bad: UNKNOWN reg_ack' $(XCHECK_WORK)/bad.log && echo "xcheck rejects a missing reset"

# The layout's netlist in functional mode, where scan_out follows the last flip-flop of each chain. Its bad input is
# a copy with scan_out[1] moved onto an SRAM read-data register, which has no reset.
.PHONY: xcheck-layout xcheck-layout-fails

xcheck-layout: $(SCAN_NETLIST)
	$(PYTHON) scripts/xcheck.py --design layout --layout $(SCAN_NETLIST) --work $(XCHECK_WORK)

xcheck-layout-fails: $(SCAN_NETLIST)
	@mkdir -p $(XCHECK_WORK)
	@if $(PYTHON) scripts/xcheck.py --design bad-layout --layout $(SCAN_NETLIST) --work $(XCHECK_WORK) \
		> $(XCHECK_WORK)/bad_layout.log 2>&1; then \
		echo "xcheck passed a layout with scan_out[1] on a flip-flop without a reset"; exit 1; fi; \
	grep -Eq '^xcheck bad-layout: UNKNOWN scan_out = [01x]{6}x[01x] ' $(XCHECK_WORK)/bad_layout.log && \
		echo "xcheck rejects a chain that ends on a flip-flop without a reset"

own-checks: check-floorplan scan-flush scan-flush-fails xcheck xcheck-fails xcheck-layout xcheck-layout-fails

# Kit update: the derived kit and the trial of the ECO on the placed design
ECO_KIT := $(BUILD)/kit_eco
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
ECO_KIT_SOURCES := eco/derive_kit.py $(KIT_PLATFORM)/config.mk $(KIT_PLATFORM)/setRC.tcl \
	$(KIT_PLATFORM)/rcx_patterns.rules \
	$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(KIT_PLATFORM)/lib/sg13g2_stdcell_$(corner).lib)

$(STAMPS)/eco-kit: FORCE
	$(call content_stamp,$(ECO_KIT_SOURCES),$(ECO_KIT))

$(ECO_KIT)/manifest.txt: $(STAMPS)/eco-kit
	$(PYTHON) eco/derive_kit.py $(ECO_KIT)

eco-kit: $(ECO_KIT)/manifest.txt

# The ECO level is not placed in CI, so its constraints are held on the synthesized netlist with the derived kit.
early-eco: $(SYNTH_NETLIST) $(ECO_KIT)/manifest.txt
	$(call sign_off_eco,$(BUILD)/signoff/early-eco,--early $(SYNTH_NETLIST))

eco-trial: eco-kit $(PLACED_DEF)
	@mkdir -p $(BUILD)/eco_trial
	ECO_DATABASE=$(PLACED_DEF) ECO_SDC=$(LAYOUT_SDC) ECO_TRIAL_KIT=installed \
		$(PNR) -exit eco/trial.tcl > $(BUILD)/eco_trial/installed.log 2>&1
	ECO_DATABASE=$(PLACED_DEF) ECO_SDC=$(LAYOUT_SDC) \
		$(PNR) -exit eco/trial.tcl > $(BUILD)/eco_trial/derived.log 2>&1
	grep -h 'loop setup slack' $(BUILD)/eco_trial/installed.log $(BUILD)/eco_trial/derived.log

# Kit-update ECO on the signed-off database, its GDS, and the acceptance checks against the frozen database
ECO_DIR := $(BUILD)/edec_eco
FROZEN_ODB := $(LAYOUT_DIR)/final.odb
FROZEN_DEF := $(LAYOUT_DIR)/final.def
ECO_SCRIPTS := eco/eco.tcl eco/replace_banned.tcl flow/settings.tcl $(LAYOUT_HOOKS) $(LAYOUT_SDC_FILES) $(SHIFT_SDC)

$(STAMPS)/eco: $(FROZEN_ODB) $(ECO_KIT)/manifest.txt FORCE
	$(call content_stamp,$(FROZEN_ODB) $(ECO_KIT)/* $(ECO_SCRIPTS),$(PNR_VERSION))

$(ECO_DIR)/eco.odb: $(STAMPS)/eco
	@mkdir -p $(ECO_DIR)
	ECO_DATABASE=$(FROZEN_ODB) ECO_SDC=$(LAYOUT_SDC) ECO_SHIFT_SDC=$(SHIFT_SDC) ECO_KIT=$(ECO_KIT) ECO_RESULTS=$(ECO_DIR) \
		$(PNR) -exit eco/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -30 $(ECO_DIR)/eco.log; exit 1; }
	@grep -h '^ECO:' $(ECO_DIR)/eco.log

$(ECO_DIR)/eco.def $(ECO_DIR)/eco.v: $(ECO_DIR)/eco.odb ;

# $(call merge_gds,DEF,GDS,LOG) merges a routed DEF with the cells' and SRAMs' layouts
define merge_gds
$(KLAYOUT) -zz -r flow/gds.py -rd in_def=$(1) -rd out_gds=$(2) -rd top_name=$(DESIGN_NAME) \
	-rd tech_file=$(KLAYOUT_TECH) -rd map_file=$(KLAYOUT_MAP) -rd lef_files='$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)' \
	-rd cell_files='$(SC_GDS) $(SRAM_GDS)' > $(3) 2>&1 || { grep -v '^Warning' $(3) | tail -20; exit 1; }
@grep -h '^gds:' $(3)
endef

$(ECO_DIR)/eco.gds: $(ECO_DIR)/eco.def flow/gds.py
	$(call merge_gds,$<,$@,$(ECO_DIR)/gds.log)

eco: $(ECO_DIR)/eco.gds $(ECO_DIR)/eco.v $(PLACED_DEF)
	$(PYTHON) eco/count_banned.py --banned $(ECO_KIT)/banned_cells.txt $(ECO_DIR)/eco.def
	$(PYTHON) eco/count_banned.py --banned $(ECO_KIT)/banned_cells.txt $(ECO_DIR)/eco.v
	$(PYTHON) eco/compare_frozen.py --lef $(SRAM_LEF) $(FROZEN_DEF) $(ECO_DIR)/eco.def
	$(PYTHON) scripts/check_spares.py $(PLACED_DEF) $(FROZEN_DEF) $(ECO_DIR)/eco.def

# Hand-off views of the ECO database, timed with the updated kit and its rules for each RC corner, their check, and
# the timing of the change of scan_en on them
ECO_LIBS = $(ECO_KIT)/sg13g2_stdcell_$(1).lib $(SRAM_DIR)/lib/$(SRAM_MACRO)_$(2).lib
HANDOFF_ECO_DIR ?= $(BUILD)/handoff_eco

ECO_HANDOFF_SETTINGS = RC_TCL=$(ECO_KIT)/setRC.tcl RCX_RULES=$(ECO_KIT)/rcx_patterns.rules \
	RCX_MAX_RULES=$(ECO_KIT)/rcx_patterns_max.rules RCX_MIN_RULES=$(ECO_KIT)/rcx_patterns_min.rules \
	LAYOUT_SLOW_LIBS='$(call ECO_LIBS,slow_1p08V_125C,slow_1p08V_125C)' \
	LAYOUT_TYP_LIBS='$(call ECO_LIBS,typ_1p20V_25C,typ_1p20V_25C)' \
	LAYOUT_FAST_LIBS='$(call ECO_LIBS,fast_1p32V_m40C,fast_1p32V_m55C)'

handoff-eco: eco
	$(MAKE) --no-print-directory handoff handoff-check scan-enable-timing HANDOFF_FROM=$(ECO_DIR)/eco \
		HANDOFF_DIR=$(HANDOFF_ECO_DIR) $(ECO_HANDOFF_SETTINGS)

# Each acceptance check is also run once on a bad input that it must reject: the frozen DEF, which still holds the
# banned cells, a copy of the ECO's DEF with one SRAM moved, one without a spare gate, and one with a spare diode on
# a tie net.
BAD_SPARE := spare_centre_c0_xor2_0
BAD_DIODE := spare_centre_c0_antennanp_0
BAD_DIODE_NET := spare_centre_c0_tie_6_low

eco-checks-fail: $(ECO_DIR)/eco.def $(PLACED_DEF)
	@if $(PYTHON) eco/count_banned.py --banned $(ECO_KIT)/banned_cells.txt $(FROZEN_DEF) > $(ECO_DIR)/banned_frozen.log; then \
		echo "count_banned passed the frozen DEF"; exit 1; fi; \
	grep -q '^  sg13g2_nand4_1 ' $(ECO_DIR)/banned_frozen.log && echo "count_banned rejects the frozen DEF"
	@sed -E '0,/(_bm_bist \+ FIXED \( )([0-9]+)/s//\1\20/' $(ECO_DIR)/eco.def > $(ECO_DIR)/bad_macro.def
	@if $(PYTHON) eco/compare_frozen.py --lef $(SRAM_LEF) $(FROZEN_DEF) $(ECO_DIR)/bad_macro.def > $(ECO_DIR)/bad_macro.log; then \
		echo "compare_frozen passed a moved SRAM"; exit 1; fi; \
	grep -q '^macros: [0-9]* items, 1 missing, 1 added' $(ECO_DIR)/bad_macro.log && echo "compare_frozen rejects a moved SRAM"
	@sed -E -e '/^ *- $(BAD_SPARE) /d' -e 's/ \( $(BAD_SPARE) [A-Z0-9_]+ \)//g' $(ECO_DIR)/eco.def > $(ECO_DIR)/bad_spare.def
	@if $(PYTHON) scripts/check_spares.py $(PLACED_DEF) $(ECO_DIR)/bad_spare.def > $(ECO_DIR)/bad_spare.log; then \
		echo "check_spares passed a DEF without $(BAD_SPARE)"; exit 1; fi; \
	grep -q '^  missing: $(BAD_SPARE) ' $(ECO_DIR)/bad_spare.log && grep -q ' 1 missing, 1 faults$$' $(ECO_DIR)/bad_spare.log && \
		echo "check_spares rejects a removed spare"
	@sed -E 's/^( *- $(BAD_DIODE_NET) )/\1( $(BAD_DIODE) A ) /' $(ECO_DIR)/eco.def > $(ECO_DIR)/bad_diode.def
	@if $(PYTHON) scripts/check_spares.py $(PLACED_DEF) $(ECO_DIR)/bad_diode.def > $(ECO_DIR)/bad_diode.log; then \
		echo "check_spares passed a DEF with $(BAD_DIODE) on $(BAD_DIODE_NET)"; exit 1; fi; \
	grep -q '^  diode not open: $(BAD_DIODE) A=$(BAD_DIODE_NET)$$' $(ECO_DIR)/bad_diode.log && \
		echo "check_spares rejects a tied spare diode"

# Metal-only ECO level: the change's sources
# The RTL patches of eco/ and, once it exists, the bench patch are applied to copies under build/meco, never to the
# locked rtl/ and tb/. The level's design description names the copies. With the bench patch, the runs listed in
# eco/status_clear_tb.runs take the place of the design's own, because the bench check allows twelve runs.
MECO := $(BUILD)/meco
MECO_DESIGN := $(MECO)/design.json
MECO_RTL_PATCHES := $(filter-out %_tb.patch,$(sort $(wildcard eco/*.patch)))
MECO_BENCH_PATCH := $(wildcard eco/status_clear_tb.patch)
MECO_BENCH_RUNS := $(if $(MECO_BENCH_PATCH),$(wildcard eco/status_clear_tb.runs))
MECO_RTL_FILES := $(addprefix $(MECO)/,$(RTL_FILES))
MECO_SOURCES := design.json $(RTL_FILES) $(BENCH_FILES) $(MECO_RTL_PATCHES) $(MECO_BENCH_PATCH) $(MECO_BENCH_RUNS) \
	eco/meco_design.py

$(STAMPS)/meco-design: FORCE
	$(call content_stamp,$(MECO_SOURCES))

$(MECO_DESIGN): $(STAMPS)/meco-design
	rm -rf $(MECO)/rtl $(MECO)/tb
	mkdir -p $(MECO)/rtl $(MECO)/tb
	cp $(RTL_FILES) $(MECO)/rtl/
	cp $(BENCH_FILES) $(MECO)/tb/
	for patch in $(MECO_RTL_PATCHES) $(MECO_BENCH_PATCH); do \
		patch -p1 --batch --forward --reject-file=- -d $(MECO) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	$(PYTHON) eco/meco_design.py --copies $(MECO) --out $@ $(if $(MECO_BENCH_RUNS),--runs $(MECO_BENCH_RUNS))

meco-design: $(MECO_DESIGN)

# Synthesis of the changed RTL, with the frozen level's script and settings, and its equivalence with that RTL
MECO_SYNTH_DIR := $(MECO)/synth
MECO_NETLIST := $(MECO_SYNTH_DIR)/$(TOP).v

$(STAMPS)/meco-synth: $(MECO_DESIGN) FORCE
	$(call content_stamp,$(MECO_RTL_FILES) $(LAYOUT_SDC_FILES) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION) NUM_ENGINES=$(NUM_ENGINES))

$(MECO_NETLIST): $(STAMPS)/meco-synth
	$(call synthesize,$(MECO_SYNTH_DIR),$(MECO_DESIGN))
	$(PYTHON) scripts/unit_cells.py $@ --top $(TOP) > $(MECO_SYNTH_DIR)/units.txt
	cat $(MECO_SYNTH_DIR)/units.txt

meco-synth: $(MECO_NETLIST)

$(STAMPS)/lec-meco: $(MECO_NETLIST) FORCE
	$(call content_stamp,$(MECO_NETLIST) $(MECO_RTL_FILES) $(LEC_TOOLS),$(LEC_VERSION))

$(BUILD)/lec/meco.passed: $(STAMPS)/lec-meco
	$(call prove_equal,$(BUILD)/lec/meco,$(MECO_NETLIST),$(MECO_SYNTH_DIR)/stages,synth,$(MECO_RTL_FILES))
	touch $@

lec-meco: $(BUILD)/lec/meco.passed

# The clear's assertions, seen to fail once on copies of the changed RTL whose core takes the held clear in every cycle
# of a round, and whose launch register takes the pending clear at every register clock edge. The registers run
# writes ones to STATUS, which requests a clear, so it needs the patched bench to get past its ID check.
MECO_BENCH := $(MECO)/tb/edec_tb.sv
MECO_FAULT := $(MECO)/crossing_fault

meco-assertions-fails: $(MECO_DESIGN)
	@mkdir -p $(MECO_FAULT)
	@sources=$$($(PYTHON) scripts/crossing_fault.py --design $(MECO_DESIGN) --fault clear $(MECO_FAULT)/clear_rtl) || exit 1; \
	$(call simulate_run,$(MECO_FAULT)/clear.log,$(MECO_FAULT)/cache,$$sources,+test=registers,$(MECO_BENCH)); \
	if ! grep -q '^ERROR: .*error clear given outside the cycle after a capture' $(MECO_FAULT)/clear.log; then \
		echo "no assertion rejected an error clear outside the cycle after a capture: $$(tail -1 $(MECO_FAULT)/clear.log)"; \
		exit 1; fi; \
	echo "the crossing's assertions reject an error clear outside the cycle after a capture"
	@sources=$$($(PYTHON) scripts/crossing_fault.py --design $(MECO_DESIGN) --fault clear_launch $(MECO_FAULT)/launch_rtl) || exit 1; \
	$(call simulate_run,$(MECO_FAULT)/launch.log,$(MECO_FAULT)/cache,$$sources,+test=registers,$(MECO_BENCH)); \
	if ! grep -q '^ERROR: .*config_held_clear changed outside a launch' $(MECO_FAULT)/launch.log; then \
		echo "no assertion rejected a launch bit loaded outside a launch: $$(tail -1 $(MECO_FAULT)/launch.log)"; \
		exit 1; fi; \
	echo "the crossing's assertions reject a launch bit loaded outside a launch"

# The patched bench's clear runs, each seen to fail once: the register resets at a clear's capture on a copy whose
# register reset keeps the launched clear, the late synchronizers on one that carries the clear a round late, the
# slow clk on one whose core takes the held clear in every cycle of a round, and the saturation on one whose ERR_COUNT
# counts on past 0xFFFF. The late synchronizers' run must also fail with the nominal clocks' bound, which shows that
# its clk bursts do lengthen the rounds.
# $(call clear_fault_run,FAULT,TEST,MESSAGE,COPY)
define clear_fault_run
sources=$$($(PYTHON) scripts/crossing_fault.py --design $(MECO_DESIGN) --fault $(1) $(MECO_FAULT)/$(1)_rtl) || exit 1; \
	$(call simulate_run,$(MECO_FAULT)/$(1)_$(2).log,$(MECO_FAULT)/$(1)_cache,$$sources,+test=$(2),$(MECO_BENCH)); \
	if ! grep -q '^BENCH FAIL: .*$(3)' $(MECO_FAULT)/$(1)_$(2).log; then \
		echo "$(2) passed a copy $(4): $$(tail -1 $(MECO_FAULT)/$(1)_$(2).log)"; exit 1; fi; \
	echo "$(2) rejects a copy $(4)"
endef

MECO_LATE_BOUND_BENCH := $(MECO_FAULT)/late_bound_tb.sv

meco-clear-fails: $(MECO_DESIGN)
	@mkdir -p $(MECO_FAULT)
	@$(call clear_fault_run,launch_kept,clear_capture_reset,register resets all let stand the clear,whose register reset keeps the launched clear)
	@$(call clear_fault_run,clear_late,clear_late,edges after the acknowledge. expected,that carries the clear a round late)
	@$(call clear_fault_run,clear,clear_slow,so an error was lost,whose core takes the held clear in every cycle of a round)
	@$(call clear_fault_run,count_wraps,clear_saturation,ERR_COUNT 2 ERR_INFO,whose ERR_COUNT counts on past 0xFFFF)
	@sed 's/clear_seen_edges = clear_bound(functional_period_ns, 1.b1);/clear_seen_edges = CLEAR_SEEN_EDGES;/' \
		$(MECO_BENCH) > $(MECO_LATE_BOUND_BENCH)
	@if cmp -s $(MECO_BENCH) $(MECO_LATE_BOUND_BENCH); then echo "the late synchronizers' bound was not found"; exit 1; fi
	@$(call simulate_run,$(MECO_FAULT)/late_bound.log,$(MECO_FAULT)/late_bound_cache,$(MECO_RTL_FILES),+test=clear_late,$(MECO_LATE_BOUND_BENCH)); \
	if ! grep -q '^BENCH FAIL: .*edges after the acknowledge, expected' $(MECO_FAULT)/late_bound.log; then \
		echo "clear_late passed the changed RTL with the nominal clocks' bound: $$(tail -1 $(MECO_FAULT)/late_bound.log)"; exit 1; fi; \
	echo "clear_late fails the changed RTL with the nominal clocks' bound, so its rounds are longer"

# Sign-off of the metal-only ECO level before its layout exists: the constraints on the changed synthesized netlist
# with the derived kit, as for early-eco, and the changed RTL's bench, coverage and mutants
early-meco: $(MECO_NETLIST) $(ECO_KIT)/manifest.txt
	$(call sign_off_meco,$(BUILD)/signoff/early-meco,--early $(MECO_NETLIST))

# The 160 MHz speed grade's constraints on the same netlist and kit
early-g160: $(MECO_NETLIST) $(ECO_KIT)/manifest.txt
	$(call sign_off_g160,$(BUILD)/signoff/early-g160,--early $(MECO_NETLIST))

MECO_BENCH_CHECKS := design,bench
MECO_MUTANT_CHECKS := design,bench,coverage,mutants

# The bench checks run eight simulations at a time: CI runs its stages one after another, so four left the machine
# half idle. Full sign-off runs keep four, since they share the machine with other runs.
bench meco-bench meco-mutants: SIGNOFF_JOBS := 8

meco-bench: $(MECO_DESIGN) $(ECO_KIT)/manifest.txt
	$(call sign_off_meco,$(BUILD)/signoff/meco-bench,--only $(MECO_BENCH_CHECKS))

meco-mutants: $(MECO_DESIGN) $(ECO_KIT)/manifest.txt
	$(call sign_off_meco,$(BUILD)/signoff/meco-mutants,--only $(MECO_MUTANT_CHECKS))

# Bench and model
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

BENCH_CHECKS := lock,design,bench,coverage,mutants

bench:
	$(call sign_off,$(BUILD)/signoff/bench,--only $(BENCH_CHECKS))

sim:
	$(call simulate,$(BUILD)/sim)

# The crossing's assertions, seen to fail once on a copy of the RTL whose core side loads TRUNC outside the capture
# cycle. Sign-off's mutant check simulates without assertions, so this run stands for them.
CROSSING_FAULT := $(BUILD)/crossing_fault

assertions-fails:
	@mkdir -p $(CROSSING_FAULT)
	@sources=$$($(PYTHON) scripts/crossing_fault.py $(CROSSING_FAULT)/rtl) || exit 1; \
	$(call simulate_run,$(CROSSING_FAULT)/truncation.log,$(CROSSING_FAULT)/cache,$$sources,+test=truncation); \
	if ! grep -q '^ERROR: .*core_trunc changed outside a capture cycle' $(CROSSING_FAULT)/truncation.log; then \
		echo "the crossing's assertions passed a TRUNC copy loaded outside the capture cycle"; exit 1; fi; \
	echo "the crossing's assertions reject a TRUNC copy loaded outside the capture cycle"

# Benches of single units, beside the top-level bench
UNIT_BENCH_WORK := $(BUILD)/unit_bench

merge-bench:
	@mkdir -p $(UNIT_BENCH_WORK)
	@$(call simulate_unit,$(UNIT_BENCH_WORK)/merge.log,$(UNIT_BENCH_WORK)/cache,rtl/edec_clock_gate.sv rtl/edec_merger.sv tb/edec_merge_tb.sv,edec_merge_tb)

# The merger bench and the merger's assertions, each seen to fail once on a copy of the merger whose grant ignores a
# full skid register, once on one whose waiting flags lag the counts by a cycle, and once on one whose output
# register never takes the skid register's word.
MERGER_FAULT := $(BUILD)/merger_fault
MERGER_FAULT_MESSAGES := grant:skid.register.filled.while.full waiting:waiting.flag.*disagrees.with.its.count \
	skid:[0-9]*.words.held.after.the.edge

merge-bench-fails:
	@mkdir -p $(MERGER_FAULT)
	@for entry in $(MERGER_FAULT_MESSAGES); do \
		fault=$${entry%%:*}; message=$${entry#*:}; \
		source=$$($(PYTHON) scripts/merger_fault.py --fault $$fault $(MERGER_FAULT)/$$fault) || exit 1; \
		if $(call simulate_unit,$(MERGER_FAULT)/$$fault.log,$(MERGER_FAULT)/cache_$$fault,rtl/edec_clock_gate.sv $$source tb/edec_merge_tb.sv,edec_merge_tb); then \
			echo "the merger bench passed the $$fault fault"; exit 1; fi; \
		grep -q "^ERROR: .*edec_merger: $$message" $(MERGER_FAULT)/$$fault.log || \
			{ echo "no merger assertion rejected the $$fault fault"; exit 1; }; \
		grep -q '^ERROR: tb/edec_merge_tb.sv' $(MERGER_FAULT)/$$fault.log || \
			{ echo "the merger bench's own checks passed the $$fault fault"; exit 1; }; \
		echo "the merger bench and assertions reject the $$fault fault"; \
	done

engine-bench:
	ENGINE_WORK=$(abspath $(BUILD))/unit/engine tests/unit/run_engine.sh

crossing-bench:
	@mkdir -p $(UNIT_BENCH_WORK)
	@$(call simulate_unit,$(UNIT_BENCH_WORK)/crossing.log,$(UNIT_BENCH_WORK)/cache,$(RTL_FILES) tb/edec_crossing_tb.sv,edec_crossing_tb)

# The crossing bench, seen to fail once on a copy of the RTL whose register side takes the status copy at every
# round end, also at one that a core reset cut, once on a copy whose core reset presets the core's half of the
# handshake, and once on a copy whose register reset presets the register side's half.
crossing-bench-fails:
	@mkdir -p $(CROSSING_FAULT)
	@sources=$$($(PYTHON) scripts/crossing_fault.py --fault ready $(CROSSING_FAULT)/ready_rtl) || exit 1; \
	if $(call simulate_unit,$(CROSSING_FAULT)/ready.log,$(CROSSING_FAULT)/ready_cache,$$sources tb/edec_crossing_tb.sv,edec_crossing_tb); then \
		echo "the crossing bench passed a status copy that ignores the core's ready flag"; exit 1; fi; \
	grep -q '^ERROR: .*the status copy holds no whole snapshot' $(CROSSING_FAULT)/ready.log && \
		echo "the crossing bench rejects a status copy that ignores the core's ready flag"
	@sources=$$($(PYTHON) scripts/crossing_fault.py --fault core_preset $(CROSSING_FAULT)/core_preset_rtl) || exit 1; \
	if $(call simulate_unit,$(CROSSING_FAULT)/core_preset.log,$(CROSSING_FAULT)/core_preset_cache,$$sources tb/edec_crossing_tb.sv,edec_crossing_tb); then \
		echo "the crossing bench passed a core reset that presets the core's half of the handshake"; exit 1; fi; \
	grep -q '^ERROR: .*core reset [0-9]* ns after a round end, 1 clk cycles of 7.14 ns: a round after the release took 2 register cycles' $(CROSSING_FAULT)/core_preset.log && \
		echo "the crossing bench rejects a core reset that presets the core's half of the handshake"
	@sources=$$($(PYTHON) scripts/crossing_fault.py --fault register_preset $(CROSSING_FAULT)/register_preset_rtl) || exit 1; \
	if $(call simulate_unit,$(CROSSING_FAULT)/register_preset.log,$(CROSSING_FAULT)/register_preset_cache,$$sources tb/edec_crossing_tb.sv,edec_crossing_tb); then \
		echo "the crossing bench passed a register reset that presets the register side's half of the handshake"; exit 1; fi; \
	grep -q '^ERROR: .*register reset with .*100.00 ns clk: CFG_CURRENT is 1 while the core holds' $(CROSSING_FAULT)/register_preset.log && \
		echo "the crossing bench rejects a register reset that presets the register side's half of the handshake"

# Mutant 102 of the seed-1 draw, proved unable to change the arithmetic decoder, and the same proof seen to fail
# with the term cut in the top group of the compare, which the bench catches
MQDEC_PROOF := $(BUILD)/mqdec_proof

mqdec-proof:
	$(PYTHON) scripts/mqdec_mutant_proof.py $(MQDEC_PROOF)/group1

mqdec-proof-fails:
	@mkdir -p $(MQDEC_PROOF)
	@if $(PYTHON) scripts/mqdec_mutant_proof.py $(MQDEC_PROOF)/group3 --group 3 > $(MQDEC_PROOF)/group3.log; then \
		echo "the proof holds with the top group's term cut: $$(tail -1 $(MQDEC_PROOF)/group3.log)"; exit 1; fi; \
	grep -q '^not proved: mutant of group 3' $(MQDEC_PROOF)/group3.log && \
		echo "the proof fails with the top group's term cut: $$(tail -1 $(MQDEC_PROOF)/group3.log)"

# Metal-only ECO on the kit-update database, its GDS, and the acceptance checks against the database it started from
# MECO_START names that database and its DEF without their suffix, and MECO_CHAINS the scan chains it holds, which the
# kit-update ECO leaves as the frozen layout stitched them.
MECO_DIR := $(BUILD)/edec_meco
MECO_START ?= $(ECO_DIR)/eco
MECO_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
MECO_SCRIPTS := eco/meco.tcl flow/settings.tcl $(LAYOUT_HOOKS) $(LAYOUT_SDC_FILES) $(SHIFT_SDC)

.PHONY: meco meco-checks-fail lec-meco-layout

$(STAMPS)/meco: $(MECO_START).odb $(MECO_CHAINS) $(ECO_KIT)/manifest.txt FORCE
	$(call content_stamp,$(MECO_START).odb $(MECO_CHAINS) $(ECO_KIT)/* $(MECO_SCRIPTS),$(PNR_VERSION))

include tools/meco.mk

$(MECO_DIR)/meco.def $(MECO_DIR)/meco.v $(MECO_DIR)/scan_chains.txt: $(MECO_DIR)/meco.odb ;

$(MECO_DIR)/meco.gds: $(MECO_DIR)/meco.def flow/gds.py
	$(call merge_gds,$<,$@,$(MECO_DIR)/gds.log)

meco: $(MECO_DIR)/meco.gds $(MECO_DIR)/meco.v
	$(PYTHON) eco/count_banned.py --banned $(ECO_KIT)/banned_cells.txt $(MECO_DIR)/meco.def
	$(PYTHON) eco/count_banned.py --banned $(ECO_KIT)/banned_cells.txt $(MECO_DIR)/meco.v
	$(PYTHON) eco/compare_frozen.py --lef $(SRAM_LEF) $(MECO_START).def $(MECO_DIR)/meco.def
	$(PYTHON) eco/compare_cells.py $(MECO_START).def $(MECO_DIR)/meco.def

# The cell comparison is also run once on a bad input that it must reject: a copy of the ECO's DEF with one cell moved.
meco-checks-fail: $(MECO_DIR)/meco.def
	@sed -E '0,/(sg13g2_tielo \+ (PLACED|FIXED) \( )([0-9]+)/s//\1\30/' $(MECO_DIR)/meco.def > $(MECO_DIR)/bad_moved.def
	@if $(PYTHON) eco/compare_cells.py $(MECO_START).def $(MECO_DIR)/bad_moved.def > $(MECO_DIR)/bad_moved.log; then \
		echo "compare_cells passed a moved cell"; exit 1; fi; \
	grep -q '^cells: .* 0 added, 0 removed, 0 resized, 1 moved$$' $(MECO_DIR)/bad_moved.log && \
		echo "compare_cells rejects a moved cell"

# Equivalence of the ECO's netlist with the changed RTL, in functional mode as for the frozen layout
$(BUILD)/lec/meco_layout.passed: $(MECO_DIR)/meco.v $(MECO_DESIGN)
	$(call prove_equal,$(BUILD)/lec/meco_layout,$(MECO_DIR)/meco.v,,layout,$(MECO_RTL_FILES))
	touch $@

lec-meco-layout: $(BUILD)/lec/meco_layout.passed

# Own checks of the ECO's netlist: the scan flush with the chains that the ECO lists, and the four-state check after
# reset. The flush is also run once on a bad input that it must reject: the chains of the start database, which lack
# the new flip-flops, so a chain on clk and the chain on reg_clk deliver their pattern late.
MECO_SCAN_WORK ?= $(BUILD)/scan_flush_meco
MECO_XCHECK_WORK ?= $(BUILD)/xcheck_meco

.PHONY: meco-scan-flush meco-scan-flush-fails meco-xcheck handoff-meco

meco-scan-flush: $(MECO_DIR)/meco.v $(MECO_DIR)/scan_chains.txt
	$(PYTHON) scripts/scan_flush.py --netlist $(MECO_DIR)/meco.v --chains $(MECO_DIR)/scan_chains.txt --work $(MECO_SCAN_WORK)

meco-scan-flush-fails: $(MECO_DIR)/meco.v $(MECO_CHAINS)
	@mkdir -p $(MECO_SCAN_WORK)
	@if $(PYTHON) scripts/scan_flush.py --netlist $(MECO_DIR)/meco.v --chains $(MECO_CHAINS) \
		--work $(MECO_SCAN_WORK)/start_chains > $(MECO_SCAN_WORK)/start_chains.log 2>&1; then \
		echo "scan flush passed the ECO's netlist with the chains of its start"; exit 1; fi; \
	grep -q '^scan_flush: CHAIN [0-6] clk length [0-9]* BROKEN' $(MECO_SCAN_WORK)/start_chains.log && \
	grep -q '^scan_flush: CHAIN 7 reg_clk length [0-9]* BROKEN' $(MECO_SCAN_WORK)/start_chains.log && \
		echo "scan flush rejects the ECO's netlist with the chains of its start"

meco-xcheck: $(MECO_DIR)/meco.v
	$(PYTHON) scripts/xcheck.py --design layout --layout $(MECO_DIR)/meco.v --work $(MECO_XCHECK_WORK)

# Hand-off views of the metal-only ECO database, timed as those of the kit-update ECO, whose 160 MHz speed grade views
# are the ones that the grade signs off
HANDOFF_MECO_DIR ?= $(BUILD)/handoff_meco

handoff-meco: meco
	$(MAKE) --no-print-directory handoff handoff-check scan-enable-timing HANDOFF_FROM=$(MECO_DIR)/meco \
		HANDOFF_DIR=$(HANDOFF_MECO_DIR) $(ECO_HANDOFF_SETTINGS)

# Full sign-off, outside CI: the edec level, its kit-update ECO level, the metal-only ECO level, then the 160 MHz speed
# grade on the metal-only ECO level's files
# SIGNOFF_OPTIONS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_OPTIONS ?=

signoff: synth $(FINAL_TARGET)
	$(call sign_off,$(BUILD)/signoff/edec,$(SIGNOFF_OPTIONS))
	$(MAKE) --no-print-directory own-checks SCAN_NETLIST=$(LAYOUT_DIR)/final.v
	$(MAKE) --no-print-directory eco eco-checks-fail
	$(call sign_off_eco,$(BUILD)/signoff/edec_eco,$(SIGNOFF_OPTIONS))
	$(MAKE) --no-print-directory meco-design meco-synth lec-meco meco meco-checks-fail lec-meco-layout
	$(MAKE) --no-print-directory meco-scan-flush meco-scan-flush-fails meco-xcheck
	$(call sign_off_meco,$(BUILD)/signoff/edec_meco,$(SIGNOFF_OPTIONS))
	$(call sign_off_g160,$(BUILD)/signoff/edec_g160,$(SIGNOFF_OPTIONS))

# Release: the release bars of the four levels, then the hand-off views of each database, read back
release: synth $(FINAL_TARGET) eco
	$(MAKE) --no-print-directory meco-design meco-synth meco
	$(call sign_off,$(BUILD)/signoff/edec-release,--release)
	$(call sign_off_eco,$(BUILD)/signoff/edec_eco-release,--release)
	$(call sign_off_meco,$(BUILD)/signoff/edec_meco-release,--release)
	$(call sign_off_g160,$(BUILD)/signoff/edec_g160-release,--release)
	$(MAKE) --no-print-directory handoff handoff-check handoff-check-fails scan-enable-timing scan-enable-timing-fails
	$(MAKE) --no-print-directory handoff-eco
	$(MAKE) --no-print-directory handoff-meco

# Figures of the integration notes, from the routed database and the sign-off run of each level
# The databases, DEFs and sign-off runs are read by path and are not prerequisites, so this target never rebuilds a
# layout or reruns sign-off. A missing input, or a sign-off run of another layout or another clock, stops it.
# The three 140 MHz levels keep the product's constraints, while edec_g160 times the files of edec_meco at 6.25 ns.
.PHONY: integration-figures integration-figures-fails
FIGURES_DIR := $(BUILD)/integration_figures
FIGURES_DOC := doc/integration_figures.rst
FIGURES_FUNC_SDC := constraints/edec_func.sdc
FIGURES_G160_SDC := constraints/edec_func_g160.sdc
FIGURES_RUN = $(PYTHON) scripts/integration_figures.py --pnr '$(PNR)' --threads 4 \
	--shift-sdc constraints/edec_shift.sdc --chains $(SCAN_CHAINS)

integration-figures:
	$(FIGURES_RUN) --work $(FIGURES_DIR) --out $(FIGURES_DOC) \
		--level edec $(FROZEN_ODB) $(FROZEN_DEF) $(BUILD)/signoff/edec --sdc edec $(FIGURES_FUNC_SDC) \
		--libs edec slow_1p08V_125C '$(LAYOUT_SLOW_LIBS)' \
		--libs edec fast_1p32V_m40C '$(LAYOUT_FAST_LIBS)' \
		--level edec_eco $(ECO_DIR)/eco.odb $(ECO_DIR)/eco.def $(BUILD)/signoff/edec_eco \
		--sdc edec_eco $(FIGURES_FUNC_SDC) \
		--libs edec_eco slow_1p08V_125C '$(call ECO_LIBS,slow_1p08V_125C,slow_1p08V_125C)' \
		--libs edec_eco fast_1p32V_m40C '$(call ECO_LIBS,fast_1p32V_m40C,fast_1p32V_m55C)' \
		--level edec_meco $(MECO_DIR)/meco.odb $(MECO_DIR)/meco.def $(BUILD)/signoff/edec_meco \
		--sdc edec_meco $(FIGURES_FUNC_SDC) \
		--libs edec_meco slow_1p08V_125C '$(call ECO_LIBS,slow_1p08V_125C,slow_1p08V_125C)' \
		--libs edec_meco fast_1p32V_m40C '$(call ECO_LIBS,fast_1p32V_m40C,fast_1p32V_m55C)' \
		--level edec_g160 $(MECO_DIR)/meco.odb $(MECO_DIR)/meco.def $(BUILD)/signoff/edec_g160 \
		--sdc edec_g160 $(FIGURES_G160_SDC) \
		--libs edec_g160 slow_1p08V_125C '$(call ECO_LIBS,slow_1p08V_125C,slow_1p08V_125C)' \
		--libs edec_g160 fast_1p32V_m40C '$(call ECO_LIBS,fast_1p32V_m40C,fast_1p32V_m55C)'

# Four bad inputs that must each stop it: a missing SPEF, the parasitics of the other level, a sign-off report
# without its IR drop section, and the 160 MHz constraints on a level signed off at 140 MHz.
FIGURES_BAD := $(FIGURES_DIR)/bad
figures_signed_period = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["period_clk_ns"])' $(1)/report.json)
FIGURES_SESSION = FIGURES_LEVEL=$(1) FIGURES_CORNER=slow_1p08V_125C FIGURES_ODB=$(2) FIGURES_LIBS='$(3)' \
	FIGURES_SPEF=$(4) FIGURES_SDC=$(FIGURES_FUNC_SDC) FIGURES_PERIOD=$(call figures_signed_period,$(BUILD)/signoff/$(1)) \
	FIGURES_OUT=$(FIGURES_BAD)/$(1).tsv LAYOUT_THREADS=4 $(PNR) -exit flow/integration_figures.tcl

integration-figures-fails:
	@mkdir -p $(FIGURES_BAD)/signoff
	@if $(call FIGURES_SESSION,edec,$(FROZEN_ODB),$(LAYOUT_SLOW_LIBS),$(FIGURES_BAD)/missing.spef) \
		> $(FIGURES_BAD)/missing_spef.log 2>&1; then echo "integration figures passed a missing SPEF"; exit 1; fi; \
	grep -q 'integration figures: missing SPEF' $(FIGURES_BAD)/missing_spef.log && \
		echo "integration figures reject a missing SPEF"
	@if $(call FIGURES_SESSION,edec_eco,$(ECO_DIR)/eco.odb,$(call ECO_LIBS,slow_1p08V_125C,slow_1p08V_125C),$(BUILD)/signoff/edec/parasitics/slow_1p08V_125C.spef) \
		> $(FIGURES_BAD)/other_spef.log 2>&1; then echo "integration figures passed the other level's SPEF"; exit 1; fi; \
	grep -q 'integration figures: [0-9]* drivers without parasitics' $(FIGURES_BAD)/other_spef.log && \
		echo "integration figures reject the other level's SPEF"
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["ir"]; json.dump(report, open(sys.argv[2], "w"))' \
		$(BUILD)/signoff/edec/report.json $(FIGURES_BAD)/signoff/report.json
	@if $(FIGURES_RUN) --work $(FIGURES_BAD) --out $(FIGURES_BAD)/integration_figures.rst \
		--level edec $(FROZEN_ODB) $(FROZEN_DEF) $(FIGURES_BAD)/signoff --sdc edec $(FIGURES_FUNC_SDC) \
		--libs edec slow_1p08V_125C '$(LAYOUT_SLOW_LIBS)' > $(FIGURES_BAD)/no_ir.log 2>&1; then \
		echo "integration figures passed a report without IR drop"; exit 1; fi; \
	grep -q 'integration figures: FAIL .* has no IR drop section' $(FIGURES_BAD)/no_ir.log && \
		echo "integration figures reject a report without IR drop"
	@if $(FIGURES_RUN) --work $(FIGURES_BAD) --out $(FIGURES_BAD)/integration_figures.rst \
		--level edec $(FROZEN_ODB) $(FROZEN_DEF) $(BUILD)/signoff/edec --sdc edec $(FIGURES_G160_SDC) \
		--libs edec slow_1p08V_125C '$(LAYOUT_SLOW_LIBS)' > $(FIGURES_BAD)/other_period.log 2>&1; then \
		echo "integration figures passed the 160 MHz constraints on edec"; exit 1; fi; \
	grep -q 'integration figures: FAIL .* clocks clk at 6.25 ns, but the sign-off run of edec at 7.14 ns' \
		$(FIGURES_BAD)/other_period.log && echo "integration figures reject the 160 MHz constraints on edec"

# Continuous integration
# Each stage runs even after an earlier one failed, so that one landing shows every failure.
CI_STAGES := bench assertions-fails meco-bench meco-assertions-fails meco-clear-fails mqdec-proof mqdec-proof-fails merge-bench merge-bench-fails crossing-bench crossing-bench-fails engine-bench synth $(PLACE_TARGET) lec-layout early-layout early-eco early-meco early-g160 check-floorplan \
	scan-flush scan-flush-fails xcheck xcheck-fails xcheck-layout xcheck-layout-fails model-test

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
