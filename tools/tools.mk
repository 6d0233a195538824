# Tool commands and pinned settings, shared by the Makefile and flow/flow.mk

# Synthesis
SYNTH := gatesyn
SYNTH_THREADS := 4
SYNTH_SCRIPT := tools/synth.tcl
# Port list of a module as JSON, for the placeholder views of a block
SYNTH_PORTS := $(SYNTH) ports

# Place and route
# The thread count is pinned, since results can change with it. Set it on make's command line
# (make final PNR_THREADS=4). The stages read it from the environment.
PNR := laypnr
PNR_THREADS := 8
export PNR_THREADS
PNR_FLAGS := -exit -no_init -no_splash -threads $(PNR_THREADS)

# Four-state simulation
SIM := poppy
# Scan shift of a routed netlist: SCAN_SIM OUT_DIR TOP THREADS FILE... +PLUSARG...
SCAN_SIM := tools/scan_sim.sh

# Equivalence
EQUIV := eqcheck
EQUIV_THREADS := 4
EQUIV_WALL_S := 3600
EQUIV_SCRIPT := tools/equiv.sh

# Versions go into the input hashes, so a tool update redoes the steps it runs.
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1; $(PNR) --version 2>&1; $(EQUIV) --version 2>&1)
