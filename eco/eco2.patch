diff --git a/rtl/dcc_regs.sv b/rtl/dcc_regs.sv
index 864eb9b..a6e9048 100644
--- a/rtl/dcc_regs.sv
+++ b/rtl/dcc_regs.sv
@@ -278,6 +278,19 @@ module dcc_regs
     end
   end
 
+  // RECORDS LOST
+  // Set by any count of RECORDS_DROPPED and kept through a wrap of the counter. It is cleared as
+  // the counter is, so a drop in the edge of a clear is lost with the clear.
+  logic records_lost_q;
+
+  always_ff @(posedge clk) begin
+    if (rst | counter_clear) begin
+      records_lost_q <= 1'b0;
+    end else if (events_q.record_dropped) begin
+      records_lost_q <= 1'b1;
+    end
+  end
+
   // READ DATA
   // Combinational, valid in the cycle of reg_request. The address is held by
   // the APB side for the whole request, so only the register contents change
@@ -297,7 +310,8 @@ module dcc_regs
     case (word)
       WORD_ID:         reg_read_data = ID_VALUE;
       WORD_CTRL:       reg_read_data[3:0] = ctrl_q;
-      WORD_STATUS:     reg_read_data[12:0] = {table_entries, 5'd0, powerdown, dq1_stale_q, dq0_stale_q};
+      WORD_STATUS:     reg_read_data[12:0] = {table_entries, 4'd0, records_lost_q, powerdown, dq1_stale_q,
+                                            dq0_stale_q};
       WORD_DQ0_OFFSET: reg_read_data[7:0] = dq0_offset_q;
       WORD_DQ1_OFFSET: reg_read_data[7:0] = dq1_offset_q;
       WORD_WIN_BASE:   reg_read_data[27:0] = window_base_q;
diff --git a/tb/dcc_counter_load.sv b/tb/dcc_counter_load.sv
new file mode 100644
index 0000000..1e76ac1
--- /dev/null
+++ b/tb/dcc_counter_load.sv
@@ -0,0 +1,13 @@
+// RECORDS_DROPPED LOAD
+// The bench cannot drop 2^32 records, so the wrap step loads the counter near its wrap through the
+// register block of the RTL. Nothing loads the flag. Sign-off's bench may not reach inside the
+// design, so this file is built only by the own wrap test (make eco2-wrap-test), and the bench run
+// without it prints that it leaves the wrap out.
+module dcc_counter_load;
+  always @(dcc_tb.counter_load_event) begin
+    dcc_regs.counter_q[dcc_model_pkg::CNT_DROPPED] = dcc_tb.counter_load_value;
+    dcc_tb.counter_loaded = 1;
+  end
+endmodule
+
+bind dcc_regs dcc_counter_load u_counter_load();
diff --git a/tb/dcc_model.sv b/tb/dcc_model.sv
index 2f9faea..a2db912 100644
--- a/tb/dcc_model.sv
+++ b/tb/dcc_model.sv
@@ -23,6 +23,8 @@ package dcc_model_pkg;
 
   localparam logic [31:0] ID_VALUE = 32'h44434301;
 
+  localparam logic [31:0] STATUS_RECORDS_LOST = 32'h8;
+
   // COUNTERS, in address order from 0x100
   localparam int CNT_COMMANDS          = 0;
   localparam int CNT_CHECKED           = 1;
@@ -178,6 +180,7 @@ package dcc_model_pkg;
     bit           timed;
     realtime      captured;
     realtime      made;
+    bit           droppable;     // made while the bench let records be dropped
   } expected_t;
 
   // Field positions that carry an absolute word index. The model counts
@@ -187,6 +190,10 @@ package dcc_model_pkg;
   localparam logic [127:0] DROP_FIELD          = 128'hFF << 116;
   localparam logic [127:0] MERGE_FIELD         = 128'hFF << 64;
 
