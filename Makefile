# Rumonge-DNR: `make` rebuilds every result from the committed files, `make signoff` judges them

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

include tools/tools.mk

BUILD := build

# Levels
# The derivative is built in two levels: the lane, hardened once, and the top level that places it
# three times. Every target works on the level that LEVEL names, from the files in flow/LEVEL/
# and constraints/LEVEL_*.sdc, into build/LEVEL/.
LEVELS := dnr_lane dnr3
LEVEL ?= dnr_lane
export LEVEL
ifeq ($(wildcard flow/$(LEVEL)/level.mk),)
$(error level $(LEVEL) has no flow/$(LEVEL)/level.mk)
endif
include flow/$(LEVEL)/level.mk

# RTL sources of the level, in the order of its design file
LEVEL_DESIGN ?= design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LEVEL_DESIGN)"))["files"]))')
ifeq ($(RTL_FILES),)
$(error $(LEVEL_DESIGN) gives no RTL files)
endif

# Content stamps
# $(call stamp,FILE,INPUTS,SETTINGS) rewrites FILE only when the hash of the inputs' contents and the
# settings changes. A target that depends on FILE is then redone on a change of content, not of date.
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
SYNTH_DIR := $(BUILD)/$(LEVEL)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(LEVEL).v
FLOW_SDC := constraints/$(LEVEL)_flow.sdc

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) $(SYNTH_SCRIPT) $(FLOW_SDC) /opt/signoff/sdc.tcl $(LEVEL_SYNTH_INPUTS),$(SYNTH) $(SYNTH_THREADS) $(LEVEL_MODULE) $(LEVEL_RESETS) $(LEVEL_SYNTH_OPTIONS) $(TOOL_VERSIONS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -f $@
	$(SYNTH) $(SYNTH_SCRIPT) -out $(SYNTH_DIR) -name $(LEVEL) -top $(LEVEL_MODULE) -sdc $(FLOW_SDC) \
		-resets '$(LEVEL_RESETS)' $(LEVEL_SYNTH_OPTIONS) -threads $(SYNTH_THREADS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log
	column -t $(SYNTH_DIR)/units.tsv

$(SYNTH_DIR)/timing.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$@,$(SYNTH_NETLIST) $(FLOW_SDC) scripts/synth_timing.tcl,)

$(SYNTH_DIR)/timing.txt: $(SYNTH_DIR)/timing.sha
	NETLIST=$(SYNTH_NETLIST) MODULE=$(LEVEL_MODULE) SDC=$(FLOW_SDC) REPORT=$@ sta -no_init -exit scripts/synth_timing.tcl > $(SYNTH_DIR)/timing.log 2>&1
	grep -E '^(wns|tns|worst)' $@

.PHONY: synth synth-timing
synth: $(SYNTH_NETLIST)
synth-timing: $(SYNTH_DIR)/timing.txt

# Trial synthesis of one unit on its own clock: make synth-unit UNIT=dnr_regs UNIT_CLOCK=cfg_clk UNIT_RESET=cfg_rst_n
UNIT ?= dnr_lane
UNIT_CLOCK ?= clk
UNIT_RESET ?= rst_n
UNIT_DIR := $(SYNTH_DIR)/unit/$(UNIT)

.PHONY: synth-unit
synth-unit:
	mkdir -p $(UNIT_DIR)
	echo 'create_clock -name $(UNIT_CLOCK) -period 709.2 [get_ports $(UNIT_CLOCK)]' > $(UNIT_DIR)/unit.sdc
	echo 'set_clock_uncertainty -setup 21 [all_clocks]' >> $(UNIT_DIR)/unit.sdc
	echo 'set_timing_derate -late -cell_delay 1.05' >> $(UNIT_DIR)/unit.sdc
	$(SYNTH) $(SYNTH_SCRIPT) -out $(UNIT_DIR) -threads $(SYNTH_THREADS) -top $(UNIT) -sdc $(UNIT_DIR)/unit.sdc -resets $(UNIT_RESET) \
		$(RTL_FILES) > $(UNIT_DIR)/synth.log 2>&1 || { tail -20 $(UNIT_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(UNIT_DIR)/synth.log
	column -t $(UNIT_DIR)/units.tsv

# Layout, from floorplan to the hand-off views and the picture
include flow/flow.mk

# Released designs, rebuilt and signed off from their release commits
include release.mk

# Equivalence with the RTL
EQUIV_DIR := $(BUILD)/$(LEVEL)/equiv
EQUIV_LEVEL := EQUIV_TOP=$(LEVEL_MODULE) EQUIV_RESETS='$(LEVEL_RESETS)' $(if $(LEVEL_CLOCK_PORTS),EQUIV_CLOCKS='$(LEVEL_CLOCK_PORTS)') \
	EQUIV_BLACKBOX='$(LEVEL_BLOCKS)'

$(EQUIV_DIR)/synth/inputs.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$@,$(SYNTH_NETLIST) $(RTL_FILES) $(EQUIV_SCRIPT),$(EQUIV) $(EQUIV_THREADS) $(TOOL_VERSIONS))

$(EQUIV_DIR)/synth/passed: $(EQUIV_DIR)/synth/inputs.sha
	rm -f $@
	$(EQUIV_LEVEL) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIV_SCRIPT) synth $(EQUIV_DIR)/synth \
		$(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(RTL_FILES) > $(EQUIV_DIR)/synth.log 2>&1 \
		|| { tail -5 $(EQUIV_DIR)/synth.log; exit 1; }
	grep Verdict $(EQUIV_DIR)/synth.log
	touch $@

# The routed netlist is named by flow/flow.mk as FINAL_NETLIST. A level whose level.mk sets
# LEVEL_EQUIV_GOLDEN := synth compares it with its synthesized netlist, which the step above
# proves against the RTL, so that together they prove the routed netlist against the RTL. At the
# top level a direct proof against the RTL had not concluded after 34 minutes, and the two steps
# take about three.
ifeq ($(LEVEL_EQUIV_GOLDEN),synth)
EQUIV_LAYOUT_GOLDEN := $(SYNTH_NETLIST)
$(EQUIV_DIR)/layout/inputs.sha: $(EQUIV_DIR)/synth/passed
endif

$(EQUIV_DIR)/layout/inputs.sha: $(FINAL_NETLIST) FORCE
	$(if $(FINAL_NETLIST),,$(error flow/flow.mk names no FINAL_NETLIST))
	$(call stamp,$@,$(FINAL_NETLIST) $(EQUIV_LAYOUT_GOLDEN) $(RTL_FILES) $(EQUIV_SCRIPT),$(EQUIV) $(EQUIV_THREADS) $(TOOL_VERSIONS))

$(EQUIV_DIR)/layout/passed: $(EQUIV_DIR)/layout/inputs.sha
	rm -f $@
	$(EQUIV_LEVEL) EQUIV_GOLDEN='$(EQUIV_LAYOUT_GOLDEN)' EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
		$(EQUIV_SCRIPT) layout $(EQUIV_DIR)/layout \
		$(FINAL_NETLIST) $(SYNTH_DIR)/stages $(RTL_FILES) > $(EQUIV_DIR)/layout.log 2>&1 \
		|| { tail -5 $(EQUIV_DIR)/layout.log; exit 1; }
	grep Verdict $(EQUIV_DIR)/layout.log
	touch $@

.PHONY: equiv equiv-layout
equiv: $(EQUIV_DIR)/synth/passed
equiv-layout: $(EQUIV_DIR)/layout/passed

# Sign-off
SIGNOFF_CONFIG := $(LEVEL_CONFIG)
# Other makefiles add their own checks to OWN_CHECKS. They run even where the command fails,
# and make signoff fails if any of them does.
EARLY_INPUT ?= $(SYNTH_NETLIST)
OWN_CHECKS ?=
SIGNOFF_JOBS := 6
# --record on make's command line writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
CHECK_THREADS := 4

# $(call run_steps,LABEL,TARGETS) makes each target in turn, goes on past a failure, and fails at the end if any failed.
# SUBMAKE_FLAGS carries options that make does not pass on itself, such as -o, to the makes below.
SUBMAKE_FLAGS ?=
define run_steps
failed=0; \
for step in $(2); do \
  if $(MAKE) --no-print-directory $(SUBMAKE_FLAGS) $$step; then echo "$(1) step $$step: passed"; \
  else echo "$(1) step $$step: FAILED"; failed=$$((failed + 1)); fi; \
done; \
echo "$(1): $$failed of $(words $(2)) steps failed"; test $$failed -eq 0
endef

.PHONY: signoff-level signoff-dnr3 signoff-early signoff-bench own-checks
# make signoff judges the released design (release.mk). signoff-level judges the derivative's level
# that LEVEL names, and signoff-dnr3 both levels, the lane first, since the top is judged with
# the lane's run.
signoff-level: final equiv-layout
	status=0; signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; exit $$status

signoff-dnr3:
	unset LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC; status=0; for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level signoff-level || status=1; \
	done; \
	$(MAKE) --no-print-directory checks-dnr3 || status=1; exit $$status

own-checks:
	@$(call run_steps,own-checks,$(OWN_CHECKS))

signoff-early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# Own checks of the routed block
CHECKS_DIR := $(BUILD)/$(LEVEL)/checks
FUNC_SDC := constraints/$(LEVEL)_func.sdc
SHIFT_SDC := constraints/$(LEVEL)_shift.sdc
CHECK_PNR_FLAGS := $(filter-out -threads $(PNR_THREADS),$(PNR_FLAGS)) -threads 1
CLOCK_CHECKS := $(foreach mode,func shift,$(foreach corner,SS TT FF,clock-check-$(mode)-$(corner)))
OWN_CHECKS += $(LEVEL_OWN_CHECKS)

.PHONY: scan-check clock-check slvt-check acc-tile-check reset-xcheck
scan-check: $(LAYOUT_DIR)/8_final.odb
	python3 scripts/check_scan.py --netlist $(FINAL_NETLIST) --chains $(LAYOUT_DIR)/scan_chains.txt \
		--count $(LEVEL_SCAN_CHAINS) --bench tests/scan/$(LEVEL)_scan_tb.sv --top $(LEVEL)_scan_tb \
		--out $(CHECKS_DIR)/scan --jobs $(CHECK_THREADS)

# One timer session a mode and corner. Pattern targets can't be phony, so they hang on FORCE.
clock-check-%: $(LAYOUT_DIR)/8_final.odb FORCE
	@mkdir -p $(CHECKS_DIR)/clock
	CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
	CHECK_SDC=$(if $(filter func-%,$*),$(FUNC_SDC),$(SHIFT_SDC)) \
	CHECK_DEF=$(LAYOUT_DIR)/8_final.def CHECK_SPEF=$(LAYOUT_DIR)/8_final.spef CHECK_REPORT=$(CHECKS_DIR)/clock/$*.txt \
		$(PNR) $(CHECK_PNR_FLAGS) scripts/check_clock_tree.tcl > $(CHECKS_DIR)/clock/$*.log 2>&1 \
		|| { grep -m 20 '^FAIL' $(CHECKS_DIR)/clock/$*.txt || tail -12 $(CHECKS_DIR)/clock/$*.log; exit 1; }

# The table is written even where a corner fails, so that a miss can be read against the rest.
# It is a simple reStructuredText table, ready for the integration notes.
CLOCK_TABLE_RULE := ============== ===== ====== ======= ======== ======== ======== ========
clock-check:
	rm -f $(CLOCK_CHECKS:clock-check-%=$(CHECKS_DIR)/clock/%.txt)
	status=0; $(MAKE) --no-print-directory $(SUBMAKE_FLAGS) -k $(CLOCK_CHECKS) || status=1; \
	{ echo '$(CLOCK_TABLE_RULE)'; \
	  echo 'clock          mode  corner   sinks   min_ps   max_ps  mean_ps  skew_ps'; \
	  echo '$(CLOCK_TABLE_RULE)'; \
	  for check in $(CLOCK_CHECKS:clock-check-%=%); do \
	    grep -E '^(core_clk|cfg_clk|both)(/reg|/macro|/new)? +(func|shift) ' $(CHECKS_DIR)/clock/$$check.txt 2>/dev/null \
	      || echo "$$check: no result"; \
	  done; \
	  echo '$(CLOCK_TABLE_RULE)'; } > $(CHECKS_DIR)/clock/insertion.rst; \
	cat $(CHECKS_DIR)/clock/insertion.rst; exit $$status

slvt-check: $(LAYOUT_DIR)/8_final.odb
	python3 scripts/check_slvt.py --netlist $(FINAL_NETLIST)

acc-tile-check: $(LAYOUT_DIR)/8_final.odb
	python3 scripts/check_acc_tile.py --netlist $(FINAL_NETLIST)

reset-xcheck:
	XCHECK_OUT=$(CHECKS_DIR)/xcheck sh tools/reset_xcheck.sh

# Own checks of the derivative across both levels
# make checks-dnr3 judges the routed lane and top together, as one flat design where a check
# needs it, and prints one line for each check. It fails if any check fails or cannot run, and
# a check that runs past FLAT_TIMEOUT seconds counts as failed. The inputs can be given on
# make's command line, such as a broken copy of a netlist in build/.
FLAT_DIR := $(BUILD)/checks-dnr3
FLAT_TIMEOUT := 3600
LANE_LAYOUT := $(BUILD)/dnr_lane/layout
TOP_LAYOUT := $(BUILD)/dnr3/layout
LANE_NETLIST := $(LANE_LAYOUT)/8_final.v
TOP_NETLIST := $(TOP_LAYOUT)/8_final.v
LANE_SPEF := $(LANE_LAYOUT)/views/dnr_lane_SS.spef
TOP_SPEF := $(TOP_LAYOUT)/views/dnr3_SS.spef
LANE_CHAINS := $(LANE_LAYOUT)/views/dnr_lane_scan_chains.txt
TOP_CHAINS := $(TOP_LAYOUT)/scan_chains.txt
FLAT_SDC_DIR := constraints
FLAT_DESIGN = CHECK_TOP=dnr CHECK_NETLISTS="$(LANE_NETLIST) $(TOP_NETLIST)" \
	CHECK_PARASITICS="$(if $(TOP_SPEF),dnr $(TOP_SPEF)) dnr_lane $(LANE_SPEF)" CHECK_WORK=$(FLAT_DIR)/netlist/$@
FLAT_TIMING_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,$(mode)-$(corner)))
FLAT_CLOCK_RUNS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)-$(corner)))
DNR3_CHECKS := flat-timing flat-clock flat-scan flat-ir flat-slvt flat-acc-tile flat-reset-xcheck flat-layout-check

