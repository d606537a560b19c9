# Layout stages, included by the Makefile after tools/tools.mk. Each stage restarts from the last one's database.

include flow/config.mk

LAYOUT_SETTINGS := flow/config.mk flow/settings.tcl flow/common.tcl flow/layout.mk
LAYOUT_LOGS := $(LAYOUT_DIR)/logs
LAYOUT_REPORTS := $(LAYOUT_DIR)/reports

PLACE_TARGET := layout-place
PLACED_DEF := $(LAYOUT_DIR)/7_detail_place.def
PLACED_NETLIST := $(LAYOUT_DIR)/7_detail_place.v
FINAL_TARGET := layout-gds
LAYOUT_PICTURE := runs/edec_placement.png
ROUTED_PICTURE := runs/edec_routed.png
KLAYOUT ?= klayout

.PHONY: layout-place layout-report layout-picture layout-check layout-check-fails layout-cts layout-route layout-final \
	layout-gds layout-routed-picture handoff handoff-check handoff-check-fails scan-enable-timing \
	scan-enable-timing-fails

# $(call layout_stage,NAME) runs flow/NAME.tcl and keeps its log
define layout_stage
@mkdir -p $(LAYOUT_LOGS)
$(PNR) -exit flow/$(1).tcl > $(LAYOUT_LOGS)/$(1).log 2>&1 || { tail -30 $(LAYOUT_LOGS)/$(1).log; exit 1; }
@grep -h '^floorplan:\|^pins:\|^scan:\|^spares:\|^place:\|^report:\|^check:\|^cts:\|^finish:' $(LAYOUT_LOGS)/$(1).log || true
endef

# Stages
# The netlist and constraints are followed by content, so that another netlist under the same name is noticed.
$(LAYOUT_DIR)/inputs.stamp: $(LAYOUT_NETLIST) $(LAYOUT_SDC_FILES) FORCE
	$(call content_stamp,$(LAYOUT_NETLIST) $(LAYOUT_SDC_FILES),$(PNR_VERSION) $(LAYOUT_NETLIST))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/inputs.stamp flow/1_floorplan.tcl $(LAYOUT_SETTINGS)
	$(call layout_stage,1_floorplan)

$(LAYOUT_DIR)/2_pins.odb: $(LAYOUT_DIR)/1_floorplan.odb flow/2_pins.tcl
	$(call layout_stage,2_pins)

$(LAYOUT_DIR)/3_scan_swap.odb: $(LAYOUT_DIR)/2_pins.odb flow/3_scan_swap.tcl
	$(call layout_stage,3_scan_swap)

$(LAYOUT_DIR)/4_pdn.odb: $(LAYOUT_DIR)/3_scan_swap.odb flow/4_pdn.tcl
	$(call layout_stage,4_pdn)

$(LAYOUT_DIR)/5_global_place.odb: $(LAYOUT_DIR)/4_pdn.odb flow/5_global_place.tcl
	$(call layout_stage,5_global_place)

$(LAYOUT_DIR)/6_scan_stitch.odb: $(LAYOUT_DIR)/5_global_place.odb flow/6_scan_stitch.tcl
	$(call layout_stage,6_scan_stitch)

$(LAYOUT_DIR)/6_1_spares.odb: $(LAYOUT_DIR)/6_scan_stitch.odb flow/6_1_spares.tcl
	$(call layout_stage,6_1_spares)

$(LAYOUT_DIR)/7_detail_place.odb: $(LAYOUT_DIR)/6_1_spares.odb flow/7_detail_place.tcl
	$(call layout_stage,7_detail_place)

$(LAYOUT_DIR)/9_cts.odb: $(LAYOUT_DIR)/7_detail_place.odb flow/9_cts.tcl
	$(call layout_stage,9_cts)

$(LAYOUT_DIR)/10_global_route.odb: $(LAYOUT_DIR)/9_cts.odb flow/10_global_route.tcl
	$(call layout_stage,10_global_route)

