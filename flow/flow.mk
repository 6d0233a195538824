# Layout stages of dnr, included by the top Makefile

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/dnr.v
LAYOUT_SDC ?= constraints/dnr_flow.sdc
PNR ?= openroad
PNR_FLAGS ?= -exit -no_init
LAYOUT_HOOKS ?= $(wildcard tools/pnr_hooks.tcl)
PICTURE ?= QT_QPA_PLATFORM=offscreen openroad -exit -no_init
KLAYOUT ?= klayout
export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC LAYOUT_HOOKS

LAYOUT_COMMON := flow/settings.tcl flow/common.tcl flow/report.tcl $(LAYOUT_SDC) /opt/signoff/sdc.tcl

# One stage reads the database of the stage before it. Each stage keeps a hash of its inputs'
# contents, the stage before it by its own hash, and is redone only when that changes.
# $(call layout_stage,STAGE,STAGE BEFORE,FILES)
define layout_stage
$(LAYOUT_DIR)/$(1).sha: $(if $(2),$(LAYOUT_DIR)/$(2).odb) $(3) FORCE
	$$(call stamp,$$@,flow/$(1).tcl $(3) $(LAYOUT_COMMON) $(LAYOUT_HOOKS) $(if $(2),$(LAYOUT_DIR)/$(2).sha),$(PNR_FLAGS) $(TOOL_VERSIONS))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sha
	@mkdir -p $(LAYOUT_DIR)/logs
	$(PNR) $(PNR_FLAGS) flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }
	@cat $(LAYOUT_DIR)/reports/$(1).txt
endef

$(eval $(call layout_stage,1_floorplan,,$(LAYOUT_NETLIST)))
$(eval $(call layout_stage,2_scan,1_floorplan))
$(eval $(call layout_stage,3_power,2_scan,flow/power_grid.tcl))
$(eval $(call layout_stage,4_place,3_power,flow/scan_stitch.tcl))
$(eval $(call layout_stage,5_cts,4_place))
$(eval $(call layout_stage,6_grt,5_cts))
$(eval $(call layout_stage,7_route,6_grt))
$(eval $(call layout_stage,7_eco,7_route))
$(eval $(call layout_stage,8_final,7_eco))

# GDS
# The macros are abstracts without a layout, so their cells stay empty in the GDS.
LAYOUT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
$(LAYOUT_DIR)/dnr.gds: $(LAYOUT_DIR)/8_final.def scripts/def_to_gds.py
	$(KLAYOUT) -zz -rd platform=$(LAYOUT_PLATFORM) -rd def=$(LAYOUT_DIR)/8_final.def \
	    -rd gds=$@ -rd empty_cells='fake*' -r scripts/def_to_gds.py > $(LAYOUT_DIR)/logs/gds.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/gds.log; exit 1; }

# Floorplan and scan targets
layout-check: $(LAYOUT_DIR)/2_scan.def $(LAYOUT_DIR)/4_place.def
	CHECK_DEF=$(LAYOUT_DIR)/2_scan.def CHECK_STAGE=floorplan $(PNR) $(PNR_FLAGS) flow/check_floorplan.tcl
	CHECK_DEF=$(LAYOUT_DIR)/4_place.def CHECK_STAGE=placed $(PNR) $(PNR_FLAGS) flow/check_floorplan.tcl

# Placement density, routing demand and the clock tree for the run records
layout-pictures: $(LAYOUT_DIR)/4_place.def $(LAYOUT_DIR)/8_final.def
	PICTURE_DEF=$(LAYOUT_DIR)/8_final.def PICTURE_PNG=$(LAYOUT_DIR)/final_clock.png PICTURE_KIND=clock $(PICTURE) scripts/layout_picture.tcl
	PICTURE_DEF=$(LAYOUT_DIR)/4_place.def PICTURE_PNG=$(LAYOUT_DIR)/place_density.png PICTURE_KIND=density $(PICTURE) scripts/layout_picture.tcl
	PICTURE_DEF=$(LAYOUT_DIR)/4_place.def PICTURE_PNG=$(LAYOUT_DIR)/place_congestion.png PICTURE_KIND=congestion $(PICTURE) scripts/layout_picture.tcl

