diff --git a/scripts/scan.mk b/scripts/scan.mk
index 856122a..73d3204 100644
--- a/scripts/scan.mk
+++ b/scripts/scan.mk
@@ -69,13 +69,23 @@ $(SCAN_SIM)/cells/%: $(KIT_MODELS)
 	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$source > $@
 
 # SIMULATION
-# Arguments: level, netlists, log folder, level define.
+# The top's run also shifts the controller's chain TCC_SHIFTS times between
+# segments of TCC_SEGMENT cycles, with the main chains loaded.
+TCC_SHIFTS  ?= 16
+TCC_SEGMENT ?= 24
+
+# The top's run took 4 to 7 minutes with the controller shifts, against a
+# limit of 10 for other simulations.
+SCAN_TIMEOUT ?= 1200
+
+# Arguments: level, netlists, log folder, level define, chain description
+# (the level's hand-off description if empty), further plusargs.
 define scan_simulation
 	@mkdir -p $(3)
 	printf '%s\n' $(4) > $(3)/level.svh
 	{ echo $(3)/level.svh; echo $(ROOT)/scripts/scan_shift_tb.sv; printf -- '-v %s\n' $(SCAN_MODELS) $(2); } > $(3)/files.f
-	SIM_EXE=$(SIM_EXE) SEED=$(SCAN_SEED) $(ROOT)/tools/sim_four_state.sh $(3)/files.f scan_shift_tb $(3)/run.log \
-	  +chains=$(HANDOFF)/$(1)/chains.txt
+	SIM_EXE=$(SIM_EXE) SEED=$(SCAN_SEED) SIM_TIMEOUT=$(SCAN_TIMEOUT) $(ROOT)/tools/sim_four_state.sh $(3)/files.f scan_shift_tb $(3)/run.log \
+	  +chains=$(or $(strip $(5)),$(HANDOFF)/$(1)/chains.txt) $(6)
 	grep -E '^(pass|FAIL|ERROR) ' $(3)/run.log | grep -v '^pass' | head -20 || true
 	grep -q '^SCAN SHIFT PASS' $(3)/run.log
 endef
@@ -85,7 +95,24 @@ scan-sim-tile: chains-tile $(TILE_SCAN_NETLIST) $(SCAN_MODELS)
 
 # The top runs on its own netlist with the tile's netlist for all eight stops.
 scan-sim-ring: chains-ring $(TILE_SCAN_NETLIST) $(RING_SCAN_NETLIST) $(SCAN_MODELS)
-	$(call scan_simulation,bf_ring,$(RING_SCAN_NETLIST) $(TILE_SCAN_NETLIST),$(SCAN_SIM)/bf_ring,'`define SCAN_RING')
+	$(call scan_simulation,bf_ring,$(RING_SCAN_NETLIST) $(TILE_SCAN_NETLIST),$(SCAN_SIM)/bf_ring,'`define SCAN_RING',,\
+	  +tcc_shifts=$(TCC_SHIFTS) +tcc_segment=$(TCC_SEGMENT))
+
+# The same run on netlists and a chain description given by path, which
+# are taken as they are: an ECO layout's, or a release build's. Both
+# netlists come from the router's write_verilog.
+TCC_RING_NETLIST ?= $(RING_SCAN_NETLIST)
+TCC_TILE_NETLIST ?= $(TILE_SCAN_NETLIST)
+TCC_CHAINS       ?= $(HANDOFF)/bf_ring/chains.txt
+TCC_SCAN_OUT     ?= $(SCAN_SIM)/bf_ring_tcc
+
+.PHONY: scan-sim-tcc
+scan-sim-tcc: $(SCAN_MODELS)
+	@for file in $(TCC_RING_NETLIST) $(TCC_TILE_NETLIST) $(TCC_CHAINS); do \
+	  [ -f $$file ] || { echo "missing $$file"; exit 1; }; \
+	done
+	$(call scan_simulation,bf_ring,$(TCC_RING_NETLIST) $(TCC_TILE_NETLIST),$(TCC_SCAN_OUT),'`define SCAN_RING',\
+	  $(TCC_CHAINS),+tcc_shifts=$(TCC_SHIFTS) +tcc_segment=$(TCC_SEGMENT))
 
 # FAILING INPUTS
 # A tile netlist with one chain link cut, and descriptions with a wrong
diff --git a/scripts/scan_shift_tb.sv b/scripts/scan_shift_tb.sv
index 54c6939..ac698f0 100644
--- a/scripts/scan_shift_tb.sv
+++ b/scripts/scan_shift_tb.sv
@@ -73,12 +73,18 @@ module scan_shift_tb;
     .scan_phase_mark (scan_phase_mark)
   );
 
+  bit clock_free = 1'b1;                  // else the bench drives clk_test itself
+
   initial begin
     half_period = 1.25;
     clk_test = 1'b0;
     forever begin
       #(half_period);