# Rules of the slow corner's RC for setup and slew, and of the fast corner's for hold, in the routed repairs and the
# final timing
$(LAYOUT_MAX_RULES): $(RCX_RULES) scripts/scale_extraction_rules.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scale_extraction_rules.py $< $@ $(RC_SCALE_max)

$(LAYOUT_MIN_RULES): $(RCX_RULES) scripts/scale_extraction_rules.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scale_extraction_rules.py $< $@ $(RC_SCALE_min)

$(LAYOUT_DIR)/11_detail_route.odb: $(LAYOUT_DIR)/10_global_route.odb flow/11_detail_route.tcl $(LAYOUT_MAX_RULES) \
		$(LAYOUT_MIN_RULES)
	$(call layout_stage,11_detail_route)

$(LAYOUT_DIR)/12_shift_repair.odb: $(LAYOUT_DIR)/11_detail_route.odb flow/12_shift_repair.tcl $(SHIFT_SDC) \
		$(LAYOUT_MAX_RULES) $(LAYOUT_MIN_RULES)
	$(call layout_stage,12_shift_repair)

# The final database and DEF, written before the timing report extracts parasitics
$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/12_shift_repair.odb flow/13_finish.tcl $(LAYOUT_MAX_RULES) $(LAYOUT_MIN_RULES)
	$(call layout_stage,13_finish)

$(LAYOUT_DIR)/%.def $(LAYOUT_DIR)/%.v: $(LAYOUT_DIR)/%.odb ;

layout-cts: $(LAYOUT_DIR)/9_cts.odb
layout-route: $(LAYOUT_DIR)/11_detail_route.odb
layout-final: $(LAYOUT_DIR)/final.odb

# GDS: the routed DEF merged with the cells' and SRAMs' layouts
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd in_def=$< -rd out_gds=$@ -rd top_name=$(DESIGN_NAME) \
		-rd tech_file=$(KLAYOUT_TECH) -rd map_file=$(KLAYOUT_MAP) -rd lef_files='$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)' \
		-rd cell_files='$(SC_GDS) $(SRAM_GDS)' > $(LAYOUT_LOGS)/gds.log 2>&1 || { grep -v '^Warning' $(LAYOUT_LOGS)/gds.log | tail -20; exit 1; }
	@grep -h '^gds:' $(LAYOUT_LOGS)/gds.log

layout-gds: $(LAYOUT_DIR)/final.gds

# Hand-off views: GDS, abstract, netlist, the constraints of each mode, and timing views with their SPEF
# Each timing corner takes the RC corner that sign-off gives it: slow the maximum, typical the nominal and fast the
# minimum. Sign-off scales the capacitance of the installed kit's nominal rules for the maximum and minimum RC, and
# rules with the same spread (RC_SCALE_max and RC_SCALE_min) are written here. A kit with rules for each RC corner
# names them in RCX_MAX_RULES and RCX_MIN_RULES.
# The functional mode of the 140 MHz product has a view at each corner, and so has that of the 160 MHz speed grade.
# The shift mode, which both products share, has one at slow and one at fast, for the chip's setup and hold while the
# chains shift. The 140 MHz functional view of each corner writes its SPEF, and the other views of that corner are
# timed on it.
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_FUNC_SDC := constraints/edec_func.sdc
HANDOFF_G160_SDC := constraints/edec_func_g160.sdc
HANDOFF_G160_SDC_FILES := $(HANDOFF_G160_SDC) $(HANDOFF_FUNC_SDC)
HANDOFF_SHIFT_VIEWS := shift_slow shift_fast
HANDOFF_G160_VIEWS := g160_slow g160_typ g160_fast
HANDOFF_TIMING := $(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME),_slow.lib _max.spef _typ.lib _nom.spef _fast.lib _min.spef) \
	$(foreach view,$(HANDOFF_SHIFT_VIEWS) $(HANDOFF_G160_VIEWS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(view).lib)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME),.gds .lef .v .sdc _g160.sdc _shift.sdc) $(HANDOFF_TIMING)
