# TESTBENCH

BENCH_DIR     := $(BUILD)/bench
BENCH_TOP     := bf_ring_tb
BENCH_TESTS   := sustained latency reorder stall starve regport reset_ring reset_reg reset_both shift mixed
BENCH_FILES   := tb/bf_ring_agents.sv tb/bf_ring_passthru.sv tb/bf_ring_regport.sv tb/bf_ring_tb.sv
BENCH_RTL     ?= $(wildcard rtl/bf_pkg.sv) $(sort $(filter-out rtl/bf_pkg.sv,$(wildcard rtl/*.sv)))
BENCH_KIT     ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
BENCH_CELLS   ?= $(addprefix $(BENCH_KIT)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
BENCH_PERIOD  ?= 0.943
BENCH_THREADS ?= 2

# The tile's own bench drives one stop's ring, bus and agent ports directly.
TILE_BENCH_TOP   := bf_tile_tb
TILE_BENCH_TESTS := ports
TILE_BENCH_FILES := tb/bf_tile_tb.sv

.PHONY: bench bench-verilator bench-tile-verilator

# Every run in the simulator, through its own script.
bench: $(BENCH_FILES) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)/sim
	@printf '%s\n' $(abspath $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES)) > $(BENCH_DIR)/sim/files.f
	@SIM_EXE=$(SIM_EXE) tools/bench_sim.sh $(BENCH_DIR)/sim/files.f $(BENCH_TOP) $(BENCH_DIR)/sim $(BENCH_PERIOD) $(BENCH_TESTS)

# Every run in Verilator, built and run as sign-off does.
$(BENCH_DIR)/verilator/bench: $(BENCH_FILES) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  -Wno-UNOPTFLAT --top-module $(BENCH_TOP) -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/verilator -o bench \
	  -DFUNCTIONAL -Irtl $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BENCH_DIR)/verilator/build.log; exit 1; }

bench-verilator: $(BENCH_DIR)/verilator/bench
	@failed=0; total=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/verilator/$$test.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/verilator/bench +test=$$test +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  time=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + time)); \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-12s %-5s %6d ms  %s\n' $$test $$result $$time "$$(grep -m 1 '^FIGURE sustained_flits' $$log)"; \
	done; \
	printf 'all runs %d ms\n' $$total; \
	exit $$failed

# The tile's bench in Verilator, as sign-off runs it beside the top's.
$(BENCH_DIR)/verilator_tile/bench: $(TILE_BENCH_FILES) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)/verilator_tile
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  -Wno-UNOPTFLAT --top-module $(TILE_BENCH_TOP) -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/verilator_tile -o bench \
	  -DFUNCTIONAL -Irtl $(BENCH_RTL) $(BENCH_CELLS) $(TILE_BENCH_FILES) > $(BENCH_DIR)/verilator_tile/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BENCH_DIR)/verilator_tile/build.log; exit 1; }

bench-tile-verilator: $(BENCH_DIR)/verilator_tile/bench
	@failed=0; \
	for test in $(TILE_BENCH_TESTS); do \
	  log=$(BENCH_DIR)/verilator_tile/$$test.log; \
	  $(BENCH_DIR)/verilator_tile/bench +test=$$test +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v -e '^- ' -e '^ *$$' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-12s %-5s\n' $$test $$result; \
	done; \
	exit $$failed

# CONTROLLER SHIFT BENCH
# TCC_RTL names the RTL folder, so that another copy of rtl/ can be run
# into its own output folder (TCC_BENCH_DIR).
TCC_RTL        ?= rtl
TCC_BENCH_DIR  ?= $(BENCH_DIR)/tcc
TCC_SEED       ?= 1
TCC_BENCH_TOP  := bf_ring_tcc_tb
TCC_BENCH_FILE := tb/bf_ring_tcc_tb.sv
TCC_BENCH_RTL   = $(wildcard $(TCC_RTL)/bf_pkg.sv) $(sort $(filter-out $(TCC_RTL)/bf_pkg.sv,$(wildcard $(TCC_RTL)/*.sv)))

.PHONY: bench-tcc bench-tcc-verilator

bench-tcc: $(TCC_BENCH_FILE) $(TCC_BENCH_RTL)
	@mkdir -p $(TCC_BENCH_DIR)/sim
	@printf '%s\n' $(abspath $(TCC_BENCH_RTL) $(BENCH_CELLS) $(TCC_BENCH_FILE)) > $(TCC_BENCH_DIR)/sim/files.f
	@SIM_EXE=$(SIM_EXE) SEED=$(TCC_SEED) tools/bench_sim.sh $(TCC_BENCH_DIR)/sim/files.f $(TCC_BENCH_TOP) $(TCC_BENCH_DIR)/sim $(BENCH_PERIOD) tcc

# Every $error would end the run at the first, so the limit is raised to
# let the bench print its summary.
$(TCC_BENCH_DIR)/verilator/bench: $(TCC_BENCH_FILE) $(TCC_BENCH_RTL)
	@mkdir -p $(TCC_BENCH_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  -Wno-UNOPTFLAT --top-module $(TCC_BENCH_TOP) -j $(BENCH_THREADS) --Mdir $(TCC_BENCH_DIR)/verilator -o bench \
	  -DFUNCTIONAL -I$(TCC_RTL) $(TCC_BENCH_RTL) $(BENCH_CELLS) $(TCC_BENCH_FILE) > $(TCC_BENCH_DIR)/verilator/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(TCC_BENCH_DIR)/verilator/build.log; exit 1; }

bench-tcc-verilator: $(TCC_BENCH_DIR)/verilator/bench
	@log=$(TCC_BENCH_DIR)/verilator/tcc.log; \
	start=$$(date +%s%N); \
	$(TCC_BENCH_DIR)/verilator/bench +verilator+seed+$(TCC_SEED) +verilator+error+limit+100000 > $$log 2>&1; \
	code=$$?; \
	time=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	last=$$(grep -v -e '^- ' -e '^ *$$' $$log | tail -n 1); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then result=pass; else result=FAIL; fi; \
	printf '%-12s %-5s %6d ms  seed %s\n' tcc $$result $$time $(TCC_SEED); \
	[ $$result = pass ]

# FAILING CONTROLLERS
# Release 1.2's controller and two changed copies of rtl/ring_tcc.sv, on each
# of which named checks of the controller bench must fail.
CONTROLLER_CASES_OUT ?= $(BUILD)/controller/cases

.PHONY: controller-cases
controller-cases:
	CASES_OUT=$(CONTROLLER_CASES_OUT) tests/cases/controller/run_cases.sh