-      clk_test = ~clk_test;
+      if (clock_free) begin
+        clk_test = ~clk_test;
+      end else begin
+        wait (clock_free);
+      end
     end
   end
 `else
@@ -129,6 +135,286 @@ module scan_shift_tb;
     end
   endtask
 
+`ifdef SCAN_RING
+  // CONTROLLER SHIFTS WITH THE CHAINS LOADED
+  // The main chains shift a long pattern. Between segments the tester
+  // stops clk_test low, shifts the controller's chain at 100 MHz with every
+  // scan_en low, lowers scan_tcc_en while clk_test is low and returns to
+  // 400 MHz. It takes the first phase edge from the bits it shifted in, so
+  // every chain must go on where it stopped.
+  localparam int STREAM_BITS = 4096;
+
+  // States as {divider[1], divider[0], stage2, stage1}
+  localparam logic [3:0] TCC_ORDER [16] = '{4'h3, 4'h7, 4'hf, 4'hb, 4'h2, 4'h6, 4'he, 4'ha,
+                                            4'h1, 4'h5, 4'hd, 4'h9, 4'h0, 4'h4, 4'hc, 4'h8};
+
+  function automatic string tcc_flop(int flop);
+    case (flop)
+      0:       return "u_divider_reset.stage1";
+      1:       return "u_divider_reset.stage2";
+      2:       return "u_tcc.divider[0]";
+      default: return "u_tcc.divider[1]";
+    endcase
+  endfunction
+
+  int   tcc_position [4] = '{-1, -1, -1, -1};
+  int   tcc_shifts;
+  int   tcc_segment;
+  int   tcc_done;
+  bit   tcc_ran;
+  int   tcc_checked;
+  int   tcc_wrong;
+  int   tcc_unknown;
+  bit   [15:0] tcc_states;
+  logic [STREAM_BITS-1:0] kept_stream [SCAN_PORTS];
+  int   kept_fed     [SCAN_PORTS];
+  int   kept_checked [SCAN_PORTS];
+  int   kept_wrong   [SCAN_PORTS];
+  int   kept_unknown [SCAN_PORTS];
+  int   segment_wrong;
+  int   segment_unknown;
+  logic tcc_model [MAX_CYCLES];
+  bit   tcc_known [MAX_CYCLES];
+
+  function automatic bit has_text(string text, string part);
+    for (int start = 0; start + part.len() <= text.len(); start++) begin
+      if (text.substr(start, start + part.len() - 1) == part) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  task automatic read_controller_flop(string line);
+    int    position;
+    string instance_name;
+    if ($sscanf(line, "flop tcc %d %s", position, instance_name) != 2) begin
+      $display("ERROR unreadable controller flop line: %s", line);
+      errors++;
+      return;
+    end
+    for (int flop = 0; flop < 4; flop++) begin
+      if (has_text(instance_name, tcc_flop(flop))) begin
+        tcc_position[flop] = position;
+      end
+    end
+  endtask
+
+  // The divider runs 00, 01, 11, 10 (divider[1:0]) and raises phases 0, 1, 2
+  // and 3 on those steps. Its reset is stage2, which takes stage1 and then
+  // rst_ring_n; in reset it is 00 and every phase is stopped. A 0 in either
+  // synchronizer flop restarts the phases at phase 0, at the third rising
+  // edge of clk_test after scan_tcc_en falls when stage1 holds it, else at
+  // the second. Otherwise the divider takes one step and the phase of its
+  // next step rises at the second edge.
+  task automatic first_phase_edge(logic stage1, logic stage2, logic [1:0] divider,
+                                  output int phase, output int edge_number);
+    if (!stage1) begin
+      phase       = 0;
+      edge_number = 3;
+    end else if (!stage2) begin
+      phase       = 0;
+      edge_number = 2;
+    end else begin
+      divider = {divider[0], ~divider[1]};
+      case (divider)
+        2'b00:   phase = 0;
+        2'b01:   phase = 1;
+        2'b11:   phase = 2;
+        default: phase = 3;
+      endcase
+      edge_number = 2;
+    end
+  endtask
+
+  // Edge k comes at first + 2.5 ns * k on phase (first_phase + k) % 4, and
+  // the bench drives clk_test for it.
+  task automatic shift_kept(real first, int first_phase, int edges);
+    real edge_time;
+    int  phase;
+    int  out_bit;
+    int  loaded;
+    for (int k = 0; k < edges; k++) begin
+      edge_time = first + 2.5 * k;
+      phase     = (first_phase + k) % 4;
+      wait_until(edge_time - WINDOW);
+      for (int chain = 0; chain < SCAN_PORTS; chain++) begin
+        if (chain_listed[chain] && chain_phase[chain] == phase) begin
+          scan_in[chain] = kept_stream[chain][kept_fed[chain]];
+        end
+      end
+      wait_until(edge_time);
+      clk_test = 1'b1;
+      wait_until(edge_time + WINDOW);
+      for (int chain = 0; chain < SCAN_PORTS; chain++) begin
+        if (!chain_listed[chain] || chain_phase[chain] != phase) begin
+          continue;
+        end
+        scan_in[chain] = 1'bx;
+        loaded = kept_fed[chain] - chain_length[chain] + 1;
+        kept_fed[chain]++;
+        if (loaded < 0) begin
+          continue;
+        end
+        out_bit = chain_out[chain];
+        kept_checked[chain]++;
+        if ($isunknown(scan_out[out_bit])) begin
+          kept_unknown[chain]++;
+          segment_unknown++;
+        end else if (scan_out[out_bit] !== (kept_stream[chain][loaded] ^ chain_inversion[chain][0])) begin
+          kept_wrong[chain]++;
+          segment_wrong++;
+        end
+      end
+      wait_until(edge_time + 1.25);
+      clk_test = 1'b0;
+    end
+  endtask
+
+  task automatic check_controller_out();
+    if (!tcc_known[controller_length - 1]) begin
+      return;
+    end
+    tcc_checked++;
+    if ($isunknown(scan_tcc_out)) begin
+      tcc_unknown++;
+    end else if (scan_tcc_out !== (tcc_model[controller_length - 1] ^ controller_inversion[0])) begin
+      tcc_wrong++;
+    end
+  endtask
+
+  // Shift 0 loads the chains and ends with the last segment's unload, so
+  // shifts 1 to the given number meet loaded chains. The four states with
+  // the synchronizer at 11 come first.
+  task automatic controller_shifts(int shifts, int segment);
+    logic [MAX_CYCLES-1:0] bits;
+    logic [3:0] state;
+    real  low_start;
+    real  fall_at;
+    real  resume;
+    int   count;
+    int   phase;
+    int   edge_number;
+    int   cycles;
+    int   last_phase;
+    int   loaded_bits;
+
+    loaded_bits = longest + MARGIN;
+    if (2 * loaded_bits + shifts * segment > STREAM_BITS) begin
+      $display("ERROR %0d controller shifts of %0d cycles need more than %0d pattern bits", shifts, segment,
+               STREAM_BITS);
+      errors++;
+      return;
+    end
+    for (int chain = 0; chain < SCAN_PORTS; chain++) begin
+      for (int cycle = 0; cycle < STREAM_BITS; cycle++) begin
+        kept_stream[chain][cycle] = $urandom_range(1);
+      end
+    end
+    tcc_ran = 1'b1;
+
+    // clk_test runs at 10 ns with scan_tcc_en high and is held from its next fall.
+    @(negedge clk_test);
+    clock_free = 1'b0;
+    low_start  = $realtime;
+    for (int flop = 0; flop < controller_length; flop++) begin
+      tcc_known[flop] = 1'b0;
+    end
+
+    for (int shift = 0; shift <= shifts; shift++) begin
+      state = shift == 0 ? 4'($urandom_range(15)) : TCC_ORDER[(shift - 1) % 16];
+      segment_wrong   = 0;
+      segment_unknown = 0;
+
+      // stop in scan_en, start the controller's shift
+      wait_until(low_start + 0.5 + 0.1 * $urandom_range(20));
+      scan_en = '0;
+      #0.5;
+      scan_tcc_en = 1'b1;
+      count = controller_length + $urandom_range(2);
+      for (int j = 0; j < count; j++) begin
+        bits[j] = $urandom_range(1);
+      end
+      for (int flop = 0; flop < 4; flop++) begin
+        bits[count - 1 - tcc_position[flop]] = state[flop];
+      end
+      for (int j = 0; j < count; j++) begin
+        #2.5;
+        check_controller_out();
+        scan_tcc_in = bits[j];
+        #2.5;
+        clk_test = 1'b1;
+        for (int flop = controller_length - 1; flop > 0; flop--) begin
+          tcc_model[flop] = tcc_model[flop - 1];
+          tcc_known[flop] = tcc_known[flop - 1];
+        end
+        tcc_model[0] = bits[j];
+        tcc_known[0] = 1'b1;
+        #5.0;
+        clk_test = 1'b0;
+      end
+      low_start = $realtime;
+
+      // lower scan_tcc_en somewhere in the low time, then scan_en
+      fall_at = 0.2 + 0.1 * $urandom_range(40);
+      wait_until(low_start + fall_at);
+      check_controller_out();
+      scan_tcc_in = 1'bx;
+      scan_tcc_en = 1'b0;
+      wait_until(low_start + fall_at + (5.0 - fall_at) / 2.0);
+      scan_en = 4'hf;
+
+      // realign from the bits shifted in
+      first_phase_edge(tcc_model[tcc_position[0]], tcc_model[tcc_position[1]],
+                       {tcc_model[tcc_position[3]], tcc_model[tcc_position[2]]}, phase, edge_number);
+      resume = low_start + 5.0;
+      for (int k = 0; k < edge_number - 1; k++) begin
+        wait_until(resume + 2.5 * k);
+        clk_test = 1'b1;
+        #1.25;
+        clk_test = 1'b0;
+      end
+      cycles = (shift == 0 || shift == shifts) ? loaded_bits : segment;
+      shift_kept(resume + 2.5 * (edge_number - 1), phase, 4 * cycles);
+      low_start = $realtime;
+
+      if (shift > 0) begin
+        tcc_done++;
+        tcc_states[state] = 1'b1;
+      end
+      $display("controller shift %0d: stage1 %b stage2 %b divider %b%b, phase %0d first at clk_test edge %0d; %0d wrong and %0d unknown bits in the %0d cycles after it",
+               shift, tcc_model[tcc_position[0]], tcc_model[tcc_position[1]], tcc_model[tcc_position[3]],
+               tcc_model[tcc_position[2]], phase, edge_number, segment_wrong, segment_unknown, cycles);
+
+      // The last phase to rise gives the divider, and rst_ring_n is high.
+      last_phase = (phase + 3) % 4;
+      for (int flop = 0; flop < controller_length; flop++) begin
+        tcc_known[flop] = 1'b0;
+      end
+      tcc_model[tcc_position[0]] = 1'b1;
+      tcc_model[tcc_position[1]] = 1'b1;
+      tcc_model[tcc_position[2]] = last_phase == 0 || last_phase == 1;
+      tcc_model[tcc_position[3]] = last_phase == 1 || last_phase == 2;
+      for (int flop = 0; flop < 4; flop++) begin
+        tcc_known[tcc_position[flop]] = 1'b1;
+      end
+    end
+  endtask
+
+  task automatic report_controller_shifts();
+    string verdict;
+    int    states;
+    states  = $countones(tcc_states);
+    verdict = (tcc_done == tcc_shifts && states == (tcc_shifts < 16 ? tcc_shifts : 16) && tcc_checked >= 4 * tcc_shifts &&
+               tcc_wrong == 0 && tcc_unknown == 0) ? "pass" : "FAIL";
+    $display("%s scan_tcc_in to scan_tcc_out in %0d of %0d controller shifts with the chains loaded, %0d of 16 states: %0d bits checked, %0d wrong, %0d unknown",
+             verdict, tcc_done, tcc_shifts, states, tcc_checked, tcc_wrong, tcc_unknown);
+    if (verdict != "pass") begin
+      errors++;
+    end
+  endtask
+`endif
+
   // CHAIN DESCRIPTION
   // Chain lines give index, scan_in, scan_out, clock, enable, length,
   // inversion and lockup latches.
@@ -153,6 +439,12 @@ module scan_shift_tb;
       $finish;
     end
     while ($fgets(line, file) > 0) begin
+`ifdef SCAN_RING
+      if (line.len() > 9 && line.substr(0, 8) == "flop tcc ") begin
+        read_controller_flop(line);
+        continue;
+      end
+`endif
       if (line.len() < 6 || line.substr(0, 5) != "chain ") begin
         continue;
       end
@@ -221,6 +513,13 @@ module scan_shift_tb;
       $display("ERROR no controller chain");
       errors++;
     end
+    for (int flop = 0; flop < 4; flop++) begin
+      if (tcc_position[flop] < 0 || tcc_position[flop] >= controller_length) begin
+        $display("ERROR controller flop %s at position %0d of %0d", tcc_flop(flop), tcc_position[flop],
+                 controller_length);
+        errors++;
+      end
+    end
 `endif
   endtask
 