HANDOFF_CLOCKS := $(foreach view,slow typ fast $(HANDOFF_SHIFT_VIEWS) $(HANDOFF_G160_VIEWS),\
	$(HANDOFF_WORK)/$(DESIGN_NAME)_$(view)_clocks.txt)
RCX_MAX_RULES ?= $(HANDOFF_WORK)/rcx_patterns_max.rules
RCX_MIN_RULES ?= $(HANDOFF_WORK)/rcx_patterns_min.rules

$(HANDOFF_WORK)/rcx_patterns_%.rules: $(RCX_RULES) scripts/scale_extraction_rules.py
	$(PYTHON) scripts/scale_extraction_rules.py $< $@ $(RC_SCALE_$*)

$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(HANDOFF_FROM).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_DIR)/$(DESIGN_NAME).v &: $(HANDOFF_FROM).odb flow/handoff.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(PNR) -exit flow/handoff.tcl > $(HANDOFF_WORK)/handoff.log 2>&1 || { tail -30 $(HANDOFF_WORK)/handoff.log; exit 1; }

# $(call handoff_constraints,MODE,SDC) writes one mode's constraints as read on the layout
define handoff_constraints
@mkdir -p $(HANDOFF_WORK)
HANDOFF_SDC=$(2) HANDOFF_OUT=$@ $(PNR) -exit flow/handoff_sdc.tcl > $(HANDOFF_WORK)/handoff_sdc_$(1).log 2>&1 \
	|| { tail -30 $(HANDOFF_WORK)/handoff_sdc_$(1).log; exit 1; }
endef

$(HANDOFF_DIR)/$(DESIGN_NAME).sdc: $(HANDOFF_FROM).odb flow/handoff_sdc.tcl $(HANDOFF_FUNC_SDC)
	$(call handoff_constraints,func,$(HANDOFF_FUNC_SDC))

$(HANDOFF_DIR)/$(DESIGN_NAME)_g160.sdc: $(HANDOFF_FROM).odb flow/handoff_sdc.tcl $(HANDOFF_G160_SDC_FILES)
	$(call handoff_constraints,g160,$(HANDOFF_G160_SDC))

$(HANDOFF_DIR)/$(DESIGN_NAME)_shift.sdc: $(HANDOFF_FROM).odb flow/handoff_sdc.tcl $(SHIFT_SDC)
	$(call handoff_constraints,shift,$(SHIFT_SDC))

# $(call handoff_timing,VIEW,CORNER,RC_CORNER,SDC,RULES) writes one timing view and its clock figures. With RULES the
# session also extracts the corner and writes its SPEF; without, it reads that SPEF.
define handoff_timing
@mkdir -p $(HANDOFF_WORK)
HANDOFF_VIEW=$(1) HANDOFF_CORNER=$(2) HANDOFF_RC_CORNER=$(3) HANDOFF_SDC=$(4) $(if $(5),HANDOFF_RULES=$(5)) \
	HANDOFF_WORK=$(HANDOFF_WORK) $(PNR) -exit flow/handoff_liberty.tcl > $(HANDOFF_WORK)/handoff_$(1).log 2>&1 \
	|| { tail -30 $(HANDOFF_WORK)/handoff_$(1).log; exit 1; }
endef

HANDOFF_TIMING_INPUTS = $(HANDOFF_FROM).odb flow/handoff_liberty.tcl

$(HANDOFF_DIR)/%_slow.lib $(HANDOFF_DIR)/%_max.spef $(HANDOFF_WORK)/%_slow_clocks.txt: \
		$(HANDOFF_TIMING_INPUTS) $(HANDOFF_FUNC_SDC) $(RCX_MAX_RULES)
	$(call handoff_timing,slow,slow,max,$(HANDOFF_FUNC_SDC),$(RCX_MAX_RULES))

$(HANDOFF_DIR)/%_typ.lib $(HANDOFF_DIR)/%_nom.spef $(HANDOFF_WORK)/%_typ_clocks.txt: \
		$(HANDOFF_TIMING_INPUTS) $(HANDOFF_FUNC_SDC) $(RCX_RULES)
	$(call handoff_timing,typ,typ,nom,$(HANDOFF_FUNC_SDC),$(RCX_RULES))

