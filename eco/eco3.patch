diff --git a/rtl/dcc.sv b/rtl/dcc.sv
index e519e92..fb0ed7f 100644
--- a/rtl/dcc.sv
+++ b/rtl/dcc.sv
@@ -105,7 +105,7 @@ module dcc
   logic [7:0]  dq0_head_t;
   logic [7:0]  dq0_offset;
   logic [7:0]  dq1_offset;
-  logic [3:0]  dq0_head_level;
+  logic [4:0]  dq0_head_level;
   logic [1:0]  dq0_head_dropped;
   logic        dq0_pop;
   logic        dq0_decode_dbi;
@@ -116,7 +116,7 @@ module dcc
   logic        dq1_head_valid;
   logic [7:0]  dq1_head_index;
   logic [7:0]  dq1_head_t;
-  logic [3:0]  dq1_head_level;
+  logic [4:0]  dq1_head_level;
   logic [1:0]  dq1_head_dropped;
   logic        dq1_pop;
   logic        dq1_decode_dbi;
diff --git a/rtl/dcc_burst_assembler.sv b/rtl/dcc_burst_assembler.sv
index e6bbf04..caed081 100644
--- a/rtl/dcc_burst_assembler.sv
+++ b/rtl/dcc_burst_assembler.sv
@@ -17,12 +17,12 @@ module dcc_burst_assembler
   input  logic         dq0_head_valid,
   input  logic [7:0]   dq0_head_index,
   input  logic [7:0]   dq0_head_t,
-  input  logic [3:0]   dq0_head_level,
+  input  logic [4:0]   dq0_head_level,
   input  logic [1:0]   dq0_head_dropped,
   input  logic         dq1_head_valid,
   input  logic [7:0]   dq1_head_index,
   input  logic [7:0]   dq1_head_t,
-  input  logic [3:0]   dq1_head_level,
+  input  logic [4:0]   dq1_head_level,
   input  logic [1:0]   dq1_head_dropped,
   output logic         dq0_pop,
   output logic         dq1_pop,
@@ -64,7 +64,7 @@ module dcc_burst_assembler
   // lost its partner, such as a stopped lane clock, so its head is dropped
   // as well. The lanes give their levels a cycle late, so a slip can start
   // one cycle after the level is reached.
-  localparam logic [3:0] SLIP_LEVEL = 4'd6;
+  localparam logic [4:0] SLIP_LEVEL = 5'd6;
 
   logic signed [7:0] time_difference;
   logic        times_equal;
diff --git a/rtl/dcc_cmd_decoder.sv b/rtl/dcc_cmd_decoder.sv
index a41dac9..47d6da2 100644
--- a/rtl/dcc_cmd_decoder.sv
+++ b/rtl/dcc_cmd_decoder.sv
@@ -133,6 +133,7 @@ module dcc_cmd_decoder
   logic p_mask;
   logic p_cas;
   logic p_refresh;
+  logic p_powerdown;
 
   assign p_act = command_in & (opcode == OP_ACT);
   assign p_pre = command_in & (opcode == OP_PRE);
@@ -141,6 +142,7 @@ module dcc_cmd_decoder
   assign p_mask = command_in & (opcode == OP_MWR);
   assign p_cas = p_read | p_write | p_mask;
   assign p_refresh = command_in & (opcode == OP_REFAB);
+  assign p_powerdown = command_in & (opcode == OP_PDE);
 
   // mode register writes reach the shadow in time for the next CA word
   assign mrw_valid = command_in & (opcode == OP_MRW);
@@ -233,6 +235,7 @@ module dcc_cmd_decoder
   logic                a_closed_q;
   logic                a_act_open_q;
   logic                a_ref_open_q;
+  logic                a_powerdown_q;            // a PDE was popped
   logic                a_row_known_q;
   logic [3:0]          a_opcode_q;
   logic [7:0]          a_index_q;                // CA index of the command's first word
@@ -259,6 +262,7 @@ module dcc_cmd_decoder
       a_closed_q <= 1'b0;
       a_act_open_q <= 1'b0;
       a_ref_open_q <= 1'b0;