.PHONY: checks-dnr3 flat-timing flat-clock flat-scan flat-ir flat-slvt flat-acc-tile flat-reset-xcheck flat-layout-check
checks-dnr3:
	@mkdir -p $(FLAT_DIR)
	@failed=0; for check in $(DNR3_CHECKS); do \
	  status=0; timeout $(FLAT_TIMEOUT) $(MAKE) --no-print-directory $$check > $(FLAT_DIR)/$$check.log 2>&1 || status=$$?; \
	  summary=$$(grep -E '^(flat|scan|ir|slvt|acc_tile|reset_xcheck|layout)[ :]' $(FLAT_DIR)/$$check.log | tail -1); \
	  if [ $$status -eq 0 ]; then echo "checks-dnr3 $$check: passed, $$summary"; \
	  elif [ $$status -eq 124 ]; then echo "checks-dnr3 $$check: FAILED, no result in $(FLAT_TIMEOUT) s"; failed=$$((failed + 1)); \
	  else echo "checks-dnr3 $$check: FAILED, $${summary:-no result} (see $(FLAT_DIR)/$$check.log)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "checks-dnr3: $$failed of $(words $(DNR3_CHECKS)) checks failed"; test $$failed -eq 0

# Setup and hold at SS and FF in both modes, one timer session each
flat-timing-%: FORCE
	@mkdir -p $(FLAT_DIR)/timing
	CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
	CHECK_SDC=$(FLAT_SDC_DIR)/dnr3_$(word 1,$(subst -, ,$*)).sdc CHECK_REPORT=$(FLAT_DIR)/timing/$*.txt $(FLAT_DESIGN) \
		$(PNR) $(CHECK_PNR_FLAGS) scripts/check_flat_timing.tcl > $(FLAT_DIR)/timing/$*.log 2>&1 \
		|| { grep -m 20 '^FAIL' $(FLAT_DIR)/timing/$*.txt || tail -12 $(FLAT_DIR)/timing/$*.log; exit 1; }

