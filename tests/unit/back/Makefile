# Back-end unit test: make -C tests/unit/back [LANES=n] [SEED=n]

ROOT := $(abspath ../../..)
LANES ?= 3
BUILD ?= $(ROOT)/build/back/unit-l$(LANES)
SEED ?= 1

RTL := $(addprefix $(ROOT)/, \
  tb/models/ICGx1_ASAP7_75t_L.v \
  tb/models/fakeram_256x128.v \
  rtl/dnr_pkg.sv \
  rtl/dnr_clock_gate.sv \
  rtl/dnr_sram_carry.sv \
  rtl/dnr_lane_combine.sv \
  rtl/dnr_acc_tile.sv \
  rtl/dnr_carry_store.sv)

.PHONY: test lint clean

test: $(BUILD)/Vtb_back
	$(BUILD)/Vtb_back +seed=$(SEED)

$(BUILD)/Vtb_back: $(RTL) tb_back.sv
	verilator --binary --timing --assert -j 3 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  -DLANES=$(LANES) --top-module tb_back --Mdir $(BUILD) -o Vtb_back $(RTL) tb_back.sv

lint:
	verilator --lint-only -Wall -GLANES=$(LANES) --top-module dnr_lane_combine $(ROOT)/rtl/dnr_pkg.sv $(ROOT)/rtl/dnr_lane_combine.sv
	verilator --lint-only -Wall -GLANES=$(LANES) --top-module dnr_acc_tile $(RTL)
	verilator --lint-only -Wall -GLANES=$(LANES) --top-module dnr_carry_store $(RTL)

clean:
	rm -rf $(BUILD)