+      a_powerdown_q <= 1'b0;
       a_format_q <= 1'b0;
     end else begin
       a_word_q <= head_valid;
@@ -268,6 +272,7 @@ module dcc_cmd_decoder
       a_closed_q <= p_cas & (p_state == BANK_CLOSED);
       a_act_open_q <= p_act & (p_state == BANK_OPEN);
       a_ref_open_q <= p_refresh & (|open_banks);
+      a_powerdown_q <= p_powerdown;
       a_format_q <= dropped;
     end
   end
@@ -339,10 +344,11 @@ module dcc_cmd_decoder
   // Spacing trackers hold the CA index of the last ACT and PRE of each bank and of the last
   // RD16, WR16 or MWR. A tracker expires once its index is at least 65 CK old, seen from the top
   // two index bits on every CA word, so a live tracker is always less than 256 CK old and its
-  // age modulo 256 is exact. A gap in the CA word indices (the CA gate was closed) expires every
-  // tracker, because the time spent in power-down is not known. Only a PRE that closes a bank
-  // moves its PRE tracker and ends its ACT tracker, so tRP and tRAS are measured against the PRE
-  // that closed the bank and the ACT that opened it.
+  // age modulo 256 is exact. A PDE expires every tracker, because the time spent in power-down is
+  // not known and a power-down of a multiple of 256 CK leaves no gap in the indices; so does a gap
+  // in the CA word indices. Only a PRE that finds its bank OPEN moves its PRE tracker and ends its
+  // ACT tracker, so tRP is measured from the last PRE that found the bank OPEN, and tRAS from the
+  // last ACT to the bank, an ACT to an OPEN bank included, to a PRE that finds it OPEN.
   logic [7:0]  act_index_q [16];
   logic [15:0] act_live_q;
   logic [7:0]  pre_index_q [16];
@@ -363,6 +369,7 @@ module dcc_cmd_decoder
   endfunction
 
   logic        gap;
+  logic        restart;                          // every tracker expires
   logic [15:0] ras_short;
   logic        trcd_short;
   logic        trp_short;