$(HANDOFF_DIR)/%_fast.lib $(HANDOFF_DIR)/%_min.spef $(HANDOFF_WORK)/%_fast_clocks.txt: \
		$(HANDOFF_TIMING_INPUTS) $(HANDOFF_FUNC_SDC) $(RCX_MIN_RULES)
	$(call handoff_timing,fast,fast,min,$(HANDOFF_FUNC_SDC),$(RCX_MIN_RULES))

$(HANDOFF_DIR)/$(DESIGN_NAME)_shift_slow.lib $(HANDOFF_WORK)/$(DESIGN_NAME)_shift_slow_clocks.txt &: \
		$(HANDOFF_TIMING_INPUTS) $(SHIFT_SDC) $(HANDOFF_DIR)/$(DESIGN_NAME)_max.spef
	$(call handoff_timing,shift_slow,slow,max,$(SHIFT_SDC))

$(HANDOFF_DIR)/$(DESIGN_NAME)_shift_fast.lib $(HANDOFF_WORK)/$(DESIGN_NAME)_shift_fast_clocks.txt &: \
		$(HANDOFF_TIMING_INPUTS) $(SHIFT_SDC) $(HANDOFF_DIR)/$(DESIGN_NAME)_min.spef
	$(call handoff_timing,shift_fast,fast,min,$(SHIFT_SDC))

$(HANDOFF_DIR)/$(DESIGN_NAME)_g160_slow.lib $(HANDOFF_WORK)/$(DESIGN_NAME)_g160_slow_clocks.txt &: \
		$(HANDOFF_TIMING_INPUTS) $(HANDOFF_G160_SDC_FILES) $(HANDOFF_DIR)/$(DESIGN_NAME)_max.spef
	$(call handoff_timing,g160_slow,slow,max,$(HANDOFF_G160_SDC))

$(HANDOFF_DIR)/$(DESIGN_NAME)_g160_typ.lib $(HANDOFF_WORK)/$(DESIGN_NAME)_g160_typ_clocks.txt &: \
		$(HANDOFF_TIMING_INPUTS) $(HANDOFF_G160_SDC_FILES) $(HANDOFF_DIR)/$(DESIGN_NAME)_nom.spef
	$(call handoff_timing,g160_typ,typ,nom,$(HANDOFF_G160_SDC))

$(HANDOFF_DIR)/$(DESIGN_NAME)_g160_fast.lib $(HANDOFF_WORK)/$(DESIGN_NAME)_g160_fast_clocks.txt &: \
		$(HANDOFF_TIMING_INPUTS) $(HANDOFF_G160_SDC_FILES) $(HANDOFF_DIR)/$(DESIGN_NAME)_min.spef
	$(call handoff_timing,g160_fast,fast,min,$(HANDOFF_G160_SDC))

handoff: $(HANDOFF_VIEWS)

# Read-back check of the views, and its failure on an abstract without one port, on one whose TopMetal1 obstruction
# covers the whole die as release 1.0 wrote it, on a slow view without the arcs of one port, on a shift view without
# the arcs of one scan output, on shift constraints that leave scan_en free, and on a 140 MHz slow view in place of
# the speed grade's. The speed grade's constraints set the period and source the 140 MHz ones, so the check reads
# them as handed off.
HANDOFF_CHECK = $(PYTHON) scripts/check_views.py --netlist $(HANDOFF_DIR)/$(DESIGN_NAME).v --sdc $(HANDOFF_FUNC_SDC) \
	--settings flow/settings.tcl \
	$(foreach corner,slow typ fast,--clocks $(corner)=$(HANDOFF_WORK)/$(DESIGN_NAME)_$(corner)_clocks.txt) \
	$(foreach corner,slow fast,--shift-clocks $(corner)=$(HANDOFF_WORK)/$(DESIGN_NAME)_shift_$(corner)_clocks.txt) \
	--g160-sdc $(HANDOFF_DIR)/$(DESIGN_NAME)_g160.sdc
