# Front-end unit tests: make -C tests/unit/front [SEED=n]

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/front/unit
SEED ?= 1

RTL := $(addprefix $(ROOT)/rtl/, \
  dnr_pkg.sv \
  dnr_sram_lb.sv \
  dnr_clock_gate.sv \
  dnr_line_buffer.sv \
  dnr_qp_buffer.sv \
  dnr_window_fetch.sv)

MODELS := $(ROOT)/tb/models/fakeregfile_128x64.v $(ROOT)/tb/models/ICGx1_ASAP7_75t_L.v

VERILATOR := verilator --binary --timing -j 3 --threads 1 -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
  -Wno-LATCH --x-assign unique --x-initial unique

.PHONY: test small wide gate top top-cases top-wide lint clean

test: small gate

small: $(BUILD)/front/Vfront_tb
	$(BUILD)/front/Vfront_tb +verilator+seed+$(SEED) +verilator+rand+reset+2 +seed=$(SEED)

wide: $(BUILD)/front/Vfront_tb
	$(BUILD)/front/Vfront_tb +verilator+seed+$(SEED) +verilator+rand+reset+2 +seed=$(SEED) \
	  +width=768 +height=1080 +errors=0 +limit=3000000

gate: $(BUILD)/gate/Vclock_gate_tb
	$(BUILD)/gate/Vclock_gate_tb +verilator+seed+$(SEED) +verilator+rand+reset+2

$(BUILD)/front/Vfront_tb: $(RTL) $(MODELS) front_tb.sv
	mkdir -p $(BUILD)/front
	$(VERILATOR) --top-module front_tb --Mdir $(BUILD)/front -o Vfront_tb $(RTL) $(MODELS) front_tb.sv

$(BUILD)/gate/Vclock_gate_tb: $(ROOT)/rtl/dnr_clock_gate.sv $(MODELS) clock_gate_tb.sv
	mkdir -p $(BUILD)/gate
	$(VERILATOR) --top-module clock_gate_tb --Mdir $(BUILD)/gate -o Vclock_gate_tb \
	  $(ROOT)/rtl/dnr_clock_gate.sv $(MODELS) clock_gate_tb.sv

# whole design against the model, and a 768 x 1080 stripe at threshold 0
ALL_RTL := $(ROOT)/rtl/dnr_pkg.sv $(filter-out $(ROOT)/rtl/dnr_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
ALL_MODELS := $(sort $(wildcard $(ROOT)/tb/models/*.v))
CASES ?= $(sort $(wildcard $(ROOT)/tests/cases/*.case))

$(BUILD)/top/Vtop_tb: $(ALL_RTL) $(ALL_MODELS) top_tb.sv
	mkdir -p $(BUILD)/top
	$(VERILATOR) --top-module top_tb --Mdir $(BUILD)/top -o Vtop_tb $(ALL_RTL) $(ALL_MODELS) top_tb.sv

top: $(BUILD)/top/Vtop_tb
	set -e; for size in 16x16 24x16 48x24 64x40; do \
	  python3 make_vectors.py $(BUILD)/top/random_$$size.hex --width $${size%x*} --height $${size#*x} --seed $(SEED); \
	  $(BUILD)/top/Vtop_tb +verilator+seed+$(SEED) +seed=$(SEED) \
	    +vectors=$(BUILD)/top/random_$$size.hex; \
	done

top-cases: $(BUILD)/top/Vtop_tb
	set -e; for case in $(CASES); do \
	  python3 make_vectors.py $(BUILD)/top/case.hex --case $$case; \
	  echo "$$case"; \
	  $(BUILD)/top/Vtop_tb +verilator+seed+$(SEED) +vectors=$(BUILD)/top/case.hex; \
	done

top-wide: $(BUILD)/top/Vtop_tb
	$(BUILD)/top/Vtop_tb +verilator+seed+$(SEED) +seed=$(SEED) +width=768 +height=1080

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module dnr_window_fetch $(RTL)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module dnr_line_buffer $(RTL) $(MODELS)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module dnr_qp_buffer $(RTL)

clean:
	rm -rf $(BUILD)
