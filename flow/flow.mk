# Layout stages of one level, included by the top Makefile

LAYOUT_DIR ?= $(BUILD)/$(LEVEL)/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(FLOW_SDC)
PNR ?= openroad
PNR_FLAGS ?= -exit -no_init
LAYOUT_HOOKS ?= $(wildcard tools/pnr_hooks.tcl)
PICTURE ?= QT_QPA_PLATFORM=offscreen openroad -exit -no_init
KLAYOUT ?= klayout
export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC LAYOUT_HOOKS

# Every stage reads the shared and the level's settings and scripts.
LEVEL_SCRIPTS := $(sort $(wildcard flow/$(LEVEL)/*.tcl))
LAYOUT_COMMON := flow/settings.tcl flow/common.tcl flow/report.tcl $(LEVEL_SCRIPTS) $(LAYOUT_SDC) /opt/signoff/sdc.tcl

# Hardened blocks of the level
# A level that places a block reads its LEF and its SS and FF models, which a make of the
# block's own level writes. The stages hash their contents, so a block that did not change
# redoes nothing here.
BLOCK_VIEWS := $(foreach block,$(LEVEL_BLOCKS),$(addprefix $(BUILD)/$(block)/layout/views/$(block),.lef .gds _slow.lib _typical.lib _fast.lib _scan_chains.txt))
.PHONY: block-views
# The block's make must not inherit this level's layout folder, netlist and constraints, which
# are exported to the stages and would otherwise win over the block's own defaults.
block-views:
	unset LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC; \
	$(foreach block,$(LEVEL_BLOCKS),$(MAKE) --no-print-directory LEVEL=$(block) views &&) true
$(BLOCK_VIEWS): block-views ;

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

$(eval $(call layout_stage,1_floorplan,,$(LAYOUT_NETLIST) $(BLOCK_VIEWS)))
$(eval $(call layout_stage,2_scan,1_floorplan,flow/spare_cells.tcl))
$(eval $(call layout_stage,3_power,2_scan))
$(eval $(call layout_stage,4_place,3_power,flow/scan_stitch.tcl))
$(eval $(call layout_stage,5_cts,4_place,flow/scan_reorder.tcl))
$(eval $(call layout_stage,6_grt,5_cts))
$(eval $(call layout_stage,7_route,6_grt))
$(eval $(call layout_stage,7_eco,7_route))
$(eval $(call layout_stage,8_final,7_eco))

# GDS
# Kit macros are abstracts without a layout, so their cells stay empty in the GDS. A hardened
# block's cell comes from its own GDS.
LAYOUT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
$(LAYOUT_DIR)/$(LEVEL).gds: $(LAYOUT_DIR)/8_final.def scripts/def_to_gds.py $(filter %.gds %.lef,$(BLOCK_VIEWS))
	$(KLAYOUT) -zz -rd platform=$(LAYOUT_PLATFORM) -rd def=$(LAYOUT_DIR)/8_final.def \
	    -rd gds=$@ -rd empty_cells='fake*' -rd block_lefs='$(filter %.lef,$(BLOCK_VIEWS))' \
	    -rd block_gds='$(filter %.gds,$(BLOCK_VIEWS))' -r scripts/def_to_gds.py > $(LAYOUT_DIR)/logs/gds.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/gds.log; exit 1; }

# Floorplan and scan targets
layout-check: $(LAYOUT_DIR)/2_scan.def $(LAYOUT_DIR)/4_place.def
	CHECK_DEF=$(LAYOUT_DIR)/2_scan.def CHECK_STAGE=floorplan $(PNR) $(PNR_FLAGS) flow/$(LEVEL)/check_floorplan.tcl
	CHECK_DEF=$(LAYOUT_DIR)/4_place.def CHECK_STAGE=placed $(PNR) $(PNR_FLAGS) flow/$(LEVEL)/check_floorplan.tcl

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

# Models of each mode that the level names. func keeps the plain names ($(LEVEL)_slow.lib), and
# another mode, such as func_1500, writes $(LEVEL)_1500_slow.lib.
VIEW_GRADES ?= $(LEVEL_VIEW_MODES)
view_tag = $(patsubst func%,%,$(1))
view_corner = $(lastword $(subst _, ,$(1)))
view_mode = $(patsubst %_$(call view_corner,$(1)),%,$(1))
VIEW_SDCS := $(foreach mode,$(VIEW_GRADES) shift,$(foreach corner,SS TT FF,$(VIEWS_DIR)/$(LEVEL)_$(mode)_$(corner).sdc))
# Sign-off times the level above at SS, TT and FF, so a block has a model at each, and the level
# above's own flow reads the SS and FF ones.
VIEW_MODEL_CORNERS := slow typical fast
VIEW_MODELS := $(foreach mode,$(VIEW_GRADES),$(foreach corner,$(VIEW_MODEL_CORNERS),$(VIEWS_DIR)/$(LEVEL)$(call view_tag,$(mode))_$(corner).lib))
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(LEVEL),.gds .lef .v _pwr.v _SS.spef _TT.spef _FF.spef _scan_chains.txt) \
    $(VIEW_MODELS) $(VIEW_SDCS)
VIEW_CHECKS := $(foreach mode,$(VIEW_GRADES) shift,$(VIEWS_DIR)/sdc_check_$(mode).txt) \
    $(foreach mode,$(VIEW_GRADES),$(VIEWS_DIR)/liberty_check$(call view_tag,$(mode)).rst)

# Sign-off extracts once and times SS, TT and FF with the same parasitics.
$(VIEWS_DIR)/$(LEVEL)_SS.spef: $(LAYOUT_DIR)/8_final.def flow/9_extract.tcl flow/settings.tcl
	@mkdir -p $(VIEWS_DIR) $(LAYOUT_DIR)/logs
	$(EXTRACT) flow/9_extract.tcl > $(LAYOUT_DIR)/logs/9_extract.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/9_extract.log; exit 1; }
$(VIEWS_DIR)/$(LEVEL)_TT.spef $(VIEWS_DIR)/$(LEVEL)_FF.spef: $(VIEWS_DIR)/$(LEVEL)_SS.spef
	cp $< $@

# The chain table of the routed block, which the level above stitches its segments from
$(VIEWS_DIR)/$(LEVEL)_scan_chains.txt: $(LAYOUT_DIR)/8_final.odb
	@mkdir -p $(VIEWS_DIR)
	cp $(LAYOUT_DIR)/scan_chains.txt $@

$(VIEWS_DIR)/$(LEVEL).gds: $(LAYOUT_DIR)/$(LEVEL).gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(LEVEL).lef: $(LAYOUT_DIR)/8_final.odb flow/9_abstract.tcl $(LAYOUT_COMMON)
	@mkdir -p $(VIEWS_DIR) $(LAYOUT_DIR)/logs
	$(PNR) $(PNR_FLAGS) flow/9_abstract.tcl > $(LAYOUT_DIR)/logs/9_abstract.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/9_abstract.log; exit 1; }
	@grep '^views:' $(LAYOUT_DIR)/logs/9_abstract.log
$(VIEWS_DIR)/$(LEVEL).v $(VIEWS_DIR)/$(LEVEL)_pwr.v: $(VIEWS_DIR)/$(LEVEL).lef ;

# Liberty model of one grade at one corner, one corner a session, and the model read back as
# the top level reads it with the stand-alone SDC of that corner
# $(call view_model,MODE,TAG,CORNER)
define view_model
$(VIEWS_DIR)/$(LEVEL)$(2)_$(3).lib: $(LAYOUT_DIR)/8_final.odb $(VIEWS_DIR)/$(LEVEL)_SS.spef flow/9_views.tcl \
    constraints/$(LEVEL)_$(1).sdc $(LAYOUT_COMMON)
	VIEW_CORNER=$(3) VIEW_SDC=constraints/$(LEVEL)_$(1).sdc VIEW_LIB=$$@ \
	    $$(PNR) $$(PNR_FLAGS) flow/9_views.tcl > $(LAYOUT_DIR)/logs/9_views$(2)_$(3).log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/9_views$(2)_$(3).log; exit 1; }
	@grep '^views: .* port figures,' $(LAYOUT_DIR)/logs/9_views$(2)_$(3).log

$(VIEWS_DIR)/liberty_check$(2)_$(VIEW_CORNER_$(3)).tsv: $(VIEWS_DIR)/$(LEVEL)$(2)_$(3).lib $(VIEWS_DIR)/$(LEVEL).lef \
    $(VIEWS_DIR)/$(LEVEL)_$(1)_$(VIEW_CORNER_$(3)).sdc scripts/check_views.tcl flow/settings.tcl
	VIEW_CORNER=$(3) VIEW_LIB=$$< VIEW_SDC=$(VIEWS_DIR)/$(LEVEL)_$(1)_$(VIEW_CORNER_$(3)).sdc VIEW_CHECK=$$@ \
	    $$(EXTRACT) scripts/check_views.tcl > $(LAYOUT_DIR)/logs/liberty_check$(2)_$(VIEW_CORNER_$(3)).log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/liberty_check$(2)_$(VIEW_CORNER_$(3)).log; exit 1; }
endef

# Check table of one grade's models against the routed port slacks of its constraints
# $(call view_grade,MODE,TAG)
define view_grade
$(VIEWS_DIR)/liberty_check$(2).rst: $(foreach corner,SS TT FF,$(VIEWS_DIR)/liberty_check$(2)_$(corner).tsv \
    $(VIEWS_DIR)/ports_$(1)_$(corner).tsv) scripts/liberty_table.py
	python3 scripts/liberty_table.py --level $(LEVEL) --views $(VIEWS_DIR) --mode $(1) --checks liberty_check$(2) --out $$@
	cat $$@
endef

$(foreach mode,$(VIEW_GRADES),$(eval $(call view_grade,$(mode),$(call view_tag,$(mode)))) \
    $(foreach corner,$(VIEW_MODEL_CORNERS),$(eval $(call view_model,$(mode),$(call view_tag,$(mode)),$(corner)))))

# Stand-alone SDC of each mode and corner, and the port slacks of the original constraints
# One session writes both, the slacks first, so they are targets of one rule. Made from the SDC,
# the slacks would look older on every later make and the checks would be redone.
.SECONDEXPANSION:
$(VIEWS_DIR)/$(LEVEL)_%.sdc $(VIEWS_DIR)/ports_%.tsv: $(LAYOUT_DIR)/8_final.odb $(VIEWS_DIR)/$(LEVEL)_SS.spef flow/9_sdc.tcl \
    scripts/port_slacks.tcl constraints/$(LEVEL)_$$(call view_mode,$$*).sdc $(LAYOUT_COMMON)
	VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(VIEW_CORNER_$(call view_corner,$*)) \
	    $(PNR) $(PNR_FLAGS) flow/9_sdc.tcl > $(LAYOUT_DIR)/logs/9_sdc_$*.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/9_sdc_$*.log; exit 1; }
	@grep '^sdc:' $(LAYOUT_DIR)/logs/9_sdc_$*.log
.SECONDARY: $(VIEW_SDCS:$(VIEWS_DIR)/$(LEVEL)_%.sdc=$(VIEWS_DIR)/ports_%.tsv)

# The stand-alone SDC must time every port as the original at SS.
$(VIEWS_DIR)/sdc_check_%.txt: $(VIEWS_DIR)/$(LEVEL)_%_SS.sdc $(VIEWS_DIR)/ports_%_SS.tsv scripts/check_sdc.tcl
	CHECK_CORNER=slow CHECK_SDC=$(VIEWS_DIR)/$(LEVEL)_$*_SS.sdc CHECK_REFERENCE=$(VIEWS_DIR)/ports_$*_SS.tsv \
	    $(PNR) $(PNR_FLAGS) scripts/check_sdc.tcl > $(LAYOUT_DIR)/logs/sdc_check_$*.log 2>&1 \
	    || { grep -m 20 -E '^(FAIL|check_sdc)' $(LAYOUT_DIR)/logs/sdc_check_$*.log || tail -12 $(LAYOUT_DIR)/logs/sdc_check_$*.log; exit 1; }
	grep '^check_sdc:' $(LAYOUT_DIR)/logs/sdc_check_$*.log | tee $@

# Files written beside a stage's database
$(LAYOUT_DIR)/2_scan.def $(LAYOUT_DIR)/4_place.def: $(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb ;
$(LAYOUT_DIR)/8_final.def $(LAYOUT_DIR)/8_final.v $(LAYOUT_DIR)/8_final.spef: $(LAYOUT_DIR)/8_final.odb ;

# A routed miss fails unless signoff/pending lists it.
route-gate: $(LAYOUT_DIR)/7_eco.odb
	tclsh flow/route_gate.tcl $(LAYOUT_DIR)/reports/7_eco.txt signoff/pending $(LEVEL)

# Pictures of the finished block, routed and by unit
UNIT_PICTURE ?= $(or $(PYTHON_EXE),python3) scripts/unit_picture.py
picture: $(LAYOUT_DIR)/$(LEVEL).png $(LAYOUT_DIR)/$(LEVEL)_units.png
$(LAYOUT_DIR)/$(LEVEL).png: $(LAYOUT_DIR)/8_final.def scripts/layout_picture.tcl
	PICTURE_DEF=$(LAYOUT_DIR)/8_final.def PICTURE_PNG=$@ PICTURE_WIDTH=480 $(PICTURE) scripts/layout_picture.tcl
$(LAYOUT_DIR)/$(LEVEL)_units.png: $(LAYOUT_DIR)/8_final.def scripts/unit_picture.py
	$(UNIT_PICTURE) --level $(LEVEL) --width $(or $(LEVEL_PICTURE_WIDTH),640) --def $(LAYOUT_DIR)/8_final.def \
	    --platform $(LAYOUT_PLATFORM) $(addprefix --lef ,$(filter %.lef,$(BLOCK_VIEWS))) --png $@

FINAL_NETLIST := $(LAYOUT_DIR)/8_final.v
EARLY_INPUT := $(LAYOUT_DIR)/4_place.def
OWN_CHECKS += layout-check

floorplan: $(LAYOUT_DIR)/3_power.odb
place: $(LAYOUT_DIR)/4_place.odb
cts: $(LAYOUT_DIR)/5_cts.odb
route: $(LAYOUT_DIR)/7_eco.odb route-gate
eco: $(LAYOUT_DIR)/7_eco.odb
final: $(LAYOUT_DIR)/8_final.odb $(LAYOUT_DIR)/$(LEVEL).gds views
all: views
views: $(VIEW_FILES) $(VIEW_CHECKS)
gds: $(LAYOUT_DIR)/$(LEVEL).gds

.PHONY: floorplan place cts route eco route-gate final views gds picture layout-check layout-pictures
