# Functional ECO 1, stripe statistics, on release 1.1's routed database before fill
#
# The released RTL, bench, model and tests are copied to build/eco1/src and patched there, so that
# the released targets still rebuild release 1.1. The patched copy is synthesized, the netlist
# change is taken from that synthesis, and the ECO's layout stages apply it to the released
# database. The finishing stages, views and own checks are the released ones, run on the ECO's
# layout folder.

ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/eco1.patch
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_SYNTH := $(ECO_DIR)/synth
ECO_SOURCES := $(shell find rtl tb model tests -type f | LC_ALL=C sort) design.json
ECO_CONFIG := signoff/dnr_eco1.toml
# Release 1.1's layout folder, named apart from LAYOUT_DIR, which the finishing and check rules
# below take as the ECO's folder
RELEASED_LAYOUT := $(BUILD)/layout
ECO_GRADE_CONFIG := signoff/dnr_eco1_1500.toml

# RTL files of the patched copy, read from its design.json when the recipe runs
eco_rtl_files = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

# Patched copy
# The copy's design.json names its files from the project's root, as sign-off reads them.
$(ECO_DIR)/source.sha: FORCE
	$(call stamp,$@,$(ECO_SOURCES) $(ECO_PATCH),)

$(ECO_DESIGN): $(ECO_DIR)/source.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	python3 -c 'import json, sys; \
	design = json.load(open("$(ECO_SRC)/design.json")); \
	prefix = "$(ECO_SRC)/"; \
	design["files"] = [prefix + name for name in design["files"]]; \
	design["inc"] = [prefix + name for name in design["inc"]]; \
	design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	design["bench"]["inc"] = [prefix + name for name in design["bench"]["inc"]]; \
	json.dump(design, open("$@", "w"), indent=2)'

# Synthesis of the patched copy, with the released script and constraints
$(ECO_SYNTH)/inputs.sha: $(ECO_DESIGN) FORCE
	$(call stamp,$@,$(ECO_DESIGN) $(ECO_DIR)/source.sha $(SYNTH_SCRIPT) $(FLOW_SDC) /opt/signoff/sdc.tcl,$(SYNTH) $(SYNTH_THREADS) $(TOOL_VERSIONS))

$(ECO_SYNTH)/dnr.v: $(ECO_SYNTH)/inputs.sha
	rm -f $@
	$(SYNTH) $(SYNTH_SCRIPT) -out $(ECO_SYNTH) -threads $(SYNTH_THREADS) $(eco_rtl_files) > $(ECO_SYNTH)/synth.log 2>&1 \
		|| { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(ECO_SYNTH)/synth.log
	column -t $(ECO_SYNTH)/units.tsv

# Netlist change between the released and the patched synthesis
ECO_LEFS := $(addprefix $(LAYOUT_PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
    fakeregfile_128x64.lef fakeram_256x128.lef)

$(ECO_DIR)/patch.tcl: $(SYNTH_NETLIST) $(ECO_SYNTH)/dnr.v eco/netlist_patch.py
	python3 eco/netlist_patch.py --released $(SYNTH_NETLIST) --patched $(ECO_SYNTH)/dnr.v --lef $(ECO_LEFS) \
		--out $@ --summary $(ECO_DIR)/patch.txt

# Release 1.1's synthesized netlist with the same patch, the synthesis-level netlist of release
# 1.2 that sign-off compares the routed netlist with. The patched synthesis itself draws the
# lanes' multipliers otherwise, and a proof between the two does not conclude.
$(ECO_DIR)/synth_eco/dnr.v: $(SYNTH_NETLIST) $(ECO_DIR)/patch.tcl eco/eco1_netlist.tcl
	@mkdir -p $(ECO_DIR)/synth_eco
	ECO_DIR=$(ECO_DIR) RELEASED_NETLIST=$(SYNTH_NETLIST) ECO_NETLIST=$@ \
		$(PNR) $(PNR_FLAGS) eco/eco1_netlist.tcl > $(ECO_DIR)/synth_eco/netlist.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/synth_eco/netlist.log; exit 1; }
	@grep '^eco netlist' $(ECO_DIR)/synth_eco/netlist.log

# Layout stages: the edit and its routing, then timing repair
# Each is redone when the content of its inputs changes. The makes below that run the released
# rules on the ECO's folder take the repaired database as made, so the rules are left out there.
ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT))
ECO_LAYOUT_INPUTS := $(ECO_DIR)/patch.tcl eco/eco1_layout.tcl eco/scan_chains.tcl $(RELEASED_LAYOUT)/7_eco.sha $(LAYOUT_COMMON)