HANDOFF_LIBERTY = $(foreach corner,slow typ fast,--liberty $(corner)=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib)
HANDOFF_G160 = $(foreach corner,slow typ fast,\
	--g160-liberty $(corner)=$(HANDOFF_DIR)/$(DESIGN_NAME)_g160_$(corner).lib \
	--g160-clocks $(corner)=$(HANDOFF_WORK)/$(DESIGN_NAME)_g160_$(corner)_clocks.txt)
HANDOFF_BAD_G160 = $(subst $(DESIGN_NAME)_g160_slow,$(DESIGN_NAME)_slow,$(HANDOFF_G160))
HANDOFF_SHIFT = --shift-sdc $(SHIFT_SDC) \
	$(foreach corner,slow fast,--shift-liberty $(corner)=$(HANDOFF_DIR)/$(DESIGN_NAME)_shift_$(corner).lib)
HANDOFF_BAD_LIBERTY = $(subst $(HANDOFF_DIR)/$(DESIGN_NAME)_slow.lib,$(HANDOFF_WORK)/bad_arc_slow.lib,$(HANDOFF_LIBERTY))
HANDOFF_BAD_SHIFT_ARC = $(subst $(HANDOFF_DIR)/$(DESIGN_NAME)_shift_slow.lib,$(HANDOFF_WORK)/bad_arc_shift_slow.lib,\
	$(HANDOFF_SHIFT))
HANDOFF_BAD_SHIFT_SDC = $(subst $(SHIFT_SDC),$(HANDOFF_WORK)/bad_scan_en_shift.sdc,$(HANDOFF_SHIFT))

handoff-check: $(HANDOFF_VIEWS) $(HANDOFF_CLOCKS) scripts/check_views.py
	$(HANDOFF_CHECK) --lef $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_LIBERTY) $(HANDOFF_SHIFT) $(HANDOFF_G160)

