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

LAYOUT_COMMON := flow/settings.tcl flow/common.tcl flow/report.tcl

# One stage reads the database of the stage before it.
define layout_stage
$(LAYOUT_DIR)/$(1).odb: flow/$(1).tcl $(2) $(LAYOUT_COMMON) $(LAYOUT_HOOKS) $(3)
	@mkdir -p $(LAYOUT_DIR)/logs
	$(PNR) $(PNR_FLAGS) flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }
	@cat $(LAYOUT_DIR)/reports/$(1).txt
endef

$(eval $(call layout_stage,1_floorplan,$(LAYOUT_NETLIST) $(LAYOUT_SDC)))
$(eval $(call layout_stage,2_scan,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_power,$(LAYOUT_DIR)/2_scan.odb))
$(eval $(call layout_stage,4_place,$(LAYOUT_DIR)/3_power.odb,flow/scan_stitch.tcl))
$(eval $(call layout_stage,5_cts,$(LAYOUT_DIR)/4_place.odb))
$(eval $(call layout_stage,6_grt,$(LAYOUT_DIR)/5_cts.odb))
$(eval $(call layout_stage,7_route,$(LAYOUT_DIR)/6_grt.odb))
$(eval $(call layout_stage,8_final,$(LAYOUT_DIR)/7_route.odb))

# GDS
# The macros are abstracts without a layout, so their cells stay empty in the GDS.
LAYOUT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
$(LAYOUT_DIR)/dnr.gds: $(LAYOUT_DIR)/8_final.odb scripts/def_to_gds.py
	$(KLAYOUT) -zz -rd platform=$(LAYOUT_PLATFORM) -rd def=$(LAYOUT_DIR)/8_final.def \
	    -rd gds=$@ -rd empty_cells='fake*' -r scripts/def_to_gds.py > $(LAYOUT_DIR)/logs/gds.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/gds.log; exit 1; }

# Floorplan and scan targets
layout-check: $(LAYOUT_DIR)/4_place.odb
	CHECK_DEF=$(LAYOUT_DIR)/2_scan.def CHECK_STAGE=floorplan $(PNR) $(PNR_FLAGS) flow/check_floorplan.tcl
	CHECK_DEF=$(LAYOUT_DIR)/4_place.def CHECK_STAGE=placed $(PNR) $(PNR_FLAGS) flow/check_floorplan.tcl

# Pictures: the whole block for the README, placement density and routing demand for the records
layout-pictures: $(LAYOUT_DIR)/4_place.odb
	PICTURE_DEF=$(LAYOUT_DIR)/4_place.def PICTURE_PNG=$(LAYOUT_DIR)/place_density.png PICTURE_KIND=density $(PICTURE) scripts/layout_picture.tcl
	PICTURE_DEF=$(LAYOUT_DIR)/4_place.def PICTURE_PNG=$(LAYOUT_DIR)/place_congestion.png PICTURE_KIND=congestion $(PICTURE) scripts/layout_picture.tcl
	PICTURE_DEF=$(lastword $(wildcard $(LAYOUT_DIR)/4_place.def $(LAYOUT_DIR)/8_final.def)) PICTURE_PNG=$(LAYOUT_DIR)/dnr.png PICTURE_WIDTH=480 $(PICTURE) scripts/layout_picture.tcl

floorplan: $(LAYOUT_DIR)/3_power.odb
place: $(LAYOUT_DIR)/4_place.odb
cts: $(LAYOUT_DIR)/5_cts.odb
route: $(LAYOUT_DIR)/7_route.odb
gds: $(LAYOUT_DIR)/dnr.gds

.PHONY: floorplan place cts route gds layout-check layout-pictures