$(ECO_LAYOUT)/eco1_route.sha: $(ECO_DIR)/patch.tcl $(RELEASED_LAYOUT)/7_eco.odb FORCE
	$(call stamp,$@,$(ECO_LAYOUT_INPUTS) $(LAYOUT_HOOKS),$(PNR_FLAGS) $(TOOL_VERSIONS))

$(ECO_LAYOUT)/eco1_route.odb: $(ECO_LAYOUT)/eco1_route.sha
	@mkdir -p $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports
	ECO_DIR=$(ECO_DIR) RELEASED_LAYOUT_DIR=$(RELEASED_LAYOUT) LAYOUT_DIR=$(ECO_LAYOUT) \
		$(PNR) $(PNR_FLAGS) eco/eco1_layout.tcl > $(ECO_LAYOUT)/logs/eco1_route.log 2>&1 \
		|| { tail -20 $(ECO_LAYOUT)/logs/eco1_route.log; exit 1; }
	@grep '^eco' $(ECO_LAYOUT)/logs/eco1_route.log

# The repaired database takes the name that the finishing stage reads, with a stamp of its own.
$(ECO_LAYOUT)/7_eco.sha: $(ECO_LAYOUT)/eco1_route.odb FORCE
	$(call stamp,$@,eco/eco1_repair.tcl $(ECO_LAYOUT)/eco1_route.sha $(LAYOUT_COMMON) $(LAYOUT_HOOKS),$(PNR_FLAGS) $(TOOL_VERSIONS))

$(ECO_LAYOUT)/7_eco.odb: $(ECO_LAYOUT)/7_eco.sha
	ECO_DIR=$(ECO_DIR) LAYOUT_DIR=$(ECO_LAYOUT) \
		$(PNR) $(PNR_FLAGS) eco/eco1_repair.tcl > $(ECO_LAYOUT)/logs/7_eco.log 2>&1 \
		|| { tail -20 $(ECO_LAYOUT)/logs/7_eco.log; exit 1; }
	@grep '^eco' $(ECO_LAYOUT)/logs/7_eco.log
	@cat $(ECO_LAYOUT)/reports/7_eco.txt
endif

# Fill, GDS, views and pictures by the released rules on the ECO's folder
# The repaired database is marked as made (-o), in these makes and in those they call, so that
# the released stage rules never rebuild the ECO's folder from a floorplan.
ECO_MADE := -o $(ECO_LAYOUT)/7_eco.odb
ECO_MAKE := $(MAKE) --no-print-directory $(ECO_MADE) LAYOUT_DIR=$(ECO_LAYOUT) SUBMAKE_FLAGS="$(ECO_MADE)"

.PHONY: eco1-source eco1-synth eco1-patch eco1-route eco1 eco1-final eco1-views eco1-picture eco1-equiv
eco1-source: $(ECO_DESIGN)
eco1-synth: $(ECO_SYNTH)/dnr.v
eco1-patch: $(ECO_DIR)/patch.tcl
eco1-route: $(ECO_LAYOUT)/7_eco.odb
eco1: eco1-route $(ECO_DIR)/synth_eco/dnr.v
	$(ECO_MAKE) $(ECO_LAYOUT)/8_final.odb $(ECO_LAYOUT)/dnr.gds
eco1-final: eco1
	$(ECO_MAKE) final picture
	$(MAKE) --no-print-directory $(ECO_LAYOUT)/eco1_added.png

