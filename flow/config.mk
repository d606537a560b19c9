# Layout inputs, kit views and output folder, exported to the stage scripts

# Design
export DESIGN_NAME ?= edec_top
export LAYOUT_NETLIST ?= build/synth/$(DESIGN_NAME).v
# The layout closes at the 160 MHz speed grade's clock, whose constraints read the 140 MHz ones; synthesis takes the
# same constraints.
export LAYOUT_SDC ?= constraints/edec_func_g160.sdc
export SYNTH_SDC ?= $(LAYOUT_SDC)
LAYOUT_SDC_FILES := $(sort $(LAYOUT_SDC) constraints/edec_func.sdc)
export SHIFT_SDC ?= constraints/edec_shift.sdc
export LAYOUT_DIR ?= build/edec
export LAYOUT_HOOKS ?= tools/layout_hooks.tcl
export LAYOUT_THREADS ?= 4
export PLACE_THREADS ?= 8
export ROUTE_THREADS ?= 8

# Kit views
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MACRO ?= RM_IHPSG13_1P_256x32_c2_bm_bist
export TECH_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SRAM_LEF ?= $(SRAM_DIR)/lef/$(SRAM_MACRO).lef
# The standard cells' Liberty is the platform's, which sign-off also reads.
export LAYOUT_SLOW_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                           $(SRAM_DIR)/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib
export LAYOUT_FAST_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                           $(SRAM_DIR)/lib/$(SRAM_MACRO)_fast_1p32V_m55C.lib
export LAYOUT_TYP_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                          $(SRAM_DIR)/lib/$(SRAM_MACRO)_typ_1p20V_25C.lib
export RC_TCL ?= $(PLATFORM_DIR)/setRC.tcl
export SC_GDS ?= $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
export SRAM_GDS ?= $(SRAM_DIR)/gds/$(SRAM_MACRO).gds
export KLAYOUT_TECH ?= $(PLATFORM_DIR)/sg13g2.lyt
export KLAYOUT_MAP ?= $(PLATFORM_DIR)/sg13g2.map
export HANDOFF_DIR ?= build/handoff
export HANDOFF_FROM ?= $(LAYOUT_DIR)/final
export RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

# RC corners as sign-off takes them: the nominal rules' capacitance times these factors at slow and at fast
export RC_SCALE_max ?= 1.12
export RC_SCALE_min ?= 0.88
export LAYOUT_MAX_RULES ?= $(LAYOUT_DIR)/rcx_patterns_max.rules
export LAYOUT_MIN_RULES ?= $(LAYOUT_DIR)/rcx_patterns_min.rules