# Hand-off views
VIEWS_DIR := $(LAYOUT_DIR)/views
EXTRACT ?= openroad -exit -no_init -no_splash -threads $(PNR_THREADS)
VIEW_CORNER_slow := SS
VIEW_CORNER_typical := TT
VIEW_CORNER_fast := FF
VIEW_CORNER_SS := slow
VIEW_CORNER_TT := typical
VIEW_CORNER_FF := fast
VIEW_SDCS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(VIEWS_DIR)/dnr_$(mode)_$(corner).sdc))
VIEW_FILES := $(addprefix $(VIEWS_DIR)/,dnr.gds dnr.lef dnr.v dnr_pwr.v dnr_slow.lib dnr_fast.lib \
    dnr_SS.spef dnr_TT.spef dnr_FF.spef) $(VIEW_SDCS)

# Sign-off extracts once and times SS, TT and FF with the same parasitics.
$(VIEWS_DIR)/dnr_SS.spef: $(LAYOUT_DIR)/8_final.def flow/9_extract.tcl flow/settings.tcl
	@mkdir -p $(VIEWS_DIR) $(LAYOUT_DIR)/logs
	$(EXTRACT) flow/9_extract.tcl > $(LAYOUT_DIR)/logs/9_extract.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/9_extract.log; exit 1; }
$(VIEWS_DIR)/dnr_TT.spef $(VIEWS_DIR)/dnr_FF.spef: $(VIEWS_DIR)/dnr_SS.spef
	cp $< $@

$(VIEWS_DIR)/dnr.gds: $(LAYOUT_DIR)/dnr.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# One corner a session
$(VIEWS_DIR)/dnr_%.lib: $(LAYOUT_DIR)/8_final.odb $(VIEWS_DIR)/dnr_SS.spef flow/9_views.tcl $(LAYOUT_COMMON)
	VIEW_CORNER=$* $(PNR) $(PNR_FLAGS) flow/9_views.tcl > $(LAYOUT_DIR)/logs/9_views_$*.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/9_views_$*.log; exit 1; }
$(VIEWS_DIR)/dnr.lef: $(LAYOUT_DIR)/8_final.odb flow/9_abstract.tcl $(LAYOUT_COMMON)
	@mkdir -p $(VIEWS_DIR) $(LAYOUT_DIR)/logs
	$(PNR) $(PNR_FLAGS) flow/9_abstract.tcl > $(LAYOUT_DIR)/logs/9_abstract.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/9_abstract.log; exit 1; }
	@grep '^views:' $(LAYOUT_DIR)/logs/9_abstract.log
$(VIEWS_DIR)/dnr.v $(VIEWS_DIR)/dnr_pwr.v: $(VIEWS_DIR)/dnr.lef ;

# Stand-alone SDC of each mode and corner, and the port slacks of the original constraints
.SECONDEXPANSION:
$(VIEWS_DIR)/dnr_%.sdc: $(LAYOUT_DIR)/8_final.odb $(VIEWS_DIR)/dnr_SS.spef flow/9_sdc.tcl scripts/port_slacks.tcl \
    constraints/dnr_$$(word 1,$$(subst _, ,$$*)).sdc $(LAYOUT_COMMON)
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(VIEW_CORNER_$(word 2,$(subst _, ,$*))) \
	    $(PNR) $(PNR_FLAGS) flow/9_sdc.tcl > $(LAYOUT_DIR)/logs/9_sdc_$*.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/9_sdc_$*.log; exit 1; }
	@grep '^sdc:' $(LAYOUT_DIR)/logs/9_sdc_$*.log
$(VIEWS_DIR)/ports_%.tsv: $(VIEWS_DIR)/dnr_%.sdc ;
.SECONDARY: $(VIEW_SDCS:$(VIEWS_DIR)/dnr_%.sdc=$(VIEWS_DIR)/ports_%.tsv)