# The added cells by kind over the released placement
$(ECO_LAYOUT)/eco1_added.png: $(ECO_LAYOUT)/8_final.def $(ECO_LAYOUT)/reports/eco1_changes.txt scripts/unit_picture.py
	$(UNIT_PICTURE) --def $(ECO_LAYOUT)/8_final.def --platform $(LAYOUT_PLATFORM) \
		--added $(ECO_LAYOUT)/reports/eco1_changes.txt --png $@
eco1-views: eco1-final

# Equivalence of the ECO's routed netlist with the patched RTL
$(ECO_DIR)/equiv/inputs.sha: eco1 FORCE
	$(call stamp,$@,$(ECO_LAYOUT)/8_final.v $(ECO_DESIGN) $(ECO_DIR)/source.sha $(EQUIV_SCRIPT),$(EQUIV) $(EQUIV_THREADS) $(TOOL_VERSIONS))

$(ECO_DIR)/equiv/passed: $(ECO_DIR)/equiv/inputs.sha
	rm -f $@
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIV_SCRIPT) layout $(ECO_DIR)/equiv/layout \
		$(ECO_LAYOUT)/8_final.v $(ECO_SYNTH)/stages $(eco_rtl_files) > $(ECO_DIR)/equiv/layout.log 2>&1 \
		|| { tail -5 $(ECO_DIR)/equiv/layout.log; exit 1; }
	grep Verdict $(ECO_DIR)/equiv/layout.log
	touch $@

eco1-equiv: $(ECO_DIR)/equiv/passed

# Sign-off of both grades on the ECO's layout, with the own checks
# The floorplan and scan check reads the ECO's routed DEF before fill, and the reset check the
# patched RTL.
ECO_CHECK_MAKE = $(ECO_MAKE) \
	FINAL_NETLIST=$(ECO_LAYOUT)/8_final.v XCHECK_DESIGN=$(ECO_DESIGN) XCHECK_TB=$(ECO_SRC)/tb/dnr_xcheck_tb.sv \
	CHECK_NEW_SINKS='u_stripe_stats.*'


.PHONY: signoff-eco1 signoff-eco1-1500 eco1-checks eco1-checks-1500 eco1-layout-check
signoff-eco1: eco1-final eco1-equiv
	status=0; signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(ECO_CONFIG) || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; exit $$status

signoff-eco1-1500: eco1-final eco1-equiv
	status=0; signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(ECO_GRADE_CONFIG) || status=1; \
	$(MAKE) --no-print-directory eco1-checks-1500 || status=1; exit $$status

ECO_OWN_CHECKS := scan-check clock-check slvt-check acc-tile-check reset-xcheck

eco1-checks:
	status=0; \
	$(ECO_CHECK_MAKE) CHECKS_DIR=$(ECO_DIR)/checks OWN_CHECKS="$(ECO_OWN_CHECKS)" own-checks || status=1; \
	$(MAKE) --no-print-directory eco1-layout-check || status=1; exit $$status

eco1-checks-1500:
	status=0; \
	$(ECO_CHECK_MAKE) CHECKS_DIR=$(ECO_DIR)/checks-1500 FUNC_SDC=$(GRADE_FUNC_SDC) \
		OWN_CHECKS="$(ECO_OWN_CHECKS)" own-checks || status=1; \
	$(MAKE) --no-print-directory eco1-layout-check || status=1; exit $$status

# The released check reads placed DEFs: it walks signal wires by a method that the router's
# database lacks, so it gets the ECO's DEF without signal wires. Sign-off's routing check holds
# the routed wires to M7.
eco1-layout-check: eco1-route
	CHECK_DEF=$(RELEASED_LAYOUT)/2_scan.def CHECK_STAGE=floorplan $(PNR) $(PNR_FLAGS) flow/check_floorplan.tcl
	python3 eco/def_placement.py $(ECO_LAYOUT)/7_eco.def $(ECO_LAYOUT)/7_eco_placed.def
	CHECK_DEF=$(ECO_LAYOUT)/7_eco_placed.def CHECK_STAGE=placed $(PNR) $(PNR_FLAGS) flow/check_floorplan.tcl