+  // A burst record that the block drops counts in RECORDS_DROPPED at most this long after the
+  // model made it (its last word crossing, the pipeline and the burst queue).
+  localparam real DROP_LAG_NS = 30.0;
+
   class dcc_model;
     ecc_code     code;
 
@@ -260,6 +267,17 @@ package dcc_model_pkg;
     bit          timed_records;
     int          errors;
 
+    // RECORDS LOST
+    // STATUS[3] as a range. A record dropped within DROP_LAG_NS of a COUNTER_CLEAR access may
+    // count on either side of the clear, and the flag follows the counter there.
+    bit          drops_possible;   // set by the bench while trace_ready holds records back
+    bit          lost;             // a drop counted since the last clear or core reset
+    bit          lost_maybe;       // a drop that may have counted since then
+    realtime     lost_from;        // a record made from here on sets the flag when dropped
+    realtime     lost_race_from;   // and one made from here on may set it
+    realtime     last_gone;        // latest made time of a record found dropped
+    realtime     clear_began;
+
     // DOMAINS
     bit          core_in_reset;
     bit          ca_in_reset;
@@ -278,6 +296,9 @@ package dcc_model_pkg;
       dq_in_reset[0] = 0;
       dq_in_reset[1] = 0;
       fuzzy = 0;
+      drops_possible = 0;
+      last_gone = -1.0;
+      clear_began = 0.0;
       reset_core_state();
     endfunction
 
@@ -326,6 +347,10 @@ package dcc_model_pkg;
       end
       generation = 0;
       racing.delete();
+      lost = 0;
+      lost_maybe = 0;
+      lost_from = $realtime;
+      lost_race_from = $realtime;
       foreach (burst_expect[i])
         burst_expect[i].optional = 1;
       foreach (command_expect[i])
@@ -382,6 +407,8 @@ package dcc_model_pkg;
       core_in_reset = asserted;
       if (asserted)
         reset_core_state();
+      lost_from = $realtime;
+      lost_race_from = $realtime;
     endfunction
 
     function void ca_reset(bit asserted);
@@ -421,6 +448,8 @@ package dcc_model_pkg;
     function void apb_begin(logic [11:0] address, logic [31:0] data);
       busy_flush = !core_in_reset && flushes(address, data);
       pending_address = address;
+      if (address == ADDR_COUNTER_CLEAR)
+        clear_began = $realtime;
       for (int i = 0; i < NUM_COUNTERS; i++)
         clear_base[i] = count_hi[i];
       offset_access = !core_in_reset && (address == ADDR_DQ0_OFFSET || address == ADDR_DQ1_OFFSET);
@@ -489,6 +518,10 @@ package dcc_model_pkg;
             slips_free_low = 0;
             slips_free_high = (pending_address == ADDR_COUNTER_CLEAR) ? slips - slips_base : 0;
             slips = 0;
+            lost = 0;
+            lost_from = $realtime;
+            lost_race_from = ((pending_address == ADDR_COUNTER_CLEAR) ? clear_began : $realtime) - DROP_LAG_NS;
+            lost_maybe = last_gone >= lost_race_from;
           end
         default: begin
           if (address >= ADDR_RL_TABLE && address < ADDR_WLA_TABLE)
