# Transform lane unit test: make -C tests/unit/lane [SEED=n]

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/lane/unit
SEED ?= 1

RTL := $(addprefix $(ROOT)/rtl/, \
  dnr_pkg.sv \
  dnr_carry_save.sv \
  dnr_product_sum.sv \
  dnr_fwd_engine.sv \
  dnr_inv_engine.sv \
  dnr_transpose.sv \
  dnr_threshold_count.sv \
  dnr_weight_mul.sv \
  dnr_lane.sv)

.PHONY: test lint clean

test: $(BUILD)/Vtb_lane
	$(BUILD)/Vtb_lane +verilator+seed+$(SEED)

$(BUILD)/Vtb_lane: $(RTL) tb_lane.sv tb_lane_main.cpp
	verilator --cc --exe --build -j 2 --threads 1 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --top-module tb_lane --Mdir $(BUILD) -o Vtb_lane $(RTL) tb_lane.sv $(abspath tb_lane_main.cpp)

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module dnr_lane $(RTL)

clean:
	rm -rf $(BUILD)
