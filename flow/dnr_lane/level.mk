# The transform lane as a level of its own

LEVEL_MODULE := dnr_lane
LEVEL_DESIGN := designs/dnr_lane.json
LEVEL_RESETS := rst_n
LEVEL_CLOCK_PORTS := clk
LEVEL_SYNTH_OPTIONS :=
LEVEL_BLOCKS :=
LEVEL_VIEW_MODES := func
LEVEL_CONFIG := signoff/dnr_lane.toml
LEVEL_SCAN_CHAINS := 5
# The band is thin, so its unit picture is drawn wider than the default to hold its caption.
LEVEL_PICTURE_WIDTH := 720
LEVEL_OWN_CHECKS := scan-check slvt-check layout-check
# CI takes the lane to its hand-off views, since the top level is placed with them.
LEVEL_CI_TARGETS := route final