handoff-check-fails: $(HANDOFF_VIEWS) $(HANDOFF_CLOCKS) scripts/check_views.py
	@mkdir -p $(HANDOFF_WORK)
	@sed '/^  PIN s_axis_tvalid$$/,/^  END s_axis_tvalid$$/d' $(HANDOFF_DIR)/$(DESIGN_NAME).lef \
		> $(HANDOFF_WORK)/bad_port.lef
	@if $(HANDOFF_CHECK) --lef $(HANDOFF_WORK)/bad_port.lef $(HANDOFF_LIBERTY) $(HANDOFF_SHIFT) $(HANDOFF_G160) \
		> $(HANDOFF_WORK)/bad_port.log 2>&1; then \
		echo "check_views passed an abstract without s_axis_tvalid"; exit 1; fi; \
	grep -q '^views: FAIL lef: s_axis_tvalid has no pin$$' $(HANDOFF_WORK)/bad_port.log \
		&& echo "check_views rejects a missing pin"
	@awk '$$1 == "SIZE" { width = $$2; height = $$4 } $$1 == "END" { top = 0 } top && $$1 == "RECT" { next } { print } \
		$$1 == "LAYER" && $$2 == "TopMetal1" && obstruction { top = 1; print "     RECT  0 0 " width " " height " ;" } \
		$$1 == "OBS" { obstruction = 1 }' $(HANDOFF_DIR)/$(DESIGN_NAME).lef > $(HANDOFF_WORK)/bad_obstruction.lef
	@if $(HANDOFF_CHECK) --lef $(HANDOFF_WORK)/bad_obstruction.lef $(HANDOFF_LIBERTY) $(HANDOFF_SHIFT) $(HANDOFF_G160) \
		> $(HANDOFF_WORK)/bad_obstruction.log 2>&1; then \
		echo "check_views passed an abstract whose obstruction covers the supply pins"; exit 1; fi; \
	grep -q '^views: FAIL lef: supply pin VDD has [0-9]* of [0-9]* shapes under an obstruction$$' \
		$(HANDOFF_WORK)/bad_obstruction.log && echo "check_views rejects an obstruction over a supply pin"
	@awk '/^    pin\("m_axis_tvalid"\)/ { port = 1 } port && /^    }/ { port = 0 } \
		port && /^      timing\(\)/ { arc = 1 } !arc { print } arc && /^      }$$/ { arc = 0 }' \
		$(HANDOFF_DIR)/$(DESIGN_NAME)_slow.lib > $(HANDOFF_WORK)/bad_arc_slow.lib
	@if $(HANDOFF_CHECK) --lef $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_BAD_LIBERTY) $(HANDOFF_SHIFT) $(HANDOFF_G160) \
		> $(HANDOFF_WORK)/bad_arc.log 2>&1; then \
		echo "check_views passed a slow view without the arcs of m_axis_tvalid"; exit 1; fi; \
	grep -q '^views: FAIL slow: m_axis_tvalid has no arc$$' $(HANDOFF_WORK)/bad_arc.log \
		&& echo "check_views rejects a missing arc"
	@awk '/^    pin\("scan_out\[7\]"\)/ { port = 1 } port && /^    }/ { port = 0 } \
		port && /^      timing\(\)/ { arc = 1 } !arc { print } arc && /^      }$$/ { arc = 0 }' \
		$(HANDOFF_DIR)/$(DESIGN_NAME)_shift_slow.lib > $(HANDOFF_WORK)/bad_arc_shift_slow.lib
	@if $(HANDOFF_CHECK) --lef $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_LIBERTY) $(HANDOFF_BAD_SHIFT_ARC) $(HANDOFF_G160) \
		> $(HANDOFF_WORK)/bad_shift_arc.log 2>&1; then \
		echo "check_views passed a shift view without the arcs of scan_out[7]"; exit 1; fi; \
	grep -q '^views: FAIL shift slow: scan_out\[7\] has no clock-to-output arc from reg_clk$$' \
		$(HANDOFF_WORK)/bad_shift_arc.log && echo "check_views rejects a shift view without a scan output's arcs"
	@sed '/^set_case_analysis 1 \[get_ports scan_en\]$$/d' $(SHIFT_SDC) > $(HANDOFF_WORK)/bad_scan_en_shift.sdc
	@if $(HANDOFF_CHECK) --lef $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_LIBERTY) $(HANDOFF_BAD_SHIFT_SDC) $(HANDOFF_G160) \
		> $(HANDOFF_WORK)/bad_scan_en.log 2>&1; then \
		echo "check_views passed shift constraints that leave scan_en free"; exit 1; fi; \
	grep -q '^views: FAIL shift: the shift constraints do not hold scan_en at 1$$' $(HANDOFF_WORK)/bad_scan_en.log \
		&& echo "check_views rejects shift constraints that leave scan_en free"
	@if $(HANDOFF_CHECK) --lef $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_LIBERTY) $(HANDOFF_SHIFT) $(HANDOFF_BAD_G160) \
		> $(HANDOFF_WORK)/bad_g160.log 2>&1; then \
		echo "check_views passed the 140 MHz slow view as the speed grade's"; exit 1; fi; \
	grep -q '^views: FAIL g160 slow: clk period 7.14 ns in the view.s session, 6.25 ns in the g160 constraints$$' \
		$(HANDOFF_WORK)/bad_g160.log && echo "check_views rejects a 140 MHz view in place of the speed grade's"

# Change of scan_en between shift and capture, at slow and fast on the handed-off parasitics of each corner
SCAN_ENABLE_SDC := constraints/edec_scan_enable.sdc
SCAN_ENABLE_INPUTS = $(HANDOFF_FROM).odb flow/scan_enable_timing.tcl $(SCAN_ENABLE_SDC) $(SHIFT_SDC) \
	$(HANDOFF_DIR)/$(DESIGN_NAME)_max.spef $(HANDOFF_DIR)/$(DESIGN_NAME)_min.spef