@@ -370,6 +377,7 @@ module dcc_cmd_decoder
   logic        tccd_short;
 
   assign gap = a_word_q & last_word_valid_q & (a_word_index_q != last_word_index_q + 8'd1);
+  assign restart = gap | a_powerdown_q;
 
   always_comb begin
     for (int b = 0; b < 16; b++) begin
@@ -392,18 +400,18 @@ module dcc_cmd_decoder
       for (int b = 0; b < 16; b++) begin
         if (a_act_q && (a_bank_q == 4'(b))) begin
           act_live_q[b] <= 1'b1;
-        end else if (a_closing_q[b] || gap || (a_word_q && expired(a_word_index_q[7:6], act_index_q[b][7:6]))) begin
+        end else if (a_closing_q[b] || restart || (a_word_q && expired(a_word_index_q[7:6], act_index_q[b][7:6]))) begin
           act_live_q[b] <= 1'b0;
         end
         if (a_closing_q[b]) begin
           pre_live_q[b] <= 1'b1;
-        end else if (gap || (a_word_q && expired(a_word_index_q[7:6], pre_index_q[b][7:6]))) begin
+        end else if (restart || (a_word_q && expired(a_word_index_q[7:6], pre_index_q[b][7:6]))) begin
           pre_live_q[b] <= 1'b0;
         end
       end
       if (a_cas_q) begin
         cas_live_q <= 1'b1;
-      end else if (gap || (a_word_q && expired(a_word_index_q[7:6], cas_index_q[7:6]))) begin
+      end else if (restart || (a_word_q && expired(a_word_index_q[7:6], cas_index_q[7:6]))) begin
         cas_live_q <= 1'b0;
       end
       if (a_word_q) begin
diff --git a/rtl/dcc_lane_dq.sv b/rtl/dcc_lane_dq.sv
index d965360..4bd522b 100644
--- a/rtl/dcc_lane_dq.sv
+++ b/rtl/dcc_lane_dq.sv
@@ -17,7 +17,7 @@ module dcc_lane_dq (
   output logic        head_valid,
   output logic [7:0]  head_index,
   output logic [7:0]  head_t,
-  output logic [3:0]  head_level,
+  output logic [4:0]  head_level,
   output logic [1:0]  head_dropped,
   output logic [63:0] head_data,
   output logic [7:0]  head_dmi,
@@ -117,11 +117,14 @@ module dcc_lane_dq (
   // flush also covers the first nine cycles of the reset, because a short
   // reset can end before the lane's view of it comes back.
   //
-  // While the other DQ lane is stopped, the core discards this lane's head
-  // once it sees six words. It sees a word about two lane cycles after it is
-  // written and the lane sees a pop about as late, so the FIFO can be full
-  // and drop a word. The count of dropped words travels with the next word
-  // written, so that the core counts them as slips.
+  // The FIFO holds 16 words: a lane that leads the other DQ lane by up to
+  // three lane cycles keeps its words for the other, and a word is seen
+  // about two cycles after it is written and its pop about as late, with
+  // the core reading one word a cycle at one lane cycle a core cycle. While
+  // the other DQ lane is stopped, the core discards this lane's head once it
+  // sees six words. A word that finds the FIFO full all the same is dropped,
+  // and the count of dropped words travels with the next word written, so
+  // that the core counts them as slips.
   assign fifo_write = write_open_q && !lane_rst && !core_reset_lane;
 
   always_ff @(posedge lane_gated_clk) begin
@@ -133,7 +136,7 @@ module dcc_lane_dq (
       dropped_q <= dropped_q + 2'd1;
   end
 
-  dcc_async_fifo #(.WIDTH(82), .DEPTH(8), .KEY_LSB(72)) u_fifo (
+  dcc_async_fifo #(.WIDTH(82), .DEPTH(16), .KEY_LSB(72)) u_fifo (
     .write_clk    (lane_gated_clk),
     .write_rst    (write_clear_q[1]),
     .write_enable (fifo_write),
diff --git a/rtl/dcc_power.sv b/rtl/dcc_power.sv
index 64550b8..20eb907 100644
--- a/rtl/dcc_power.sv
+++ b/rtl/dcc_power.sv
@@ -24,12 +24,12 @@ module dcc_power (
 
   logic [2:0] lane_reset;
   logic [2:0] clear_last_q;  // raw clear of the previous cycle
-  logic       closed_q;      // the gate held off the last edge
+  logic       gate_open_q;   // the gate passed the last edge
   logic [2:0] restart_q;     // DQ read flush after the gate reopens
   logic       busy;
   logic       wake;
   logic       idle;
-  logic       gate_open_q;
+  logic       keep_open_q;   // registered idle decision
   logic       gate_enable;
 
   // FREE BRANCH AND RESET
@@ -51,7 +51,9 @@ module dcc_power (
     clear_last_q <= lane_reset | {3{core_rst}};
   end
 
-  // RESTART FLUSH
+  // DQ ENABLE AND RESTART FLUSH
+  // dq_enable is the gate's state at the last edge, so it falls only once the
+  // gate has held off an edge, and every fall is followed by the restart flush.
   // Words that a DQ lane wrote after the core clock stopped were never seen by
   // the read side, and after a long power-down their indices wrap against the
   // new words. Both DQ read sides are flushed on the second to fourth edges
@@ -59,8 +61,15 @@ module dcc_power (
   // from before the stop. A lane writes again at the earliest three lane cycles
   // after dq_enable rises, after the last flush, so no new word is lost.
   always_ff @(posedge core_free_clk) begin
-    closed_q  <= ~gate_enable;
-    restart_q <= {restart_q[1:0], gate_enable && closed_q};
+    if (core_rst) begin
+      gate_open_q <= 1'b1;
+    end else begin
+      gate_open_q <= gate_enable;
+    end
+  end
+
+  always_ff @(posedge core_free_clk) begin
+    restart_q <= {restart_q[1:0], gate_enable && !gate_open_q};
   end
 
   assign fifo_read_clear = lane_reset | {3{core_rst}} | clear_last_q | {1'b0, {2{|restart_q}}};
@@ -80,9 +89,9 @@ module dcc_power (
 
   always_ff @(posedge core_free_clk) begin
     if (core_rst) begin
-      gate_open_q <= 1'b1;
+      keep_open_q <= 1'b1;
     end else begin
-      gate_open_q <= ~idle;
+      keep_open_q <= ~idle;
     end
   end
 
@@ -90,7 +99,7 @@ module dcc_power (
   // fifo_read_clear carries core_rst, which asserts without a clock. If it
   // lands on a rising edge one gated pulse may be short, but the reset is then
   // held over at least one clean edge behind it.
-  assign gate_enable = gate_open_q | wake;
+  assign gate_enable = keep_open_q | wake;
 
   dcc_clock_gate u_gate (
     .clk         (core_clk),
diff --git a/tb/dcc_model.sv b/tb/dcc_model.sv
index a2db912..0d91c06 100644
--- a/tb/dcc_model.sv
+++ b/tb/dcc_model.sv
@@ -677,6 +677,15 @@ package dcc_model_pkg;
             command_record(CODE_REF_OPEN, OP_REFAB, 4'd0, 18'd0, 6'd0, index, 15'd0);
           end
         end
+        // The CA lane skips the words of a power-down, so the spacing
+        // checks start afresh at every PDE, however soon the exit follows.
+        OP_PDE: begin
+          for (int b = 0; b < 16; b++) begin
+            last_act[b] = -1;
+            last_pre[b] = -1;
+          end
+          last_cas = -1;
+        end
         default: ;
       endcase
     endfunction
diff --git a/tb/dcc_tb.sv b/tb/dcc_tb.sv
index c35be27..762ec51 100644
--- a/tb/dcc_tb.sv
+++ b/tb/dcc_tb.sv
@@ -54,6 +54,8 @@ module dcc_tb;
   // CORE AND APB CLOCKS
   real core_phase = 0.2;
   real core_stretch = 0.0;
+  // The clocks start once the run has set its starting phases.
+  bit  phases_chosen = 0;
 
   real apb_phase = 3.1;
   longint apb_cycle = 0;
@@ -187,6 +189,7 @@ module dcc_tb;
 
 
   task automatic run_lane(int lane);
+    wait (phases_chosen);
     #(lane_phase[lane]);
     forever begin
       if (lane_hold[lane] > 0) begin
@@ -234,6 +237,11 @@ module dcc_tb;
   realtime worst_latency = 0;
   logic [127:0] held_record;
   bit      held_valid = 0;
+  // Runs that count wrong records to the end of a part, rather than stop
+  // at the first one
+  bit      tally_records = 0;
+  int      records_unexpected = 0;
+  int      records_missed = 0;
 
   // DRAM AND ITS CONTROLLER
   logic [255:0] memory [logic [27:0]];
@@ -556,6 +564,13 @@ module dcc_tb;
     endfunction
 
 
+    function automatic void tally_unexpected(logic [127:0] value);
+      records_unexpected++;
+      if (records_unexpected <= 3)
+        $display("[%0t] unexpected record: %s", $realtime, show_record(value));
+    endfunction
+
+
     function automatic void take_record(logic [127:0] value);
       int  found;
       int  constant;
@@ -573,6 +588,10 @@ module dcc_tb;
         foreach (model.burst_expect[i])
           if (found < 0 && index_matches(value, model.burst_expect[i], 74, constant, locked))
             found = i;
+        if (found < 0 && tally_records) begin
+          tally_unexpected(value);
+          return;
+        end
         if (found < 0) begin
           show_expected();
           bench_fail($sformatf("unexpected record: %s", show_record(value)));
@@ -598,6 +617,12 @@ module dcc_tb;
           // Records queued well before this one and never seen were dropped.
           for (int i = found - 1; i >= 0; i--)
             if (model.burst_expect[i].made < item.made - 20.0) begin
+              if (tally_records && !model.burst_expect[i].optional) begin
+                records_missed++;
+                model.burst_expect.delete(i);
+                found--;
+                continue;
+              end
               if (!drops_allowed && !model.burst_expect[i].optional) begin
                 show_expected();
                 bench_fail($sformatf("record %s was not seen before %s",
@@ -622,6 +647,10 @@ module dcc_tb;
         foreach (model.command_expect[i])
           if (found < 0 && index_matches(value, model.command_expect[i], 72, constant, locked))
             found = i;
+        if (found < 0 && tally_records) begin
+          tally_unexpected(value);
+          return;
+        end
         if (found < 0) begin
           show_expected();
           bench_fail($sformatf("unexpected record: %s", show_record(value)));
@@ -1258,6 +1287,90 @@ module dcc_tb;
     endtask
 
 
+    // CAPACITY (capacity)
+    // One burst every two core cycles, with the core clock at the lanes'
+    // 800 MHz. The block has no spare cycle to absorb a change of lane
+    // phases at this rate, so each phase setting starts from reset: first a
+    // fixed one with 1,000 reads back to back, then the seed's with reads,
+    // writes and some wrong reads. Both parts run before a miss is reported.
+    task automatic capacity_part(string what, int bursts, inout string misses);
+      longint rise [NUM_COUNTERS];
+      string  line;
+      settle(100);
+      foreach (model.burst_expect[i])
+        records_missed += !model.burst_expect[i].optional;
+      model.burst_expect.delete();
+      counter_rises(rise);
+      line = $sformatf("%s: BURSTS_CHECKED %0d of %0d, MISSING_BURSTS %0d, ALIGN_SLIPS %0d, %0d unexpected and %0d missed records",
+                       what, rise[CNT_CHECKED], bursts, rise[CNT_MISSING], rise[CNT_SLIPS], records_unexpected,
+                       records_missed);
+      $display("[%0t] capacity, %s", $realtime, line);
+      if (rise[CNT_CHECKED] != bursts || rise[CNT_MISSING] != 0 || rise[CNT_SLIPS] != 0 || records_unexpected != 0
+          || records_missed != 0)
+        misses = {misses, (misses == "") ? " " : "; ", line};
+      records_unexpected = 0;
+      records_missed = 0;
+    endtask
+
+
+    task automatic run_capacity();
+      string  misses;
+      longint first;
+      real    core_new;
+      real    lane_new [3];
+      real    separation;
+      real    position;
+      int     lag [2];
+      watchdog_ns = 40000;
+      model.timed_records = 1;
+      if (core_period != LANE_PERIOD)
+        bench_fail("capacity runs with +period_ns=1.25");
+      tally_records = 1;
+      misses = "";
+
+      // Fixed phases from time 0: DQ0 one lane cycle after DQ1, CA one before DQ1
+      start_up(32'h0F);
+      void'(issue_mrw(8'd1, 8'hB0, 1));
+      void'(issue_mrw(8'd2, 8'h0B, 1));
+      void'(issue_mrw(8'd3, 8'h20, 1));
+      void'(issue_mrw(8'd22, 8'hF0, 1));
+      settle();
+      mark_counters();
+      first = free_slot(ca_next + 4, 2000);
+      for (int i = 0; i < 1000; i++)
+        tau_last = plan_burst(KIND_RD, 4'(i % 4), 6'(i / 4), first + 2 * i, clean());
+      ca_next = first + 2000;
+      capacity_part("1,000 reads at the fixed phases", 1000, misses);
+
+      // Phases of the seed, set with every domain in reset. DQ1's word of a
+      // bus cycle comes up to three lane cycles before or after DQ0's.
+      core_new = 0.001 * $urandom_range(1, 1250);
+      lane_new[0] = 0.001 * $urandom_range(1, 1250);
+      lane_new[1] = 0.001 * $urandom_range(1, 1250);
+      separation = 0.001 * ($signed({1'b0, $urandom_range(7500)}) - 3750);
+      lag[0] = 4 + $urandom_range(1);
+      position = lane_new[1] + LANE_PERIOD * lag[0] + separation;
+      lag[1] = int'($floor(position / LANE_PERIOD));
+      lane_new[2] = position - LANE_PERIOD * lag[1];
+      assert_core_reset();
+      fork
+        assert_lane_reset(0);
+        assert_lane_reset(1);
+        assert_lane_reset(2);
+      join
+      move_phases(core_new, lane_new, lag);
+      start_up(32'h0F);
+      mark_counters();
+      full_rate(3000, 5);
+      capacity_part($sformatf("DQ1 %.2f lane cycles after DQ0", separation / LANE_PERIOD), 3000, misses);
+
+      if (misses != "")
+        bench_fail({"capacity:", misses});
+      tally_records = 0;
+      finish_run();
+    endtask
+
+
     // DIRECTED PLACEMENT
     // A burst at a chosen data slot. The command goes where the latency puts
     // it, so the slot must be far enough ahead.
@@ -2356,12 +2469,15 @@ module dcc_tb;
       void'(issue_burst(KIND_WR, 4'd6, 6'd41, clean(), 0));
       void'(issue_burst(KIND_RD, 4'd6, 6'd41, corrupted(), 0));
 
-      // lane_stop, dq_restart, exit_skew and apb_powerdown
+      // lane_stop, dq_restart, exit_skew, apb_powerdown, short_powerdown and
+      // powerdown_spacing
       lane_stop_in_powerdown(1);
       lane_stop_in_powerdown(2);
       data_at_dq_restart();
       exit_skew();
       apb_powerdown();
+      short_powerdowns();
+      spacing_across_powerdown();
       finish_run();
     endtask
 
@@ -3286,6 +3402,205 @@ module dcc_tb;
       settle();
     endtask
 
+    // PHASES
+    // A clock moved to a phase keeps the edges it would have had with that
+    // phase from time 0. One low phase of each clock is stretched, and the
+    // DQ delays are set so that DQn's word of a bus cycle comes lag[n] lane
+    // cycles after the CA word, counting each lane's cycles from time 0 as
+    // if it had run at its new phase throughout.
+    function automatic real stretch_to(real phase, real period, realtime edge_time);
+      real late;
+      late = phase - (edge_time + period);
+      late -= period * $floor(late / period);
+      if (late < 0.002 || late > period - 0.002)
+        late = 0.0;
+      return late;
+    endfunction
+
+
+    task automatic stretch_lane(int lane, real phase);
+      @(posedge (lane == 0 ? ca_clk : lane == 1 ? dq0_clk : dq1_clk));
+      lane_stretch[lane] = stretch_to(phase, LANE_PERIOD, $realtime);
+    endtask
+
+
+    task automatic lane_shift(int lane, real phase, output longint shift);
+      realtime edge_time;
+      @(posedge (lane == 0 ? ca_clk : lane == 1 ? dq0_clk : dq1_clk));
+      edge_time = $realtime;
+      #0.1;
+      shift = lane_cycle[lane] - 1 - longint'($floor((edge_time - phase) / LANE_PERIOD + 0.5));
+    endtask
+
+
+    task automatic move_phases(real core_new, real lane_new [3], int lag [2]);
+      realtime edge_time;
+      realtime period;
+      longint  shift [3];
+      @(posedge core_clk);
+      edge_time = $realtime;
+      @(posedge core_clk);
+      period = $realtime - edge_time;
+      core_stretch = stretch_to(core_new, period, $realtime);
+      fork
+        stretch_lane(0, lane_new[0]);
+        stretch_lane(1, lane_new[1]);
+        stretch_lane(2, lane_new[2]);
+      join
+      #(3 * LANE_PERIOD);
+      for (int lane = 0; lane < 3; lane++)
+        lane_shift(lane, lane_new[lane], shift[lane]);
+      core_phase = core_new;
+      lane_phase = lane_new;
+      dq_delay[0] = lag[0] + int'(shift[1] - shift[0]);
+      dq_delay[1] = lag[1] + int'(shift[2] - shift[0]);
+      $display("[%0t] phases: core %.3f, CA %.3f, DQ0 %.3f, DQ1 %.3f ns, DQ delays %0d %0d", $realtime, core_phase,
+               lane_phase[0], lane_phase[1], lane_phase[2], dq_delay[0], dq_delay[1]);
+    endtask
+
+
+    // Phases at time 0
+    function automatic void starting_phases();
+      case (test_name)
+        "short_powerdown": begin
+          core_phase = 0.185;
+          lane_phase = '{0.992, 0.093, 0.510};
+        end
+        "capacity": begin
+          core_phase = 0.642;
+          lane_phase = '{0.103, 1.206, 0.096};
+          dq_delay = '{2, 1};
+        end
+        default: ;
+      endcase
+    endfunction
+
+
+    // Counter rises since mark_counters
+    task automatic counter_rises(output longint rise [NUM_COUNTERS]);
+      for (int i = 0; i < NUM_COUNTERS; i++) begin
+        logic [31:0] value;
+        reg_read(ADDR_COUNTERS + 12'(4 * i), value);
+        rise[i] = 32'(value - counter_mark[i]);
+      end
+    endtask
+
+
+    // SHORT POWER-DOWNS (short_powerdown)
+    // 250 power-downs of 0 to 5 CK, each followed by a write and a read of
+    // it, with DQ1 two and then three lane cycles behind DQ0. No lane clock
+    // stops, so nothing may slip and every burst must be checked. Both
+    // settings run before a miss is reported.
+    task automatic short_powerdowns();
+      real        core_phases [2] = '{0.185, 0.744};
+      real        lane_phases [2][3] = '{'{0.992, 0.093, 0.510}, '{0.821, 0.839, 0.337}};
+      int         lags [2][2] = '{'{3, 5}, '{3, 6}};
+      int         saved [2];
+      logic [7:0] mr1;
+      logic [7:0] mr2;
+      string      misses;
+      watchdog_ns = $realtime + 40000;
+      misses = "";
+      saved = dq_delay;
+      mr1 = dram_mr1;
+      mr2 = dram_mr2;
+      settle();
+      void'(issue_mrw(8'd1, 8'hB0, 1));
+      void'(issue_mrw(8'd2, 8'h0B, 1));
+      for (int setting = 0; setting < 2; setting++) begin
+        longint slot;
+        longint rise [NUM_COUNTERS];
+        string  line;
+        settle();
+        move_phases(core_phases[setting], lane_phases[setting], lags[setting]);
+        write_offsets();
+        mark_counters();
+        slot = free_slot(ca_next + 2, 1);
+        for (int i = 0; i < 250; i++) begin
+          int idle;
+          idle = i % 6;
+          put_word(slot, 1, {10'd0, OP_PDE});
+          put_word(slot + idle + 1, 1, {10'd0, OP_PDX});
+          void'(plan_burst(KIND_WR, 4'd0, 6'(i), slot + idle + 7, clean()));
+          tau_last = plan_burst(KIND_RD, 4'd0, 6'(i), slot + idle + 9, clean());
+          slot += idle + 35;
+        end
+        ca_next = slot;
+        settle();
+        all_seen("short power-downs");
+        counter_rises(rise);
+        line = $sformatf("DQ1 %0d lane cycles behind DQ0: ALIGN_SLIPS rose by %0d, BURSTS_CHECKED by %0d of 500, MISSING_BURSTS by %0d",
+                         lags[setting][1] - lags[setting][0], rise[CNT_SLIPS], rise[CNT_CHECKED], rise[CNT_MISSING]);
+        $display("[%0t] short power-downs, %s", $realtime, line);
+        if (rise[CNT_SLIPS] != 0 || rise[CNT_CHECKED] != 500 || rise[CNT_MISSING] != 0)
+          misses = {misses, (misses == "") ? " " : "; ", line};
+      end
+      if (misses != "")
+        bench_fail({"short power-downs:", misses});
+      void'(issue_mrw(8'd1, mr1, 1));
+      void'(issue_mrw(8'd2, mr2, 1));
+      dq_delay = saved;
+      wait_ca(4);
+      write_offsets();
+      settle();
+    endtask
+
+
+    // SPACING CHECKS ACROSS A POWER-DOWN (powerdown_spacing)
+    // ACTs to banks 1 and 2, a read on bank 3 and a PDE. Seven CK after the
+    // PDX come a read on bank 1 and a PRE of bank 2, which would be short
+    // against the ACTs, but the checks start afresh at the PDE. Power-downs
+    // of 256 and 512 CK leave no gap in the CA word indices, and one of 0 CK
+    // ends at the next word. A read 3 CK after the first shows that tCCD is
+    // checked again.
+    task automatic spacing_across_powerdown();
+      int lengths [5] = '{256, 512, 255, 257, 0};
+      watchdog_ns = $realtime + 30000;
+      settle();
+      reg_write(ADDR_TIMING, 32'h14281E1E);
+      reg_write(ADDR_CTRL, 32'h0D);
+      void'(issue_pre(4'd1, 0, 1));
+      void'(issue_pre(4'd2, 0, 1));
+      settle();
+      foreach (lengths[n]) begin
+        longint first;
+        longint exit_slot;
+        longint rise [NUM_COUNTERS];
+        mark_counters();
+        first = free_slot(ca_next + 70, 19 + lengths[n]);
+        for (int b = 1; b <= 2; b++) begin
+          longint cycle;
+          cycle = first + 2 * (b - 1);
+          put_word(cycle, 1, {6'd0, 4'(b), OP_ACT});
+          put_word(cycle + 1, 0, {2'b00, 12'd1});
+          dram_row[b] = 18'd1;
+          bank_ready[b] = cycle + 1;
+          bank_last[b] = cycle + 1;
+        end
+        void'(plan_burst(KIND_RD, 4'd3, 6'd0, first + 6, clean()));
+        put_word(first + 7, 1, {10'd0, OP_PDE});
+        exit_slot = first + 8 + lengths[n];
+        put_word(exit_slot, 1, {10'd0, OP_PDX});
+        void'(plan_burst(KIND_RD, 4'd1, 6'd1, exit_slot + 7, clean()));
+        put_word(exit_slot + 8, 1, {6'd0, 4'd2, OP_PRE});
+        tau_last = plan_burst(KIND_RD, 4'd1, 6'd2, exit_slot + 10, clean());
+        ca_next = exit_slot + 11;
+        settle();
+        all_seen("spacing across a power-down");
+        counter_rises(rise);
+        if (rise[CNT_TIMING] != 1)
+          bench_fail($sformatf("power-down of %0d CK between ACT and RD16: TIMING_VIOLATIONS rose by %0d, expected 1 (tCCD)",
+                               lengths[n], rise[CNT_TIMING]));
+        void'(issue_pre(4'd1, 0, 1));
+      end
+      reg_write(ADDR_TIMING, 0);
+      reg_write(ADDR_CTRL, 32'h0F);
+      void'(issue_act(4'd1, WINDOW_ROW, 1));
+      void'(issue_act(4'd2, WINDOW_ROW, 1));
+      settle();
+    endtask
+
+
     // UNMAPPED ADDRESS CHECKS (apb_decode)
     logic [11:0] unmapped_words [$];
 
@@ -3959,6 +4274,8 @@ module dcc_tb;
           lane_stop_in_powerdown(2);
         end
         7: data_at_dq_restart();
+        9: short_powerdowns();
+        10: spacing_across_powerdown();
         default: short_core_resets();
       endcase
       finish_run(step == 2);
@@ -3991,6 +4308,10 @@ module dcc_tb;
         "lane_stop":     run_step(6);
         "dq_restart":    run_step(7);
         "short_resets":  run_step(8);
+        "short_powerdown": run_step(9);
+        "powerdown_spacing": run_step(10);
+        // At +period_ns=1.25 only
+        "capacity":      run_capacity();
         default:         bench_fail($sformatf("unknown test %s", test_name));
       endcase
     endtask
@@ -4006,6 +4327,7 @@ module dcc_tb;
     void'($value$plusargs("period_ns=%f", core_period));
     high = core_period / 2.0;
     low = core_period - high;
+    wait (phases_chosen);
     #(core_phase);
     forever begin
       core_clk = 1;
@@ -4128,6 +4450,8 @@ module dcc_tb;
     // the ten cycles of the trace buffer's window.
     latency_allowance = LANE_PERIOD + 14.0 * core_period;
     $display("test %s seed %0d core period %.4f ns", test_name, seed, core_period);
+    bench.starting_phases();
+    phases_chosen = 1;
     bench.run_test();
   end
 
