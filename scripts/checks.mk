# TOP LEVEL CHECKS
TOP_CHECKS   := $(BUILD)/rtl_top
TOP_RTL_DIR  ?= rtl
TOP_RTL      := $(TOP_RTL_DIR)/bf_pkg.sv $(filter-out $(TOP_RTL_DIR)/bf_pkg.sv,$(sort $(wildcard $(TOP_RTL_DIR)/*.sv)))
KIT_CELLS    := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
                  AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)

.PHONY: lint-top reset-sim

# Lint of the whole RTL under the top
lint-top:
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module bf_ring \
	  scripts/lint.vlt $(TOP_RTL) $(addprefix -v ,$(KIT_CELLS))

# Four-state reset simulation from unknown flops
reset-sim:
	mkdir -p $(TOP_CHECKS)/reset_sim
	printf '%s\n' $(TOP_RTL) scripts/reset_x_tb.sv > $(TOP_CHECKS)/reset_sim/files.f
	printf -- '-v %s\n' $(KIT_CELLS) >> $(TOP_CHECKS)/reset_sim/files.f
	SIM_EXE=$(SIM_EXE) tools/sim_four_state.sh $(TOP_CHECKS)/reset_sim/files.f reset_x_tb \
	  $(TOP_CHECKS)/reset_sim/run.log
	grep -q '^RESET X CHECK PASS' $(TOP_CHECKS)/reset_sim/run.log
