# Tool commands, included by the Makefile

SYNTH ?= gatesyn
PNR ?= laypnr
OPENROAD ?= openroad
SIM ?= poppy
LEC ?= eqcheck
SIGNOFF ?= signoff
PYTHON ?= python3

# Versions, part of each stage's content stamp
SYNTH_VERSION = $(shell $(SYNTH) --version 2>&1 | head -1)
PNR_VERSION = $(shell $(PNR) -version 2>&1 | tail -1)
SIM_VERSION = $(shell $(SIM) --version 2>&1 | head -1)
LEC_VERSION = $(shell $(LEC) --version 2>&1 | head -1)

# Kit views that the tools read
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODEL = $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
             $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Synthesis: $(call synthesize,OUT_DIR[,DESIGN_DESCRIPTION])
define synthesize
mkdir -p $(1)
SYNTH_DESIGN=$(or $(2),design.json) $(SYNTH) tools/synth.tcl $(1) $(NUM_ENGINES) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
grep -E 'FLOW-040|PROOF-001' $(1)/synth.log
endef

# Equivalence with the RTL: $(call prove_equal,WORK_DIR,NETLIST,STAGES_DIR,KIND[,SOURCES])
# KIND is synth for the synthesized netlist, or layout for one with scan, which is compared in functional mode.
# SOURCES defaults to the design's RTL.
define prove_equal
$(PYTHON) tools/lec_job.py --work $(1) --netlist $(2) --stages '$(3)' --kind $(4) --top $(TOP) \
	$(if $(NUM_ENGINES),--parameter NUM_ENGINES=$(NUM_ENGINES)) --libs '$(SLOW_LIBS)' --sources '$(or $(5),$(RTL_FILES))'
cd -P $(1) && { time $(LEC) --config job.yaml > run.log 2>&1; } 2> time.txt; status=$$?; \
	grep -h 'Verdict' run.log | tail -1; grep real time.txt; exit $$status
endef

# Bench runs in the simulator, one for each entry of the design's plusargs: $(call simulate,OUT_DIR)
define simulate
mkdir -p $(1)
$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | { \
	failed=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',-'); \
		$(SIM) sim -nospecify --cache $(1)/cache -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
			$(addprefix -v ,$(SRAM_MODEL)) $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) $$plusargs > $(1)/$$name.log 2>&1; \
		verdict=$$(tail -1 $(1)/$$name.log); \
		errors=$$(grep -c '^ERROR' $(1)/$$name.log); \
		echo "$$name: $$verdict, $$errors errors"; \
		[ "$$verdict" = "BENCH PASS" ] && [ "$$errors" -eq 0 ] || failed=1; \
	done; \
	exit $$failed; }
endef

# Sign-off: $(call sign_off,OUT_DIR,OPTIONS), with SIGNOFF_JOBS checks at a time
SIGNOFF_JOBS ?= 4
define sign_off
$(SIGNOFF) run signoff/edec.toml --out $(1) -j $(SIGNOFF_JOBS) $(2)
endef

# One bench run on given sources, for a check that must fail: $(call simulate_run,LOG,CACHE_DIR,SOURCES,PLUSARGS[,BENCH])
# BENCH defaults to the design's bench files.
define simulate_run
$(SIM) sim -nospecify --cache $(2) -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(addprefix -v ,$(SRAM_MODEL)) $(3) $(or $(5),$(BENCH_FILES)) --top $(BENCH_TOP) $(4) > $(1) 2>&1
endef

# A unit's own bench on given sources, judged by its last line: $(call simulate_unit,LOG,CACHE_DIR,SOURCES,TOP)
define simulate_unit
$(SIM) sim -nospecify --cache $(2) -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(addprefix -v ,$(SRAM_MODEL)) $(3) --top $(4) > $(1) 2>&1; \
	verdict=$$(tail -1 $(1)); errors=$$(grep -c '^ERROR' $(1)); echo "$(4): $$verdict, $$errors errors"; \
	[ "$$verdict" = "BENCH PASS" ] && [ "$$errors" -eq 0 ]
endef