# $(call scan_enable_timing,CORNER,RC_CORNER,SDC,NAME) times one corner into $(HANDOFF_WORK)/NAME.tsv and NAME.log
define scan_enable_timing
mkdir -p $(HANDOFF_WORK); \
SCAN_ENABLE_CORNER=$(1) SCAN_ENABLE_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(2).spef SCAN_ENABLE_SDC=$(3) \
	SCAN_ENABLE_FROM=$(HANDOFF_FROM) SCAN_ENABLE_OUT=$(HANDOFF_WORK)/$(4).tsv \
	$(PNR) -exit flow/scan_enable_timing.tcl > $(HANDOFF_WORK)/$(4).log 2>&1
endef

scan-enable-timing: $(SCAN_ENABLE_INPUTS)
	@$(call scan_enable_timing,slow,max,$(SCAN_ENABLE_SDC),scan_enable_slow); status=$$?; \
		grep -h '^scan enable:\|^Error' $(HANDOFF_WORK)/scan_enable_slow.log; exit $$status
	@$(call scan_enable_timing,fast,min,$(SCAN_ENABLE_SDC),scan_enable_fast); status=$$?; \
		grep -h '^scan enable:\|^Error' $(HANDOFF_WORK)/scan_enable_fast.log; exit $$status

# The view must reject constraints that budget scan_en at 99% of the shift period, and the shift constraints, which
# hold scan_en at 1 and so leave every pin unreached.
SCAN_ENABLE_BAD_SDC = $(HANDOFF_WORK)/bad_scan_enable_budget.sdc

scan-enable-timing-fails: $(SCAN_ENABLE_INPUTS)
	@mkdir -p $(HANDOFF_WORK)
	@printf '%s\n' 'source $(abspath $(SCAN_ENABLE_SDC))' 'foreach clock {clk reg_clk} {' \
		'    set budget [expr {0.99 * [get_property [get_clocks $$clock] period]}]' \
		'    set_input_delay {*}[at_mean_arrival $$clock] -max $$budget -add_delay [get_ports scan_en]' '}' \
		> $(SCAN_ENABLE_BAD_SDC)
	@if $(call scan_enable_timing,slow,max,$(SCAN_ENABLE_BAD_SDC),bad_scan_enable_budget); then \
		echo "scan enable timing passed scan_en budgeted at 99% of the shift period"; exit 1; fi; \
	grep -q '^scan enable: FAIL slow: setup slack -[0-9.]* ns at ' $(HANDOFF_WORK)/bad_scan_enable_budget.log && \
		echo "scan enable timing rejects a negative setup slack"
	@if $(call scan_enable_timing,slow,max,$(SHIFT_SDC),bad_scan_enable_held); then \
		echo "scan enable timing passed scan_en held at 1"; exit 1; fi; \
	grep -q '^scan enable: FAIL slow: setup: [0-9]* of [0-9]* pins unreached, first ' \
		$(HANDOFF_WORK)/bad_scan_enable_held.log && echo "scan enable timing rejects unreached pins"

# Picture of the routed layout
$(ROUTED_PICTURE): $(LAYOUT_DIR)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit flow/picture.tcl > $(LAYOUT_LOGS)/routed_picture.log 2>&1 \
		|| { tail -20 $(LAYOUT_LOGS)/routed_picture.log; exit 1; }

layout-routed-picture: $(ROUTED_PICTURE)

# Timing and utilization at placement
$(LAYOUT_REPORTS)/7_detail_place_timing.rpt: $(LAYOUT_DIR)/7_detail_place.odb flow/8_report.tcl flow/strip_paths.tcl
	$(call layout_stage,8_report)

layout-place: $(PLACED_DEF) $(LAYOUT_REPORTS)/7_detail_place_timing.rpt
layout-report: $(LAYOUT_REPORTS)/7_detail_place_timing.rpt

# Picture of the placed layout
$(LAYOUT_PICTURE): $(PLACED_DEF) flow/picture.tcl
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ PICTURE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit flow/picture.tcl > $(LAYOUT_LOGS)/picture.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/picture.log; exit 1; }

layout-picture: $(LAYOUT_PICTURE)