@@ -390,6 +689,22 @@ module scan_shift_tb;
                      bits, wrong, unknown);
       end
     end
+
+    if (!$value$plusargs("tcc_shifts=%d", tcc_shifts)) begin
+      tcc_shifts = 16;
+    end
+    if (!$value$plusargs("tcc_segment=%d", tcc_segment)) begin
+      tcc_segment = 24;
+    end
+    // A failed shift gives no alignment to trust, so the step is left out.
+    if (tcc_shifts > 0) begin
+      if (errors == 0 && mismatches.sum() == 0 && unknowns.sum() == 0) begin
+        controller_shifts(tcc_shifts, tcc_segment);
+      end else begin
+        $display("ERROR controller shifts with the chains loaded left out after the failures above");
+        errors++;
+      end
+    end
 `endif
 
     // REPORT
@@ -404,6 +719,18 @@ module scan_shift_tb;
                      chain_length[chain], chain_inversion[chain], checked[chain], mismatches[chain], unknowns[chain]);
       end
     end
+`ifdef SCAN_RING
+    if (tcc_ran) begin
+      for (int chain = 0; chain < SCAN_PORTS; chain++) begin
+        if (chain_listed[chain]) begin
+          report_chain($sformatf("scan_in[%0d] to scan_out[%0d] across controller shifts", chain, chain_out[chain]),
+                       $sformatf("clk_sh%0d", chain_phase[chain]), chain_length[chain], chain_inversion[chain],
+                       kept_checked[chain], kept_wrong[chain], kept_unknown[chain]);
+        end
+      end
+      report_controller_shifts();
+    end
+`endif
     if (errors == 0) begin
       $display("SCAN SHIFT PASS: %0d chains of up to %0d flops, %0d shift cycles",
                SCAN_PORTS + controller_listed, longest, cycles);
diff --git a/tb/bench.mk b/tb/bench.mk
index ff55d5f..776018b 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -63,3 +63,40 @@ bench-tile-verilator: $(BENCH_DIR)/verilator_tile/bench
 	  printf '%-12s %-5s\n' $$test $$result; \
 	done; \
 	exit $$failed
+
+# CONTROLLER SHIFT BENCH
+# TCC_RTL names the RTL folder, so that another copy of rtl/ can be run
+# into its own output folder (TCC_BENCH_DIR).
+TCC_RTL        ?= rtl
+TCC_BENCH_DIR  ?= $(BENCH_DIR)/tcc
+TCC_SEED       ?= 1
+TCC_BENCH_TOP  := bf_ring_tcc_tb
+TCC_BENCH_FILE := tb/bf_ring_tcc_tb.sv
+TCC_BENCH_RTL   = $(wildcard $(TCC_RTL)/bf_pkg.sv) $(sort $(filter-out $(TCC_RTL)/bf_pkg.sv,$(wildcard $(TCC_RTL)/*.sv)))
+
+.PHONY: bench-tcc bench-tcc-verilator
+
+bench-tcc: $(TCC_BENCH_FILE) $(TCC_BENCH_RTL)
+	@mkdir -p $(TCC_BENCH_DIR)/sim
+	@printf '%s\n' $(abspath $(TCC_BENCH_RTL) $(BENCH_CELLS) $(TCC_BENCH_FILE)) > $(TCC_BENCH_DIR)/sim/files.f
+	@SIM_EXE=$(SIM_EXE) SEED=$(TCC_SEED) tools/bench_sim.sh $(TCC_BENCH_DIR)/sim/files.f $(TCC_BENCH_TOP) $(TCC_BENCH_DIR)/sim $(BENCH_PERIOD) tcc
+
+# Every $error would end the run at the first, so the limit is raised to
+# let the bench print its summary.
+$(TCC_BENCH_DIR)/verilator/bench: $(TCC_BENCH_FILE) $(TCC_BENCH_RTL)
+	@mkdir -p $(TCC_BENCH_DIR)/verilator
+	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
+	  -Wno-UNOPTFLAT --top-module $(TCC_BENCH_TOP) -j $(BENCH_THREADS) --Mdir $(TCC_BENCH_DIR)/verilator -o bench \
+	  -DFUNCTIONAL -I$(TCC_RTL) $(TCC_BENCH_RTL) $(BENCH_CELLS) $(TCC_BENCH_FILE) > $(TCC_BENCH_DIR)/verilator/build.log 2>&1 \
+	  || { grep -m 5 '%Error' $(TCC_BENCH_DIR)/verilator/build.log; exit 1; }
+
+bench-tcc-verilator: $(TCC_BENCH_DIR)/verilator/bench
+	@log=$(TCC_BENCH_DIR)/verilator/tcc.log; \
+	start=$$(date +%s%N); \
+	$(TCC_BENCH_DIR)/verilator/bench +verilator+seed+$(TCC_SEED) +verilator+error+limit+100000 > $$log 2>&1; \
+	code=$$?; \
+	time=$$(( ($$(date +%s%N) - start) / 1000000 )); \
+	last=$$(grep -v -e '^- ' -e '^ *$$' $$log | tail -n 1); \
+	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then result=pass; else result=FAIL; fi; \
+	printf '%-12s %-5s %6d ms  seed %s\n' tcc $$result $$time $(TCC_SEED); \
+	[ $$result = pass ]
diff --git a/tb/bf_ring_tcc_tb.sv b/tb/bf_ring_tcc_tb.sv
new file mode 100644
index 0000000..5ecb73c
--- /dev/null
+++ b/tb/bf_ring_tcc_tb.sv
@@ -0,0 +1,591 @@
+`timescale 1ns/1ps
+
+module bf_ring_tcc_tb;
+
+  localparam real FAST_HALF   = 1.25;     // 400 MHz
+  localparam real SLOW_HALF   = 5.0;      // 100 MHz, controller shift
+  localparam real EDGE_WINDOW = 0.05;     // ns after a clk_test edge
+  localparam int  CLOCKS      = 12;       // phases 0 to 3, then the pins of stops 0 to 7
+  localparam int  SHOWN       = 6;        // failures printed per check
+  localparam int  ALIGNMENTS  = 4;
+  localparam int  SHORT_RUNS  = 16;
+
+  // CHECKS
+  typedef enum int {QUIET, ALIGN, SINGLE, ORDER, WIDTH, FIRST, TILE, CHAIN, MARK, CHECKS} check_t;
+
+  string check_name [CHECKS] = '{"quiet", "align", "single", "order", "width", "first", "tile", "chain", "mark"};
+  int    failures   [CHECKS];
+  int    checked    [CHECKS];
+  int    shown      [CHECKS];                // cleared for each part of the run
+  bit    checks_on;
+
+  function automatic void fail(check_t check, string text);
+    failures[check]++;
+    shown[check]++;
+    if (shown[check] <= SHOWN)
+      $error("%s: %s (%0.3f ns)", check_name[check], text, $realtime);
+  endfunction
+
+  // DUT
+  logic          clk_ring = 1'b0;
+  logic          clk_reg = 1'b0;
+  logic          clk_test = 1'b0;
+  logic          rst_ring_n = 1'b0;
+  logic          rst_reg_n = 1'b0;
+  logic          test_mode = 1'b0;
+  logic [3:0]    scan_en = '0;
+  logic          scan_tcc_en = 1'b0;
+  logic          scan_tcc_in = 1'b0;
+  logic          scan_tcc_out;
+  logic          scan_phase_mark;
+  logic [7:0]    ag_inj_ready;
+  logic [7:0]    ag_ej_valid;
+  logic [23:0]   ag_ej_src;
+  logic [7:0]    ag_ej_class;
+  logic [1023:0] ag_ej_payload;
+  logic [255:0]  pt_east_out;
+  logic [255:0]  pt_out;
+  logic          rp_ack;
+  logic [31:0]   rp_rdata;
+  logic [133:0]  scan_out;
+
+  bf_ring dut (
+    .clk_ring        (clk_ring),
+    .clk_reg         (clk_reg),
+    .clk_test        (clk_test),
+    .rst_ring_n      (rst_ring_n),
+    .rst_reg_n       (rst_reg_n),
+    .test_mode       (test_mode),
+    .ag_inj_valid    ('0),
+    .ag_inj_ready    (ag_inj_ready),
+    .ag_inj_dest     ('0),
+    .ag_inj_type     ('0),
+    .ag_inj_payload  ('0),
+    .ag_ej_valid     (ag_ej_valid),
+    .ag_ej_ready     ('0),
+    .ag_ej_src       (ag_ej_src),
+    .ag_ej_class     (ag_ej_class),
+    .ag_ej_payload   (ag_ej_payload),
+    .pt_in           ('0),
+    .pt_east_out     (pt_east_out),
+    .pt_east_in      ('0),
+    .pt_out          (pt_out),
+    .rp_req          (1'b0),
+    .rp_we           (1'b0),
+    .rp_addr         ('0),
+    .rp_wdata        ('0),
+    .rp_ack          (rp_ack),
+    .rp_rdata        (rp_rdata),
+    .scan_en         (scan_en),
+    .scan_in         ('0),
+    .scan_out        (scan_out),
+    .scan_tcc_en     (scan_tcc_en),
+    .scan_tcc_in     (scan_tcc_in),
+    .scan_tcc_out    (scan_tcc_out),
+    .scan_phase_mark (scan_phase_mark)
+  );
+
+  // WATCHED CLOCKS
+  // Clock i belongs to phase i % 4. Set 0 is the controller's outputs, set 1
+  // the tiles' clock pins.
+  wire [CLOCKS-1:0] clocks;
+
+  assign clocks[3:0] = dut.u_tcc.clk_phase;
+  assign clocks[4]   = dut.u_stop0.clk;
+  assign clocks[5]   = dut.u_stop1.clk;
+  assign clocks[6]   = dut.u_stop2.clk;
+  assign clocks[7]   = dut.u_stop3.clk;
+  assign clocks[8]   = dut.u_stop4.clk;
+  assign clocks[9]   = dut.u_stop5.clk;
+  assign clocks[10]  = dut.u_stop6.clk;
+  assign clocks[11]  = dut.u_stop7.clk;
+
+  function automatic string clock_name(int i);
+    return i < 4 ? $sformatf("clk_phase[%0d]", i) : $sformatf("u_stop%0d.clk", i - 4);
+  endfunction
+
+  // EDGE BOOKKEEPING
+  int  edge_count;
+  real edge_time = -1.0;
+  bit  window;                            // the divider runs freely
+  int  window_edge;                       // clk_test edges before the window opened
+  bit  first_pending [2];
+  bit  baseline      [2];
+  int  last_edge     [2] = '{-10, -10};
+  int  last_phase    [2];
+  int  first_phase   [2];
+  int  first_edge    [2];
+  int  rise_edge     [CLOCKS];
+  real rise_time     [CLOCKS];
+  int  fall_edge     [CLOCKS];
+  bit  rise_in_window [CLOCKS];
+  bit  fall_in_window [CLOCKS];
+  logic [3:0] run_state;
+
+  initial begin
+    for (int i = 0; i < CLOCKS; i++)
+      rise_edge[i] = -10;
+  end
+
+  function automatic bit on_clock_edge();
+    return clk_test === 1'b1 && $realtime - edge_time <= EDGE_WINDOW;
+  endfunction
+
+  // The divider's reset stops a high phase at the next falling edge of
+  // clk_test, half a period before the divider's first reset edge.
+  real fall_time = -1.0;
+
+  always @(negedge clk_test)
+    fall_time = $realtime;
+
+  function automatic bit reset_cut();
+    return clk_test === 1'b0 && $realtime - fall_time <= EDGE_WINDOW && dut.u_tcc.divider_rst_n === 1'b0;
+  endfunction
+
+  // Within a window every clk_test edge raises the next phase.
+  always @(posedge clk_test) begin
+    if (checks_on && window) begin
+      for (int set = 0; set < 2; set++) begin
+        if (baseline[set]) begin
+          checked[ORDER]++;
+          if (last_edge[set] != edge_count)
+            fail(ORDER, $sformatf("%s: no phase rose at clk_test edge %0d of the window, last was phase %0d at edge %0d",
+                                  set == 0 ? "controller" : "tiles", edge_count - window_edge,
+                                  last_phase[set], last_edge[set] - window_edge));
+        end
+      end
+    end
+    edge_count++;
+    edge_time = $realtime;
+  end
+
+  task automatic open_window(bit after_shift);
+    window      = 1'b1;
+    window_edge = edge_count;
+    for (int set = 0; set < 2; set++) begin
+      first_pending[set] = after_shift;
+      baseline[set]      = 1'b0;
+    end
+    for (int i = 0; i < CLOCKS; i++) begin
+      rise_in_window[i] = 1'b0;
+      fall_in_window[i] = 1'b0;
+    end
+  endtask
+
+  // FIRST EDGE TABLE
+  // State bits in chain order: [0] stage1, [1] stage2, [2] divider[0],
+  // [3] divider[1]. The divider runs 00, 01, 11, 10 (divider[1:0]) and
+  // raises phases 0, 1, 2 and 3 on those steps. Its reset is the
+  // synchronizer's stage2, which takes stage1 and then rst_ring_n; in reset
+  // it is 00 and every phase is stopped, so a 0 in either synchronizer flop
+  // restarts the phases at phase 0.
+  int table_phase [16];
+  int table_edge  [16];
+  int table_runs  [16];
+
+  function automatic logic [1:0] divider_step(logic [1:0] divider, logic rst_n);
+    if (!rst_n)
+      return 2'b00;
+    return {divider[0], ~divider[1]};
+  endfunction
+
+  function automatic int rising_phase(logic [1:0] divider);
+    case (divider)
+      2'b00:   return 0;
+      2'b01:   return 1;
+      2'b11:   return 2;
+      default: return 3;
+    endcase
+  endfunction
+
+  function automatic string state_text(logic [3:0] state);
+    return $sformatf("stage1 %b stage2 %b divider %b%b", state[0], state[1], state[3], state[2]);
+  endfunction
+
+  task automatic expected_first(logic [3:0] state, output int phase, output int edge_number);
+    if (!state[0]) begin
+      phase       = 0;
+      edge_number = 3;
+    end else if (!state[1]) begin
+      phase       = 0;
+      edge_number = 2;
+    end else begin
+      phase       = rising_phase(divider_step({state[3], state[2]}, 1'b1));
+      edge_number = 2;
+    end
+  endtask
+
+  task automatic first_rise(int set, int phase);
+    int relative;
+    int want_phase;
+    int want_edge;
+    relative = edge_count - window_edge;
+    checked[FIRST]++;
+    if (set == 0) begin
+      first_phase[0] = phase;
+      first_edge[0]  = relative;
+      expected_first(run_state, want_phase, want_edge);
+      if (relative < 2 || relative > 3)
+        fail(FIRST, $sformatf("%s: phase %0d resumed at clk_test edge %0d after scan_tcc_en fell",
+                              state_text(run_state), phase, relative));
+      if (phase != want_phase || relative != want_edge)
+        fail(FIRST, $sformatf("%s: phase %0d resumed at edge %0d, its slot is phase %0d at edge %0d",
+                              state_text(run_state), phase, relative, want_phase, want_edge));
+      if (table_runs[run_state] > 0 && (table_phase[run_state] != phase || table_edge[run_state] != relative))
+        fail(FIRST, $sformatf("%s: phase %0d at edge %0d, an earlier run gave phase %0d at edge %0d",
+                              state_text(run_state), phase, relative, table_phase[run_state], table_edge[run_state]));
+      table_phase[run_state] = phase;
+      table_edge[run_state]  = relative;
+      table_runs[run_state]++;
+    end else begin
+      first_phase[1] = phase;
+      first_edge[1]  = relative;
+    end
+  endtask
+
+  // RISING AND FALLING EDGES
+  task automatic clock_rose(int i);
+    int set;
+    int phase;
+    set   = i < 4 ? 0 : 1;
+    phase = i % 4;
+
+    checked[QUIET]++;
+    if (scan_tcc_en !== 1'b0)
+      fail(QUIET, $sformatf("%s rose with scan_tcc_en %b", clock_name(i), scan_tcc_en));
+
+    checked[ALIGN]++;
+    if (!on_clock_edge())
+      fail(ALIGN, $sformatf("%s rose %0.3f ns after the last clk_test rising edge, clk_test %b",
+                            clock_name(i), $realtime - edge_time, clk_test));
+
+    checked[SINGLE]++;
+    for (int other = 0; other < CLOCKS; other++) begin
+      if ((other < 4) == (i < 4) && other % 4 != phase && rise_edge[other] == edge_count)
+        fail(SINGLE, $sformatf("%s and %s rose on clk_test edge %0d", clock_name(other), clock_name(i), edge_count));
+    end
+
+    if (window) begin
+      if (first_pending[set]) begin
+        first_rise(set, phase);
+        first_pending[set] = 1'b0;
+      end else if (baseline[set]) begin
+        checked[ORDER]++;
+        if (!(set == 1 && last_phase[set] == phase && last_edge[set] == edge_count) &&
+            !(last_phase[set] == (phase + 3) % 4 && last_edge[set] == edge_count - 1))
+          fail(ORDER, $sformatf("%s rose at window edge %0d after phase %0d at edge %0d",
+                                clock_name(i), edge_count - window_edge, last_phase[set], last_edge[set] - window_edge));
+      end
+      baseline[set] = 1'b1;
+      if (fall_in_window[i]) begin
+        checked[WIDTH]++;
+        if (edge_count - fall_edge[i] < 2)
+          fail(WIDTH, $sformatf("%s low for %0d clk_test periods", clock_name(i), edge_count - fall_edge[i]));
+      end
+      rise_in_window[i] = 1'b1;
+    end
+    last_edge[set]  = edge_count;
+    last_phase[set] = phase;
+    rise_edge[i]    = edge_count;
+    rise_time[i]    = $realtime;
+  endtask
+
+  task automatic clock_fell(int i);
+    real high;
+    if (scan_tcc_en === 1'b0) begin
+      checked[ALIGN]++;
+      if (!on_clock_edge() && !reset_cut())
+        fail(ALIGN, $sformatf("%s fell %0.3f ns after the last clk_test rising edge, clk_test %b",
+                              clock_name(i), $realtime - edge_time, clk_test));
+    end
+    if (window && rise_in_window[i]) begin
+      high = $realtime - rise_time[i];
+      checked[WIDTH]++;
+      if (edge_count - rise_edge[i] != 2 || high < 4.0 * FAST_HALF - EDGE_WINDOW || high > 4.0 * FAST_HALF + EDGE_WINDOW)
+        fail(WIDTH, $sformatf("%s high for %0d clk_test periods (%0.3f ns)", clock_name(i), edge_count - rise_edge[i], high));
+    end
+    if (window)
+      fall_in_window[i] = 1'b1;
+    fall_edge[i] = edge_count;
+  endtask
+
+  for (genvar i = 0; i < CLOCKS; i++) begin : g_watch
+    always @(posedge clocks[i])
+      if (checks_on)
+        clock_rose(i);
+    always @(negedge clocks[i])
+      if (checks_on)
+        clock_fell(i);
+  end
+
+  // LEVELS
+  // Sampled just after every clk_test edge and every change of scan_tcc_en.
+  always @(clk_test or scan_tcc_en) begin
+    #(EDGE_WINDOW / 2.0);
+    if (checks_on) begin
+      checked[TILE]++;
+      for (int stop = 0; stop < 8; stop++) begin
+        if (clocks[4 + stop] !== clocks[stop % 4])
+          fail(TILE, $sformatf("u_stop%0d.clk is %b, clk_phase[%0d] %b", stop, clocks[4 + stop], stop % 4, clocks[stop % 4]));
+      end
+      if (scan_tcc_en === 1'b1) begin
+        checked[QUIET]++;
+        if (clocks !== '0)
+          fail(QUIET, $sformatf("clocks %b with scan_tcc_en high", clocks));
+      end
+    end
+  end
+
+  // PHASE MARK
+  real  phase0_time = -1.0;
+  logic mark_before;
+
+  always @(posedge clocks[0]) begin
+    phase0_time = $realtime;
+    mark_before = scan_phase_mark;
+    #(EDGE_WINDOW / 2.0);
+    if (checks_on && scan_en[0] === 1'b0) begin
+      checked[MARK]++;
+      if ($isunknown(mark_before) || scan_phase_mark !== ~mark_before)
+        fail(MARK, $sformatf("scan_phase_mark went from %b to %b at a rising edge of phase 0", mark_before, scan_phase_mark));
+    end
+  end
+
+  always @(scan_phase_mark) begin
+    if (checks_on && $realtime - phase0_time > EDGE_WINDOW)
+      fail(MARK, $sformatf("scan_phase_mark changed to %b %0.3f ns after the last rising edge of phase 0",
+                           scan_phase_mark, $realtime - phase0_time));
+  end
+
+  // CONTROLLER CHAIN MODEL
+  // Position 0 takes scan_tcc_in, position 3 drives scan_tcc_out.
+  logic [3:0] chain_model;
+  logic [3:0] chain_known;
+
+  // Where the divider runs, stage1 and stage2 hold 1 and the last phase to
+  // rise gives the divider's state.
+  task automatic chain_from_phases();
+    logic [1:0] divider;
+    if (window && baseline[0]) begin
+      case (last_phase[0])
+        0:       divider = 2'b01;
+        1:       divider = 2'b11;
+        2:       divider = 2'b10;
+        default: divider = 2'b00;
+      endcase
+      chain_model = {divider[1], divider[0], 2'b11};
+      chain_known = 4'b1111;
+    end else begin
+      chain_known = 4'b0000;
+    end
+  endtask
+
+  task automatic check_chain_out();
+    if (chain_known[3] && checks_on) begin
+      checked[CHAIN]++;
+      if (scan_tcc_out !== chain_model[3])
+        fail(CHAIN, $sformatf("scan_tcc_out %b, the chain holds %b", scan_tcc_out, chain_model[3]));
+    end
+  endtask
+
+  // CLOCK AND SEQUENCES
+  task automatic clock_edges(int count);
+    repeat (count) begin
+      clk_test = 1'b1;
+      #(FAST_HALF);
+      clk_test = 1'b0;
+      #(FAST_HALF);
+    end
+  endtask
+
+  function automatic real random_ns(real low, real high);
+    return low + (high - low) * $urandom_range(1000, 0) / 1000.0;
+  endfunction
+
+  // Runs the divider until the given phase was the last to rise.
+  task automatic run_to_phase(int phase);
+    int guard;
+    guard = 0;
+    do begin
+      clock_edges(1);
+      guard++;
+    end while ((last_phase[0] != phase || last_edge[0] != edge_count) && guard < 8);
+  endtask
+
+  // Tester's sequence: with clk_test low, raise scan_tcc_en and shift at
+  // 100 MHz, then lower scan_tcc_en while clk_test is low and return to 400 MHz.
+  task automatic controller_shift(int count, logic [15:0] bits, int after_edges);
+    real fall_at;
+    chain_from_phases();
+    #(random_ns(0.1, 2.0));
+    window      = 1'b0;
+    scan_tcc_en = 1'b1;
+    #(random_ns(0.1, 2.0));
+    for (int j = 0; j < count; j++) begin
+      check_chain_out();
+      scan_tcc_in = bits[j];
+      #(SLOW_HALF / 2.0);
+      clk_test    = 1'b1;
+      chain_model = {chain_model[2:0], bits[j]};
+      chain_known = {chain_known[2:0], 1'b1};
+      #(SLOW_HALF);
+      clk_test = 1'b0;
+      if (j < count - 1)
+        #(SLOW_HALF / 2.0);
+    end
+    fall_at = random_ns(0.1, SLOW_HALF - 0.1);
+    #(fall_at);
+    check_chain_out();
+    run_state   = chain_model;
+    scan_tcc_en = 1'b0;
+    open_window(1'b1);
+    #(SLOW_HALF - fall_at);
+    clock_edges(after_edges);
+    checked[FIRST]++;
+    if (first_pending[0] || first_pending[1])
+      fail(FIRST, $sformatf("%s: no phase resumed within %0d clk_test edges", state_text(run_state), after_edges));
+    else if (first_phase[1] != first_phase[0] || first_edge[1] != first_edge[0])
+      fail(FIRST, $sformatf("%s: the tiles resumed on phase %0d at edge %0d, the controller on phase %0d at edge %0d",
+                            state_text(run_state), first_phase[1], first_edge[1], first_phase[0], first_edge[0]));
+  endtask
+
+  // The ring reset is asserted and released at random points of clk_test.
+  task automatic ring_reset(int hold_edges);
+    real assert_at;
+    real release_at;
+    assert_at  = 0.1 + 0.1 * $urandom_range(22, 0);
+    release_at = 0.1 + 0.1 * $urandom_range(22, 0);
+    window = 1'b0;
+    fork
+      clock_edges(hold_edges + 10);
+      begin
+        #(assert_at);
+        rst_ring_n = 1'b0;
+        #(2.0 * FAST_HALF * hold_edges - assert_at + release_at);
+        rst_ring_n = 1'b1;
+      end
+    join
+    open_window(1'b0);
+    clock_edges(16);
+  endtask
+
+  // WATCHDOG
+  real watchdog_ns = 40000.0;
+
+  initial begin
+    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
+    #(watchdog_ns);
+    $error("watchdog: still running after %0.1f ns", watchdog_ns);
+    $display("BENCH FAIL (watchdog)");
+    $finish;
+  end
+
+  // RUN
+  int controller_runs;
+  int reset_runs;
+  int hold_choices [6] = '{1, 2, 3, 5, 8, 12};
+  int shift_failures;
+
+  function automatic int sum_failures();
+    int total;
+    total = 0;
+    for (int c = 0; c < CHECKS; c++)
+      total += failures[c];
+    return total;
+  endfunction
+
+  initial begin
+    logic [15:0] bits;
+    logic [3:0]  state;
+    int          count;
+    int          total;
+    int          want_phase;
+    int          want_edge;
+    bit          ran_all;
+
+    // Phase mark reset in function
+    repeat (8) begin
+      #1.0 clk_ring = 1'b1;
+      #1.0 clk_ring = 1'b0;
+    end
+    rst_ring_n = 1'b1;
+    rst_reg_n  = 1'b1;
+    #5.0;
+    test_mode = 1'b1;
+    #5.0;
+
+    // First controller shift, from an unknown divider
+    checks_on = 1'b1;
+    controller_shift(6, 16'h0030, 16);
+
+    // Every shifted state from every alignment of the running divider
+    for (int alignment = 0; alignment < ALIGNMENTS; alignment++) begin
+      for (int target = 0; target < 16; target++) begin
+        state = 4'(target);
+        count = 4 + $urandom_range(2, 0);
+        bits  = 16'($urandom());
+        bits[count - 4] = state[3];
+        bits[count - 3] = state[2];
+        bits[count - 2] = state[1];
+        bits[count - 1] = state[0];
+        run_to_phase((alignment + target) % 4);
+        controller_shift(count, bits, 12);
+        controller_runs++;
+      end
+    end
+
+    // Short shifts mix the running state with the shifted bits
+    for (int run = 0; run < SHORT_RUNS; run++) begin
+      run_to_phase($urandom_range(3, 0));
+      controller_shift(1 + run % 3, 16'($urandom()), 12);
+      controller_runs++;
+    end
+
+    shift_failures = sum_failures();
+    shown = '{default: 0};
+
+    // Ring resets in test mode at every alignment
+    for (int alignment = 0; alignment < ALIGNMENTS; alignment++) begin
+      foreach (hold_choices[k]) begin
+        run_to_phase(alignment);
+        ring_reset(hold_choices[k]);
+        reset_runs++;
+      end
+    end
+
+    // REPORT
+    $display("SUMMARY %0d failures in controller shifts, %0d in ring resets", shift_failures, sum_failures() - shift_failures);
+    $display("First phase edge after scan_tcc_en falls, by the state shifted in");
+    $display("  stage1 stage2 divider[1:0]  phase  edge  runs");
+    ran_all = 1'b1;
+    for (int s = 0; s < 16; s++) begin
+      state = 4'(s);
+      expected_first(state, want_phase, want_edge);
+      if (table_runs[s] == 0) begin
+        ran_all = 1'b0;
+        $display("  %b      %b      %b%b            -      -     0   (expected phase %0d at edge %0d)",
+                 state[0], state[1], state[3], state[2], want_phase, want_edge);
+      end else begin
+        $display("  %b      %b      %b%b            %0d      %0d     %0d", state[0], state[1], state[3], state[2],
+                 table_phase[s], table_edge[s], table_runs[s]);
+      end
+    end
+    total = sum_failures();
+    for (int c = 0; c < CHECKS; c++) begin
+      $display("check %s: %0d checked, %0d failed", check_name[c], checked[c], failures[c]);
+      if (checked[c] == 0)
+        ran_all = 1'b0;
+    end
+    $display("SUMMARY %0d controller shifts, %0d ring resets, %0d clk_test edges", controller_runs, reset_runs, edge_count);
+    if (!ran_all) begin
+      $error("a check did not run or a state was never shifted in");
+      total++;
+    end
+    if (total == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL (%0d failures)", total);
+    $finish;
+  end
+
+endmodule
