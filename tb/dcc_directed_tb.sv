// Directed checks of registers, link ECC, record limits, reset edges and APB in power-down.
`timescale 1ns/1ps

module dcc_directed_tb;

  // PINS
  logic         core_clk = 0;
  logic         core_rst_n = 0;
  logic         dq0_clk = 0;
  logic         dq0_rst_n = 0;
  logic [63:0]  dq0_data = 0;
  logic [7:0]   dq0_dmi = 0;
  logic         dq1_clk = 0;
  logic         dq1_rst_n = 0;
  logic [63:0]  dq1_data = 0;
  logic [7:0]   dq1_dmi = 0;
  logic         ca_clk = 0;
  logic         ca_rst_n = 0;
  logic [13:0]  ca_data = 0;
  logic         ca_cs = 0;
  logic [127:0] trace_data;
  logic         trace_valid;
  logic         trace_ready = 1;
  logic         apb_clk = 0;
  logic         apb_rst_n = 0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = 0;
  logic [31:0]  apb_pwdata = 0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;

  dcc dut (.*);

  // REGISTER MAP
  localparam logic [11:0] A_ID = 12'h000, A_CTRL = 12'h004, A_STATUS = 12'h008, A_FLUSH = 12'h00C;
  localparam logic [11:0] A_DQ0_OFFSET = 12'h010, A_DQ1_OFFSET = 12'h014, A_WIN_BASE = 12'h018;
  localparam logic [11:0] A_MR1 = 12'h020, A_MR2 = 12'h024, A_MR3 = 12'h028, A_MR22 = 12'h02C;
  localparam logic [11:0] A_TIMING = 12'h030, A_RL = 12'h040, A_WLA = 12'h080, A_WLB = 12'h0C0;
  localparam logic [11:0] A_COUNTERS = 12'h100, A_COUNTER_CLEAR = 12'h140;
  localparam int C_COMMANDS = 0, C_CHECKED = 1, C_UNCHECKED = 2, C_MISMATCHES = 3, C_CORRECTED = 4;
  localparam int C_UNCORRECTABLE = 5, C_MISSING = 6, C_CONFLICTS = 7, C_TABLE_FULL = 8;
  localparam int C_TIMING = 9, C_DROPPED = 10, C_MERGED = 11, C_SLIPS = 12, C_NOT_COMPARED = 13;

  localparam logic [3:0] OP_NOP = 4'h0, OP_ACT = 4'h1, OP_PRE = 4'h2, OP_RD = 4'h3, OP_WR = 4'h4;
  localparam logic [3:0] OP_PDE = 4'h8, OP_PDX = 4'h9;

  localparam int RL_RESET [16] = '{3, 4, 5, 6, 8, 9, 10, 12, 13, 15, 16, 17, 17, 17, 17, 17};
  localparam int WLA_RESET [16] = '{2, 2, 3, 3, 4, 4, 5, 6, 6, 7, 8, 9, 9, 9, 9, 9};
  localparam int WLB_RESET [16] = '{2, 3, 4, 5, 7, 8, 9, 11, 12, 14, 15, 16, 16, 16, 16, 16};

  localparam real LANE_PERIOD = 1.25;
  localparam real APB_PERIOD = 10.0;

  // RUN SETTINGS
  string test_name;
  real   core_period = 0.8889;
  real   watchdog_ns = 40000.0;
  int    errors = 0;

  task automatic fail(string reason);
    $display("[%0t] BENCH FAIL %s", $realtime, reason);
    $error("BENCH FAIL %s", reason);
    $finish;
  endtask

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.2;
    forever begin
      core_clk = 1;
      #(core_period / 2.0);
      core_clk = 0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #3.1;
    forever begin
      apb_clk = 1;
      #(APB_PERIOD / 2.0);
      apb_clk = 0;
      #(APB_PERIOD / 2.0);
    end
  end

  // LANES
  // Lane 0 is CA, lanes 1 and 2 are DQ0 and DQ1. The word captured at edge n
  // is driven 300 ps after edge n-1.
  longint lane_cycle [3] = '{0, 0, 0};
  longint lane_base [3] = '{0, 0, 0};
  int     dq_delay [2] = '{3, 3};

  typedef struct packed {
    logic        cs;
    logic [13:0] ca;
  } ca_word_t;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  dmi;
  } dq_word_t;

  ca_word_t ca_plan [longint];
  dq_word_t dq_plan [2][longint];

  task automatic drive_word(int lane, longint cycle);
    if (lane == 0) begin
      ca_word_t w;
      w = ca_plan.exists(cycle) ? ca_plan[cycle] : '0;
      if (ca_plan.exists(cycle))
        ca_plan.delete(cycle);
      ca_cs = w.cs;
      ca_data = w.ca;
    end else begin
      dq_word_t w;
      if (dq_plan[lane - 1].exists(cycle)) begin
        w = dq_plan[lane - 1][cycle];
        dq_plan[lane - 1].delete(cycle);
      end else
        w = {$urandom(), $urandom(), 8'($urandom())};
      if (lane == 1) begin
        dq0_data = w.data;
        dq0_dmi = w.dmi;
      end else begin
        dq1_data = w.data;
        dq1_dmi = w.dmi;
      end
    end
  endtask

  task automatic set_lane_clock(int lane, logic value);
    case (lane)
      0: ca_clk = value;
      1: dq0_clk = value;
      default: dq1_clk = value;
    endcase
  endtask

  task automatic run_lane(int lane, real phase);
    #(phase);
    forever begin
      set_lane_clock(lane, 1);
      lane_cycle[lane]++;
      #0.3;
      drive_word(lane, lane_cycle[lane] + 1);
      #0.325;
      set_lane_clock(lane, 0);
      #0.625;
    end
  endtask

  initial run_lane(0, 0.10);
  initial run_lane(1, 0.45);
  initial run_lane(2, 0.80);

  // TRACE READY
  int ready_mode = 0;   // 0 high, 1 low, 2 toggling
  int ready_step = 0;
  always @(posedge core_clk) begin
    ready_step++;
    case (ready_mode)
      0: trace_ready <= 1;
      1: trace_ready <= 0;
      default: trace_ready <= (ready_step % 97 < 30) ? 1'b0 :
                              (ready_step % 97 < 45) ? 1'b1 : 1'($urandom_range(99) < 45);
    endcase
  end

  // RECORD MONITOR
  bit           judge = 0;
  logic [127:0] got [$];
  logic [127:0] held;
  bit           held_on = 0;
  always @(posedge core_clk) begin
    if (judge && held_on && (trace_valid !== 1'b1 || trace_data !== held))
      fail("trace_data changed or trace_valid fell before the record moved");
    held_on = 0;
    if (judge) begin
      if (!core_rst_n) begin
        if (trace_valid !== 1'b0)
          fail("trace_valid high in core reset");
      end else if (trace_valid === 1'b1 && trace_ready === 1'b1)
        got.push_back(trace_data);
      else if (trace_valid === 1'b1) begin
        held_on = 1;
        held = trace_data;
      end else if (trace_valid !== 1'b0)
        fail("trace_valid unknown");
    end
  end

  // APB MASTER
  // Pins are written here, in module tasks, with non-blocking writes.
  bit apb_chain = 0;

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waited;
    if (!apb_chain)
      @(posedge apb_clk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge apb_clk);
    apb_penable <= 1;
    waited = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1)
        break;
      if (++waited > 2000)
        fail($sformatf("APB access to 0x%03h never completed", address));
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_penable <= 0;
    if (!apb_chain)
      apb_psel <= 0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] r;
    bit e;
    apb_access(1, address, data, r, e);
    if (e !== 1'b0)
      fail($sformatf("APB write to 0x%03h gave pslverr", address));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit e;
    apb_access(0, address, 0, data, e);
    if (e !== 1'b0)
      fail($sformatf("APB read of 0x%03h gave pslverr", address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] value, string what = "");
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value)
      fail($sformatf("register 0x%03h %s reads 0x%08h, expected 0x%08h", address, what, data, value));
  endtask

  task automatic counter_expect(int counter, logic [31:0] value);
    reg_expect(A_COUNTERS + 12'(4 * counter), value, $sformatf("(counter %0d)", counter));
  endtask

  // LINK ECC REFERENCE
  logic [7:0] column [72];
  initial begin
    int n3;
    int n5;
    n3 = 0;
    n5 = 56;
    for (int v = 0; v < 256; v++) begin
      if ($countones(v) == 3 && n3 < 56)
        column[n3++] = 8'(v);
      if ($countones(v) == 5 && n5 < 64)
        column[n5++] = 8'(v);
    end
    for (int j = 0; j < 8; j++)
      column[64 + j] = 8'(1 << j);
  end

  function automatic logic [7:0] check_bits(logic [63:0] data);
    logic [7:0] c;
    c = 0;
    for (int i = 0; i < 64; i++)
      if (data[i])
        c ^= column[i];
    return c;
  endfunction

  // BUS STATE OF THE BENCH
  logic [7:0]  mr1 = 0, mr2 = 0, mr3 = 0, mr22 = 0;
  logic [17:0] bank_row [16];
  int          seq = 0;
  int          index_constant = 0;
  bit          index_known = 0;

  typedef struct {
    logic [127:0] value;
    logic [127:0] mask;
    longint       raw_index;   // CA index or t_first without the lane constant
    int           index_lsb;
  } expect_t;

  expect_t want [$];

  // Next CA cycle that the bench may plan.
  function automatic longint ca_now(int ahead = 4);
    return lane_cycle[0] + ahead;
  endfunction

  longint ca_next = 0;

  function automatic longint take_ca(int words = 1);
    longint c;
    if (ca_next < lane_cycle[0] + 4)
      ca_next = lane_cycle[0] + 4;
    c = ca_next;
    ca_next += words;
    return c;
  endfunction

  function automatic void put_command(longint c, logic [13:0] word);
    ca_plan[c] = {1'b1, word};
  endfunction

  function automatic logic [7:0] offset_for(int dq);
    return 8'(dq_delay[dq] + lane_base[0] - lane_base[dq + 1]);
  endfunction

  function automatic int latency(logic [3:0] op);
    if (op == OP_RD)
      return RL_RESET[mr2[3:0]];
    return mr3[5] ? WLB_RESET[mr1[7:4]] : WLA_RESET[mr1[7:4]];
  endfunction

  // A burst of four codewords; flip selects a bit (0 to 71) of codeword k, or none.
  // Returns its CA cycle.
  function automatic longint burst(logic [3:0] op, logic [3:0] bank, logic [5:0] col,
                                   int flip_k, int flip_pos, int gap = 2, bit ecc = 1);
    longint c;
    int     lat;
    logic [63:0] data [4];
    logic [7:0]  dmi [4];
    c = take_ca(gap);
    put_command(c, {col, bank, op});
    lat = latency(op);
    for (int k = 0; k < 4; k++) begin
      data[k] = {$urandom(), $urandom()};
      dmi[k] = ecc ? check_bits(data[k]) : 8'($urandom());
      if (k == flip_k) begin
        if (flip_pos < 64)
          data[k][flip_pos] = ~data[k][flip_pos];
        else
          dmi[k][flip_pos - 64] = ~dmi[k][flip_pos - 64];
      end
    end
    for (int w = 0; w < 2; w++) begin
      dq_plan[0][c + lat + dq_delay[0] + w] = {data[w], dmi[w]};
      dq_plan[1][c + lat + dq_delay[1] + w] = {data[2 + w], dmi[2 + w]};
    end
    return c;
  endfunction

  // A burst of the given data; flip[k] selects a bit (0 to 71) of codeword k, or none.
  // Returns its CA cycle.
  function automatic longint burst_of(logic [3:0] op, logic [3:0] bank, logic [5:0] col,
                                      logic [63:0] data [4], int flip [4]);
    longint      c;
    int          lat;
    logic [63:0] d [4];
    logic [7:0]  dmi [4];
    c = take_ca(2);
    put_command(c, {col, bank, op});
    lat = latency(op);
    for (int k = 0; k < 4; k++) begin
      d[k] = data[k];
      dmi[k] = check_bits(data[k]);
      if (flip[k] >= 64)
        dmi[k][flip[k] - 64] = ~dmi[k][flip[k] - 64];
      else if (flip[k] >= 0)
        d[k][flip[k]] = ~d[k][flip[k]];
    end
    for (int w = 0; w < 2; w++) begin
      dq_plan[0][c + lat + dq_delay[0] + w] = {d[w], dmi[w]};
      dq_plan[1][c + lat + dq_delay[1] + w] = {d[2 + w], dmi[2 + w]};
    end
    return c;
  endfunction

  // Expected record of a window burst with every codeword corrected at flip[k]:
  // a read is compared and must not mismatch.
  function automatic void expect_window(logic [3:0] op, logic [3:0] bank, logic [5:0] col,
                                        longint c, int flip [4]);
    expect_t e;
    e.value = '0;
    e.value[127:124] = 4'd1;
    e.value[112] = 1'b1;
    e.value[111:110] = (op == OP_RD) ? 2'd1 : 2'd2;
    e.value[109:106] = bank;
    e.value[105:88] = bank_row[bank];
    e.value[87:82] = col;
    e.value[73:64] = 10'(col);
    e.value[63] = (op == OP_RD);
    e.value[50:47] = 4'hF;
    for (int k = 0; k < 4; k++)
      e.value[8 * k + 15 +: 8] = column[flip[k]];
    e.value[14:0] = 15'(seq);
    e.mask = '1;
    e.mask[81:74] = '0;
    e.raw_index = c - lane_base[0] + latency(op);
    e.index_lsb = 74;
    want.push_back(e);
  endfunction

  // Expected record of a burst with one corrected codeword.
  function automatic void expect_corrected(logic [3:0] op, logic [3:0] bank, logic [5:0] col,
                                           longint c, int k, int pos, int drop = 0, bit drop_free = 0);
    expect_t e;
    e.value = '0;
    e.value[127:124] = 4'd1;
    e.value[123:116] = 8'(drop);
    e.value[112] = 1'b1;
    e.value[111:110] = (op == OP_RD) ? 2'd1 : 2'd2;
    e.value[109:106] = bank;
    e.value[105:88] = bank_row[bank];
    e.value[87:82] = col;
    e.value[47 + k] = 1'b1;
    e.value[8 * k + 15 +: 8] = column[pos];
    e.value[14:0] = 15'(seq);
    e.mask = '1;
    e.mask[81:74] = '0;
    if (drop_free)
      e.mask[123:116] = '0;
    e.raw_index = c - lane_base[0] + latency(op);
    e.index_lsb = 74;
    want.push_back(e);
  endfunction

  function automatic string show(logic [127:0] v);
    if (v[127:124] == 1)
      return $sformatf("burst seq %0d kind %0d bank %0d row 0x%0h col %0d t %0d miss %0d mm %0d unc %0d cor %0d cmp %0d unc %h cor %h syn %08h drop %0d",
                       v[14:0], v[111:110], v[109:106], v[105:88], v[87:82], v[81:74], v[115], v[114],
                       v[113], v[112], v[63], v[54:51], v[50:47], v[46:15], v[123:116]);
    return $sformatf("command code %0d op %0d bank %0d row 0x%0h col %0d index %0d merged %0d seq %0d drop %0d",
                     v[115:112], v[111:108], v[107:104], v[103:86], v[85:80], v[79:72], v[71:64],
                     v[63:49], v[123:116]);
  endfunction

  task automatic compare(logic [127:0] seen, expect_t e);
    logic [7:0] d;
    if (((seen ^ e.value) & e.mask) != 0)
      fail($sformatf("record %s, expected %s", show(seen), show(e.value)));
    d = seen[e.index_lsb +: 8] - 8'(e.raw_index);
    if (!index_known) begin
      index_known = 1;
      index_constant = d;
    end else if (d != 8'(index_constant))
      fail($sformatf("record %s: index off by %0d", show(seen), 8'(d - 8'(index_constant))));
  endtask

  // Waits for everything planned to pass the pins, then for the records.
  task automatic settle(int extra_ns = 60);
    longint last;
    last = ca_next + 2 + 80;
    while (lane_cycle[0] < last)
      @(posedge ca_clk);
    #(extra_ns);
  endtask

  // Every expected record seen, in order, and nothing else.
  task automatic check_records();
    settle();
    if (got.size() != want.size()) begin
      foreach (got[i])
        $display("  seen %s", show(got[i]));
      foreach (want[i])
        $display("  want %s", show(want[i].value));
      fail($sformatf("%0d records seen, %0d expected", got.size(), want.size()));
    end
    foreach (got[i])
      compare(got[i], want[i]);
    got.delete();
    want.delete();
  endtask

  // RESETS
  task automatic lane_reset_pin(int lane, logic value);
    case (lane)
      0: ca_rst_n = value;
      1: dq0_rst_n = value;
      default: dq1_rst_n = value;
    endcase
  endtask

  task automatic lane_edge(int lane);
    @(posedge (lane == 0 ? ca_clk : lane == 1 ? dq0_clk : dq1_clk));
    #0.6;
  endtask

  task automatic lane_reset(int lane, real hold_ns = 20.0);
    lane_edge(lane);
    lane_reset_pin(lane, 0);
    #(hold_ns);
    lane_edge(lane);
    lane_reset_pin(lane, 1);
    lane_base[lane] = lane_cycle[lane];
  endtask

  task automatic write_offsets();
    reg_write(A_DQ0_OFFSET, offset_for(0));
    reg_write(A_DQ1_OFFSET, offset_for(1));
  endtask

  task automatic load_mode(logic [7:0] m1, logic [7:0] m2, logic [7:0] m3, logic [7:0] m22);
    mr1 = m1;
    mr2 = m2;
    mr3 = m3;
    mr22 = m22;
    reg_write(A_MR1, m1);
    reg_write(A_MR2, m2);
    reg_write(A_MR3, m3);
    reg_write(A_MR22, m22);
  endtask

  task automatic activate(logic [3:0] bank, logic [17:0] row);
    longint c;
    c = take_ca(2);
    put_command(c, {row[17:12], bank, OP_ACT});
    ca_plan[c + 1] = {1'b0, 2'b0, row[11:0]};
    bank_row[bank] = row;
  endtask

  // First start from time 0: all resets low, then released.
  task automatic start_up();
    #25;
    apb_rst_n = 1;
    #3;
    core_rst_n = 1;
    fork
      begin lane_edge(0); ca_rst_n = 1; lane_base[0] = lane_cycle[0]; end
      begin lane_edge(1); dq0_rst_n = 1; lane_base[1] = lane_cycle[1]; end
      begin lane_edge(2); dq1_rst_n = 1; lane_base[2] = lane_cycle[2]; end
    join
    #20;
    judge = 1;
  endtask

  // Set-up for checked reads with link ECC and corrected records.
  task automatic checked_setup(logic [31:0] ctrl = 32'h05);
    load_mode(8'h00, 8'h01, 8'h00, 8'hC0);
    reg_write(A_CTRL, ctrl);
    write_offsets();
    reg_expect(A_STATUS, 32'h0, "(offsets written)");
  endtask

  // REGISTERS
  task automatic rw_check(logic [11:0] address, logic [31:0] mask, logic [31:0] value);
    reg_write(address, value);
    reg_expect(address, value & mask, $sformatf("after writing 0x%08h", value));
  endtask

  task automatic test_registers();
    logic [11:0] rw_addr [$];
    logic [31:0] rw_mask [$];
    logic [31:0] patterns [4] = '{32'h0, 32'hFFFF_FFFF, 32'h5555_5555, 32'hAAAA_AAAA};
    watchdog_ns = 90000.0;
    start_up();
    // Reset values.
    reg_expect(A_ID, 32'h4443_4301, "ID");
    reg_expect(A_CTRL, 32'h0000_000D, "CTRL");
    reg_expect(A_STATUS, 32'h0000_0003, "STATUS");
    reg_expect(A_FLUSH, 0, "FLUSH");
    reg_expect(A_DQ0_OFFSET, 0);
    reg_expect(A_DQ1_OFFSET, 0);
    reg_expect(A_WIN_BASE, 0);
    reg_expect(A_MR1, 0);
    reg_expect(A_MR2, 0);
    reg_expect(A_MR3, 0);
    reg_expect(A_MR22, 0);
    reg_expect(A_TIMING, 0);
    for (int i = 0; i < 16; i++) begin
      reg_expect(A_RL + 12'(4 * i), RL_RESET[i], $sformatf("RL[%0d]", i));
      reg_expect(A_WLA + 12'(4 * i), WLA_RESET[i], $sformatf("WLA[%0d]", i));
      reg_expect(A_WLB + 12'(4 * i), WLB_RESET[i], $sformatf("WLB[%0d]", i));
    end
    for (int i = 0; i < 14; i++)
      counter_expect(i, 0);
    reg_expect(A_COUNTER_CLEAR, 0);
    // Read/write registers and their fields.
    rw_addr = '{A_CTRL, A_DQ0_OFFSET, A_DQ1_OFFSET, A_WIN_BASE, A_MR1, A_MR2, A_MR3, A_MR22, A_TIMING};
    rw_mask = '{32'hF, 32'hFF, 32'hFF, 32'h0FFF_FFFF, 32'hFF, 32'hFF, 32'hFF, 32'hFF, 32'h3F3F_3F3F};
    for (int i = 0; i < 16; i++) begin
      rw_addr.push_back(A_RL + 12'(4 * i));
      rw_addr.push_back(A_WLA + 12'(4 * i));
      rw_addr.push_back(A_WLB + 12'(4 * i));
      repeat (3) rw_mask.push_back(32'h3F);
    end
    foreach (patterns[p])
      foreach (rw_addr[i])
        rw_check(rw_addr[i], rw_mask[i], patterns[p]);
    // A distinct value per register, all written before any is read back.
    foreach (rw_addr[i])
      reg_write(rw_addr[i], 32'(i * 32'h0101_0101 + 32'h0203_0405) ^ 32'h1234_5678);
    foreach (rw_addr[i])
      reg_expect(rw_addr[i], (32'(i * 32'h0101_0101 + 32'h0203_0405) ^ 32'h1234_5678) & rw_mask[i],
                 "(distinct value)");
    // Offsets written, so the stale flags are clear.
    reg_expect(A_STATUS, 32'h0, "after offset writes");
    // Read-only, write-only and unmapped addresses.
    reg_write(A_ID, 32'hFFFF_FFFF);
    reg_expect(A_ID, 32'h4443_4301, "ID after write");
    reg_write(A_STATUS, 32'hFFFF_FFFF);
    reg_expect(A_STATUS, 32'h0, "STATUS after write");
    reg_write(A_FLUSH, 32'h1);
    reg_expect(A_FLUSH, 0, "FLUSH after write");
    for (int i = 0; i < 14; i++) begin
      reg_write(A_COUNTERS + 12'(4 * i), 32'hFFFF_FFFF);
      // Offsets from the patterns misalign the lanes, so slips may count.
      if (i != C_SLIPS)
        counter_expect(i, 0);
    end
    reg_write(A_COUNTER_CLEAR, 32'h1);
    reg_expect(A_COUNTER_CLEAR, 0);
    foreach (rw_addr[i])
      reg_expect(rw_addr[i], (32'(i * 32'h0101_0101 + 32'h0203_0405) ^ 32'h1234_5678) & rw_mask[i],
                 "(after other writes)");
    for (logic [11:0] a = 12'h01C; a != 12'h020; a += 4) begin
      reg_write(a, 32'hFFFF_FFFF);
      reg_expect(a, 0, "unmapped");
    end
    for (logic [11:0] a = 12'h034; a != 12'h040; a += 4) begin
      reg_write(a, 32'hFFFF_FFFF);
      reg_expect(a, 0, "unmapped");
    end
    for (logic [11:0] a = 12'h138; a != 12'h150; a += 4) begin
      reg_write(a, 32'hFFFF_FFFF);
      reg_expect(a, 0, "unmapped");
    end
    reg_expect(12'h204, 0, "unmapped");
    reg_expect(12'hFFC, 0, "unmapped");
    $display("register accesses done at %0t", $realtime);
    foreach (rw_addr[i])
      reg_expect(rw_addr[i], (32'(i * 32'h0101_0101 + 32'h0203_0405) ^ 32'h1234_5678) & rw_mask[i],
                 "(after unmapped writes)");
    if (got.size() != 0)
      fail("record seen with no traffic");
  endtask

  // ECC SWEEP
  // Every single-bit error position of every codeword, on reads and on writes.
  task automatic test_ecc_sweep();
    longint c;
    int     bursts;
    start_up();
    checked_setup();
    reg_write(A_MR22, 8'hD0);   // read and write link ECC
    mr22 = 8'hD0;
    activate(4'd2, 18'h2_A5C3);
    bursts = 0;
    for (int op = 0; op < 2; op++) begin
      logic [3:0] opcode;
      opcode = op == 0 ? OP_RD : OP_WR;
      void'(take_ca(8));
      for (int pos = 0; pos < 72; pos++)
        for (int k = 0; k < 4; k++) begin
          logic [5:0] col;
          col = 6'(pos + 7 * k);
          c = burst(opcode, 4'd2, col, k, pos);
          expect_corrected(opcode, 4'd2, col, c, k, pos);
          seq++;
          bursts++;
        end
      // Clean bursts give no record.
      for (int i = 0; i < 8; i++) begin
        void'(burst(opcode, 4'd2, 6'(i), -1, 0));
        seq++;
        bursts++;
      end
      check_records();
    end
    counter_expect(C_COMMANDS, bursts);
    counter_expect(C_CHECKED, bursts);
    counter_expect(C_UNCHECKED, 0);
    counter_expect(C_CORRECTED, 2 * 288);
    counter_expect(C_UNCORRECTABLE, 0);
    counter_expect(C_MISSING, 0);
    counter_expect(C_SLIPS, 0);
    counter_expect(C_DROPPED, 0);
    ecc_window_sweep();
  endtask

  // Corrected data seen through the window compare: 64 WR16 fill entries 0 to
  // 63, each codeword with a single data-bit error, then 64 RD16 read them back
  // with an error at another position. Over the reads, each codeword k has its
  // error at every data position once; a miscorrection of the write or the
  // read gives a mismatch.
  task automatic ecc_window_sweep();
    localparam logic [3:0] BANK = 4'd9;
    localparam logic [17:0] ROW = 18'h1_3B6D;
    logic [63:0] data [64][4];
    int          flip [4];
    longint      c;
    reg_write(A_COUNTER_CLEAR, 32'h1);
    reg_write(A_WIN_BASE, {4'd0, ROW, BANK, 6'd0});
    reg_write(A_CTRL, 32'h07);
    activate(BANK, ROW);
    void'(take_ca(8));
    for (int col = 0; col < 64; col++) begin
      for (int k = 0; k < 4; k++) begin
        data[col][k] = {$urandom(), $urandom()};
        flip[k] = (col + 16 * k + 32) % 64;
      end
      c = burst_of(OP_WR, BANK, 6'(col), data[col], flip);
      expect_window(OP_WR, BANK, 6'(col), c, flip);
      seq++;
    end
    void'(take_ca(8));
    for (int col = 0; col < 64; col++) begin
      for (int k = 0; k < 4; k++)
        flip[k] = (col + 16 * k) % 64;
      c = burst_of(OP_RD, BANK, 6'(col), data[col], flip);
      expect_window(OP_RD, BANK, 6'(col), c, flip);
      seq++;
    end
    check_records();
    counter_expect(C_COMMANDS, 128);
    counter_expect(C_CHECKED, 128);
    counter_expect(C_UNCHECKED, 0);
    counter_expect(C_MISMATCHES, 0);
    counter_expect(C_CORRECTED, 512);
    counter_expect(C_UNCORRECTABLE, 0);
    counter_expect(C_MISSING, 0);
    counter_expect(C_NOT_COMPARED, 0);
    counter_expect(C_SLIPS, 0);
    counter_expect(C_DROPPED, 0);
  endtask

  // RECORD LIMITS
  // CLOSED_BANK records of one run of reads: each seen in order, each gap
  // carried in the next record's merged field.
  task automatic check_command_run(int first_seq, int commands, int carry, output int merged, output int tail);
    int last;
    merged = 0;
    last = first_seq - 1 - carry;
    foreach (got[i]) begin
      int s;
      if (got[i][127:124] != 4'd2 || got[i][115:112] != 4'd1 || got[i][111:108] != OP_RD ||
          got[i][123:116] != 0 || got[i][48:0] != 0)
        fail($sformatf("record %s, expected CLOSED_BANK", show(got[i])));
      s = got[i][63:49];
      if (s <= last || s >= first_seq + commands)
        fail($sformatf("record %s out of order", show(got[i])));
      if (got[i][107:104] != 4'(s - first_seq) || got[i][85:80] != 6'(s - first_seq))
        fail($sformatf("record %s: bank or column wrong", show(got[i])));
      if (got[i][71:64] != 8'(s - last - 1))
        fail($sformatf("record %s: merged field, expected %0d", show(got[i]), s - last - 1));
      merged += s - last - 1;
      last = s;
    end
    tail = first_seq + commands - 1 - last;
    merged += tail - carry;
  endtask

  task automatic test_record_limits();
    longint c;
    int     dropped;
    int     drop_sum;
    int     seen;
    int     first_seq;
    int     commands;
    int     merged;
    int     last;
    int     tail;
    logic [31:0] value;
    start_up();
    checked_setup();
    activate(4'd1, 18'h0_1234);
    // Burst records dropped with trace_ready low.
    ready_mode = 1;
    for (int i = 0; i < 300; i++) begin
      c = burst(OP_RD, 4'd1, 6'(i), i % 4, (i * 5) % 72);
      expect_corrected(OP_RD, 4'd1, 6'(i), c, i % 4, (i * 5) % 72, 0, 1);
      seq++;
    end
    settle();
    reg_read(A_COUNTERS + 4 * C_DROPPED, value);
    dropped = value;
    if (dropped < 256 || dropped > 300 - 2)
      fail($sformatf("RECORDS_DROPPED %0d with 300 records made and trace_ready low", dropped));
    ready_mode = 0;
    #200;
    seen = got.size();
    if (seen < 9)
      fail($sformatf("%0d burst records kept with trace_ready low, expected the 8-entry queue and more", seen));
    if (seen + dropped != 300)
      fail($sformatf("%0d records seen and %0d dropped of 300", seen, dropped));
    drop_sum = 0;
    foreach (got[i]) begin
      compare(got[i], want[i]);
      drop_sum += got[i][123:116];
      if (got[i][123:116] != 0 && got[i][123:116] != 8'hFF)
        fail($sformatf("drop field %0d, expected 255", got[i][123:116]));
    end
    if (drop_sum != 255)
      fail($sformatf("drop fields add up to %0d, expected 255", drop_sum));
    got.delete();
    want.delete();
    counter_expect(C_DROPPED, dropped);
    counter_expect(C_CORRECTED, 300);
    // Command records merged with trace_ready toggling.
    first_seq = seq;
    commands = 600;
    c = take_ca(2);
    put_command(c, {5'd0, 1'b1, 4'd0, OP_PRE});
    ready_mode = 2;
    for (int i = 0; i < commands; i++) begin
      c = take_ca(1 + (i / 100) % 2);
      put_command(c, {6'(i), 4'(i), OP_RD});
    end
    settle(100);
    ready_mode = 0;
    #300;
    check_command_run(first_seq, commands, 0, merged, tail);
    if (merged == 0)
      fail("no command record merged");
    $display("command records seen %0d, merged %0d", got.size(), merged);
    got.delete();
    counter_expect(C_MERGED, merged);
    counter_expect(C_TIMING, commands);
    counter_expect(C_COMMANDS, 300 + commands);
    counter_expect(C_DROPPED, dropped);
    // Spaced command records with trace_ready low: the 4-entry queue and
    // the output register fill before any record merges.
    ready_mode = 1;
    #50;
    first_seq = 300 + commands;
    for (int i = 0; i < 20; i++) begin
      c = take_ca(4);
      put_command(c, {6'(i), 4'(i), OP_RD});
    end
    settle(100);
    ready_mode = 0;
    #200;
    $display("spaced command records seen %0d of 20", got.size());
    if (got.size() < 5 || got.size() > 6)
      fail($sformatf("%0d of 20 spaced command records kept with trace_ready low, expected 5 or 6", got.size()));
    check_command_run(first_seq, 20, tail, last, tail);
    got.delete();
    counter_expect(C_MERGED, merged + last);
  endtask

  // RESET EDGES
  // Checked bursts with corrected records; every one must come back.
  task automatic checked_batch(logic [3:0] bank, int count);
    longint c;
    for (int i = 0; i < count; i++) begin
      c = burst(OP_RD, bank, 6'(i), i % 4, (i * 11) % 72);
      expect_corrected(OP_RD, bank, 6'(i), c, i % 4, (i * 11) % 72);
      seq++;
    end
    check_records();
  endtask

  task automatic core_reset_pulse(real hold_ns);
    core_rst_n = 0;
    #(hold_ns);
    core_rst_n = 1;
    seq = 0;
    mr1 = 0;
    mr2 = 0;
    mr3 = 0;
    mr22 = 0;
  endtask

  // A short core reset inside a stream of read commands, then commands that
  // each give a record with their sequence number.
  task automatic core_reset_in_traffic(real hold_ns, real shift_ns);
    longint c;
    longint stop;
    activate(4'd5, 18'h0_0777);
    for (int i = 0; i < 60; i++)
      void'(take_ca(1));
    // Filler: reads to an open bank, not checked, no record.
    for (longint k = lane_cycle[0] + 5; k < lane_cycle[0] + 80; k += 2)
      if (!ca_plan.exists(k))
        put_command(k, {6'(k), 4'd5, OP_RD});
    repeat (30) @(posedge ca_clk);
    #(shift_ns);
    core_rst_n = 0;
    #(hold_ns);
    // Release just after a CA edge, before the next word is driven, and
    // nothing but quiet words after it.
    @(posedge ca_clk);
    #(0.05 + 0.04 * shift_ns);
    stop = lane_cycle[0];
    begin
      longint later [$];
      foreach (ca_plan[k])
        if (k > stop)
          later.push_back(k);
      foreach (later[i])
        ca_plan.delete(later[i]);
    end
    core_rst_n = 1;
    seq = 0;
    mr1 = 0;
    mr2 = 0;
    mr3 = 0;
    mr22 = 0;
    ca_next = stop + 8;
    // Close all banks, then reads to closed banks.
    c = take_ca(2);
    put_command(c, {5'd0, 1'b1, 4'd0, OP_PRE});
    for (int i = 0; i < 6; i++) begin
      expect_t e;
      logic [3:0] bank;
      logic [5:0] col;
      bank = 4'(i + 3);
      col = 6'(9 * i + 1);
      c = take_ca(2);
      put_command(c, {col, bank, OP_RD});
      e.value = '0;
      e.value[127:124] = 4'd2;
      e.value[115:112] = 4'd1;
      e.value[111:108] = OP_RD;
      e.value[107:104] = bank;
      e.value[85:80] = col;
      e.value[63:49] = 15'(i);
      e.mask = '1;
      e.mask[103:86] = '0;
      e.mask[79:72] = '0;
      e.raw_index = c - lane_base[0];
      e.index_lsb = 72;
      want.push_back(e);
      seq++;
    end
    check_records();
    #60;
    counter_expect(C_COMMANDS, 6);
    counter_expect(C_TIMING, 6);
    counter_expect(C_SLIPS, 0);
  endtask

  task automatic test_reset_edges();
    logic [31:0] value;
    watchdog_ns = 30000.0;
    dq_delay = '{3, 5};
    start_up();
    checked_setup();
    activate(4'd4, 18'h1_0F0F);
    checked_batch(4'd4, 24);
    // Each lane reset, offsets written at once, then traffic.
    for (int lane = 1; lane < 3; lane++) begin
      lane_reset(lane, 15.0 + 7.0 * lane);
      reg_write(lane == 1 ? A_DQ0_OFFSET : A_DQ1_OFFSET, offset_for(lane - 1));
      reg_expect(A_STATUS, 0, "after lane reset and offset write");
      checked_batch(4'd4, 24);
      counter_expect(C_SLIPS, 0);
      counter_expect(C_MISSING, 0);
    end
    lane_reset(0, 18.0);
    write_offsets();
    activate(4'd4, 18'h1_0F0F);
    checked_batch(4'd4, 24);
    counter_expect(C_SLIPS, 0);
    // Both DQ lanes reset together with a skew, then traffic.
    fork
      lane_reset(1, 20.0);
      begin #3.3; lane_reset(2, 16.0); end
    join
    write_offsets();
    checked_batch(4'd4, 24);
    counter_expect(C_SLIPS, 0);
    counter_expect(C_MISSING, 0);
    // Core reset in idle, then set-up and traffic at once.
    for (int n = 0; n < 4; n++) begin
      core_reset_pulse(3.0 + 5.3 * n);
      #50;
      checked_setup();
      activate(4'd4, 18'h1_0F0F);
      checked_batch(4'd4, 24);
      counter_expect(C_SLIPS, 0);
      counter_expect(C_MISSING, 0);
      counter_expect(C_CHECKED, 24);
    end
    // Short core resets inside command traffic, not checked before the first.
    reg_write(A_MR22, 0);
    mr22 = 0;
    for (int n = 0; n < 6; n++) begin
      core_reset_in_traffic(2.0 + 1.7 * n, 0.13 * n);
      #40;
    end
    // Traffic again after the last core reset.
    checked_setup();
    activate(4'd4, 18'h1_0F0F);
    checked_batch(4'd4, 24);
    counter_expect(C_SLIPS, 0);
    counter_expect(C_MISSING, 0);
    reg_read(A_STATUS, value);
    if (value != 0)
      fail($sformatf("STATUS 0x%08h at the end", value));
  endtask

  // APB IN POWER-DOWN
  task automatic apb_string(int count, int salt);
    logic [31:0] r;
    bit e;
    apb_chain = 1;
    @(posedge apb_clk);
    for (int i = 0; i < count; i++) begin
      logic [11:0] a;
      logic [31:0] v;
      a = A_WLA + 12'(4 * ((i + salt) % 32));
      v = 32'((i * 7 + salt * 13) % 64);
      apb_access(1, a, v, r, e);
      if (e !== 1'b0)
        fail("pslverr in power-down");
      apb_access(0, a, 0, r, e);
      if (e !== 1'b0 || r !== v)
        fail($sformatf("power-down read of 0x%03h gave 0x%08h, expected 0x%08h", a, r, v));
      apb_access(0, A_STATUS, 0, r, e);
      if (e !== 1'b0 || r !== 32'h4)
        fail($sformatf("STATUS in power-down reads 0x%08h", r));
    end
    apb_psel <= 0;
    apb_chain = 0;
  endtask

  task automatic test_apb_powerdown();
    longint c;
    start_up();
    checked_setup();
    activate(4'd6, 18'h0_5A5A);
    checked_batch(4'd6, 8);
    for (int round = 0; round < 10; round++) begin
      c = take_ca(1);
      put_command(c, {10'd0, OP_PDE});
      while (lane_cycle[0] < c + 1)
        @(posedge ca_clk);
      // Accesses while the gates close, and later while they are closed.
      #(3.0 + 11.0 * round);
      apb_string(4, round);
      #(37.0 * round);
      repeat (round % 3) @(posedge apb_clk);
      apb_string(3, round + 20);
      c = take_ca(1);
      put_command(c, {10'd0, OP_PDX});
      void'(take_ca(6));
      reg_expect(A_STATUS, 0, "after power-down exit");
      checked_batch(4'd6, 8);
    end
    counter_expect(C_SLIPS, 0);
    counter_expect(C_MISSING, 0);
    counter_expect(C_CHECKED, 88);
  endtask

  // RUN
  initial begin
    for (int b = 0; b < 16; b++)
      bank_row[b] = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "registers";
    $display("test %s core period %.4f ns", test_name, core_period);
    case (test_name)
      "registers":     test_registers();
      "ecc_sweep":     test_ecc_sweep();
      "record_limits": test_record_limits();
      "reset_edges":   test_reset_edges();
      "apb_powerdown": test_apb_powerdown();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    #20;
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #100;
    fail($sformatf("watchdog at %.0f ns", watchdog_ns));
  end

endmodule