# Floorplan and scan check, and its failure on a layout with a stream pin moved to the west edge, on one with a
# spare gate missing, another spare on the west pin approach and a spare diode on a tie net, and on one with a count
# bit of the error registers moved out of reach of every spare AND gate
BAD_LAYOUTS := $(LAYOUT_DIR)/bad_pin_side.def $(LAYOUT_DIR)/bad_spares.def $(LAYOUT_DIR)/bad_status_reach.def

$(BAD_LAYOUTS): $(LAYOUT_DIR)/bad_%.def: $(PLACED_DEF) scripts/check_floorplan_bad.tcl
	CHECK_DEF=$(PLACED_DEF) BAD_DEF=$@ BAD_KIND=$* $(PNR) -exit scripts/check_floorplan_bad.tcl \
		> $(LAYOUT_LOGS)/bad_$*.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/bad_$*.log; exit 1; }

layout-check: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) $(PNR) -exit scripts/check_floorplan.tcl > $(LAYOUT_LOGS)/check_floorplan.log 2>&1; \
		status=$$?; grep -h '^check' $(LAYOUT_LOGS)/check_floorplan.log; exit $$status

layout-check-fails: $(BAD_LAYOUTS)
	CHECK_DEF=$< $(PNR) -exit scripts/check_floorplan.tcl > $(LAYOUT_LOGS)/check_floorplan_bad.log 2>&1; \
		status=$$?; grep -h '^check' $(LAYOUT_LOGS)/check_floorplan_bad.log; \
		if [ $$status -eq 0 ]; then echo "check: passed a layout with a stream pin on the west edge"; exit 1; fi; \
		grep -q '^check: FAIL pin s_axis_tdata\[0\]' $(LAYOUT_LOGS)/check_floorplan_bad.log
	CHECK_DEF=$(LAYOUT_DIR)/bad_spares.def $(PNR) -exit scripts/check_floorplan.tcl \
		> $(LAYOUT_LOGS)/check_floorplan_bad_spares.log 2>&1; \
		status=$$?; grep -h '^check: FAIL' $(LAYOUT_LOGS)/check_floorplan_bad_spares.log; \
		if [ $$status -eq 0 ]; then echo "check: passed a layout with a spare missing, one on a pin approach and a diode tied"; exit 1; fi; \
		grep -q '^check: FAIL spare cluster spare_engine1_c0 holds .*, not the planned mix$$' \
			$(LAYOUT_LOGS)/check_floorplan_bad_spares.log && \
		grep -q '^check: FAIL spare cluster spare_engine1_c0 holds 7 tie cells for 47 pins, not 6$$' \
			$(LAYOUT_LOGS)/check_floorplan_bad_spares.log && \
		grep -q '^check: FAIL spare spare_west_[cs][0-9]*_inv_0 lies in the keep-out of west pin approach$$' \
			$(LAYOUT_LOGS)/check_floorplan_bad_spares.log && \
		grep -q '^check: FAIL spare diode spare_centre_c2_antennanp_0 pin A is on spare_centre_c2_tie_6_low, not open$$' \
			$(LAYOUT_LOGS)/check_floorplan_bad_spares.log
	CHECK_DEF=$(LAYOUT_DIR)/bad_status_reach.def $(PNR) -exit scripts/check_floorplan.tcl \
		> $(LAYOUT_LOGS)/check_floorplan_bad_status_reach.log 2>&1; \
		status=$$?; grep -h '^check: FAIL' $(LAYOUT_LOGS)/check_floorplan_bad_status_reach.log; \
		if [ $$status -eq 0 ]; then echo "check: passed a layout with a count bit out of reach of the spare AND gates"; exit 1; fi; \
		grep -q '^check: FAIL status register u_distributor/error_count\[14\]\S* lies [0-9]* um from the nearest spare sg13g2_and2_1, over 150 um$$' \
			$(LAYOUT_LOGS)/check_floorplan_bad_status_reach.log

CHECK_FLOORPLAN := $(MAKE) --no-print-directory layout-check layout-check-fails