flat-timing:
	rm -f $(FLAT_TIMING_RUNS:%=$(FLAT_DIR)/timing/%.txt)
	status=0; $(MAKE) --no-print-directory -k $(FLAT_TIMING_RUNS:%=flat-timing-%) || status=1; \
	head -1 $(FLAT_DIR)/timing/func-SS.txt 2>/dev/null; \
	for run in $(FLAT_TIMING_RUNS); do \
	  grep -h -E '^(func|shift) ' $(FLAT_DIR)/timing/$$run.txt 2>/dev/null || echo "$$run: no result"; \
	done; \
	grep -h '^crossing' $(FLAT_DIR)/timing/*.txt | sort -k4,4g | head -8; \
	echo "flat timing: $$([ $$status -eq 0 ] && echo PASS || echo FAIL) over $(words $(FLAT_TIMING_RUNS)) modes and corners"; exit $$status

# Insertion and skew at every sink of both levels, at SS, TT and FF in both modes
flat-clock-%: FORCE
	@mkdir -p $(FLAT_DIR)/clock
	CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
	CHECK_SDC=$(FLAT_SDC_DIR)/dnr3_$(word 1,$(subst -, ,$*)).sdc CHECK_REPORT=$(FLAT_DIR)/clock/$*.txt $(FLAT_DESIGN) \
		$(PNR) $(CHECK_PNR_FLAGS) scripts/check_clock_tree.tcl > $(FLAT_DIR)/clock/$*.log 2>&1 \
		|| { grep -m 20 '^FAIL' $(FLAT_DIR)/clock/$*.txt || tail -12 $(FLAT_DIR)/clock/$*.log; exit 1; }

flat-clock:
	rm -f $(FLAT_CLOCK_RUNS:%=$(FLAT_DIR)/clock/%.txt)
	status=0; $(MAKE) --no-print-directory -k $(FLAT_CLOCK_RUNS:%=flat-clock-%) || status=1; \
	{ echo '$(CLOCK_TABLE_RULE)'; \
	  echo 'clock          mode  corner   sinks   min_ps   max_ps  mean_ps  skew_ps'; \
	  echo '$(CLOCK_TABLE_RULE)'; \
	  for run in $(FLAT_CLOCK_RUNS); do \
	    grep -E '^(core_clk|cfg_clk|both)(/reg|/macro|/block)? +(func|shift) ' $(FLAT_DIR)/clock/$$run.txt 2>/dev/null \
	      || echo "$$run: no result"; \
	  done; \
	  echo '$(CLOCK_TABLE_RULE)'; } > $(FLAT_DIR)/clock/insertion.rst; \
	cat $(FLAT_DIR)/clock/insertion.rst; grep -h '^clock-path slew' $(FLAT_DIR)/clock/*.txt | sort -u; \
	echo "flat clock: $$([ $$status -eq 0 ] && echo PASS || echo FAIL) over $(words $(FLAT_CLOCK_RUNS)) modes and corners"; exit $$status

# Shift through all 16 chains of the top netlist with the lanes' netlists
flat-scan:
	python3 scripts/check_scan.py --netlist $(LANE_NETLIST) --netlist $(TOP_NETLIST) --chains $(TOP_CHAINS) \
		--block-chains dnr_lane=$(LANE_CHAINS) --count 16 --bench tests/scan/dnr_scan_tb.sv --top dnr_scan_tb \
		--out $(FLAT_DIR)/scan --jobs $(CHECK_THREADS) --simulator $(SCAN_SIM)

# Static drop of each level against its share
FLAT_IR_SIGNOFF := $(BUILD)/signoff
flat-ir:
	python3 scripts/check_ir.py --level dnr3=2.0 --level dnr_lane=1.0 --blocks 'g_lane\[[0-9]+\]\.u_lane' \
		--signoff $(FLAT_IR_SIGNOFF) --build $(BUILD)

# Drop estimate of the top where sign-off has not run, fed at sign-off's own points in
# signoff/dnr3.toml. Each lane counts with the 19.8 mW of its own record, and the cells with the
# timer's default activity, so the figure is an estimate. The exported layout folder is the
# default level's, so the stages' own defaults for dnr3 are restored first.
IR_STAGE := 8_final
IR_LANE_MW := 19.8
.PHONY: ir-estimate-dnr3
ir-estimate-dnr3:
	@mkdir -p $(FLAT_DIR)/ir
	unset LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC; LEVEL=dnr3 PNR_THREADS=$(CHECK_THREADS) POWER_STAGE=$(IR_STAGE) \
	POWER_OUT=$(FLAT_DIR)/ir/dnr3_power.tsv POWER_BLOCK_MW="dnr_lane $(IR_LANE_MW)" \
		$(PNR) $(CHECK_PNR_FLAGS) flow/instance_power.tcl > $(FLAT_DIR)/ir/power.log 2>&1 || { tail -5 $(FLAT_DIR)/ir/power.log; exit 1; }
	unset LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC; LEVEL=dnr3 PNR_THREADS=$(CHECK_THREADS) IR_DB=$(TOP_LAYOUT)/$(IR_STAGE).odb \
	IR_POWER=$(FLAT_DIR)/ir/dnr3_power.tsv IR_SOURCES=signoff/dnr3.toml IR_OUT=$(TOP_LAYOUT)/ir_estimate \
		$(PNR) $(CHECK_PNR_FLAGS) flow/ir_estimate.tcl > $(FLAT_DIR)/ir/estimate.log 2>&1 || { tail -5 $(FLAT_DIR)/ir/estimate.log; exit 1; }
	cat $(TOP_LAYOUT)/ir_estimate/summary.txt

flat-slvt:
	python3 scripts/check_slvt.py --netlist $(LANE_NETLIST) --netlist $(TOP_NETLIST)

flat-acc-tile:
	python3 scripts/check_acc_tile.py --netlist $(TOP_NETLIST)

flat-reset-xcheck:
	XCHECK_OUT=$(FLAT_DIR)/xcheck sh tools/reset_xcheck.sh

# The floorplan and scan check of each level, on its own floorplan and placed DEF
# The check runs here without the stage rules, whose hashes hold the thread count of the build
# and would redo the layout under another one.
flat-layout-check:
	unset LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC; status=0; \
	for level in $(LEVELS); do \
	  for stage in 2_scan:floorplan 4_place:placed; do \
	    LEVEL=$$level PNR_THREADS=1 CHECK_DEF=$(BUILD)/$$level/layout/$${stage%:*}.def CHECK_STAGE=$${stage#*:} \
	      $(PNR) $(CHECK_PNR_FLAGS) flow/$$level/check_floorplan.tcl > $(FLAT_DIR)/layout_$${level}_$${stage%:*}.log 2>&1 \
	      || { status=1; grep -E '^MISS|missed' $(FLAT_DIR)/layout_$${level}_$${stage%:*}.log \
	           || tail -5 $(FLAT_DIR)/layout_$${level}_$${stage%:*}.log; }; \
	  done; \
	done; echo "layout check: $$([ $$status -eq 0 ] && echo PASS || echo FAIL) at $(LEVELS), floorplan and placed"; exit $$status

# Continuous integration
# Release 1.2 is built and checked from its release commit by its own continuous integration,
# beside the derivative's bench and the flow of both of its levels, and the lock is compared at
# the project's root.
# Each level runs its own flow and early sign-off in a make of its own, the lane first, since the
# top level is placed with the lane's views.
CI_STEPS := lock ci-both

.PHONY: ci ci-both ci-dnr3-bench ci-dnr3-flow ci-bench ci-levels ci-level ci-early
ci:
	@$(call run_steps,ci,$(CI_STEPS))

# Under make -j the release's checks, the derivative's bench and the derivative's flow run side
# by side, each on its own threads.
ci-both: ci-release-1.2 ci-dnr3-bench ci-dnr3-flow

ci-dnr3-bench:
	@$(call run_steps,ci-dnr3,ci-bench)

ci-dnr3-flow:
	@$(call run_steps,ci-dnr3,ci-levels)

# A level's make must not inherit this make's exported layout folder, netlist and constraints.
# The levels are laid out at the thread count of the signed builds, whatever CI's own, since the
# router's result depends on it: CI then routes exactly the layouts that were signed off.
CI_LAYOUT_THREADS := 8
ci-levels:
	@unset LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC; failed=0; for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level PNR_THREADS=$(CI_LAYOUT_THREADS) ci-level || failed=$$((failed + 1)); \
	done; test $$failed -eq 0

# Each level's last netlist is proved against the RTL, the top's with the lanes as black boxes.
ci-level: $(LEVEL_CI_TARGETS) ci-early layout-check equiv-layout

# The testbench runs on the whole design, so it is judged with the top level's configuration.
BENCH_CONFIG := signoff/dnr3.toml
ci-bench:
	python3 model/issue_schedule.py --check tb/dnr_tb_stalls.svh
	signoff run -j $(CHECK_THREADS) $(BENCH_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-ci

ci-early: $(LAYOUT_DIR)/4_place.def
	signoff run -j $(CHECK_THREADS) $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/4_place.def --out $(BUILD)/$(LEVEL)/signoff-early

# Equivalence attempt for a surviving mutant: make mutant-equiv MUTANT=4
MUTANT ?= 4
.PHONY: mutant-equiv
mutant-equiv:
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tools/mutant_equiv.sh $(MUTANT) $(BUILD)/mutants/$(MUTANT)

# Both levels of the derivative to their views, the lane first
.PHONY: all derivative
derivative:
	unset LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC; for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level final || exit 1; \
	done

all: release-1.2 derivative
