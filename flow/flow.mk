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

LAYOUT_COMMON := flow/settings.tcl flow/common.tcl flow/report.tcl $(LAYOUT_SDC)

# One stage reads the database of the stage before it.
define layout_stage
$(LAYOUT_DIR)/$(1).odb: flow/$(1).tcl $(2) $(LAYOUT_COMMON) $(LAYOUT_HOOKS) $(3)
	@mkdir -p $(LAYOUT_DIR)/logs
	$(PNR) $(PNR_FLAGS) flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }
	@cat $(LAYOUT_DIR)/reports/$(1).txt
endef

$(eval $(call layout_stage,1_floorplan,$(LAYOUT_NETLIST) $(LAYOUT_SDC)))
$(eval $(call layout_stage,2_scan,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_power,$(LAYOUT_DIR)/2_scan.odb,flow/power_grid.tcl))
$(eval $(call layout_stage,4_place,$(LAYOUT_DIR)/3_power.odb,flow/scan_stitch.tcl))
$(eval $(call layout_stage,5_cts,$(LAYOUT_DIR)/4_place.odb))
$(eval $(call layout_stage,6_grt,$(LAYOUT_DIR)/5_cts.odb))
$(eval $(call layout_stage,7_route,$(LAYOUT_DIR)/6_grt.odb))
$(eval $(call layout_stage,7_eco,$(LAYOUT_DIR)/7_route.odb))
$(eval $(call layout_stage,8_final,$(LAYOUT_DIR)/7_eco.odb))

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

# Hand-off views, one corner a session
$(LAYOUT_DIR)/views/dnr_%.lib: $(LAYOUT_DIR)/8_final.odb flow/9_views.tcl $(LAYOUT_COMMON)
	@mkdir -p $(LAYOUT_DIR)/logs
	VIEW_CORNER=$* $(PNR) $(PNR_FLAGS) flow/9_views.tcl > $(LAYOUT_DIR)/logs/9_views_$*.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/9_views_$*.log; exit 1; }
$(LAYOUT_DIR)/views/dnr.lef: $(LAYOUT_DIR)/views/dnr_slow.lib ;

# Files written beside a stage's database
$(LAYOUT_DIR)/2_scan.def $(LAYOUT_DIR)/4_place.def: $(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb ;
$(LAYOUT_DIR)/8_final.def $(LAYOUT_DIR)/8_final.v $(LAYOUT_DIR)/8_final.spef: $(LAYOUT_DIR)/8_final.odb ;

# A routed miss fails unless signoff/pending lists it.
route-gate: $(LAYOUT_DIR)/7_eco.odb
	tclsh flow/route_gate.tcl $(LAYOUT_DIR)/reports/7_eco.txt signoff/pending

# README picture of the finished block
picture: $(LAYOUT_DIR)/8_final.def
	PICTURE_DEF=$(LAYOUT_DIR)/8_final.def PICTURE_PNG=$(LAYOUT_DIR)/dnr.png PICTURE_WIDTH=480 $(PICTURE) scripts/layout_picture.tcl

FINAL_NETLIST := $(LAYOUT_DIR)/8_final.v
EARLY_INPUT := $(LAYOUT_DIR)/4_place.def
OWN_CHECKS += layout-check

floorplan: $(LAYOUT_DIR)/3_power.odb
place: $(LAYOUT_DIR)/4_place.odb
cts: $(LAYOUT_DIR)/5_cts.odb
route: $(LAYOUT_DIR)/7_eco.odb route-gate
eco: $(LAYOUT_DIR)/7_eco.odb
final: $(LAYOUT_DIR)/8_final.odb $(LAYOUT_DIR)/dnr.gds views
views: $(LAYOUT_DIR)/views/dnr_slow.lib $(LAYOUT_DIR)/views/dnr_fast.lib $(LAYOUT_DIR)/views/dnr.lef
gds: $(LAYOUT_DIR)/dnr.gds

.PHONY: floorplan place cts route eco route-gate final views gds picture layout-check layout-pictures