# The stand-alone SDC must time every port as the original at SS.
$(VIEWS_DIR)/sdc_check_%.txt: $(VIEWS_DIR)/dnr_%_SS.sdc $(VIEWS_DIR)/ports_%_SS.tsv scripts/check_sdc.tcl
	CHECK_CORNER=slow CHECK_SDC=$(VIEWS_DIR)/dnr_$*_SS.sdc CHECK_REFERENCE=$(VIEWS_DIR)/ports_$*_SS.tsv \
	    $(PNR) $(PNR_FLAGS) scripts/check_sdc.tcl > $(LAYOUT_DIR)/logs/sdc_check_$*.log 2>&1 \
	    || { grep -m 20 -E '^(FAIL|check_sdc)' $(LAYOUT_DIR)/logs/sdc_check_$*.log || tail -12 $(LAYOUT_DIR)/logs/sdc_check_$*.log; exit 1; }
	grep '^check_sdc:' $(LAYOUT_DIR)/logs/sdc_check_$*.log | tee $@

# The models read back as the top level reads them, beside the port budgets
$(VIEWS_DIR)/liberty_check_%.tsv: $(VIEWS_DIR)/dnr_$$(VIEW_CORNER_$$*).lib $(VIEWS_DIR)/dnr.lef $(VIEWS_DIR)/dnr_func_%.sdc \
    scripts/check_views.tcl
	VIEW_CORNER=$(VIEW_CORNER_$*) $(EXTRACT) scripts/check_views.tcl > $(LAYOUT_DIR)/logs/liberty_check_$*.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/liberty_check_$*.log; exit 1; }
$(VIEWS_DIR)/liberty_check.rst: $(VIEWS_DIR)/liberty_check_SS.tsv $(VIEWS_DIR)/liberty_check_FF.tsv \
    $(VIEWS_DIR)/ports_func_SS.tsv $(VIEWS_DIR)/ports_func_FF.tsv scripts/liberty_table.py
	python3 scripts/liberty_table.py --views $(VIEWS_DIR) --out $@
	cat $@

# Files written beside a stage's database
$(LAYOUT_DIR)/2_scan.def $(LAYOUT_DIR)/4_place.def: $(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb ;
$(LAYOUT_DIR)/8_final.def $(LAYOUT_DIR)/8_final.v $(LAYOUT_DIR)/8_final.spef: $(LAYOUT_DIR)/8_final.odb ;

# A routed miss fails unless signoff/pending lists it.
route-gate: $(LAYOUT_DIR)/7_eco.odb
	tclsh flow/route_gate.tcl $(LAYOUT_DIR)/reports/7_eco.txt signoff/pending

# Pictures of the finished block, routed and by unit
UNIT_PICTURE ?= $(or $(PYTHON_EXE),python3) scripts/unit_picture.py
picture: $(LAYOUT_DIR)/dnr.png $(LAYOUT_DIR)/dnr_units.png
$(LAYOUT_DIR)/dnr.png: $(LAYOUT_DIR)/8_final.def scripts/layout_picture.tcl
	PICTURE_DEF=$(LAYOUT_DIR)/8_final.def PICTURE_PNG=$@ PICTURE_WIDTH=480 $(PICTURE) scripts/layout_picture.tcl
$(LAYOUT_DIR)/dnr_units.png: $(LAYOUT_DIR)/8_final.def scripts/unit_picture.py
	$(UNIT_PICTURE) --def $(LAYOUT_DIR)/8_final.def --platform $(LAYOUT_PLATFORM) --png $@

FINAL_NETLIST := $(LAYOUT_DIR)/8_final.v
EARLY_INPUT := $(LAYOUT_DIR)/4_place.def
OWN_CHECKS += layout-check

floorplan: $(LAYOUT_DIR)/3_power.odb
place: $(LAYOUT_DIR)/4_place.odb
cts: $(LAYOUT_DIR)/5_cts.odb
route: $(LAYOUT_DIR)/7_eco.odb route-gate
eco: $(LAYOUT_DIR)/7_eco.odb
final: $(LAYOUT_DIR)/8_final.odb $(LAYOUT_DIR)/dnr.gds views
all: views
views: $(VIEW_FILES) $(VIEWS_DIR)/sdc_check_func.txt $(VIEWS_DIR)/sdc_check_shift.txt $(VIEWS_DIR)/liberty_check.rst
gds: $(LAYOUT_DIR)/dnr.gds

.PHONY: floorplan place cts route eco route-gate final views gds picture layout-check layout-pictures
