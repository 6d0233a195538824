# The top level: module dnr with three lanes, each placed as a hardened block

LEVEL_MODULE := dnr
LEVEL_RESETS := core_rst_n cfg_rst_n
LEVEL_CLOCK_PORTS := core_clk cfg_clk
LEVEL_SCAN_CHAINS := 16
LEVEL_BLOCKS := dnr_lane
LEVEL_VIEW_MODES := func
LEVEL_CONFIG := signoff/dnr3.toml
LEVEL_OWN_CHECKS := layout-check
# CI takes the top through detailed routing and the routed ECO to its final netlist and GDS.
LEVEL_CI_TARGETS := route final
# The routed netlist is proved against the synthesized one, which is proved against the RTL.
LEVEL_EQUIV_GOLDEN := synth

# Lane views
# Synthesis keeps the lane a black box and times it from the SS model that the lane's own level
# writes, so the lane's views are made first and a new model redoes the synthesis.
# LANE_VIEWS=placeholder lays the top out around an abstract and a model that
# scripts/lane_placeholder.py writes from the lane's ports and budgets, in build/ only, while the
# lane's own layout is not yet there. Synthesis then guesses the lane's pin times from the
# period. Every result of such a run is an estimate.
LANE_VIEWS ?= lane
LANE_MODEL := $(BUILD)/dnr_lane/layout/views/dnr_lane_slow.lib

ifneq ($(LANE_VIEWS),placeholder)
LEVEL_SYNTH_OPTIONS := -blackbox dnr_lane -block_libs $(LANE_MODEL)
LEVEL_SYNTH_INPUTS := $(LANE_MODEL)
$(BUILD)/dnr3/synth/inputs.sha: | $(LANE_MODEL)
endif

ifeq ($(LANE_VIEWS),placeholder)
LEVEL_SYNTH_OPTIONS := -blackbox dnr_lane
LEVEL_BLOCKS :=
LANE_PLACEHOLDER_DIR := $(BUILD)/dnr3/lane_placeholder
LANE_PLACEHOLDER_OUTLINE ?= 182.736 38.88
LANE_PLACEHOLDER_VIEWS := $(addprefix $(LANE_PLACEHOLDER_DIR)/dnr_lane,.lef _slow.lib _fast.lib)
export BLOCK_VIEW_DIR_dnr_lane := $(abspath $(LANE_PLACEHOLDER_DIR))

$(LANE_PLACEHOLDER_DIR)/ports.json: $(RTL_FILES)
	@mkdir -p $(@D)
	$(SYNTH_PORTS) --top dnr_lane -o $@ $(RTL_FILES) > $(@D)/ports.log 2>&1 || { tail -5 $(@D)/ports.log; exit 1; }

$(LANE_PLACEHOLDER_VIEWS) &: $(LANE_PLACEHOLDER_DIR)/ports.json scripts/lane_placeholder.py
	python3 scripts/lane_placeholder.py --ports $< --width $(word 1,$(LANE_PLACEHOLDER_OUTLINE)) \
	    --height $(word 2,$(LANE_PLACEHOLDER_OUTLINE)) --lef $(LANE_PLACEHOLDER_DIR)/dnr_lane.lef \
	    --lib $(LANE_PLACEHOLDER_DIR)/dnr_lane_slow.lib
	cp $(LANE_PLACEHOLDER_DIR)/dnr_lane_slow.lib $(LANE_PLACEHOLDER_DIR)/dnr_lane_fast.lib

$(BUILD)/dnr3/layout/1_floorplan.sha: $(LANE_PLACEHOLDER_VIEWS)
endif

# Trial global route of the placed top, before the tree: overflow, crossing nets, paths by unit
trial-route: $(BUILD)/dnr3/layout/reports/trial_route.txt
$(BUILD)/dnr3/layout/reports/trial_route.txt: $(BUILD)/dnr3/layout/4_place.odb flow/dnr3/trial_route.tcl
	$(PNR) $(PNR_FLAGS) flow/dnr3/trial_route.tcl > $(BUILD)/dnr3/layout/logs/trial_route.log 2>&1 \
	    || { tail -20 $(BUILD)/dnr3/layout/logs/trial_route.log; exit 1; }
.PHONY: trial-route