@@ -512,7 +545,11 @@ package dcc_model_pkg;
       case (address)
         ADDR_ID:         low = ID_VALUE;
         ADDR_CTRL:       low = {28'd0, ctrl};
-        ADDR_STATUS:     low = {19'd0, 5'(entries.size()), 5'd0, power_down, stale[1], stale[0]};
+        ADDR_STATUS: begin
+          low = {19'd0, 5'(entries.size()), 4'd0, lost, power_down, stale[1], stale[0]};
+          high = lost_possible() ? low | STATUS_RECORDS_LOST : low;
+          return 1;
+        end
         ADDR_DQ0_OFFSET: low = {24'd0, offset[0]};
         ADDR_DQ1_OFFSET: low = {24'd0, offset[1]};
         ADDR_WIN_BASE:   low = {4'd0, win_base};
@@ -573,6 +610,7 @@ package dcc_model_pkg;
       item.timed = 0;
       item.captured = $realtime;
       item.made = $realtime;
+      item.droppable = 0;
       command_expect.push_back(item);
       if (record_code <= CODE_TCCD || record_code >= CODE_REF_OPEN)
         add(CNT_TIMING);
@@ -949,9 +987,31 @@ package dcc_model_pkg;
       item.timed = timed && timed_records;
       item.captured = captured;
       item.made = $realtime;
+      item.droppable = drops_possible;
       burst_expect.push_back(item);
     endfunction
 
+    // RECORDS LOST
+    // The bench reports each burst record that it found dropped, certain or not, when it finds it.
+    function void record_gone(realtime made, bit certain);
+      if (made > last_gone)
+        last_gone = made;
+      if (made >= lost_from && certain)
+        lost = 1;
+      else if (made >= lost_race_from)
+        lost_maybe = 1;
+    endfunction
+
+    // A record not yet seen may already have been dropped.
+    function bit lost_possible();
+      if (lost || lost_maybe)
+        return 1;
+      foreach (burst_expect[i])
+        if (burst_expect[i].droppable && burst_expect[i].made >= lost_race_from)
+          return 1;
+      return 0;
+    endfunction
+
     function void process_missing(burst_tag_t tag, realtime captured);
       logic [127:0] mask;
       add(CNT_MISSING);
diff --git a/tb/dcc_tb.sv b/tb/dcc_tb.sv
index abacba8..c35be27 100644
--- a/tb/dcc_tb.sv
+++ b/tb/dcc_tb.sv
@@ -229,6 +229,7 @@ module dcc_tb;
   int      merged_optional = 0;
   int      tail_merged = 0;
   bit      drops_allowed = 0;
+  logic [31:0] dropped_base = 0;  // RECORDS_DROPPED as loaded before its wrap
   real     latency_allowance;
   realtime worst_latency = 0;
   logic [127:0] held_record;
@@ -305,6 +306,11 @@ module dcc_tb;
     -> apb_drive_event;
   endfunction
 
+  // RECORDS_DROPPED LOAD (see tb/dcc_counter_load.sv)
+  event        counter_load_event;
+  logic [31:0] counter_load_value = 0;
+  bit          counter_loaded = 0;
+
   // APB WITH ONE SIDE IN RESET
   localparam logic [11:0] SCRATCH = ADDR_RL_TABLE + 12'd60;
   localparam logic [11:0] SCRATCH_OTHER = ADDR_WLA_TABLE + 12'd56;
@@ -478,6 +484,10 @@ module dcc_tb;
       logic [31:0] low;
       logic [31:0] high;
       reg_read(address, data);
+      if (address == ADDR_STATUS) begin
+        check_status(data, 0, what, 0);
+        return;
+      end
       void'(model.apb_expect(address, low, high));
       if (data < low || data > high)
         bench_fail($sformatf("register 0x%03h %s reads %0d (0x%08h), model %0d to %0d",
@@ -485,6 +495,28 @@ module dcc_tb;
     endtask
 
 
+    // STATUS against the model, or against given fields with records_lost from the model
+    function automatic void check_status(logic [31:0] data, logic [31:0] fields, string what, bit given = 1);
+      logic [31:0] low;
+      logic [31:0] high;
+      void'(model.apb_expect(ADDR_STATUS, low, high));
+      if (!given)
+        fields = low & ~STATUS_RECORDS_LOST;
+      if ((data & ~STATUS_RECORDS_LOST) !== fields)
+        bench_fail($sformatf("STATUS %s reads 0x%08h, expected 0x%08h apart from bit 3", what, data, fields));
+      if (data[3] < low[3] || data[3] > high[3])
+        bench_fail($sformatf("STATUS[3] records_lost %s reads %0d (STATUS 0x%08h), model %0d", what, data[3], data,
+                             low[3]));
+    endfunction
+
+
+    task automatic status_expect(logic [31:0] fields, string what);
+      logic [31:0] data;
+      reg_read(ADDR_STATUS, data);
+      check_status(data, fields, what);
+    endtask
+
+
     function automatic bit index_matches(logic [127:0] seen, expected_t item, int shift, ref int constant, ref bit locked);
       logic [127:0] field;
       logic [7:0]   difference;
@@ -575,6 +607,7 @@ module dcc_tb;
                 dropped_optional++;
               else
                 dropped_required++;
+              model.record_gone(model.burst_expect[i].made, !model.burst_expect[i].optional);
               model.burst_expect.delete(i);
               found--;
             end
@@ -1000,6 +1033,7 @@ module dcc_tb;
         line = {line, $sformatf(" %0d", value)};
         if (i == CNT_DROPPED) begin
           reg_read(address, value);
+          value -= dropped_base;
           if (value < dropped_required || value > dropped_required + dropped_optional + model.burst_expect.size()
               || drop_field_sum > value)
             bench_fail($sformatf("RECORDS_DROPPED %0d, monitor saw %0d dropped (%0d optional), fields sum %0d",
@@ -1025,6 +1059,7 @@ module dcc_tb;
             bench_fail($sformatf("record never seen: %s", show_record(model.burst_expect[i].value)));
           end
           dropped_required++;
+          model.record_gone(model.burst_expect[i].made, 1);
         end
       for (int i = model.command_expect.size() - 1; i >= 0; i--)
         if (!model.command_expect[i].optional) begin
@@ -2231,6 +2266,7 @@ module dcc_tb;
       watchdog_ns = 30000;
       start_up(32'h0F);
       drops_allowed = 1;
+      model.drops_possible = 1;
       reg_write(ADDR_TIMING, 32'h02000000);
       ready_mode = 2;
       faulty_stream(300);
@@ -2246,8 +2282,9 @@ module dcc_tb;
       settle();
       ready_mode = 0;
 
-      // record_limits
+      // record_limits and records_lost
       record_limits();
+      records_lost_steps();
       finish_run(1);
     endtask
 
@@ -2580,11 +2617,13 @@ module dcc_tb;
     // Burst records that the block dropped from a full queue: the model's
     // expectations not seen by then count as dropped.
     function automatic void drop_unseen();
-      foreach (model.burst_expect[i])
+      foreach (model.burst_expect[i]) begin
         if (model.burst_expect[i].optional)
           dropped_optional++;
         else
           dropped_required++;
+        model.record_gone(model.burst_expect[i].made, !model.burst_expect[i].optional);
+      end
       model.burst_expect.delete();
     endfunction
 
@@ -2613,7 +2652,7 @@ module dcc_tb;
       #60;
       reg_expect(ADDR_ID, ID_VALUE, "ID");
       reg_expect(ADDR_CTRL, 32'h0000_000D, "CTRL");
-      reg_expect(ADDR_STATUS, 32'h0000_0003, "STATUS");
+      status_expect(32'h0000_0003, "at reset");
       reg_expect(ADDR_FLUSH, 0, "FLUSH");
       reg_expect(ADDR_DQ0_OFFSET, 0);
       reg_expect(ADDR_DQ1_OFFSET, 0);
@@ -2652,13 +2691,13 @@ module dcc_tb;
       foreach (rw_address[i])
         reg_expect(rw_address[i], (32'(i * 32'h0101_0101 + 32'h0203_0405) ^ 32'h1234_5678) & rw_mask[i],
                    "(distinct value)");
-      reg_expect(ADDR_STATUS, 32'h0, "after the offset writes");
+      status_expect(32'h0, "after the offset writes");
 
       // Read-only, write-only and unmapped addresses
       reg_write(ADDR_ID, 32'hFFFF_FFFF);
       reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
       reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
-      reg_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
+      status_expect(32'h0, "STATUS after a write");
       reg_write(ADDR_FLUSH, 32'h1);
       reg_expect(ADDR_FLUSH, 0, "FLUSH after a write");
       for (int i = 0; i < NUM_COUNTERS; i++) begin
@@ -2958,7 +2997,7 @@ module dcc_tb;
       for (int lane = 1; lane < 3; lane++) begin
         lane_reset_for(lane, 15.0 + 7.0 * lane);
         reg_write(lane == 1 ? ADDR_DQ0_OFFSET : ADDR_DQ1_OFFSET, offset_for(lane - 1));
-        reg_expect(ADDR_STATUS, 0, "after a DQ lane reset and its offset write");
+        status_expect(0, "after a DQ lane reset and its offset write");
         checked_batch(4'd4, 24);
         counter_rose(CNT_SLIPS, 0, "reset_edges");
         counter_rose(CNT_MISSING, 0, "reset_edges");
@@ -3013,7 +3052,7 @@ module dcc_tb;
       checked_batch(4'd4, 24);
       reg_expect(ADDR_COUNTERS + 12'(4 * CNT_SLIPS), 0, "(ALIGN_SLIPS) at the end");
       reg_expect(ADDR_COUNTERS + 12'(4 * CNT_MISSING), 0, "(MISSING_BURSTS) at the end");
-      reg_expect(ADDR_STATUS, 0, "at the end");
+      status_expect(0, "at the end");
       dq_delay = saved;
       wait_ca(4);
       write_offsets();
@@ -3152,8 +3191,7 @@ module dcc_tb;
         if (value !== data)
           bench_fail($sformatf("power-down read of 0x%03h gave 0x%08h, expected 0x%08h", address, value, data));
         reg_read(ADDR_STATUS, value);
-        if (value !== 32'h4)
-          bench_fail($sformatf("STATUS in power-down reads 0x%08h", value));
+        check_status(value, 32'h4, "in power-down");
       end
       apb_chain = 0;
       apb_at_edge = 0;
@@ -3181,7 +3219,7 @@ module dcc_tb;
         repeat (round % 3) @(posedge apb_clk);
         apb_string(3, round + 20);
         power_down_exit();
-        reg_expect(ADDR_STATUS, 0, "after the power-down exit");
+        status_expect(0, "after the power-down exit");
         checked_batch(4'd6, 8);
       end
       counter_rose(CNT_SLIPS, 0, "apb_powerdown");
@@ -3606,6 +3644,300 @@ module dcc_tb;
     endtask
 
 
+    // RECORDS LOST (records_lost)
+    // Reads with one corrected codeword each make one burst record apiece. With trace_ready held
+    // low they fill the block's burst queue and output stage, and every record after that is
+    // dropped. Each STATUS read is checked against the model, and where the step knows what its
+    // drops did, the model must predict exactly that flag.
+    logic [3:0] lost_bank = 4'd5;
+    int         lost_column = 0;
+    int         lost_capacity = 0;   // burst records that the block holds with trace_ready low
+
+    function automatic longint lost_read(longint tau = -1);
+      burst_options_t options;
+      options = error_at(lost_column % 4, (lost_column * 5) % 72);
+      if (tau < 0)
+        tau = issue_burst(KIND_RD, lost_bank, 6'(lost_column), options, 1);
+      else
+        void'(plan_at(KIND_RD, lost_bank, 6'(lost_column), tau, options));
+      lost_column = (lost_column + 1) % 64;
+      return tau;
+    endfunction
+
+
+    task automatic hold_records(int count);
+      ready_mode = 2;
+      #20;
+      repeat (count)
+        void'(lost_read());
+      settle();
+    endtask
+
+
+    task automatic release_records();
+      ready_mode = 0;
+      #200;
+      all_seen("records held back");
+    endtask
+
+
+    // The latest records made were dropped from full queues.
+    function automatic void drop_last(int count);
+      if (model.burst_expect.size() < count)
+        bench_fail($sformatf("%0d records to drop, %0d expected", count, model.burst_expect.size()));
+      repeat (count) begin
+        expected_t item;
+        item = model.burst_expect.pop_back();
+        dropped_required++;
+        model.record_gone(item.made, 1);
+      end
+    endfunction
+
+
+    function automatic void restart_tallies();
+      dropped_required = 0;
+      dropped_optional = 0;
+      drop_field_sum = 0;
+      merge_field_sum = 0;
+      tail_merged = 0;
+      merged_optional = 0;
+      dropped_base = 0;
+    endfunction
+
+
+    // Only with no record in flight, or the drop and merge fields seen later would belong to
+    // counts from before the clear.
+    task automatic clear_counters();
+      reg_write(ADDR_COUNTER_CLEAR, 32'h1);
+      restart_tallies();
+    endtask
+
+
+    // STATUS with the flag that the step expects. The model must predict exactly that flag,
+    // except while records held back are neither seen nor booked as dropped.
+    task automatic lost_expect(bit value, string what, logic [31:0] fields = 0, bit exact = 1);
+      logic [31:0] data;
+      logic [31:0] low;
+      logic [31:0] high;
+      void'(model.apb_expect(ADDR_STATUS, low, high));
+      if (exact && (low[3] != value || high[3] != value))
+        bench_fail($sformatf("records_lost %s: the model gives %0d to %0d, the step %0d", what, low[3], high[3], value));
+      reg_read(ADDR_STATUS, data);
+      check_status(data, fields, what);
+      if (data[3] !== value)
+        bench_fail($sformatf("STATUS[3] records_lost %s reads %0d (STATUS 0x%08h), expected %0d", what, data[3], data,
+                             value));
+    endtask
+
+
+    task automatic load_dropped(logic [31:0] value);
+      @(negedge core_clk);
+      counter_load_value = value;
+      -> counter_load_event;
+      #0.05;
+    endtask
+
+
+    // One read whose last word is captured offset lane cycles from the apb_clk edge that starts
+    // a COUNTER_CLEAR, with the queues full so that the read is dropped. The core clock is first
+    // stretched so that its edges stand at phase (a fraction of its period) after that apb_clk
+    // edge, which makes the outcome depend on the offset alone.
+    task automatic drop_at_clear(int offset, real phase, output bit counted);
+      realtime     edge_time;
+      realtime     shift;
+      realtime     captured;
+      longint      tau;
+      logic [31:0] count;
+      logic [31:0] status;
+      logic [31:0] rdata;
+      bit          error;
+      bit          aborted;
+      edge_time = apb_phase + APB_PERIOD * $ceil(($realtime + 120.0 - apb_phase) / APB_PERIOD);
+      @(posedge core_clk);
+      shift = edge_time - $realtime - phase * core_period;
+      core_stretch = shift - core_period * $floor(shift / core_period);
+      tau = next_tau();
+      tau += offset + longint'($floor((edge_time - dq_edge_time(tau + 1)) / LANE_PERIOD));
+      if (tau < next_tau())
+        bench_fail($sformatf("drop_at_clear: no slot for offset %0d", offset));
+      captured = dq_edge_time(tau + 1);
+      void'(lost_read(tau));
+      #(edge_time - 5.0 - $realtime);
+      apb_transfer(1, ADDR_COUNTER_CLEAR, 32'h1, rdata, error, aborted);
+      if (error || aborted)
+        bench_fail($sformatf("COUNTER_CLEAR: pslverr %0d aborted %0d", error, aborted));
+      if ($realtime < captured + 40.0)
+        #(captured + 40.0 - $realtime);
+      drop_last(1);
+      reg_read(ADDR_COUNTERS + 12'(4 * CNT_DROPPED), count);
+      reg_read(ADDR_STATUS, status);
+      check_status(status, 0, $sformatf("after a clear that met a drop (offset %0d, phase %.2f)", offset, phase), 0);
+      if (count > 1)
+        bench_fail($sformatf("RECORDS_DROPPED %0d after a clear that met one drop", count));
+      if (status[3] !== (count != 0))
+        bench_fail($sformatf("STATUS[3] records_lost %0d with RECORDS_DROPPED %0d after a clear that met a drop (offset %0d, phase %.2f)",
+                             status[3], count, offset, phase));
+      counted = count != 0;
+    endtask
+
+
+    task automatic records_lost_steps();
+      bit saved;
+      int phases;
+      watchdog_ns = $realtime + 40000;
+      saved = model.drops_possible;
+      model.drops_possible = 1;
+      settle();
+      ready_mode = 0;
+      reg_write(ADDR_TIMING, 0);
+      void'(issue_mrw(8'd3, 8'h20, 1));
+      void'(issue_mrw(8'd22, 8'h40, 1));
+      // A CLOSED_BANK record carries any merged count from before, so that none is left for
+      // after the clear.
+      void'(issue_pre(lost_bank, 0, 1));
+      void'(issue_word(1, {6'd0, lost_bank, OP_RD16}, 1));
+      void'(issue_act(lost_bank, WINDOW_ROW + 18'h100, 1));
+      settle();
+      all_seen("before records_lost");
+      reg_check(ADDR_STATUS, "before records_lost");
+      clear_counters();
+      lost_expect(0, "after a clear");
+
+      // Drops from full queues, and what the queues hold
+      kept.delete();
+      keep_records = 1;
+      hold_records(24);
+      reg_check(ADDR_STATUS, "with records held back");
+      ready_mode = 0;
+      #200;
+      lost_capacity = kept.size();
+      keep_records = 0;
+      kept.delete();
+      if (lost_capacity < 9 || lost_capacity > 20)
+        bench_fail($sformatf("%0d of 24 records held with trace_ready low, expected the queue of 8 and more", lost_capacity));
+      drop_unseen();
+      $display("[%0t] records_lost: %0d records held with trace_ready low, %0d dropped", $realtime, lost_capacity,
+               24 - lost_capacity);
+      reg_expect(ADDR_COUNTERS + 12'(4 * CNT_DROPPED), 24 - lost_capacity, "(RECORDS_DROPPED)");
+      lost_expect(1, "after drops");
+      check_counters();
+
+      // A drop after a clear
+      clear_counters();
+      lost_expect(0, "after a clear");
+      hold_records(lost_capacity);
+      reg_expect(ADDR_COUNTERS + 12'(4 * CNT_DROPPED), 0, "(RECORDS_DROPPED) with full queues");
+      lost_expect(0, "with full queues", 0, 0);
+      hold_records(1);
+      reg_expect(ADDR_COUNTERS + 12'(4 * CNT_DROPPED), 1, "(RECORDS_DROPPED) after one drop");
+      lost_expect(1, "after one drop, not yet booked", 0, 0);
+      drop_last(1);
+      lost_expect(1, "after one drop");
+      release_records();
+
+      // Reads in power-down, before and after a clear
+      power_down_entry();
+      settle(0);
+      quiet_pins = 1;
+      #300;
+      lost_expect(1, "in power-down", 32'h4);
+      if (last_waits == 0)
+        bench_fail("a STATUS read in power-down completed with no wait state");
+      clear_counters();
+      lost_expect(0, "after a clear in power-down", 32'h4);
+      quiet_pins = 0;
+      power_down_exit();
+      settle();
+
+      // Wrap of RECORDS_DROPPED to 0. The counter alone is loaded, the flag keeps its own path.
+      load_dropped(32'hFFFF_FFFF);
+      if (!counter_loaded)
+        $display("[%0t] records_lost: no counter load in this build, wrap left out",
+                 $realtime);
+      else begin
+        dropped_base = 32'hFFFF_FFFF;
+        reg_expect(ADDR_COUNTERS + 12'(4 * CNT_DROPPED), 32'hFFFF_FFFF, "(RECORDS_DROPPED) as loaded");
+        lost_expect(0, "with RECORDS_DROPPED loaded and nothing dropped");
+        hold_records(lost_capacity + 1);
+        reg_expect(ADDR_COUNTERS + 12'(4 * CNT_DROPPED), 0, "(RECORDS_DROPPED) after its wrap");
+        drop_last(1);
+        lost_expect(1, "after RECORDS_DROPPED wrapped to 0");
+        release_records();
+        check_counters();
+        clear_counters();
+        $display("[%0t] records_lost: wrap of RECORDS_DROPPED checked", $realtime);
+      end
+
+      // A drop in the edge of a clear. In each phase of the core clock a bisection finds the two
+      // offsets between which the clear's edge lies. The flag must follow the counter there.
+      hold_records(lost_capacity);
+      phases = 4;
+      for (int p = 0; p < phases; p++) begin
+        real phase;
+        int  early;
+        int  late;
+        bit  counted;
+        phase = (p + 0.5) / phases;
+        early = -16;
+        late = 16;
+        drop_at_clear(early, phase, counted);
+        if (counted)
+          bench_fail($sformatf("a drop %0d lane cycles before the clear counted", -early));
+        drop_at_clear(late, phase, counted);
+        if (!counted)
+          bench_fail($sformatf("a drop %0d lane cycles after the clear did not count", late));
+        while (late - early > 1) begin
+          int middle;
+          middle = (early + late) / 2;
+          drop_at_clear(middle, phase, counted);
+          if (counted)
+            late = middle;
+          else
+            early = middle;
+        end
+        $display("[%0t] records_lost: core clock phase %.2f, the clear drops a drop at offset %0d and counts one at %0d",
+                 $realtime, phase, early, late);
+      end
+      release_records();
+      clear_counters();
+      lost_expect(0, "after a clear with no drop near it");
+
+      // Core reset with records held and dropped, then a drop after it
+      hold_records(lost_capacity + 2);
+      drop_last(2);
+      lost_expect(1, "after two drops");
+      reset_pulse(3);
+      #60;
+      ready_mode = 0;
+      restart_tallies();
+      lost_expect(0, "after a core reset", 32'h3);
+      restore_core();
+      lost_expect(0, "after the set-up that follows a core reset");
+      void'(issue_act(lost_bank, WINDOW_ROW + 18'h100, 1));
+      hold_records(lost_capacity + 1);
+      drop_last(1);
+      lost_expect(1, "after a drop that followed a core reset");
+      release_records();
+      check_counters();
+
+      // Back to the run's set-up, with the flag left set for the end of the run
+      void'(issue_mrw(8'd3, 8'h60, 1));
+      void'(issue_mrw(8'd22, 8'h10, 1));
+      open_banks(WINDOW_ROW);
+      settle();
+      model.drops_possible = saved;
+    endtask
+
+
+    task automatic run_records_lost();
+      watchdog_ns = 80000;
+      model.timed_records = 1;
+      start_up(32'h0F);
+      records_lost_steps();
+      finish_run();
+    endtask
+
+
     // ONE DIRECTED STEP ALONE
     task automatic run_step(int step);
       watchdog_ns = 80000;
@@ -3616,6 +3948,7 @@ module dcc_tb;
         1: ecc_sweep();
         2: begin
           drops_allowed = 1;
+          model.drops_possible = 1;
           record_limits();
         end
         3: reset_edges();
@@ -3648,6 +3981,7 @@ module dcc_tb;
         "modes":         run_modes();
         // Directed steps alone
         "apb_decode":    run_apb_decode();
+        "records_lost":  run_records_lost();
         "registers":     run_step(0);
         "ecc_sweep":     run_step(1);
         "record_limits": run_step(2);
