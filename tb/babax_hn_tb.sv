`timescale 1ns/1ps

module babax_hn_tb;

  localparam int CORES = 16;
  localparam int BANKS = 8;
  localparam int CREDITS = 16;

  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_STORE = 4'd2;
  localparam logic [3:0] OP_EVICT = 4'd3;
  localparam logic [3:0] OP_BARRIER = 4'd4;

  localparam logic [3:0] RSP_FILL = 4'd1;
  localparam logic [3:0] RSP_UPDATE = 4'd2;
  localparam logic [3:0] RSP_INVALIDATE = 4'd3;

  localparam logic [1:0] L2_READ = 2'd1;
  localparam logic [1:0] L2_WRITE = 2'd2;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_THRESHOLD = 8'h01;
  localparam logic [7:0] REG_EPOCH_LENGTH = 8'h02;
  localparam logic [7:0] REG_POWER_CMD = 8'h03;
  localparam logic [7:0] REG_POWER_STATUS = 8'h04;
  localparam logic [7:0] REG_ERROR = 8'h05;
  localparam logic [7:0] REG_EPOCH_COUNT = 8'h06;
  localparam logic [7:0] REG_UPDATES = 8'h10;
  localparam logic [7:0] REG_INVALIDATES = 8'h20;

  localparam logic [31:0] ID_VALUE = 32'h4842_0100;

  localparam logic [31:0] CMD_FOLD = 32'h01;
  localparam logic [31:0] CMD_UNFOLD = 32'h02;
  localparam logic [31:0] CMD_ISO_SET = 32'h04;
  localparam logic [31:0] CMD_ISO_CLEAR = 32'h08;
  localparam logic [31:0] CMD_SW_OFF_SET = 32'h10;
  localparam logic [31:0] CMD_SW_OFF_CLEAR = 32'h20;
  localparam logic [31:0] CMD_BANK_RESET = 32'h40;

  // vector record kinds of the reference replay
  localparam logic [3:0] VEC_END = 4'd0;
  localparam logic [3:0] VEC_REQ = 4'd1;
  localparam logic [3:0] VEC_HOLD = 4'd2;
  localparam logic [3:0] VEC_RELEASE = 4'd3;
  localparam logic [3:0] VEC_THRESHOLD = 4'd4;
  localparam logic [3:0] VEC_CHECK_L1 = 4'd5;
  localparam logic [3:0] VEC_CHECK_L2 = 4'd6;
  localparam logic [3:0] VEC_FOLD = 4'd7;
  localparam logic [3:0] VEC_UNFOLD = 4'd8;

  typedef logic [33:0] line_t;
  typedef logic [37:0] wa_t;

  typedef struct packed {
    logic [3:0]  op;
    logic [37:0] wa;
    logic [3:0]  mask;
    logic [31:0] data;
  } req_t;

  typedef struct {
    bit          filling;
    logic [7:0]  beats;
    logic [511:0] data;
    bit          after_evict;
    longint      beat0_cycle;
    int          read_boundary;
  } l1_line_t;

  typedef struct {
    int          core;
    wa_t         wa;
    logic [3:0]  mask;
    logic [31:0] data;
    longint      xfer_cycle;
    bit          rsp_seen;
    bit          l2_seen;
    logic [15:0] rsp_dest;
    logic [3:0]  rsp_op;
    longint      rsp_cycle;
  } store_t;

  typedef struct {
    wa_t         wa;
    logic [3:0]  mask;
    logic [31:0] data;
    longint      cycle;
  } l2_write_t;

  typedef struct {
    longint      due;
    logic [2:0]  index;
    logic [2:0]  beat;
    logic [63:0] data;
  } beat_t;

  typedef struct {
    wa_t         wa;
    logic [31:0] value;
    longint      deadline;
    int          bank;
  } beat_check_t;

  typedef struct {
    int          slice;
    logic [2:0]  index;
    line_t       line;
    logic [511:0] data;
  } held_read_t;

  // clocks and resets
  real  period_ns;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  bit   clk_stopped = 1'b0;

  // dut ports
  logic         creq_valid [CORES];
  logic [79:0]  creq_data [CORES];
  logic         creq_ready [CORES];
  logic         rsp_n_valid [BANKS];
  logic [127:0] rsp_n_data [BANKS];
  logic         rsp_s_valid [BANKS];
  logic [127:0] rsp_s_data [BANKS];
  logic [15:0]  bar_ack;
  logic         l2_req_valid [BANKS];
  logic [79:0]  l2_req_data [BANKS];
  logic         l2_credit [BANKS];
  logic         l2_fill_valid [BANKS];
  logic [69:0]  l2_fill_data [BANKS];
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = 8'h00;
  logic [31:0]  reg_wdata = 32'h0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         pwr_sw_off;
  logic         pwr_sw_good;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [40:0]  scan_in = '0;
  logic [40:0]  scan_out;

  babax_hn dut (
    .clk(clk),
    .rst_n(rst_n),
    .creq0_valid(creq_valid[0]),
    .creq0_data(creq_data[0]),
    .creq0_ready(creq_ready[0]),
    .creq1_valid(creq_valid[1]),
    .creq1_data(creq_data[1]),
    .creq1_ready(creq_ready[1]),
    .creq2_valid(creq_valid[2]),
    .creq2_data(creq_data[2]),
    .creq2_ready(creq_ready[2]),
    .creq3_valid(creq_valid[3]),
    .creq3_data(creq_data[3]),
    .creq3_ready(creq_ready[3]),
    .creq4_valid(creq_valid[4]),
    .creq4_data(creq_data[4]),
    .creq4_ready(creq_ready[4]),
    .creq5_valid(creq_valid[5]),
    .creq5_data(creq_data[5]),
    .creq5_ready(creq_ready[5]),
    .creq6_valid(creq_valid[6]),
    .creq6_data(creq_data[6]),
    .creq6_ready(creq_ready[6]),
    .creq7_valid(creq_valid[7]),
    .creq7_data(creq_data[7]),
    .creq7_ready(creq_ready[7]),
    .creq8_valid(creq_valid[8]),
    .creq8_data(creq_data[8]),
    .creq8_ready(creq_ready[8]),
    .creq9_valid(creq_valid[9]),
    .creq9_data(creq_data[9]),
    .creq9_ready(creq_ready[9]),
    .creq10_valid(creq_valid[10]),
    .creq10_data(creq_data[10]),
    .creq10_ready(creq_ready[10]),
    .creq11_valid(creq_valid[11]),
    .creq11_data(creq_data[11]),
    .creq11_ready(creq_ready[11]),
    .creq12_valid(creq_valid[12]),
    .creq12_data(creq_data[12]),
    .creq12_ready(creq_ready[12]),
    .creq13_valid(creq_valid[13]),
    .creq13_data(creq_data[13]),
    .creq13_ready(creq_ready[13]),
    .creq14_valid(creq_valid[14]),
    .creq14_data(creq_data[14]),
    .creq14_ready(creq_ready[14]),
    .creq15_valid(creq_valid[15]),
    .creq15_data(creq_data[15]),
    .creq15_ready(creq_ready[15]),
    .crsp_n0_valid(rsp_n_valid[0]),
    .crsp_n0_data(rsp_n_data[0]),
    .crsp_n1_valid(rsp_n_valid[1]),
    .crsp_n1_data(rsp_n_data[1]),
    .crsp_n2_valid(rsp_n_valid[2]),
    .crsp_n2_data(rsp_n_data[2]),
    .crsp_n3_valid(rsp_n_valid[3]),
    .crsp_n3_data(rsp_n_data[3]),
    .crsp_n4_valid(rsp_n_valid[4]),
    .crsp_n4_data(rsp_n_data[4]),
    .crsp_n5_valid(rsp_n_valid[5]),
    .crsp_n5_data(rsp_n_data[5]),
    .crsp_n6_valid(rsp_n_valid[6]),
    .crsp_n6_data(rsp_n_data[6]),
    .crsp_n7_valid(rsp_n_valid[7]),
    .crsp_n7_data(rsp_n_data[7]),
    .crsp_s0_valid(rsp_s_valid[0]),
    .crsp_s0_data(rsp_s_data[0]),
    .crsp_s1_valid(rsp_s_valid[1]),
    .crsp_s1_data(rsp_s_data[1]),
    .crsp_s2_valid(rsp_s_valid[2]),
    .crsp_s2_data(rsp_s_data[2]),
    .crsp_s3_valid(rsp_s_valid[3]),
    .crsp_s3_data(rsp_s_data[3]),
    .crsp_s4_valid(rsp_s_valid[4]),
    .crsp_s4_data(rsp_s_data[4]),
    .crsp_s5_valid(rsp_s_valid[5]),
    .crsp_s5_data(rsp_s_data[5]),
    .crsp_s6_valid(rsp_s_valid[6]),
    .crsp_s6_data(rsp_s_data[6]),
    .crsp_s7_valid(rsp_s_valid[7]),
    .crsp_s7_data(rsp_s_data[7]),
    .crsp_bar_ack(bar_ack),
    .l2_0_req_valid(l2_req_valid[0]),
    .l2_0_req_data(l2_req_data[0]),
    .l2_0_req_credit(l2_credit[0]),
    .l2_0_fill_valid(l2_fill_valid[0]),
    .l2_0_fill_data(l2_fill_data[0]),
    .l2_1_req_valid(l2_req_valid[1]),
    .l2_1_req_data(l2_req_data[1]),
    .l2_1_req_credit(l2_credit[1]),
    .l2_1_fill_valid(l2_fill_valid[1]),
    .l2_1_fill_data(l2_fill_data[1]),
    .l2_2_req_valid(l2_req_valid[2]),
    .l2_2_req_data(l2_req_data[2]),
    .l2_2_req_credit(l2_credit[2]),
    .l2_2_fill_valid(l2_fill_valid[2]),
    .l2_2_fill_data(l2_fill_data[2]),
    .l2_3_req_valid(l2_req_valid[3]),
    .l2_3_req_data(l2_req_data[3]),
    .l2_3_req_credit(l2_credit[3]),
    .l2_3_fill_valid(l2_fill_valid[3]),
    .l2_3_fill_data(l2_fill_data[3]),
    .l2_4_req_valid(l2_req_valid[4]),
    .l2_4_req_data(l2_req_data[4]),
    .l2_4_req_credit(l2_credit[4]),
    .l2_4_fill_valid(l2_fill_valid[4]),
    .l2_4_fill_data(l2_fill_data[4]),
    .l2_5_req_valid(l2_req_valid[5]),
    .l2_5_req_data(l2_req_data[5]),
    .l2_5_req_credit(l2_credit[5]),
    .l2_5_fill_valid(l2_fill_valid[5]),
    .l2_5_fill_data(l2_fill_data[5]),
    .l2_6_req_valid(l2_req_valid[6]),
    .l2_6_req_data(l2_req_data[6]),
    .l2_6_req_credit(l2_credit[6]),
    .l2_6_fill_valid(l2_fill_valid[6]),
    .l2_6_fill_data(l2_fill_data[6]),
    .l2_7_req_valid(l2_req_valid[7]),
    .l2_7_req_data(l2_req_data[7]),
    .l2_7_req_credit(l2_credit[7]),
    .l2_7_fill_valid(l2_fill_valid[7]),
    .l2_7_fill_data(l2_fill_data[7]),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .pwr_sw_off(pwr_sw_off),
    .pwr_sw_good(pwr_sw_good),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // loop bounds kept in variables so that the simulator does not unroll the checks
  int      n_cores = CORES;
  int      n_banks = BANKS;
  int      n_words = 16;
  int      n_beats = 8;
  int      n_bytes = 4;
  int      n_attempts = 4;
  int      n_burst = 24;
  int      n_probe = 10;
  int      n_stream = 150;
  int      n_storm = 80;
  int      n_watch = 300;
  int      n_offsets = 10;
  int      n_polls = 80;
  int      n_latency = 32;

  // run control
  realtime ack_time;
  realtime rst_time;
  logic [33:0] trace_line = '1;
  int      trace_bank = -1;
  string   test_name;
  int      errors = 0;
  longint  cycle = 0;
  bit      in_reset = 1'b1;
  bit      checks_on = 1'b0;
  int      reset_low_cycles = 0;
  int      reg_reset_low_cycles = 0;
  bit      reg_checks_on = 1'b0;
  logic [31:0] rng_state = 32'h1234_5678;

  // core drivers
  req_t    core_queue [CORES][$];
  req_t    core_cur [CORES];
  logic    core_valid [CORES];
  bit      core_pause [CORES];
  int      skipped_reads = 0;
  int      transfers = 0;
  int      transfers_core [CORES];
  int      fills_done [CORES];

  // L1 models
  l1_line_t l1 [logic [37:0]];
  bit       evicted [logic [37:0]];
  logic [15:0] last_fill_dest [line_t];

  // stores and barriers
  store_t  stores [int];
  int      next_store = 0;
  int      last_store [CORES];
  longint  last_request [CORES];
  longint  last_response [CORES];
  int      store_wait_rsp [CORES][$];
  int      store_open [CORES][$];
  int      barrier_queue [CORES][$];
  longint  barrier_behind [CORES][$];
  int      barriers_acked = 0;
  int      barrier_gap_min = 1000;
  int      barrier_gap_max = 0;
  int      awaiting_l2 [$];
  l2_write_t early_l2 [$];
  logic [31:0] shadow [wa_t];
  int unsigned events_update [CORES];
  int unsigned events_invalidate [CORES];
  logic [15:0] error_expect = 16'h0;
  int      update_latency_max = 0;
  bit      measure_latency = 1'b0;

  // FILL words newer than the last response, waiting for the STORE that explains them
  beat_check_t beat_checks [$];
  int      beat_words_ahead = 0;

  // FILL progress per bank
  int      fills_open [BANKS];
  longint  last_beat [BANKS];
  int      last_beat_index [BANKS];
  int      beat7_held = 0;
  int      beat7_gap_max = 0;

  // longest wait of FILL beat 7, after beat 6 and after a response of its line that may have
  // taken its slot, which is one with no other response of the line two cycles later
  localparam int BEAT7_AFTER_BEAT6 = 12;
  localparam int BEAT7_AFTER_LINE_RESPONSE = 11;
  line_t   fill_line [BANKS];
  longint  beat7_due [BANKS];
  longint  line_response [BANKS];
  int      beat7_gap [BANKS];

  // contract limit on the same wait, which the stream of fill_tail_stream breaks
  localparam int BEAT7_CONTRACT = 32;

  // cycles from the last fill beat at the pins to beat 0 of its FILL when no other FILL runs:
  // three registers to the entry, the choice, the output register and a cycle behind a queued response
  localparam int FILL_START_AFTER_READY = 6;

  // L2 slice models
  logic [31:0] l2mem [wa_t];
  int      l2_outstanding [BANKS];
  longint  credit_due [BANKS][$];
  longint  credit_last [BANKS];
  bit      credit_withhold [BANKS];
  int      credit_latency_max = 20;
  beat_t   beat_queue [BANKS][$];
  logic [7:0] index_busy [BANKS];
  logic [7:0] index_beats [BANKS][8];
  bit      hold_line [line_t];
  held_read_t held_reads [$];
  int      l2_reads [line_t];
  int      l2_requests = 0;
  logic    credit_drive [BANKS];
  logic    fill_valid_drive [BANKS];
  logic [69:0] fill_data_drive [BANKS];

  // power and mode expectations
  bit      upper_isolated = 1'b1;

  event    fill_beat_event;

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      creq_valid[c] = core_valid[c];
      creq_data[c] = {core_cur[c].op, core_cur[c].wa, core_cur[c].mask, 2'b00, core_cur[c].data};
    end
    for (int s = 0; s < BANKS; s++) begin
      l2_credit[s] = credit_drive[s];
      l2_fill_valid[s] = fill_valid_drive[s];
      l2_fill_data[s] = fill_data_drive[s];
    end
  end

  // pseudo-random numbers, independent of the simulator's seeding
  function automatic int unsigned rnd();
    logic [31:0] x;
    x = rng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state = x;
    return x;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic void error(string msg);
    errors++;
    $display("ERROR [%s] cycle %0d (%0t): %s", test_name, cycle, $realtime, msg);
    if (errors >= 25) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  // L2 initial contents, shared with the reference model
  function automatic logic [31:0] init_word(wa_t wa);
    logic [31:0] x;
    x = wa[31:0] * 32'h9E37_79B1;
    x = x ^ {26'd0, wa[37:32]} ^ 32'h5A5A_0000;
    return x;
  endfunction

  function automatic logic [31:0] l2_word(wa_t wa);
    if (l2mem.exists(wa)) begin
      return l2mem[wa];
    end
    return init_word(wa);
  endfunction

  function automatic logic [31:0] shadow_word(wa_t wa);
    if (shadow.exists(wa)) begin
      return shadow[wa];
    end
    return init_word(wa);
  endfunction

  function automatic logic [31:0] merge_word(logic [31:0] old, logic [31:0] value, logic [3:0] mask);
    logic [31:0] r;
    r = old;
    for (int i = 0; i < n_bytes; i++) begin
      if (mask[i]) begin
        r[8*i +: 8] = value[8*i +: 8];
      end
    end
    return r;
  endfunction

  function automatic logic [37:0] l1_key(int c, line_t line);
    return {c[3:0], line};
  endfunction

  // reading an absent key inserts it in this simulator, even inside a short-circuited &&,
  // so every lookup tests exists() in a statement of its own first
  function automatic l1_line_t l1_get(int c, line_t line);
    l1_line_t e;
    logic [37:0] k;
    k = l1_key(c, line);
    e.filling = 1'b0;
    e.beats = 8'h00;
    e.data = '0;
    e.after_evict = 1'b0;
    e.beat0_cycle = -100;
    e.read_boundary = 32'h7FFF_FFFF;
    if (l1.exists(k)) begin
      e = l1[k];
    end
    return e;
  endfunction

  function automatic bit l1_holds(int c, line_t line);
    if (!l1.exists(l1_key(c, line))) begin
      return 1'b0;
    end
    return !l1[l1_key(c, line)].filling;
  endfunction

  function automatic bit l1_filling(int c, line_t line);
    if (!l1.exists(l1_key(c, line))) begin
      return 1'b0;
    end
    return l1[l1_key(c, line)].filling;
  endfunction

  function automatic logic [31:0] l1_word(int c, wa_t wa);
    logic [37:0] k;
    k = l1_key(c, wa[37:4]);
    return l1[k].data[32*wa[3:0] +: 32];
  endfunction

  function automatic wa_t line_wa(line_t line, int word);
    return {line, word[3:0]};
  endfunction

  // line with a given bank (line[2:0]), set index and tag
  function automatic line_t make_line(int bank, int set, int tag);
    line_t l;
    l = '0;
    l[2:0] = bank[2:0];
    l[10:3] = set[7:0];
    l[33:11] = tag[22:0];
    return l;
  endfunction

  // core requests
  function automatic void push_req(int c, logic [3:0] op, wa_t wa, logic [3:0] mask, logic [31:0] data);
    req_t r;
    r.op = op;
    r.wa = wa;
    r.mask = mask;
    r.data = data;
    core_queue[c].push_back(r);
  endfunction

  function automatic void push_read(int c, line_t line);
    push_req(c, OP_READ, {line, 4'h0}, 4'h0, 32'h0);
  endfunction

  function automatic void push_store(int c, wa_t wa, logic [31:0] data, logic [3:0] mask = 4'hF);
    push_req(c, OP_STORE, wa, mask, data);
  endfunction

  function automatic void push_evict(int c, line_t line);
    push_req(c, OP_EVICT, {line, 4'h0}, 4'h0, 32'h0);
  endfunction

  function automatic void push_barrier(int c);
    push_req(c, OP_BARRIER, '0, 4'h0, 32'h0);
  endfunction

  // next request of a core; a READ of a held line or an EVICT of a line not held is skipped
  function automatic void present_next(int c);
    req_t r;
    logic [37:0] k;
    core_valid[c] <= 1'b0;
    while (!core_pause[c] && core_queue[c].size() > 0) begin
      r = core_queue[c].pop_front();
      k = l1_key(c, r.wa[37:4]);
      if (r.op == OP_READ) begin
        if (l1.exists(k)) begin
          skipped_reads++;
          continue;
        end
        l1[k].filling = 1'b1;
        l1[k].beats = 8'h00;
        l1[k].data = '0;
        l1[k].after_evict = evicted.exists(k);
        l1[k].beat0_cycle = -100;
        l1[k].read_boundary = 32'h7FFF_FFFF;
        evicted.delete(k);
      end else if (r.op == OP_EVICT) begin
        if (!l1_holds(c, r.wa[37:4])) begin
          continue;
        end
        l1.delete(k);
        evicted[k] = 1'b1;
      end
      core_cur[c] <= r;
      core_valid[c] <= 1'b1;
      break;
    end
  endfunction

  function automatic void record_transfer(int c, req_t r);
    if (r.wa[37:4] == trace_line) begin
      $display("trace %0d: core %0d request op %0d wa %h mask %h data %h", cycle, c, r.op, r.wa, r.mask, r.data);
    end
    transfers++;
    transfers_core[c]++;
    if (r.op == OP_READ || r.op == OP_STORE || r.op == OP_EVICT) begin
      last_request[c] = cycle;
    end
    case (r.op)
      OP_STORE: begin
        stores[next_store] = '{core: c, wa: r.wa, mask: r.mask, data: r.data, xfer_cycle: cycle,
                               rsp_seen: 1'b0, l2_seen: 1'b0, rsp_dest: 16'h0, rsp_op: 4'h0, rsp_cycle: 0};
        store_wait_rsp[c].push_back(next_store);
        store_open[c].push_back(next_store);
        last_store[c] = next_store;
        next_store++;
      end
      OP_BARRIER: begin
        barrier_queue[c].push_back(next_store);
        barrier_behind[c].push_back(last_request[c]);
      end
      OP_READ: begin
        if (l1.exists(l1_key(c, r.wa[37:4]))) begin
          l1[l1_key(c, r.wa[37:4])].read_boundary = next_store;
        end
      end
      OP_EVICT: begin
      end
      default: begin
        error_expect[c] = 1'b1;
      end
    endcase
  endfunction

  function automatic void store_close(int id);
    int c;
    c = stores[id].core;
    if (!(stores[id].rsp_seen && stores[id].l2_seen)) begin
      return;
    end
    for (int i = 0; i < store_open[c].size(); i++) begin
      if (store_open[c][i] == id) begin
        store_open[c].delete(i);
        break;
      end
    end
  endfunction

  function automatic void l2_match(int id, l2_write_t w);
    if (w.mask != stores[id].mask || w.data != stores[id].data) begin
      error($sformatf("L2 WRITE to word %h (mask %h data %h) out of the bank order of responses (expected mask %h data %h from core %0d)",
                      w.wa, w.mask, w.data, stores[id].mask, stores[id].data, stores[id].core));
    end
    stores[id].l2_seen = 1'b1;
    store_close(id);
  endfunction

  function automatic void shadow_store(wa_t wa, logic [31:0] data, logic [3:0] mask);
    shadow[wa] = merge_word(shadow_word(wa), data, mask);
    for (int i = 0; i < beat_checks.size(); i++) begin
      if (beat_checks[i].wa == wa && beat_checks[i].value == shadow[wa]) begin
        beat_checks.delete(i);
        i--;
      end
    end
  endfunction

  // A STORE whose writer waits for an unstarted FILL of the line, and which has no
  // other sharer, has an empty destination and sends no response. Its L2 WRITE
  // closes it instead.
  function automatic bit close_silent_store(l2_write_t w, int only_core = -1);
    int id;
    l1_line_t e;
    for (int c = 0; c < n_cores; c++) begin
      if (only_core >= 0 && c != only_core) begin
        continue;
      end
      for (int i = 0; i < store_wait_rsp[c].size(); i++) begin
        id = store_wait_rsp[c][i];
        if (stores[id].wa != w.wa) begin
          continue;
        end
        e = l1_get(c, w.wa[37:4]);
        if (stores[id].mask == w.mask && stores[id].data == w.data && l1.exists(l1_key(c, w.wa[37:4]))) begin
          if (e.read_boundary <= id && (e.beat0_cycle < 0 || e.beat0_cycle >= w.cycle - 3)) begin
            store_wait_rsp[c].delete(i);
            stores[id].rsp_seen = 1'b1;
            stores[id].rsp_dest = 16'h0;
            stores[id].rsp_op = 4'h0;
            stores[id].rsp_cycle = cycle;
            stores[id].l2_seen = 1'b1;
            store_close(id);
            shadow_store(w.wa, w.data, w.mask);
            return 1'b1;
          end
        end
        break;
      end
    end
    return 1'b0;
  endfunction

  // FILL beat
  function automatic void rsp_fill(int bank, logic [15:0] dest, wa_t wa, logic [3:0] mask, logic [63:0] data);
    int k;
    logic [37:0] key;
    longint due;
    k = int'(wa[3:1]);
    if (wa[0] != 1'b0 || mask != 4'hF) begin
      error($sformatf("bank %0d FILL beat with wa %h mask %h", bank, wa, mask));
    end
    if (fills_open[bank] > 0 && k == 7 && cycle - last_beat[bank] > 2) begin
      beat7_held++;
      if (int'(cycle - last_beat[bank]) > beat7_gap_max) begin
        beat7_gap_max = int'(cycle - last_beat[bank]);
      end
    end
    // a beat never carries a word older than the responses that left before it
    for (int i = 0; i < 2; i++) begin
      wa_t word;
      word = {wa[37:4], wa[3:0] + 4'(i)};
      if (data[32*i +: 32] != shadow_word(word)) begin
        beat_words_ahead++;
        beat_checks.push_back('{wa: word, value: data[32*i +: 32], deadline: cycle + 12, bank: bank});
      end
    end
    if (k == 0) begin
      last_fill_dest[wa[37:4]] = dest;
      fills_open[bank]++;
      fill_line[bank] = wa[37:4];
    end
    if (k == 6) begin
      beat7_due[bank] = cycle + BEAT7_AFTER_BEAT6;
    end
    if (k == 7) begin
      fills_open[bank]--;
      beat7_gap[bank] = int'(cycle - last_beat[bank]);
      // a response of the line in the last two cycles has not yet shown whether it took the slot
      due = beat7_due[bank];
      if (line_response[bank] >= cycle - 2 && line_response[bank] + BEAT7_AFTER_LINE_RESPONSE > due) begin
        due = line_response[bank] + BEAT7_AFTER_LINE_RESPONSE;
      end
      if (fills_open[bank] == 0 && cycle > due) begin
        error($sformatf("bank %0d FILL beat 7 of line %h sent %0d cycles after beat 6, %0d cycles late", bank, wa[37:4], cycle - last_beat[bank], cycle - due));
      end
    end
    last_beat[bank] = cycle;
    last_beat_index[bank] = k;
    for (int c = 0; c < n_cores; c++) begin
      if (!dest[c]) begin
        continue;
      end
      key = l1_key(c, wa[37:4]);
      if (!l1_filling(c, wa[37:4])) begin
        error($sformatf("bank %0d FILL beat %0d of line %h to core %0d, which has no READ of it outstanding", bank, k, wa[37:4], c));
        continue;
      end
      if (l1[key].beats != ((8'd1 << k) - 8'd1)) begin
        error($sformatf("bank %0d FILL beat %0d of line %h to core %0d out of order (beats so far %b)", bank, k, wa[37:4], c, l1[key].beats));
      end
      l1[key].data[64*k +: 64] = data;
      l1[key].beats[k] = 1'b1;
      if (k == 0) begin
        l1[key].beat0_cycle = cycle;
        l1[key].after_evict = 1'b0;
      end
      if (l1[key].beats == 8'hFF) begin
        l1[key].filling = 1'b0;
        fills_done[c]++;
      end
    end
    -> fill_beat_event;
  endfunction

  // UPDATE or INVALIDATE with writer
  function automatic void rsp_store(int bank, logic [15:0] dest, logic [3:0] op, wa_t wa, logic [3:0] mask, logic [63:0] data);
    int w;
    int id;
    int found;
    line_t line;
    logic [37:0] key;
    w = int'(data[35:32]);
    line = wa[37:4];
    if (data[63:37] != '0) begin
      error($sformatf("bank %0d response data[63:37] not 0: %h", bank, data));
    end

    // the STORE it answers
    found = -1;
    for (int i = 0; i < store_wait_rsp[w].size(); i++) begin
      if (stores[store_wait_rsp[w][i]].wa == wa) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      error($sformatf("bank %0d response opcode %0d to word %h names writer %0d, which has no STORE to it outstanding", bank, op, wa, w));
      return;
    end
    id = store_wait_rsp[w][found];
    store_wait_rsp[w].delete(found);
    if (stores[id].mask != mask || stores[id].data != data[31:0]) begin
      error($sformatf("bank %0d response to core %0d STORE of word %h carries mask %h data %h, expected %h %h (order of one core's STOREs lost)",
                      bank, w, wa, mask, data[31:0], stores[id].mask, stores[id].data));
    end
    stores[id].rsp_seen = 1'b1;
    last_response[w] = cycle;
    stores[id].rsp_dest = dest;
    stores[id].rsp_op = op;
    stores[id].rsp_cycle = cycle;
    // the monitor sees the response register one edge after the edge that loaded it, and the
    // latency is counted to that loading edge, when the update leaves on the bus
    if (measure_latency && op == RSP_UPDATE) begin
      if (int'(cycle - stores[id].xfer_cycle) - 1 > update_latency_max) begin
        update_latency_max = int'(cycle - stores[id].xfer_cycle) - 1;
      end
    end
    while (1) begin
      found = -1;
      for (int i = 0; i < early_l2.size(); i++) begin
        if (early_l2[i].wa == wa) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        awaiting_l2.push_back(id);
        break;
      end
      if ((early_l2[found].mask != mask || early_l2[found].data != data[31:0]) && close_silent_store(early_l2[found])) begin
        early_l2.delete(found);
        continue;
      end
      l2_match(id, early_l2[found]);
      early_l2.delete(found);
      break;
    end
    store_close(id);
    shadow_store(wa, data[31:0], mask);

    // epoch events
    if ((dest & ~(16'd1 << w)) != 16'h0) begin
      if (op == RSP_UPDATE) begin
        events_update[w]++;
      end else begin
        events_invalidate[w]++;
      end
    end

    // destination against the L1 states
    for (int c = 0; c < n_cores; c++) begin
      l1_line_t e;
      bit present;
      bit recent;
      key = l1_key(c, line);
      present = l1.exists(key);
      e = l1_get(c, line);
      recent = (cycle - e.beat0_cycle <= 3);
      if (!dest[c]) begin
        if (present && (!e.filling || e.beats != 8'h00) && !recent) begin
          error($sformatf("bank %0d STORE response (core %0d, word %h) misses core %0d, which holds the line", bank, w, wa, c));
        end
        if (c == w && !(present && e.filling && (e.beats == 8'h00 || recent) && id >= e.read_boundary)) begin
          error($sformatf("bank %0d STORE response (word %h) misses its writer %0d, which is no waiter of an unstarted FILL", bank, wa, w));
        end
        continue;
      end
      if (present) begin
        if (e.filling && e.beats == 8'h00) begin
          if (!e.after_evict && !(c == w && id < e.read_boundary)) begin
            error($sformatf("bank %0d STORE response (core %0d, word %h) reaches core %0d before beat 0 of its FILL", bank, w, wa, c));
          end
          continue;
        end
        if (op == RSP_UPDATE || c == w) begin
          l1[key].data[32*wa[3:0] +: 32] = merge_word(e.data[32*wa[3:0] +: 32], data[31:0], mask);
        end else if (e.filling) begin
          error($sformatf("bank %0d INVALIDATE (core %0d, word %h) reaches core %0d while its FILL is in progress", bank, w, wa, c));
        end else begin
          l1.delete(key);
        end
      end else if (c != w && !evicted.exists(key)) begin
        error($sformatf("bank %0d response opcode %0d (core %0d, word %h) to core %0d, which neither holds nor evicted the line", bank, op, w, wa, c));
      end
    end
  endfunction

  // INVALIDATE without writer: victim or sweep
  function automatic void rsp_drop(int bank, logic [15:0] dest, wa_t wa, logic [3:0] mask, logic [63:0] data);
    logic [37:0] key;
    if (wa[3:0] != 4'h0 || mask != 4'h0 || data != 64'h0) begin
      error($sformatf("bank %0d INVALIDATE without writer has wa %h mask %h data %h", bank, wa, mask, data));
    end
    for (int c = 0; c < n_cores; c++) begin
      // the line is untracked after this, so it must reach every core that holds it
      if (!dest[c]) begin
        if (l1_holds(c, wa[37:4])) begin
          error($sformatf("bank %0d INVALIDATE of line %h misses core %0d, which holds it", bank, wa[37:4], c));
        end
        continue;
      end
      key = l1_key(c, wa[37:4]);
      if (l1.exists(key)) begin
        if (l1[key].filling) begin
          if (!(l1[key].beats == 8'h00 && l1[key].after_evict)) begin
            error($sformatf("bank %0d INVALIDATE of line %h to core %0d, which is filling it", bank, wa[37:4], c));
          end
        end else begin
          l1.delete(key);
        end
      end else if (!evicted.exists(key)) begin
        error($sformatf("bank %0d INVALIDATE of line %h to core %0d, which neither holds nor evicted it", bank, wa[37:4], c));
      end
    end
  endfunction

  function automatic void process_rsp(int bank, logic [127:0] r);
    logic [15:0] dest;
    logic [3:0]  op;
    wa_t         wa;
    logic [3:0]  mask;
    logic [63:0] data;
    dest = r[127:112];
    op = r[111:108];
    wa = r[107:70];
    mask = r[69:66];
    data = r[63:0];
    if (wa[37:4] == trace_line || bank == trace_bank) begin
      $display("trace %0d: bank %0d response op %0d dest %h wa %h mask %h data %h", cycle, bank, op, dest, wa, mask, data);
    end
    if (r[65:64] != 2'b00) begin
      error($sformatf("bank %0d response reserved bits set: %h", bank, r));
    end
    if (dest == 16'h0) begin
      error($sformatf("bank %0d response with no destination: %h", bank, r));
    end
    if (wa[5:4] != bank[1:0] || (bank >= 4 && !wa[6])) begin
      error($sformatf("bank %0d response for line %h, which no mapping puts in this bank", bank, wa[37:4]));
    end
    if (bank >= 4 && upper_isolated) begin
      error($sformatf("bank %0d response while its outputs are clamped", bank));
    end
    if (op != RSP_FILL && fills_open[bank] > 0 && last_beat_index[bank] == 6 && wa[37:4] == fill_line[bank]) begin
      line_response[bank] = cycle;
    end
    case (op)
      RSP_FILL: rsp_fill(bank, dest, wa, mask, data);
      RSP_UPDATE: rsp_store(bank, dest, op, wa, mask, data);
      RSP_INVALIDATE: begin
        if (data[36]) begin
          rsp_store(bank, dest, op, wa, mask, data);
        end else begin
          rsp_drop(bank, dest, wa, mask, data);
        end
      end
      default: error($sformatf("bank %0d response with opcode %0d", bank, op));
    endcase
    if (op == RSP_UPDATE && !data[36]) begin
      error($sformatf("bank %0d UPDATE without writer flag", bank));
    end
  endfunction

  // L2 request at slice s
  function automatic void l2_request(int s, logic [79:0] d);
    logic [1:0]  op;
    logic [2:0]  index;
    wa_t         wa;
    logic [3:0]  mask;
    l2_write_t   w;
    int          found;
    logic [511:0] snapshot;
    longint      due;
    op = d[79:78];
    index = d[77:75];
    wa = d[74:37];
    mask = d[36:33];
    l2_requests++;
    if (wa[37:4] == trace_line || s == trace_bank) begin
      $display("trace %0d: slice %0d L2 op %0d index %0d wa %h mask %h data %h", cycle, s, op, index, wa, mask, d[31:0]);
    end
    if (wa[6:4] != s[2:0]) begin
      error($sformatf("L2 slice %0d got a request for line %h, which lives in slice %0d", s, wa[37:4], wa[6:4]));
    end
    if (d[32] != 1'b0) begin
      error($sformatf("L2 slice %0d request reserved bit set", s));
    end
    l2_outstanding[s]++;
    if (l2_outstanding[s] > CREDITS) begin
      error($sformatf("L2 slice %0d got request %0d without a credit (outstanding %0d)", s, l2_requests, l2_outstanding[s]));
    end
    due = cycle + longint'(rnd_range(1, credit_latency_max));
    if (due <= credit_last[s]) begin
      due = credit_last[s] + 1;
    end
    credit_last[s] = due;
    credit_due[s].push_back(due);

    if (op == L2_READ) begin
      if (wa[3:0] != 4'h0 || mask != 4'h0 || d[31:0] != 32'h0) begin
        error($sformatf("L2 slice %0d READ with wa %h mask %h data %h", s, wa, mask, d[31:0]));
      end
      if (index_busy[s][index]) begin
        error($sformatf("L2 slice %0d READ with PFT index %0d, whose earlier READ is still being answered", s, index));
      end
      index_busy[s][index] = 1'b1;
      for (int i = 0; i < n_words; i++) begin
        snapshot[32*i +: 32] = l2_word({wa[37:4], i[3:0]});
      end
      if (l2_reads.exists(wa[37:4])) begin
        l2_reads[wa[37:4]]++;
      end else begin
        l2_reads[wa[37:4]] = 1;
      end
      if (hold_line.exists(wa[37:4])) begin
        held_reads.push_back('{slice: s, index: index, line: wa[37:4], data: snapshot});
      end else begin
        schedule_beats(s, index, snapshot);
      end
    end else if (op == L2_WRITE) begin
      if (index != 3'd0 || mask == 4'h0) begin
        error($sformatf("L2 slice %0d WRITE with index %0d mask %h", s, index, mask));
      end
      l2mem[wa] = merge_word(l2_word(wa), d[31:0], mask);
      w.wa = wa;
      w.mask = mask;
      w.data = d[31:0];
      w.cycle = cycle;
      found = -1;
      for (int i = 0; i < awaiting_l2.size(); i++) begin
        if (stores[awaiting_l2[i]].wa == wa) begin
          found = i;
          break;
        end
      end
      if (found >= 0 && (stores[awaiting_l2[found]].mask != mask || stores[awaiting_l2[found]].data != d[31:0]) && close_silent_store(w)) begin
        found = -2;
      end
      if (found >= 0) begin
        l2_match(awaiting_l2[found], w);
        awaiting_l2.delete(found);
      end else if (found == -1) begin
        early_l2.push_back(w);
      end
    end else begin
      error($sformatf("L2 slice %0d request with opcode %0d", s, op));
    end
  endfunction

  function automatic void schedule_beats(int s, logic [2:0] index, logic [511:0] data);
    beat_t b;
    for (int k = 0; k < n_beats; k++) begin
      b.due = cycle + longint'(rnd_range(2, 14));
      b.index = index;
      b.beat = k[2:0];
      b.data = data[64*k +: 64];
      beat_queue[s].push_back(b);
    end
  endfunction

  function automatic void release_line(line_t line);
    hold_line.delete(line);
    for (int i = 0; i < held_reads.size(); i++) begin
      if (held_reads[i].line == line) begin
        schedule_beats(held_reads[i].slice, held_reads[i].index, held_reads[i].data);
        held_reads.delete(i);
        i--;
      end
    end
  endfunction

  // model state after a core reset: the home has dropped everything in flight
  function automatic void flush_models();
    logic [37:0] key;
    l1.delete();
    evicted.delete();
    awaiting_l2.delete();
    early_l2.delete();
    beat_checks.delete();
    held_reads.delete();
    hold_line.delete();
    shadow.delete();
    foreach (l2mem[wa]) begin
      shadow[wa] = l2mem[wa];
    end
    for (int c = 0; c < n_cores; c++) begin
      store_wait_rsp[c].delete();
      store_open[c].delete();
      barrier_queue[c].delete();
      barrier_behind[c].delete();
      if (core_valid[c] && core_cur[c].op == OP_READ) begin
        key = l1_key(c, core_cur[c].wa[37:4]);
        l1[key].filling = 1'b1;
        l1[key].beats = 8'h00;
        l1[key].data = '0;
        l1[key].after_evict = 1'b0;
        l1[key].beat0_cycle = -100;
        l1[key].read_boundary = 32'h7FFF_FFFF;
      end
    end
    for (int s = 0; s < n_banks; s++) begin
      fills_open[s] = 0;
      l2_outstanding[s] = 0;
      credit_due[s].delete();
      credit_last[s] = 0;
      beat_queue[s].delete();
      index_busy[s] = 8'h00;
      for (int i = 0; i < n_beats; i++) begin
        index_beats[s][i] = 8'h00;
      end
    end
  endfunction

  // monitor, L2 slices and core drivers, all on the rising edge of clk
  always @(posedge clk) begin
    bit rst_now;
    cycle++;
    rst_now = !rst_n;

    if (rst_now) begin
      reset_low_cycles++;
      in_reset = 1'b1;
      for (int s = 0; s < n_banks; s++) begin
        credit_drive[s] <= 1'b0;
        fill_valid_drive[s] <= 1'b0;
        beat_queue[s].delete();
        credit_due[s].delete();
      end
      if (checks_on && reset_low_cycles > 4) begin
        for (int c = 0; c < n_cores; c++) begin
          if (creq_ready[c]) begin
            error($sformatf("creq%0d_ready is 1 during reset", c));
          end
        end
        for (int b = 0; b < n_banks; b++) begin
          if (rsp_n_valid[b] || rsp_s_valid[b] || l2_req_valid[b]) begin
            error($sformatf("bank %0d drives a response or L2 request during reset", b));
          end
        end
      end
    end else begin
      if (in_reset) begin
        if (reset_low_cycles >= 8) begin
          checks_on = 1'b1;
        end
        in_reset = 1'b0;
        flush_models();
      end
      reset_low_cycles = 0;
    end

    if (!in_reset && checks_on) begin
      // responses
      for (int b = 0; b < n_banks; b++) begin
        if (rsp_n_valid[b] !== rsp_s_valid[b] || rsp_n_data[b] !== rsp_s_data[b]) begin
          error($sformatf("bank %0d north and south response copies differ", b));
        end
        if (rsp_n_valid[b]) begin
          process_rsp(b, rsp_n_data[b]);
        end
      end

      // a started FILL gets a beat at least every other cycle, except beat 7, which waits while
      // a request of its line is in the bank
      for (int b = 0; b < n_banks; b++) begin
        if (fills_open[b] > 0 && last_beat_index[b] != 6 && cycle - last_beat[b] > 2) begin
          error($sformatf("bank %0d: a started FILL got no beat for %0d cycles after beat %0d", b, cycle - last_beat[b], last_beat_index[b]));
          last_beat[b] = cycle;
        end
        // whether a response of the line took the slot is known two cycles later, so a beat 7
        // still missing is judged at that delay
        if (line_response[b] == cycle - 2 && line_response[b] + BEAT7_AFTER_LINE_RESPONSE > beat7_due[b]) begin
          beat7_due[b] = line_response[b] + BEAT7_AFTER_LINE_RESPONSE;
        end
        if (fills_open[b] > 0 && last_beat_index[b] == 6 && cycle - 2 > beat7_due[b]) begin
          error($sformatf("bank %0d: FILL beat 7 of line %h not sent %0d cycles after beat 6, nor %0d after a response of its line that may have taken its slot",
                          b, fill_line[b], BEAT7_AFTER_BEAT6, BEAT7_AFTER_LINE_RESPONSE));
          beat7_due[b] = cycle + BEAT7_AFTER_LINE_RESPONSE;
        end
        if (fills_open[b] > 0 && last_beat_index[b] == 6 && cycle - last_beat[b] == BEAT7_CONTRACT + 1) begin
          error($sformatf("bank %0d: FILL beat 7 of line %h not sent %0d cycles after beat 6, the limit of the interface manual",
                          b, fill_line[b], BEAT7_CONTRACT));
        end
      end

      // L2 requests, counted before the credits that the home sees at this edge
      for (int s = 0; s < n_banks; s++) begin
        if (l2_req_valid[s]) begin
          l2_request(s, l2_req_data[s]);
        end
        if (credit_drive[s]) begin
          l2_outstanding[s]--;
        end
        if (fill_valid_drive[s]) begin
          index_beats[s][fill_data_drive[s][69:67]][fill_data_drive[s][66:64]] = 1'b1;
          if (index_beats[s][fill_data_drive[s][69:67]] == 8'hFF) begin
            index_beats[s][fill_data_drive[s][69:67]] = 8'h00;
            index_busy[s][fill_data_drive[s][69:67]] = 1'b0;
          end
        end
      end

      // FILL words that no STORE in bank order explains
      for (int i = 0; i < beat_checks.size(); i++) begin
        if (beat_checks[i].deadline < cycle) begin
          error($sformatf("bank %0d FILL beat carried %h for word %h, which is neither the last STORE in bank order (%h) nor a later one",
                          beat_checks[i].bank, beat_checks[i].value, beat_checks[i].wa, shadow_word(beat_checks[i].wa)));
          beat_checks.delete(i);
          i--;
        end
      end

      // L2 WRITEs left without a response for a while
      for (int i = 0; i < early_l2.size(); i++) begin
        if (cycle - early_l2[i].cycle > 8 && close_silent_store(early_l2[i])) begin
          early_l2.delete(i);
          i--;
        end
      end

      // barrier acknowledges
      for (int c = 0; c < n_cores; c++) begin
        if (bar_ack[c]) begin
          if (barrier_queue[c].size() == 0) begin
            error($sformatf("crsp_bar_ack[%0d] without a BARRIER outstanding", c));
          end else begin
            int boundary;
            longint ahead;
            // the home says every earlier STORE is done, so an L2 WRITE still unanswered is a silent STORE
            for (int i = 0; i < early_l2.size(); i++) begin
              if (close_silent_store(early_l2[i], c)) begin
                early_l2.delete(i);
                i--;
              end
            end
            boundary = barrier_queue[c].pop_front();
            ahead = barrier_behind[c].pop_front();
            barriers_acked++;
            if (int'(cycle - ahead) < barrier_gap_min) begin
              barrier_gap_min = int'(cycle - ahead);
            end
            if (int'(cycle - ahead) > barrier_gap_max) begin
              barrier_gap_max = int'(cycle - ahead);
            end
            // the request ahead is granted one edge after its transfer at the earliest, and the
            // tracker lets two cycles pass after that grant before the registered acknowledge
            // and the acknowledge follows the response of every earlier STORE by a cycle at least
            if (last_response[c] == cycle) begin
              error($sformatf("BARRIER of core %0d acknowledged in the cycle of an earlier STORE's response", c));
            end
            if (cycle - ahead < 5) begin
              error($sformatf("BARRIER of core %0d acknowledged %0d cycles after the transfer of the request ahead of it",
                              c, cycle - ahead));
            end
            for (int i = 0; i < store_open[c].size(); i++) begin
              if (store_open[c][i] < boundary) begin
                error($sformatf("BARRIER of core %0d acknowledged before its STORE to %h had its response (%0d) and L2 write (%0d)",
                                c, stores[store_open[c][i]].wa, stores[store_open[c][i]].rsp_seen, stores[store_open[c][i]].l2_seen));
              end
            end
          end
        end
      end

      // L2 slice outputs for the next edge
      for (int s = 0; s < n_banks; s++) begin
        int pick;
        int due_count;
        credit_drive[s] <= 1'b0;
        if (!credit_withhold[s] && credit_due[s].size() > 0 && credit_due[s][0] <= cycle) begin
          void'(credit_due[s].pop_front());
          credit_drive[s] <= 1'b1;
        end
        // any beat that is due, so that the beats of a line arrive in any order
        pick = -1;
        due_count = 0;
        for (int i = 0; i < beat_queue[s].size(); i++) begin
          if (beat_queue[s][i].due <= cycle) begin
            due_count++;
          end
        end
        if (due_count > 0) begin
          due_count = rnd_range(0, due_count - 1);
          for (int i = 0; i < beat_queue[s].size() && pick < 0; i++) begin
            if (beat_queue[s][i].due <= cycle) begin
              if (due_count == 0) begin
                pick = i;
              end
              due_count--;
            end
          end
        end
        fill_valid_drive[s] <= 1'b0;
        if (pick >= 0) begin
          fill_valid_drive[s] <= 1'b1;
          fill_data_drive[s] <= {beat_queue[s][pick].index, beat_queue[s][pick].beat, beat_queue[s][pick].data};
          beat_queue[s].delete(pick);
        end
      end
    end

    // core drivers
    for (int c = 0; c < n_cores; c++) begin
      bit moved;
      moved = 1'b0;
      if (core_valid[c] && creq_ready[c] && checks_on) begin
        if (in_reset && reset_low_cycles > 4) begin
          error($sformatf("core %0d request accepted during reset", c));
        end
        record_transfer(c, core_cur[c]);
        moved = 1'b1;
      end
      if (!core_valid[c] || moved) begin
        present_next(c);
      end
    end
  end

  // register port acknowledge: never during its reset, and never rising without a request.
  // The host drops its request when reg_rst_n falls, before the port's reset has acted.
  bit reg_ack_before = 1'b0;
  bit reg_req_before = 1'b0;
  bit reg_rst_n_before = 1'b0;

  always @(posedge reg_clk) begin
    if (reg_checks_on && reg_rst_n && reg_rst_n_before && reg_ack === 1'b1 && !reg_ack_before && !reg_req_before) begin
      error("reg_ack rose while reg_req was 0");
    end
    reg_ack_before = (reg_ack === 1'b1);
    reg_req_before = reg_req;
    reg_rst_n_before = reg_rst_n;
    if (!reg_rst_n) begin
      reg_reset_low_cycles++;
      if (reg_checks_on && reg_reset_low_cycles > 3 && reg_ack) begin
        error("reg_ack is 1 during reg_rst_n");
      end
    end else begin
      if (reg_reset_low_cycles >= 4) begin
        reg_checks_on = 1'b1;
      end
      reg_reset_low_cycles = 0;
    end
  end

  // the reg_clk edge that takes a request into the port, and the third clk edge after it, at
  // which the port makes the access. The host's request is sampled at the falling edge, half a
  // reg_clk period before the port takes it: at the rising edge the bench would race the host.
  int      reg_requests = 0;
  int      reg_ack_rises = 0;
  bit      reg_req_low = 1'b1;
  bit      reg_ack_low = 1'b1;
  realtime request_time = 0.0;
  realtime access_time = 0.0;
  int      access_edges = 3;

  always @(negedge reg_clk) begin
    if (reg_req === 1'b1 && reg_req_low) begin
      request_time = $realtime + 5.0;
      access_edges = 0;
      reg_requests++;
    end
    if (reg_ack === 1'b1 && reg_ack_low) begin
      reg_ack_rises++;
    end
    reg_req_low = reg_req !== 1'b1;
    reg_ack_low = reg_ack !== 1'b1;
  end

  always @(posedge clk) begin
    if (access_edges < 3 && $realtime > request_time) begin
      access_edges++;
      if (access_edges == 3) begin
        access_time = $realtime;
      end
    end
  end

  hn_tb_rail rail (
    .pwr_sw_off(pwr_sw_off),
    .pwr_sw_good(pwr_sw_good)
  );

  // waiting
  task automatic tick(int n = 1);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_core_idle(int c, int limit = 2000);
    int n;
    n = 0;
    while (core_queue[c].size() > 0 || core_valid[c] || store_open[c].size() > 0 || barrier_queue[c].size() > 0) begin
      tick();
      n++;
      if (n > limit) begin
        error($sformatf("core %0d did not finish its requests in %0d cycles", c, limit));
        return;
      end
    end
  endtask

  task automatic wait_read(int c, line_t line, int limit = 1500);
    int n;
    logic [37:0] key;
    key = l1_key(c, line);
    n = 0;
    while (core_queue[c].size() > 0 || core_valid[c] || l1_filling(c, line)) begin
      tick();
      n++;
      if (n > limit) begin
        error($sformatf("READ of line %h by core %0d got no complete FILL in %0d cycles", line, c, limit));
        return;
      end
    end
  endtask

  task automatic wait_l2_read(line_t line, int count, int limit, output bit seen);
    int n;
    n = 0;
    seen = 1'b0;
    while (n <= limit) begin
      if (l2_read_count(line) >= count) begin
        seen = 1'b1;
        return;
      end
      tick();
      n++;
    end
  endtask

  function automatic int l2_read_count(line_t line);
    if (!l2_reads.exists(line)) begin
      return 0;
    end
    return l2_reads[line];
  endfunction

  function automatic bit busy();
    for (int c = 0; c < n_cores; c++) begin
      if (core_queue[c].size() > 0 || core_valid[c] || store_open[c].size() > 0 || barrier_queue[c].size() > 0) begin
        return 1'b1;
      end
    end
    for (int s = 0; s < n_banks; s++) begin
      if (beat_queue[s].size() > 0) begin
        return 1'b1;
      end
    end
    foreach (l1[k]) begin
      if (l1[k].filling) begin
        return 1'b1;
      end
    end
    return awaiting_l2.size() > 0 || early_l2.size() > 0 || held_reads.size() > 0;
  endfunction

  function automatic void report_busy();
    for (int c = 0; c < n_cores; c++) begin
      if (core_queue[c].size() > 0 || core_valid[c] || store_open[c].size() > 0 || barrier_queue[c].size() > 0) begin
        error($sformatf("core %0d still has %0d queued, valid %0d, %0d STOREs open, %0d BARRIERs open",
                        c, core_queue[c].size(), core_valid[c], store_open[c].size(), barrier_queue[c].size()));
      end
    end
    foreach (l1[k]) begin
      if (l1[k].filling) begin
        error($sformatf("core %0d READ of line %h has beats %b", k[37:34], k[33:0], l1[k].beats));
      end
    end
    if (awaiting_l2.size() > 0) begin
      error($sformatf("%0d STOREs have a response but no L2 WRITE (first to %h)", awaiting_l2.size(), stores[awaiting_l2[0]].wa));
    end
    if (early_l2.size() > 0) begin
      error($sformatf("%0d L2 WRITEs match no STORE response (first to %h)", early_l2.size(), early_l2[0].wa));
    end
    if (held_reads.size() > 0) begin
      error("bench: L2 READs still held");
    end
  endfunction

  // every L1 copy equals L2, and L2 holds the last store in bank order
  function automatic void check_coherence();
    int bad;
    bad = 0;
    foreach (l1[k]) begin
      if (!l1[k].filling) begin
        for (int i = 0; i < n_words; i++) begin
          if (l1[k].data[32*i +: 32] != l2_word({k[33:0], i[3:0]}) && bad < 5) begin
            bad++;
            error($sformatf("core %0d line %h word %0d: L1 %h, L2 %h", k[37:34], k[33:0], i, l1[k].data[32*i +: 32], l2_word({k[33:0], i[3:0]})));
          end
        end
      end
    end
    foreach (shadow[wa]) begin
      if (shadow[wa] != l2_word(wa) && bad < 5) begin
        bad++;
        error($sformatf("word %h: last STORE in bank order %h, L2 %h", wa, shadow[wa], l2_word(wa)));
      end
    end
    foreach (l2mem[wa]) begin
      if (l2mem[wa] != shadow_word(wa) && bad < 5) begin
        bad++;
        error($sformatf("word %h: L2 %h, last STORE in bank order %h", wa, l2mem[wa], shadow_word(wa)));
      end
    end
  endfunction

  task automatic drain_body(int limit);
    int n;
    int quiet;
    n = 0;
    quiet = 0;
    while (quiet < 24) begin
      tick();
      n++;
      quiet = busy() ? 0 : quiet + 1;
      if (n > limit) begin
        error($sformatf("traffic did not drain in %0d cycles", limit));
        report_busy();
        break;
      end
    end
    check_coherence();
  endtask

  // register port host
  task automatic reg_transfer_body(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit done, input bit early = 1'b0);
    int n;
    done = 1'b0;
    rdata = 32'h0;
    if (!early) begin
      @(posedge reg_clk);
      reg_we <= we;
      reg_addr <= addr;
      reg_wdata <= wdata;
    end
    @(posedge reg_clk);
    if (!reg_rst_n) begin
      return;
    end
    reg_req <= 1'b1;
    n = 0;
    while (1) begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        reg_req <= 1'b0;
        return;
      end
      if (reg_ack === 1'b1) begin
        break;
      end
      n++;
      if (n > 400) begin
        error($sformatf("register transfer to %h got no acknowledge", addr));
        reg_req <= 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    ack_time = $realtime;
    reg_req <= 1'b0;
    n = 0;
    while (1) begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        return;
      end
      if (reg_ack === 1'b0) begin
        break;
      end
      n++;
      if (n > 400) begin
        error($sformatf("register transfer to %h: acknowledge did not fall", addr));
        return;
      end
    end
    done = 1'b1;
  endtask

  // Heavy sequences run in one service process each and are called through small
  // wrappers, so the simulator expands each of them once instead of at every call.
  bit          reg_service_busy = 1'b0;
  bit          reg_service_we;
  logic [7:0]  reg_service_addr;
  logic [31:0] reg_service_wdata;
  logic [31:0] reg_service_rdata;
  bit          reg_service_early;
  bit          reg_service_done;
  bit          drain_service_busy = 1'b0;
  int          drain_service_limit;
  bit          traffic_service_busy = 1'b0;
  line_t       traffic_service_pool[$];
  int          traffic_service_cycles;
  int          traffic_service_issue;
  int          traffic_service_read;
  int          traffic_service_evict;
  int          traffic_service_barrier;
  logic [15:0] traffic_service_cores;

  initial begin
    forever begin
      wait (reg_service_busy);
      reg_transfer_body(reg_service_we, reg_service_addr, reg_service_wdata, reg_service_rdata, reg_service_done, reg_service_early);
      reg_service_busy = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (drain_service_busy);
      drain_body(drain_service_limit);
      drain_service_busy = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (traffic_service_busy);
      traffic_body(traffic_service_pool, traffic_service_cycles, traffic_service_issue, traffic_service_read,
                   traffic_service_evict, traffic_service_barrier, traffic_service_cores);
      traffic_service_busy = 1'b0;
    end
  end

  task automatic reg_transfer(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit done, input bit early = 1'b0);
    reg_service_we = we;
    reg_service_addr = addr;
    reg_service_wdata = wdata;
    reg_service_early = early;
    reg_service_busy = 1'b1;
    wait (!reg_service_busy);
    rdata = reg_service_rdata;
    done = reg_service_done;
  endtask

  task automatic drain(int limit = 4000);
    drain_service_limit = limit;
    drain_service_busy = 1'b1;
    wait (!drain_service_busy);
  endtask

  task automatic traffic(line_t pool[$], int cycles, int issue_pct, int read_pct, int evict_pct, int barrier_pct,
                         logic [15:0] cores = 16'hFFFF);
    traffic_service_pool = pool;
    traffic_service_cycles = cycles;
    traffic_service_issue = issue_pct;
    traffic_service_read = read_pct;
    traffic_service_evict = evict_pct;
    traffic_service_barrier = barrier_pct;
    traffic_service_cores = cores;
    traffic_service_busy = 1'b1;
    wait (!traffic_service_busy);
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_transfer(1'b1, addr, data, unused, done);
    if (!done) begin
      error($sformatf("register write to %h did not complete", addr));
    end
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    bit done;
    reg_transfer(1'b0, addr, 32'h0, data, done);
    if (!done) begin
      error($sformatf("register read of %h did not complete", addr));
    end
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) != (expected & mask)) begin
      error($sformatf("register %h reads %h, expected %h (mask %h)", addr, value, expected, mask));
    end
  endtask

  task automatic wait_status_body(logic [31:0] mask, logic [31:0] value, int limit, string what);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      reg_read(REG_POWER_STATUS, status);
      if ((status & mask) == value) begin
        return;
      end
    end
    error($sformatf("POWER_STATUS never showed %s (last %h)", what, status));
  endtask

  // power command; a refused one must set bit 8 and change nothing
  task automatic power_cmd_body(logic [31:0] cmd, bit expect_taken, string what);
    logic [31:0] status_before;
    logic [31:0] status_after;
    status_before = 32'h0;
    if (!expect_taken) begin
      reg_read(REG_POWER_STATUS, status_before);
    end
    reg_write(REG_POWER_CMD, cmd);
    reg_read(REG_POWER_STATUS, status_after);
    if (expect_taken && status_after[8]) begin
      error($sformatf("power command %s (%h) refused, status %h", what, cmd, status_after));
    end
    if (!expect_taken) begin
      if (!status_after[8]) begin
        error($sformatf("misordered power command %s (%h) not refused, status %h", what, cmd, status_after));
      end
      if (status_after[7:0] != status_before[7:0]) begin
        error($sformatf("refused power command %s changed the state: %h to %h", what, status_before[7:0], status_after[7:0]));
      end
      $display("R7 refused: %s (status %h)", what, status_after);
    end
  endtask

  bit          power_service_busy = 1'b0;
  bit          power_service_status;
  logic [31:0] power_service_cmd;
  logic [31:0] power_service_mask;
  bit          power_service_taken;
  int          power_service_limit;
  string       power_service_what;

  initial begin
    forever begin
      wait (power_service_busy);
      if (power_service_status) begin
        wait_status_body(power_service_mask, power_service_cmd, power_service_limit, power_service_what);
      end else begin
        power_cmd_body(power_service_cmd, power_service_taken, power_service_what);
      end
      power_service_busy = 1'b0;
    end
  end

  task automatic power_cmd(logic [31:0] cmd, bit expect_taken, string what);
    power_service_status = 1'b0;
    power_service_cmd = cmd;
    power_service_taken = expect_taken;
    power_service_what = what;
    power_service_busy = 1'b1;
    wait (!power_service_busy);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit, string what);
    power_service_status = 1'b1;
    power_service_mask = mask;
    power_service_cmd = value;
    power_service_limit = limit;
    power_service_what = what;
    power_service_busy = 1'b1;
    wait (!power_service_busy);
  endtask

  // resets
  task automatic start_resets(int core_cycles, int reg_cycles);
    reg_we <= 1'b0;
    reg_addr <= REG_ID;
    reg_wdata <= 32'h0;
    reg_req <= 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        #0.3;
        rst_n = 1'b1;
      end
      begin
        repeat (reg_cycles) @(posedge reg_clk);
        #2.1;
        reg_rst_n = 1'b1;
      end
    join
  endtask

  task automatic pulse_rst(int cycles);
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    rst_time = $realtime;
    repeat (cycles) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
  endtask

  task automatic pulse_reg_rst(int cycles);
    @(posedge reg_clk);
    #1.3;
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #2.2;
    reg_rst_n = 1'b1;
  endtask

  // Stretch one low phase of clk so that its rising edges fall phase ns after the reg_clk edge at
  // time target. Returns at a falling edge, so that a caller's next wait for a rising edge is not a race.
  task automatic align_clk(realtime target, realtime phase, output realtime period);
    realtime rise;
    realtime delay;
    @(posedge clk);
    rise = $realtime;
    @(posedge clk);
    period = $realtime - rise;
    clk_stopped = 1'b1;
    rise = $realtime + period;
    delay = target + phase - rise;
    delay = delay - period * $floor(delay / period);
    #(rise + delay - $realtime);
    clk_stopped = 1'b0;
    @(negedge clk);
  endtask

  task automatic wait_init(int limit = 2000);
    int n;
    bit all;
    n = 0;
    while (1) begin
      tick();
      all = 1'b1;
      for (int c = 0; c < n_cores; c++) begin
        all = all && creq_ready[c];
      end
      if (all && !in_reset && checks_on) begin
        return;
      end
      n++;
      if (n > limit) begin
        error("creqN_ready did not rise status_after reset");
        return;
      end
    end
  endtask

  // power-up sequence from the reset state
  task automatic boot();
    logic [31:0] status;
    wait_status(32'h0000_0008, 32'h0000_0008, 40, "power good");
    power_cmd(CMD_BANK_RESET, 1'b1, "BANK_RESET");
    wait_status(32'h0000_0020, 32'h0000_0020, 40, "bank reset completed");
    power_cmd(CMD_ISO_CLEAR, 1'b1, "ISO_CLEAR");
    upper_isolated = 1'b0;
    wait_status(32'h00F0_0000, 32'h00F0_0000, 40, "init_done of banks 4 to 7");
    power_cmd(CMD_UNFOLD, 1'b1, "UNFOLD");
    wait_status(32'h0000_0041, 32'h0000_0000, 40, "unfolded");
  endtask

  task automatic reset_and_boot();
    start_resets(16, 5);
    wait_init();
    boot();
  endtask

  // random traffic on a pool of lines, for a number of cycles
  task automatic traffic_body(line_t pool[$], int cycles, int issue_pct, int read_pct, int evict_pct, int barrier_pct,
                         logic [15:0] cores);
    int r;
    line_t line;
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < n_cores; c++) begin
        if (!cores[c] || core_queue[c].size() >= 2 || rnd_range(0, 99) >= issue_pct) begin
          continue;
        end
        r = rnd_range(0, 99);
        line = pool[rnd_range(0, pool.size() - 1)];
        if (r < read_pct) begin
          push_read(c, line);
        end else if (r < read_pct + evict_pct) begin
          push_evict(c, line);
        end else if (r < read_pct + evict_pct + barrier_pct) begin
          push_barrier(c);
        end else begin
          push_store(c, line_wa(line, rnd_range(0, 15)), rnd(), 4'(rnd_range(1, 15)));
        end
      end
      tick();
    end
  endtask

  // a STORE to every line that some core holds; the monitor checks that each holder is reached
  task automatic probe(line_t pool[$]);
    int holders;
    holders = 0;
    foreach (pool[i]) begin
      for (int c = 0; c < n_cores; c++) begin
        if (l1_holds(c, pool[i])) begin
          holders++;
        end
      end
      push_store(rnd_range(0, CORES - 1), line_wa(pool[i], rnd_range(0, 15)), rnd());
    end
    drain();
    $display("probe: STOREs to %0d lines reached all %0d holders", pool.size(), holders);
  endtask

  function automatic void line_pool(ref line_t pool[$], input int per_bank, input int set_base, input int tag);
    pool.delete();
    for (int b = 0; b < n_banks; b++) begin
      for (int j = 0; j < per_bank; j++) begin
        pool.push_back(make_line(b, set_base + j * 7 + b, tag));
      end
    end
  endfunction

  task automatic share_pool(line_t pool[$], logic [15:0] cores);
    foreach (pool[i]) begin
      for (int c = 0; c < n_cores; c++) begin
        if (cores[c]) begin
          push_read(c, pool[i]);
        end
      end
    end
    drain();
  endtask

  function automatic void check_store(int c, logic [3:0] op, logic [15:0] dest, string what);
    int id;
    id = last_store[c];
    if (!stores[id].rsp_seen) begin
      error($sformatf("%s: no response yet", what));
    end else if (stores[id].rsp_dest != dest || (dest != 16'h0 && op != 4'h0 && stores[id].rsp_op != op)) begin
      error($sformatf("%s: response opcode %0d dest %h, expected opcode %0d dest %h", what, stores[id].rsp_op, stores[id].rsp_dest, op, dest));
    end
  endfunction

  // case 2: two back-to-back READs into a set pinned by four fills park, and a third READ of the
  // set right behind them must be held off while the first may still park, since the replay queue
  // has two entries. Requests of other cores wait at their heads while the queue is not empty and
  // are granted after the last replay, whose READ is still entering the pipeline.
  task automatic pinned_set(int bank);
    line_t set_lines [7];
    line_t other_read;
    bit seen;
    int fills_before [3];
    int first_waiting;
    longint replay_done;
    for (int i = 0; i < 7; i++) begin
      set_lines[i] = make_line(bank, 30, 200 + i);
    end
    other_read = make_line(bank, 50, 215);
    for (int i = 0; i < n_bytes; i++) begin
      hold_line[set_lines[i]] = 1'b1;
      push_read(5 + i, set_lines[i]);
      wait_l2_read(set_lines[i], 1, 100, seen);
      if (!seen) begin
        error($sformatf("case 2: bank %0d READ %0d of the set sent no L2 READ", bank, i));
      end
    end
    for (int k = 0; k < 3; k++) begin
      fills_before[k] = fills_done[9 + k];
    end
    tick();
    for (int k = 0; k < 3; k++) begin
      push_read(9 + k, set_lines[4 + k]);
    end
    tick(120);
    for (int k = 0; k < 3; k++) begin
      if (fills_done[9 + k] != fills_before[k]) begin
        error($sformatf("case 2: bank %0d READ of core %0d into a fully pinned set filled before any fill of the set completed", bank, 9 + k));
      end
    end

    first_waiting = next_store;
    for (int c = 12; c < 15; c++) begin
      push_store(c, line_wa(make_line(bank, 31 + c, 210 + c), c), rnd());
    end
    push_read(15, other_read);
    tick(20);
    if (next_store != first_waiting + 3 || stores[first_waiting].rsp_seen) begin
      error($sformatf("case 2: bank %0d took a STORE while its replay queue held READs", bank));
    end
    release_line(set_lines[0]);
    fork
      begin
        wait_l2_read(set_lines[5], 1, 1500, seen);
        replay_done = cycle;
      end
      wait_read(9, set_lines[4]);
    join
    if (!seen) begin
      error($sformatf("case 2: bank %0d second replayed READ sent no L2 READ", bank));
    end
    wait_read(10, set_lines[5]);
    wait_read(11, set_lines[6]);
    wait_read(15, other_read);
    for (int k = 0; k < 3; k++) begin
      if (fills_done[9 + k] != fills_before[k] + 1) begin
        error($sformatf("case 2: bank %0d READ of core %0d into the pinned set was not filled", bank, 9 + k));
      end
    end
    for (int c = 12; c < 15; c++) begin
      wait_core_idle(c);
    end
    for (int id = first_waiting; id < first_waiting + 3; id++) begin
      if (!stores[id].rsp_seen || stores[id].rsp_cycle <= replay_done) begin
        error($sformatf("case 2: bank %0d STORE of core %0d waiting behind the replays answered at cycle %0d, the last replay's L2 READ at %0d",
                        bank, stores[id].core, stores[id].rsp_cycle, replay_done));
      end
    end
    for (int i = 1; i < n_bytes; i++) begin
      release_line(set_lines[i]);
    end
    drain();
  endtask

  // R1, R2 and second-review case 2
  task automatic run_directed_reads();
    line_t a;
    line_t b;
    bit seen;
    reset_and_boot();

    // R1: a second reader of a tracked line gets its own FILL
    a = make_line(1, 10, 100);
    push_read(0, a);
    wait_read(0, a);
    push_read(1, a);
    wait_read(1, a);
    if (!l1_holds(1, a) || fills_done[1] != 1) begin
      error("R1: second reader of a tracked line got no complete FILL");
    end
    if (l2_read_count(a) != 2) begin
      error($sformatf("R1: %0d L2 READs for two READs of a line whose first FILL had completed", l2_read_count(a)));
    end
    drain();
    $display("R1 second reader of a tracked line: all 8 beats received");

    // R2: READ, READ, STORE to one line at two-cycle spacing
    b = make_line(2, 20, 101);
    hold_line[b] = 1'b1;
    tick();
    push_read(2, b);
    tick(2);
    push_read(3, b);
    tick(2);
    push_store(4, line_wa(b, 5), 32'hCAFE_0005);
    wait_core_idle(4);
    check_store(4, RSP_UPDATE, 16'h0010, "R2 STORE while both readers wait");
    release_line(b);
    wait_read(2, b);
    wait_read(3, b);
    if (l2_read_count(b) != 1) begin
      error($sformatf("R2: %0d L2 READs, expected one", l2_read_count(b)));
    end
    if (last_fill_dest[b] != 16'h000C) begin
      error($sformatf("R2: FILL sent to %h, expected both readers (000c)", last_fill_dest[b]));
    end
    if (!l1_holds(2, b) || !l1_holds(3, b) || l1_word(2, line_wa(b, 5)) != 32'hCAFE_0005 || l1_word(3, line_wa(b, 5)) != 32'hCAFE_0005) begin
      error("R2: a reader did not get the stored word merged into its FILL");
    end
    drain();
    $display("R2 READ, READ, STORE at two-cycle spacing: one L2 READ, both FILLs carry the STORE");

    for (int bank = 0; bank < n_banks; bank++) begin
      pinned_set(bank);
    end
    $display("case 2: in every bank, the READs into the pinned set were replayed and filled, a third waited for the queue, and requests behind them were taken after the last replay");

    // round robin at each bank: every core sends two STOREs to the bank at once, so every core
    // stays a candidate and each grant goes to the core next above the one granted before it
    for (int bank = 0; bank < n_banks; bank++) begin
      int order [$];
      int first;
      first = next_store;
      for (int k = 0; k < 2; k++) begin
        for (int c = 0; c < n_cores; c++) begin
          push_store(c, line_wa(make_line(bank, 40 + k, 300 + c), c), rnd());
        end
      end
      drain();
      for (int id = first; id < next_store; id++) begin
        int at;
        at = order.size();
        while (at > 0 && stores[order[at - 1]].rsp_cycle > stores[id].rsp_cycle) begin
          at--;
        end
        order.insert(at, id);
      end
      for (int i = 1; i < order.size(); i++) begin
        if (stores[order[i]].core != (stores[order[i - 1]].core + 1) % n_cores) begin
          error($sformatf("bank %0d granted core %0d after core %0d with every core waiting, expected core %0d",
                          bank, stores[order[i]].core, stores[order[i - 1]].core, (stores[order[i - 1]].core + 1) % n_cores));
        end
      end
    end
    $display("round robin: 32 STOREs of 16 cores taken in turn at each bank");
    every_bank(1'b0);
  endtask

  // every bank: each PFT entry with STOREs merged into its fill, back-to-back requests to
  // one set, and victims with sharers. Folded, banks 0 to 3 hold lines of both slices.
  task automatic every_bank(bit folded);
    line_t held [8];
    line_t first;
    line_t second;
    line_t ways[$];
    bit seen;
    int taken;
    int reader;
    int writer;
    int reads;
    int banks;
    banks = folded ? n_banks / 2 : n_banks;
    for (int b = 0; b < banks; b++) begin
      // all entries in use, twice, so that every entry is also reused, then six READs
      // into one set, of which two wait for the four fills that pin it
      for (int round = 0; round < 3; round++) begin
        reads = (round == 2) ? 6 : 8;
        for (int j = 0; j < reads; j++) begin
          if (round == 2) begin
            held[j] = make_line(folded ? b + 4 * (j % 2) : b, 116, 300 + b + 8 * j);
          end else begin
            held[j] = make_line(folded ? b + 4 * ((j + round) % 2) : b, 100 + 8 * round + j, 300 + b);
          end
          hold_line[held[j]] = 1'b1;
          push_read((b + 5 * round + 3 * j) % CORES, held[j]);
        end
        tick(60);
        taken = 0;
        for (int j = 0; j < reads; j++) begin
          if (l2_read_count(held[j]) > 0) begin
            taken++;
          end
        end
        if (round == 2 && taken != 4) begin
          error($sformatf("bank %0d sent %0d L2 READs for six READs into one set with every fill held, expected 4", b, taken));
        end
        if (round < 2 && (taken < 5 || taken > 7)) begin
          error($sformatf("bank %0d took %0d READs with every fill held, expected one per PFT entry (5 to 7)", b, taken));
        end
        for (int j = 0; j < reads; j++) begin
          writer = (b + 5 * round + 3 * (j + 8)) % CORES;
          push_store(writer, line_wa(held[j], (5 * j + round) % 16), rnd(), 4'(j % 15 + 1));
          push_store(writer, line_wa(held[j], (5 * j + round + 7) % 16), rnd());
        end
        tick(40);
        for (int j = 0; j < reads; j++) begin
          release_line(held[j]);
        end
        for (int j = 0; j < reads; j++) begin
          wait_read((b + 5 * round + 3 * j) % CORES, held[j]);
        end
        drain();
      end

      // pairs accepted back to back in one set: two lines, then one line
      for (int k = 0; k < 4; k++) begin
        first = make_line(b, 130 + k, 310 + b);
        second = first;
        if (k % 2 == 0) begin
          second = folded ? make_line(b + 4, 130 + k, 310 + b) : make_line(b, 130 + k, 320 + b);
        end
        push_read((b + 2 * k) % CORES, first);
        if (k < 2) begin
          push_read((b + 2 * k + 1) % CORES, second);
        end else begin
          push_store((b + 2 * k + 1) % CORES, line_wa(second, k), rnd());
        end
        drain();
      end

      // four lines fill a set, each with two sharers, then four READ misses at once take
      // the four ways as victims
      ways.delete();
      for (int k = 0; k < 8; k++) begin
        ways.push_back(make_line(folded ? b + 4 * (k % 2) : b, 140 + b, 330 + k));
      end
      for (int k = 0; k < 4; k++) begin
        reader = (5 * b + 3 * k + 1) % CORES;
        push_read(reader, ways[k]);
        wait_read(reader, ways[k]);
        push_read((reader + 7) % CORES, ways[k]);
        wait_read((reader + 7) % CORES, ways[k]);
      end
      for (int k = 4; k < 8; k++) begin
        push_read((5 * b + 3 * k + 2) % CORES, ways[k]);
      end
      drain();
      probe(ways);
    end
    $display("every bank%s: all PFT entries took merged STOREs, back-to-back pairs and victims were served", folded ? ", folded" : "");
  endtask

  // R5: the update storm, rotating every core over the banks
  task automatic run_workload();
    line_t pool[$];
    int window_start;
    int window_end;
    int count_start;
    real rate;
    reset_and_boot();
    line_pool(pool, 1, 40, 900);
    share_pool(pool, 16'hFFFF);

    // cores 2j and 2j+1 target bank (j + k) mod 8 at step k
    for (int k = 0; k < n_storm + 16; k++) begin
      for (int c = 0; c < n_cores; c++) begin
        push_store(c, line_wa(pool[(c / 2 + k) % BANKS], rnd_range(0, 15)), rnd());
      end
    end
    tick(48);
    count_start = transfers;
    window_start = int'(cycle);
    tick(240);
    window_end = int'(cycle);
    rate = real'(transfers - count_start) / real'(window_end - window_start);
    drain();
    $display("workload: %0d requests accepted in %0d cycles", transfers - count_start, window_end - window_start);
    $display("FIGURE requests_per_cycle %0.3f", rate);
  endtask

  // R3, second-review cases 1 and 5
  task automatic run_switching();
    line_t l;
    line_t m;
    line_t n;
    line_t pool[$];
    bit seen;
    bit hit;
    logic [37:0] key;
    logic [31:0] value;
    reset_and_boot();

    // R3: threshold 2, two STOREs by w while a waits for its FILL
    reg_write(REG_THRESHOLD, 32'd2);
    l = make_line(5, 12, 110);
    push_read(1, l);
    wait_read(1, l);
    hold_line[l] = 1'b1;
    push_read(2, l);
    wait_l2_read(l, 2, 100, seen);
    push_store(1, line_wa(l, 3), 32'h3333_0001);
    wait_core_idle(1);
    check_store(1, RSP_UPDATE, 16'h0002, "R3 first STORE");
    push_store(1, line_wa(l, 3), 32'h3333_0002);
    wait_core_idle(1);
    check_store(1, RSP_INVALIDATE, 16'h0002, "R3 second STORE at the threshold");
    release_line(l);
    wait_read(2, l);
    if (!l1_holds(2, l) || l1_word(2, line_wa(l, 3)) != 32'h3333_0002) begin
      error("R3: the waiter was dropped before its FILL or lost the merged STOREs");
    end
    push_store(1, line_wa(l, 4), 32'h3333_0003);
    wait_core_idle(1);
    check_store(1, RSP_INVALIDATE, 16'h0006, "R3 third STORE");
    if (l1_holds(2, l)) begin
      error("R3: the former waiter still holds the line after the INVALIDATE");
    end
    drain();
    $display("R3 threshold 2: the waiter kept its place, got its FILL and was invalidated after it");

    // threshold 2, a READ of another core joins the waiting entry between the writer's STOREs
    l = make_line(5, 20, 113);
    push_read(1, l);
    wait_read(1, l);
    hold_line[l] = 1'b1;
    push_read(2, l);
    wait_l2_read(l, 2, 100, seen);
    push_store(1, line_wa(l, 5), 32'h4444_0001);
    wait_core_idle(1);
    check_store(1, RSP_UPDATE, 16'h0002, "joining READ, first STORE");
    push_read(3, l);
    wait_core_idle(3);
    tick(20);
    if (l2_read_count(l) != 2) begin
      error("joining READ: core 3's READ did not join the waiting entry");
    end
    push_store(1, line_wa(l, 5), 32'h4444_0002);
    wait_core_idle(1);
    check_store(1, RSP_UPDATE, 16'h0002, "joining READ of another core, which clears the counter, then the writer's STORE");
    push_store(1, line_wa(l, 5), 32'h4444_0003);
    wait_core_idle(1);
    check_store(1, RSP_INVALIDATE, 16'h0002, "joining READ of another core, second STORE after it at the threshold");
    release_line(l);
    wait_read(2, l);
    wait_read(3, l);
    for (int c = 2; c <= 3; c++) begin
      if (!l1_holds(c, l) || l1_word(c, line_wa(l, 5)) != 32'h4444_0003) begin
        error($sformatf("joining READ: waiter %0d lost its FILL or the merged STOREs", c));
      end
    end
    drain();

    // threshold 2, the last writer evicts the line and joins the waiting entry, which keeps the counter
    m = make_line(5, 22, 113);
    push_read(1, m);
    wait_read(1, m);
    hold_line[m] = 1'b1;
    push_read(2, m);
    wait_l2_read(m, 2, 100, seen);
    push_store(1, line_wa(m, 6), 32'h4444_0011);
    wait_core_idle(1);
    check_store(1, RSP_UPDATE, 16'h0002, "last writer's joining READ, first STORE");
    push_evict(1, m);
    push_read(1, m);
    wait_core_idle(1);
    tick(20);
    if (l2_read_count(m) != 2) begin
      error("last writer's joining READ: core 1's second READ did not join the waiting entry");
    end
    release_line(m);
    wait_read(1, m);
    wait_read(2, m);
    push_store(1, line_wa(m, 6), 32'h4444_0012);
    wait_core_idle(1);
    check_store(1, RSP_INVALIDATE, 16'h0006, "last writer's joining READ, which keeps the counter, then its STORE at the threshold");
    if (l1_holds(2, m)) begin
      error("last writer's joining READ: core 2 still holds the line after the INVALIDATE");
    end
    drain();
    $display("threshold 2: a joining READ cleared the counter unless its core was the last writer");

    // case 1: two cores store one shared word in the same cycle
    reg_write(REG_THRESHOLD, 32'd0);
    line_pool(pool, 1, 140, 111);
    share_pool(pool, 16'h000F);
    for (int t = 0; t < n_beats; t++) begin
      l = pool[t];
      tick();
      push_store(1, line_wa(l, t), 32'hAAAA_0000 + t);
      if (t % 2 == 1) begin
        tick();
      end
      push_store(2, line_wa(l, t), 32'hBBBB_0000 + t);
      drain();
      value = shadow_word(line_wa(l, t));
      for (int c = 0; c < n_bytes; c++) begin
        if (l1_holds(c, l) && l1_word(c, line_wa(l, t)) != value) begin
          error($sformatf("case 1: core %0d ends with %h, the bank's later STORE is %h", c, l1_word(c, line_wa(l, t)), value));
        end
      end
    end
    $display("case 1: simultaneous STOREs to one word leave every copy with the bank's later value");

    // case 5: threshold 2, STORE at the threshold after the FILL has started
    reg_write(REG_THRESHOLD, 32'd2);
    hit = 1'b0;
    for (int attempt = 0; attempt < n_attempts && !hit; attempt++) begin
      m = make_line(6, 60 + 2 * attempt, 112);
      n = make_line(6, 61 + 2 * attempt, 112);
      push_read(5, m);
      wait_read(5, m);
      hold_line[m] = 1'b1;
      push_read(6, m);
      wait_l2_read(m, 2, 100, seen);
      push_store(5, line_wa(m, 2), 32'h5555_0001);
      wait_core_idle(5);
      check_store(5, RSP_UPDATE, 16'h0020, "case 5 first STORE");
      // other UPDATEs on the bank spread the FILL beats out
      for (int i = 0; i < n_burst; i++) begin
        for (int k = 0; k <= attempt; k++) begin
          push_store(7 + k, line_wa(n, i % 16), rnd());
        end
      end
      tick(4);
      release_line(m);
      key = l1_key(6, m);
      while (l1_filling(6, m) && l1_get(6, m).beats == 8'h00) begin
        @(fill_beat_event);
      end
      push_store(5, line_wa(m, 2), 32'h5555_0002);
      wait_core_idle(5);
      if (stores[last_store[5]].rsp_op == RSP_UPDATE && stores[last_store[5]].rsp_dest == 16'h0060) begin
        hit = 1'b1;
      end else begin
        $display("case 5 attempt %0d: STORE decided after the FILL ended (opcode %0d dest %h)", attempt,
                 stores[last_store[5]].rsp_op, stores[last_store[5]].rsp_dest);
      end
      drain();
      if (hit && (!l1_holds(6, m) || l1_word(6, line_wa(m, 2)) != 32'h5555_0002)) begin
        error("case 5: the waiter does not end with the second STORE's value");
      end
    end
    if (!hit) begin
      error("case 5: no STORE at the threshold was decided while the FILL was leaving");
    end else begin
      $display("case 5: STORE at the threshold during a started FILL sent UPDATE to the writer and the waiter");
    end
  endtask

  // R4 and second-review case 3
  task automatic run_resources();
    line_t p [10];
    line_t t [6];
    line_t x;
    line_t y;
    line_t stream [BANKS];
    line_t conflict[$];
    logic [7:0] filled;
    int entries;
    int filled4;
    int filled5;
    int wait_cycles;
    bit seen;
    logic [37:0] key;
    reset_and_boot();

    // size of the PFT of bank 2: READs to held lines until one is not accepted
    entries = 0;
    for (int i = 0; i < n_probe; i++) begin
      p[i] = make_line(2, 50 + i, 120);
      hold_line[p[i]] = 1'b1;
    end
    for (int i = 0; i < n_probe; i++) begin
      push_read(i, p[i]);
      wait_l2_read(p[i], 1, 80, seen);
      if (!seen) begin
        break;
      end
      entries++;
    end
    $display("R4: bank 2 took %0d READs with every fill held", entries);
    if (entries < 2 || entries > 8) begin
      entries = 2;
      error($sformatf("R4: bank 2 accepted %0d READs with every fill held (one PFT entry each, at most 8)", entries));
    end
    release_line(p[0]);
    if (entries < 10) begin
      wait_l2_read(p[entries], 1, 300, seen);
      if (!seen) begin
        error("R4: the READ that waited for a PFT entry was not taken after a fill completed");
      end
    end
    for (int i = 1; i < n_probe; i++) begin
      release_line(p[i]);
    end
    drain();

    // one free entry and two READs: the second waits on rd_ok
    for (int i = 0; i < entries - 1; i++) begin
      p[i] = make_line(2, 70 + i, 121);
      hold_line[p[i]] = 1'b1;
      push_read(i, p[i]);
      wait_l2_read(p[i], 1, 80, seen);
    end
    x = make_line(2, 90, 121);
    y = make_line(2, 91, 121);
    hold_line[x] = 1'b1;
    hold_line[y] = 1'b1;
    tick();
    push_read(10, x);
    tick(2);
    push_read(11, y);
    wait_l2_read(x, 1, 80, seen);
    if (!seen) begin
      error("R4: READ into the last free PFT entry was not taken");
    end
    tick(100);
    if (l2_read_count(y) != 0) begin
      error("R4: second READ taken with no free PFT entry");
    end
    release_line(p[0]);
    wait_l2_read(y, 1, 300, seen);
    if (!seen) begin
      error("R4: second READ not taken after a PFT entry was freed");
    end
    for (int i = 1; i < entries - 1; i++) begin
      release_line(p[i]);
    end
    release_line(x);
    release_line(y);
    wait_read(10, x);
    wait_read(11, y);
    drain();
    $display("R4: with one free PFT entry the second of two READs waited until a fill completed");

    // five READ misses to one set
    for (int i = 0; i < 6; i++) begin
      t[i] = make_line(4, 33, 130 + i);
    end
    for (int i = 0; i < n_bytes; i++) begin
      hold_line[t[i]] = 1'b1;
      push_read(i, t[i]);
      wait_l2_read(t[i], 1, 80, seen);
    end
    filled4 = fills_done[4];
    filled5 = fills_done[5];
    tick();
    push_read(4, t[4]);
    push_read(5, t[5]);
    tick(100);
    for (int c = 4; c < 6; c++) begin
      key = l1_key(c, t[c]);
      if (!l1_filling(c, t[c]) || l1_get(c, t[c]).beats != 8'h00) begin
        error($sformatf("R4: READ of core %0d into a set pinned by four fills did not wait", c));
      end
    end
    release_line(t[0]);
    wait_read(4, t[4]);
    wait_read(5, t[5]);
    for (int i = 1; i < n_bytes; i++) begin
      release_line(t[i]);
    end
    drain();
    if (fills_done[4] != filled4 + 1 || fills_done[5] != filled5 + 1) begin
      error("R4: a READ that waited in the bank for a pinned set was lost");
    end
    $display("R4: fifth and sixth READ misses to one set waited in the bank and were filled");

    // traffic on two crowded sets: victims with sharers and replays
    conflict.delete();
    for (int i = 0; i < 7; i++) begin
      conflict.push_back(make_line(3, 5, 150 + i));
      conflict.push_back(make_line(6, 9, 150 + i));
    end
    traffic(conflict, 500, 30, 35, 5, 2);
    drain();
    $display("R4: crowded sets: victims invalidated their sharers, every READ filled");

    // case 3 in every bank: one core's STOREs at the full rate of the bank do not keep
    // the FILL of their line from starting
    for (int b = 0; b < n_banks; b++) begin
      stream[b] = make_line(b, 80, 140);
      hold_line[stream[b]] = 1'b1;
      push_read(b, stream[b]);
    end
    for (int b = 0; b < n_banks; b++) begin
      wait_l2_read(stream[b], 1, 80, seen);
    end
    for (int i = 0; i < n_stream; i++) begin
      for (int b = 0; b < n_banks; b++) begin
        push_store(b + 8, line_wa(stream[b], i % 16), rnd());
      end
    end
    tick(30);
    for (int b = 0; b < n_banks; b++) begin
      release_line(stream[b]);
    end
    filled = 8'h00;
    wait_cycles = 0;
    while (filled != 8'hFF && wait_cycles < 250) begin
      tick();
      wait_cycles++;
      for (int b = 0; b < n_banks; b++) begin
        if (!filled[b] && !l1_filling(b, stream[b])) begin
          filled[b] = 1'b1;
          if (core_queue[b + 8].size() == 0) begin
            error($sformatf("case 3: bank %0d completed the FILL only after the STOREs to its line stopped", b));
          end
        end
      end
    end
    if (filled != 8'hFF) begin
      error($sformatf("case 3: FILLs not complete %0d cycles after their beats were released, under steady STOREs (done %b)", wait_cycles, filled));
    end
    $display("case 3: every bank completed its FILL within %0d cycles of release while STOREs arrived every two cycles", wait_cycles);
    drain();
  endtask

  // R6 and second-review case 6
  task automatic run_fold();
    line_t pool[$];
    line_t written [4];
    logic [31:0] value [4];
    reset_and_boot();
    line_pool(pool, 2, 20, 150);
    for (int c = 0; c < n_cores; c++) begin
      foreach (pool[i]) begin
        if ((c + i) % 3 != 0) begin
          push_read(c, pool[i]);
        end
      end
    end
    drain();

    // fold in mid-traffic
    fork
      traffic(pool, 500, 25, 10, 4, 2, 16'h3FFF);
      begin
        tick(120);
        power_cmd(CMD_FOLD, 1'b1, "FOLD");
        wait_status(32'h0000_0040, 32'h0000_0000, 40, "fold sequence done");
        reg_expect(REG_POWER_STATUS, 32'h1, 32'h1);
        $display("R6: fold completed in mid-traffic");
      end
    join
    drain();
    probe(pool);
    every_bank(1'b1);

    // case 6: words written while folded are read back after unfold
    for (int i = 0; i < n_bytes; i++) begin
      written[i] = make_line(4 + i, 200 + i, 151);
      value[i] = rnd();
      push_store(15, line_wa(written[i], 3 * i), value[i]);
    end
    traffic(pool, 300, 25, 15, 4, 2, 16'h3FFF);
    drain();
    probe(pool);

    // unfold in mid-traffic
    reg_write(REG_THRESHOLD, 32'd3);
    fork
      traffic(pool, 500, 25, 10, 4, 2, 16'h3FFF);
      begin
        tick(120);
        power_cmd(CMD_UNFOLD, 1'b1, "UNFOLD");
        wait_status(32'h0000_0041, 32'h0000_0000, 40, "unfold sequence done");
        $display("R6: unfold completed in mid-traffic");
      end
    join
    drain();
    probe(pool);

    for (int i = 0; i < n_bytes; i++) begin
      push_read(14, written[i]);
      wait_read(14, written[i]);
      if (!l1_holds(14, written[i]) || l1_word(14, line_wa(written[i], 3 * i)) != value[i]) begin
        error($sformatf("case 6: word written while folded to line %h reads back wrong after unfold", written[i]));
      end
    end
    drain();
    $display("case 6: every line stayed in slice line[2:0], and data written while folded read back after unfold");

    // a quiet fold and unfold invalidate only the lines that leave their bank, with every
    // way of a set in use on both sides and lines in the last set of each bank
    pool.delete();
    for (int b = 0; b < n_banks / 2; b++) begin
      for (int k = 0; k < 4; k++) begin
        pool.push_back(make_line(b, 170 + 2 * b, 152 + k));
        pool.push_back(make_line(b + 4, 171 + 2 * b, 152 + k));
      end
      pool.push_back(make_line(b, 255, 156));
      pool.push_back(make_line(b + 4, 255, 156));
    end
    share_pool(pool, 16'h0505);
    power_cmd(CMD_FOLD, 1'b1, "FOLD");
    wait_status(32'h0000_0041, 32'h0000_0001, 40, "folded");
    check_holders(pool, 16'h0505, "fold");
    share_pool(pool, 16'h0505);
    power_cmd(CMD_UNFOLD, 1'b1, "UNFOLD");
    wait_status(32'h0000_0041, 32'h0000_0000, 40, "unfolded");
    check_holders(pool, 16'h0505, "unfold");
    drain();
    $display("fold and unfold: lines that keep their bank stayed tracked, the others were invalidated");

    fold_with_late_grants(CMD_FOLD, "FOLD");
    power_cmd(CMD_FOLD, 1'b1, "FOLD");
    wait_status(32'h0000_0041, 32'h0000_0001, 40, "folded");
    fold_with_late_grants(CMD_UNFOLD, "UNFOLD");
    power_cmd(CMD_UNFOLD, 1'b1, "UNFOLD");
    wait_status(32'h0000_0041, 32'h0000_0000, 40, "unfolded");
    $display("fold and unfold with STOREs granted around the edge at which the hold began, each finished before the sweep");
  endtask

  // STOREs to lines of banks 4 to 7 (banks 0 to 3 while folded, which an unfold sweeps) reach
  // their otherwise idle banks two cycles apart, around the edge at which the power controller
  // begins to hold grants, 20 to 35 cycles after the command starts. That request enters its bank
  // one edge after the grant and must be finished before the bank is found idle and swept. The
  // command waits for a reg_clk edge, and a reg_clk cycle is 9 clk cycles, so delays of 0, 10 and
  // 20 cycles put the hold on both phases of the banks.
  task automatic late_grants(logic [31:0] cmd, string what, int delay, int start);
    line_t lines [4];
    for (int b = 0; b < 4; b++) begin
      lines[b] = make_line(4 + b, 60 + b, 170 + start + delay);
    end
    fork
      begin
        tick(delay);
        power_cmd(cmd, 1'b1, what);
      end
      begin
        tick(delay + start);
        for (int b = 0; b < 4; b++) begin
          push_store(8 + b, line_wa(lines[b], b), rnd());
          tick(2);
        end
      end
    join
    wait_status(32'h0000_0040, 32'h0000_0000, 60, {what, " sequence done"});
    drain();
  endtask

  // each case is followed by the reverse command, which leaves the mapping as it was
  task automatic fold_with_late_grants(logic [31:0] cmd, string what);
    logic [31:0] reverse;
    reverse = cmd == CMD_FOLD ? CMD_UNFOLD : CMD_FOLD;
    for (int delay = 0; delay < 30; delay += 10) begin
      for (int start = 8; start < 32; start += 8) begin
        late_grants(cmd, what, delay, start);
        power_cmd(reverse, 1'b1, "the reverse");
        wait_status(32'h0000_0040, 32'h0000_0000, 60, "the reverse sequence done");
      end
    end
  endtask

  // after a fold or unfold only the lines with line[2] = 0 are still held
  function automatic void check_holders(line_t pool[$], logic [15:0] cores, string what);
    foreach (pool[i]) begin
      for (int c = 0; c < n_cores; c++) begin
        if (cores[c] && l1_holds(c, pool[i]) != !pool[i][2]) begin
          error($sformatf("%s: core %0d %s line %h", what, c, l1_holds(c, pool[i]) ? "still holds" : "lost", pool[i]));
        end
      end
    end
  endfunction

  // R7, R9 (second-review case 4) and R10
  task automatic run_power();
    logic [31:0] status;
    line_t pool[$];
    start_resets(16, 5);
    wait_init();
    reg_read(REG_POWER_STATUS, status);
    if ((status[8:0] & 9'h157) != 9'h013) begin
      error($sformatf("POWER_STATUS after reset %h: expected folded, isolated, rail on, banks 4 to 7 in reset", status));
    end
    if (pwr_sw_off !== 1'b0) begin
      error("pwr_sw_off is not 0 after reset");
    end

    // R9: scan_mode forces rail on, isolation off and no bank reset
    @(negedge clk);
    scan_mode = 1'b1;
    upper_isolated = 1'b0;
    tick(400);
    if (pwr_sw_off !== 1'b0) begin
      error("R9: pwr_sw_off is not 0 in scan mode");
    end
    reg_read(REG_POWER_STATUS, status);
    if (status[23:20] != 4'hF) begin
      error($sformatf("R9: banks 4 to 7 not out of reset and unclamped in scan mode (init_done %h)", status[23:16]));
    end
    power_cmd(CMD_SW_OFF_SET, 1'b1, "SW_OFF_SET in scan mode");
    tick(8);
    if (pwr_sw_off !== 1'b0) begin
      error("R9: pwr_sw_off rose in scan mode");
    end
    scan_mode = 1'b0;
    tick(8);
    if (pwr_sw_off !== 1'b1) begin
      error("R9: pwr_sw_off did not follow its register after scan mode");
    end
    scan_mode = 1'b1;
    tick(8);
    if (pwr_sw_off !== 1'b0) begin
      error("R9: pwr_sw_off not forced to 0 by scan mode");
    end
    scan_mode = 1'b0;
    upper_isolated = 1'b1;
    tick(8);
    power_cmd(CMD_SW_OFF_CLEAR, 1'b1, "SW_OFF_CLEAR");
    tick(8);
    if (pwr_sw_off !== 1'b0) begin
      error("SW_OFF_CLEAR did not clear pwr_sw_off");
    end
    $display("R9 / case 4: scan_mode held the rail on and released isolation and bank reset");

    // R7: power-up with misordered writes
    wait_status(32'h0000_0008, 32'h0000_0008, 40, "power good");
    power_cmd(CMD_UNFOLD, 1'b0, "UNFOLD with isolation on");
    power_cmd(CMD_ISO_CLEAR, 1'b0, "ISO_CLEAR before a bank reset");
    power_cmd(CMD_FOLD, 1'b0, "FOLD while folded");
    power_cmd(32'h0, 1'b0, "no command bit");
    power_cmd(CMD_ISO_CLEAR | CMD_BANK_RESET, 1'b0, "two command bits");
    // back-to-back writes, so that UNFOLD arrives before banks 4 to 7 finish clearing
    reg_write(REG_POWER_CMD, CMD_BANK_RESET);
    reg_write(REG_POWER_CMD, CMD_ISO_CLEAR);
    upper_isolated = 1'b0;
    reg_write(REG_POWER_CMD, CMD_UNFOLD);
    reg_read(REG_POWER_STATUS, status);
    if (status[1] || !status[5]) begin
      error($sformatf("ISO_CLEAR after a completed bank reset not taken, status %h", status));
    end
    if (status[8]) begin
      if (!status[0] || status[6]) begin
        error($sformatf("refused early UNFOLD changed the state: %h", status));
      end
      $display("R7 refused: UNFOLD before init_done of banks 4 to 7 was seen (status %h)", status);
    end else begin
      error($sformatf("UNFOLD about 150 cycles after BANK_RESET taken, before banks 4 to 7 can have cleared (status %h)", status));
    end
    wait_status(32'h00F0_0000, 32'h00F0_0000, 40, "init_done of banks 4 to 7");
    reg_read(REG_POWER_STATUS, status);
    if (status[0] && !status[6]) begin
      power_cmd(CMD_UNFOLD, 1'b1, "UNFOLD");
    end
    wait_status(32'h0000_0041, 32'h0000_0000, 40, "unfolded");
    line_pool(pool, 1, 30, 160);
    traffic(pool, 200, 20, 15, 3, 2);
    drain();

    // R7: power-down with misordered writes
    power_cmd(CMD_ISO_SET, 1'b0, "ISO_SET while unfolded");
    power_cmd(CMD_SW_OFF_SET, 1'b0, "SW_OFF_SET with isolation off");
    power_cmd(CMD_BANK_RESET, 1'b0, "BANK_RESET with isolation off");
    power_cmd(CMD_UNFOLD, 1'b0, "UNFOLD while unfolded");
    power_cmd(CMD_FOLD, 1'b1, "FOLD");
    wait_status(32'h0000_0041, 32'h0000_0001, 40, "folded");
    power_cmd(CMD_SW_OFF_SET, 1'b0, "SW_OFF_SET while folded with isolation off");
    power_cmd(CMD_ISO_SET, 1'b1, "ISO_SET");
    upper_isolated = 1'b1;
    power_cmd(CMD_UNFOLD, 1'b0, "UNFOLD with isolation on");
    power_cmd(CMD_SW_OFF_SET, 1'b1, "SW_OFF_SET");
    tick(8);
    if (pwr_sw_off !== 1'b1) begin
      error("SW_OFF_SET did not raise pwr_sw_off");
    end
    wait_status(32'h0000_0018, 32'h0000_0010, 40, "power off and banks 4 to 7 in reset");
    reg_read(REG_POWER_STATUS, status);
    if (status[5]) begin
      error($sformatf("R7: bank reset still shown completed after power-down, status %h", status));
    end
    power_cmd(CMD_ISO_CLEAR, 1'b0, "ISO_CLEAR with the rail off");
    power_cmd(CMD_BANK_RESET, 1'b0, "BANK_RESET with the rail off");
    power_cmd(CMD_UNFOLD, 1'b0, "UNFOLD with the rail off");

    // traffic on the folded home, every slice reached through banks 0 to 3
    traffic(pool, 200, 20, 15, 3, 2);
    drain();
    $display("R7: power-down and power-up orders enforced");

    // R10: core reset alone while folded with the rail off
    pulse_rst(12);
    wait_init();
    reg_read(REG_POWER_STATUS, status);
    if ((status & 32'h0000_0017) != 32'h0000_0013 || pwr_sw_off !== 1'b0) begin
      error($sformatf("R10: after a core reset with the rail off, POWER_STATUS %h, pwr_sw_off %0d", status, pwr_sw_off));
    end
    boot();
    traffic(pool, 200, 20, 15, 3, 2);
    drain();
    $display("R10: core reset alone with the rail off left the home folded, isolated, rail requested on; boot worked");

    // power-down whose fold holds grants as STOREs to banks 4 to 7 are granted, in both phases
    for (int delay = 0; delay < 30; delay += 10) begin
      for (int start = 8; start < 32; start += 8) begin
        late_grants(CMD_FOLD, "FOLD before power-down", delay, start);
        power_cmd(CMD_ISO_SET, 1'b1, "ISO_SET");
        upper_isolated = 1'b1;
        power_cmd(CMD_SW_OFF_SET, 1'b1, "SW_OFF_SET");
        wait_status(32'h0000_0018, 32'h0000_0010, 40, "power off and banks 4 to 7 in reset");
        power_cmd(CMD_SW_OFF_CLEAR, 1'b1, "SW_OFF_CLEAR");
        boot();
      end
    end
    traffic(pool, 100, 20, 15, 3, 2);
    drain();
    $display("power-down with STOREs granted around the edge at which the fold's hold began, and power-up, in both phases");

    // rail fault: power good falls with the switch on, so a new bank reset must come before ISO_CLEAR
    power_cmd(CMD_FOLD, 1'b1, "FOLD");
    wait_status(32'h0000_0041, 32'h0000_0001, 40, "folded");
    power_cmd(CMD_ISO_SET, 1'b1, "ISO_SET");
    upper_isolated = 1'b1;
    reg_read(REG_POWER_STATUS, status);
    if ((status & 32'h0000_003E) != 32'h0000_002A) begin
      error($sformatf("rail fault: before the fault, POWER_STATUS %h: expected isolated, rail on and good, bank reset completed", status));
    end
    rail.fault = 1'b1;
    wait_status(32'h0000_0008, 32'h0000_0000, 40, "power good fallen in the rail fault");
    reg_read(REG_POWER_STATUS, status);
    if (status[5] || status[2]) begin
      error($sformatf("rail fault: POWER_STATUS %h after power good fell: expected no completed bank reset and pwr_sw_off 0", status));
    end
    rail.fault = 1'b0;
    wait_status(32'h0000_0008, 32'h0000_0008, 40, "power good after the rail fault");
    power_cmd(CMD_ISO_CLEAR, 1'b0, "ISO_CLEAR after a rail fault, before a bank reset");
    boot();
    traffic(pool, 100, 20, 15, 3, 2);
    drain();
    $display("rail fault: the bank reset completed before it no longer counted, and ISO_CLEAR waited for a new one");
  endtask

  // R8: credits withheld mid-storm
  task automatic run_credits();
    line_t pool[$];
    int peak [BANKS];
    reset_and_boot();
    line_pool(pool, 2, 50, 170);
    share_pool(pool, 16'h00FF);
    for (int k = 0; k < n_storm / 2; k++) begin
      for (int c = 0; c < n_cores; c++) begin
        push_store(c, line_wa(pool[rnd_range(0, pool.size() - 1)], rnd_range(0, 15)), rnd(), 4'(rnd_range(1, 15)));
      end
    end
    for (int s = 0; s < n_banks; s++) begin
      peak[s] = 0;
    end
    fork
      begin
        tick(40);
        credit_withhold[0] = 1'b1;
        tick(60);
        credit_withhold[0] = 1'b0;
        tick(20);
        credit_withhold[5] = 1'b1;
        credit_withhold[6] = 1'b1;
        tick(45);
        credit_withhold[5] = 1'b0;
        credit_withhold[6] = 1'b0;
      end
      begin
        for (int i = 0; i < n_watch; i++) begin
          for (int s = 0; s < n_banks; s++) begin
            if (l2_outstanding[s] > peak[s]) begin
              peak[s] = l2_outstanding[s];
            end
          end
          tick();
        end
      end
    join
    drain();
    $display("R8: slice 0 held its credits for 60 cycles, slices 5 and 6 for 45; peak outstanding %0d %0d %0d",
             peak[0], peak[5], peak[6]);
    if (peak[0] < CREDITS) begin
      error($sformatf("R8: slice 0 never ran out of credits (peak %0d), the storm was too light", peak[0]));
    end

    // READs and STOREs with a slice holding credits, switching to INVALIDATE at once
    reg_write(REG_THRESHOLD, 32'd1);
    fork
      traffic(pool, 300, 30, 20, 5, 2);
      begin
        tick(60);
        credit_withhold[3] = 1'b1;
        tick(70);
        credit_withhold[3] = 1'b0;
      end
    join
    drain();
    $display("R8: nothing lost with credits withheld, no request without a credit");
  endtask

  // every reset case
  task automatic run_resets();
    line_t pool[$];
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] expected;
    logic [31:0] data;
    int rises;
    bit made_before;
    string timing;
    realtime period;
    int errors_before;
    bit done;
    line_pool(pool, 1, 100, 210);

    // both resets at minimum length from the start state, with a READ waiting on core 0
    push_read(0, pool[3]);
    start_resets(8, 4);
    reg_transfer(1'b0, REG_ID, 32'h0, value, done, 1'b1);
    if (!done || value != ID_VALUE) begin
      error($sformatf("first register transfer after both resets read ID %h", value));
    end
    wait_init();
    wait_read(0, pool[3]);
    $display("resets: both at minimum length from the start state; first READ and first register transfer served");
    boot();

    // rst_n alone at minimum length in mid-traffic
    reg_write(REG_THRESHOLD, 32'd5);
    fork
      traffic(pool, 400, 30, 15, 3, 2);
      begin
        tick(150);
        pulse_rst(8);
        upper_isolated = 1'b1;
      end
    join
    drain();
    reg_expect(REG_THRESHOLD, 32'd0);
    reg_expect(REG_POWER_STATUS, 32'h13, 32'h17);
    $display("resets: rst_n alone at minimum length in mid-traffic, requests taken in the first ready cycle");

    // reg_rst_n alone at minimum length in mid-traffic; the clk side keeps its registers
    reg_write(REG_THRESHOLD, 32'd3);
    fork
      traffic(pool, 400, 30, 15, 3, 2);
      begin
        tick(100);
        reg_we <= 1'b0;
        reg_addr <= REG_THRESHOLD;
        pulse_reg_rst(4);
        reg_transfer(1'b0, REG_THRESHOLD, 32'h0, value, done, 1'b1);
        if (!done || value != 32'd3) begin
          error($sformatf("first register transfer after reg_rst_n read THRESHOLD %h, expected 3", value));
        end
      end
    join
    drain();
    $display("resets: reg_rst_n alone at minimum length in mid-traffic");

    // both at minimum length in mid-traffic
    fork
      traffic(pool, 400, 30, 15, 3, 2);
      begin
        tick(100);
        fork
          pulse_rst(8);
          pulse_reg_rst(4);
        join
      end
    join
    drain();
    reg_expect(REG_THRESHOLD, 32'd0);
    $display("resets: both at minimum length in mid-traffic");

    // reg_rst_n in each cycle of a register write
    previous = 32'd0;
    for (int k = 0; k < n_offsets; k++) begin
      expected = 32'((k * 5 + 3) % 15 + 1);
      fork
        reg_transfer(1'b1, REG_THRESHOLD, expected, value, done);
        begin
          repeat (k) @(posedge reg_clk);
          #1.3;
          reg_rst_n = 1'b0;
          repeat (4) @(posedge reg_clk);
          #2.2;
          reg_rst_n = 1'b1;
        end
      join
      reg_we = 1'b0;
      reg_addr = REG_THRESHOLD;
      reg_transfer(1'b0, REG_THRESHOLD, 32'h0, value, done, 1'b1);
      if (!done || (value != previous && value != expected)) begin
        error($sformatf("reg_rst_n in cycle %0d of a write: THRESHOLD reads %h, expected %h or %h", k, value, previous, expected));
      end
      previous = value;
    end
    $display("resets: reg_rst_n in each cycle of a register write, the next transfer served");

    // rst_n in each cycle of a register write and a register read
    errors_before = errors;
    for (int k = 0; k < n_offsets; k++) begin
      for (int w = 1; w >= 0; w--) begin
        data = 32'((k * 5 + 3 + w) % 15 + 1);
        if (!w) begin
          reg_write(REG_THRESHOLD, data);
        end
        rises = reg_ack_rises;
        @(posedge reg_clk);
        align_clk($realtime + 30.0, 0.6, period);
        fork
          reg_transfer(w, REG_THRESHOLD, data, value, done);
          begin
            repeat (k * 9 + 3) @(posedge clk);
            pulse_rst(8);
          end
        join
        made_before = access_time < rst_time;
        timing = made_before ? $sformatf("%0.1f ns after its access", rst_time - access_time) : "before its access";
        if (!done) begin
          error($sformatf("register %s met rst_n in clk cycle %0d, %s: expected an acknowledge, saw none", w ? "write" : "read", k * 9 + 3, timing));
        end
        if (w) begin
          reg_read(REG_THRESHOLD, value);
          expected = made_before ? 32'h0 : data;
          if (value != expected) begin
            error($sformatf("register write of %h met rst_n in clk cycle %0d, %s: THRESHOLD reads %h afterwards, expected %h",
                            data, k * 9 + 3, timing, value, expected));
          end
        end else begin
          expected = made_before ? data : 32'h0;
          if (value != expected) begin
            error($sformatf("register read of THRESHOLD (%h) met rst_n in clk cycle %0d, %s: read %h, expected %h",
                            data, k * 9 + 3, timing, value, expected));
          end
        end
        if (reg_ack_rises - rises != w + 1) begin
          error($sformatf("register %s met rst_n in clk cycle %0d, %s: expected %0d acknowledges, saw %0d",
                          w ? "write and its read-back" : "read", k * 9 + 3, timing, w + 1, reg_ack_rises - rises));
        end
      end
    end
    if (errors == errors_before) begin
      $display("resets: rst_n in each cycle of a register transfer, made and acknowledged once, cleared by the reset if made before it");
    end

    reg_reset_sweep();

    wait_init();
    boot();
    traffic(pool, 200, 30, 15, 3, 2);
    drain();

    // reg_rst_n after an access while clk stands still: the clk side still holds its
    // acknowledge level, which must not acknowledge the transfer that the reset cut
    @(posedge reg_clk);
    reg_we <= 1'b1;
    reg_addr <= REG_THRESHOLD;
    reg_wdata <= 32'd9;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    for (int n = 0; n < 400 && reg_ack !== 1'b1; n++) begin
      @(posedge reg_clk);
    end
    @(negedge clk);
    clk_stopped = 1'b1;
    @(posedge reg_clk);
    #1.3;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (4) @(posedge reg_clk);
    #2.2;
    reg_rst_n = 1'b1;
    repeat (12) @(posedge reg_clk);
    if (reg_ack !== 1'b0) begin
      error("reg_ack high after reg_rst_n cut a transfer while clk was stopped");
    end
    clk_stopped = 1'b0;
    reg_expect(REG_THRESHOLD, 32'd9);
    $display("resets: reg_rst_n with clk stopped, the cut transfer stayed unacknowledged and the next one was served");
  endtask

  // A core reset 0.2 to 11.3 ns after the access edge of a register read or write of THRESHOLD,
  // lasting 8 to 20 cycles, with the first clk edge after the request's reg_clk edge at three
  // phases. The read returns the value from before the reset and the write is cleared by it.
  task automatic reg_reset_sweep();
    logic [31:0] data;
    logic [31:0] value;
    realtime phase;
    realtime offset;
    realtime period;
    string timing;
    int length;
    int requests;
    int rises;
    int cases;
    int read_misses;
    int write_misses;
    int ack_misses;
    bit done;

    cases = 0;
    read_misses = 0;
    write_misses = 0;
    ack_misses = 0;
    for (int j = 0; j < 3; j++) begin
      phase = 0.15 + 0.35 * j;
      for (int i = 0; i < 28; i++) begin
        offset = 0.2 + 0.13 * j + 0.4 * i;
        for (int w = 0; w < 2; w++) begin
          length = 8 + (i * 5 + j * 3 + w * 7) % 13;
          data = 32'((i * 7 + j * 3 + w) % 15 + 1);
          timing = $sformatf("rst_n %0.2f ns after the access edge for %0d cycles, clk %0.2f ns after reg_clk", offset, length, phase);
          rises = reg_ack_rises;
          if (!w) begin
            reg_write(REG_THRESHOLD, data);
          end
          requests = reg_requests;

          // fields now, the request at the next reg_clk edge, taken by the port at the one after
          @(posedge reg_clk);
          reg_we = w;
          reg_addr = REG_THRESHOLD;
          reg_wdata = data;
          align_clk($realtime + 20.0, phase, period);
          fork
            reg_transfer(w, REG_THRESHOLD, data, value, done, 1'b1);
            begin
              wait (reg_requests == requests + 1 && access_edges == 3);
              #(offset);
              rst_n = 1'b0;
              rst_time = $realtime;
              repeat (length) @(posedge clk);
              #0.3;
              rst_n = 1'b1;
            end
          join
          cases++;

          if (access_time - request_time - 2.0 * period - phase > 0.002 || access_time - request_time - 2.0 * period - phase < -0.002) begin
            error($sformatf("register reset sweep: expected the access edge %0.3f ns after the request edge, the bench placed it %0.3f ns after",
                            2.0 * period + phase, access_time - request_time));
          end
          if (w) begin
            reg_read(REG_THRESHOLD, value);
            if (value != 32'h0) begin
              write_misses++;
              if (write_misses <= 3) begin
                error($sformatf("register write of %h, %s: THRESHOLD reads %h afterwards, expected 00000000", data, timing, value));
              end
            end
          end else if (value != data) begin
            read_misses++;
            if (read_misses <= 3) begin
              error($sformatf("register read of THRESHOLD (%h), %s: read %h, expected %h", data, timing, value, data));
            end
          end

          // the transfer, and the write before a read or the read after a write
          if (!done || reg_ack_rises - rises != 2) begin
            ack_misses++;
            if (ack_misses <= 3) begin
              error($sformatf("register %s, %s: expected two transfers acknowledged once each, saw %0d acknowledges%s",
                              w ? "write" : "read", timing, reg_ack_rises - rises, done ? "" : ", none for the transfer that met the reset"));
            end
          end
        end
      end
    end

    if (read_misses > 0 || write_misses > 0 || ack_misses > 0) begin
      error($sformatf("register reset sweep: of %0d transfers made before a core reset, %0d reads returned other than the value before it, %0d writes survived it and %0d were not acknowledged once",
                      cases, read_misses, write_misses, ack_misses));
    end else begin
      $display("resets: %0d register transfers met rst_n 0.2 to 11.3 ns after their access; reads returned the value before it, writes were cleared, one acknowledge each", cases);
    end
  endtask

  // barrier, epoch counters, registers, reserved opcode
  task automatic run_barrier_registers();
    line_t pool[$];
    line_t slice_lines[$];
    logic [31:0] value;
    logic [31:0] count;
    logic [7:0] unused [5] = '{8'h07, 8'h0F, 8'h30, 8'h7F, 8'hFF};
    logic [7:0] writable [4] = '{REG_THRESHOLD, REG_EPOCH_LENGTH, REG_POWER_CMD, REG_ERROR};
    logic [7:0] alias_index;
    line_t held_line;
    int unsigned updates [CORES];
    int unsigned invalidates [CORES];
    longint epoch_start;
    int wait_cycles;
    start_resets(16, 5);
    wait_init();

    // registers at reset and their access
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_THRESHOLD, 32'h0);
    reg_expect(REG_EPOCH_LENGTH, 32'h0);
    reg_expect(REG_ERROR, 32'h0);
    reg_expect(REG_EPOCH_COUNT, 32'h0);
    reg_expect(REG_UPDATES + 8'd3, 32'h0);
    reg_expect(REG_INVALIDATES + 8'd12, 32'h0);
    foreach (unused[i]) begin
      reg_write(unused[i], 32'hFFFF_FFFF);
      reg_expect(unused[i], 32'h0);
    end
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE);
    reg_write(REG_THRESHOLD, 32'hFFFF_FFF5);
    reg_expect(REG_THRESHOLD, 32'h5, 32'hF);
    reg_write(REG_EPOCH_LENGTH, 32'hA5A5_1234);
    reg_expect(REG_EPOCH_LENGTH, 32'hA5A5_1234);
    reg_write(REG_EPOCH_LENGTH, 32'h0);
    reg_write(REG_THRESHOLD, 32'h0);
    $display("registers: ID, THRESHOLD, EPOCH_LENGTH, unused indexes");
    boot();
    reg_write(REG_EPOCH_LENGTH, 32'd300);

    // reserved opcodes set ERROR, write 1 clears
    push_req(5, 4'd0, 38'h12345, 4'hF, 32'h0);
    push_req(9, 4'd15, 38'h0, 4'h0, 32'h0);
    push_req(9, 4'd7, 38'h0, 4'h0, 32'h0);
    tick(40);
    reg_expect(REG_ERROR, 32'h0000_0220);
    reg_write(REG_ERROR, 32'h0000_0020);
    reg_expect(REG_ERROR, 32'h0000_0200);
    reg_write(REG_ERROR, 32'h0000_0000);
    reg_expect(REG_ERROR, 32'h0000_0200);
    reg_write(REG_ERROR, 32'h0000_0200);
    reg_expect(REG_ERROR, 32'h0000_0000);
    $display("error register: reserved opcodes set the core's bit, write 1 clears");

    // writes to every index one address bit away from a writable register change nothing
    push_req(5, 4'd0, 38'h0, 4'h0, 32'h0);
    reg_write(REG_THRESHOLD, 32'd3);
    tick(40);
    reg_read(REG_POWER_STATUS, value);
    foreach (writable[r]) begin
      for (int k = 0; k < 8; k++) begin
        alias_index = writable[r] ^ (8'd1 << k);
        if (!(alias_index inside {REG_THRESHOLD, REG_EPOCH_LENGTH, REG_POWER_CMD, REG_ERROR})) begin
          reg_write(alias_index, 32'hFFFF_FFFF);
        end
      end
    end
    reg_expect(REG_ERROR, 32'h0000_0020);
    reg_expect(REG_THRESHOLD, 32'd3);
    reg_expect(REG_EPOCH_LENGTH, 32'd300);
    reg_expect(REG_POWER_STATUS, value, 32'h0000_01FF);
    reg_write(REG_ERROR, 32'h0000_0020);
    reg_write(REG_THRESHOLD, 32'd0);
    $display("registers: writes to the neighbours of THRESHOLD, EPOCH_LENGTH, POWER_CMD and ERROR ignored");

    // reserved opcode behind a waiting BARRIER
    push_store(6, line_wa(make_line(2, 40, 250), 3), 32'h0D06_0006);
    push_barrier(6);
    push_req(6, 4'd11, 38'h0, 4'h0, 32'h0);
    wait_cycles = 0;
    do begin
      @(negedge clk);
      wait_cycles++;
    end while (!(core_valid[6] && creq_ready[6] && core_cur[6].op == 4'd11) && wait_cycles < 100);
    if (wait_cycles >= 100) begin
      error("reserved opcode behind a BARRIER never transferred");
    end
    @(negedge clk);
    if (creq_ready[6] !== 1'b0) begin
      error("creq6_ready is 1 in the cycle after a reserved opcode that met a waiting BARRIER");
    end
    @(negedge clk);
    if (creq_ready[6] !== 1'b1) begin
      error("creq6_ready is still 0 in the second cycle after a reserved opcode that met a waiting BARRIER");
    end
    tick(40);
    reg_expect(REG_ERROR, 32'h0000_0040);
    reg_write(REG_ERROR, 32'h0000_0040);
    $display("port: a reserved opcode behind a waiting BARRIER holds creq6_ready at 0 for one cycle");

    // barriers behind STOREs whose L2 writes wait for credits
    line_pool(pool, 2, 60, 220);
    share_pool(pool, 16'hF0F0);
    foreach (pool[i]) begin
      if (pool[i][2:0] == 3'd1) begin
        slice_lines.push_back(pool[i]);
      end
    end
    credit_withhold[1] = 1'b1;
    for (int i = 0; i < n_burst; i++) begin
      push_store(i % 3, line_wa(slice_lines[i % slice_lines.size()], i % 16), rnd());
    end
    tick(60);
    push_store(3, line_wa(slice_lines[0], 9), 32'hBA55_0001);
    push_barrier(3);
    push_barrier(4);
    tick(60);
    if (barrier_queue[3].size() == 0) begin
      error("BARRIER acknowledged while its STORE's L2 write waits for a credit");
    end
    credit_withhold[1] = 1'b0;
    drain();
    fork
      traffic(pool, 400, 30, 10, 3, 12);
      begin
        tick(80);
        credit_withhold[2] = 1'b1;
        tick(50);
        credit_withhold[2] = 1'b0;
        credit_withhold[7] = 1'b1;
        tick(40);
        credit_withhold[7] = 1'b0;
      end
    join
    drain();
    $display("barrier: %0d BARRIERs acknowledged, each after its core's earlier STOREs had response and L2 write", barriers_acked);

    // a BARRIER right behind a READ, for every core in both bank phases. Each READ has its bank
    // to itself, so it is granted in the first or second cycle and the acknowledge follows exactly
    // two cycles after that grant.
    barrier_gap_max = 0;
    for (int round = 0; round < 4; round++) begin
      for (int half = 0; half < 2; half++) begin
        tick(round % 2);
        for (int c = 8 * half; c < 8 * half + 8; c++) begin
          push_read(c, make_line(c % 8, 150 + round, 600 + half));
          push_barrier(c);
        end
        drain();
      end
    end
    if (barrier_gap_max > 6) begin
      error($sformatf("BARRIER right behind a READ on an idle home acknowledged %0d cycles after the READ's transfer, expected 5 or 6",
                      barrier_gap_max));
    end
    $display("barrier: acknowledged two cycles after the grant of the READ ahead, at most 6 cycles after its transfer, on every core");

    // every core, a BARRIER behind a STORE to each bank in turn, all cores at once
    for (int round = 0; round < 4; round++) begin
      tick(round);
      for (int c = 0; c < n_cores; c++) begin
        for (int k = 0; k < n_banks; k++) begin
          push_store(c, line_wa(pool[2 * ((c + k) % BANKS) + round % 2], (c + k + round) % 16), rnd());
          push_barrier(c);
        end
      end
      drain();
    end
    $display("barrier: every core acknowledged after its STORE to each bank");

    // two STOREs with no response, from the only waiter of an unstarted FILL, ahead of a
    // BARRIER, for every core in every bank. They reach the bank in consecutive slots, so the
    // second enters the pipeline in the cycle in which the first is decided.
    for (int group = 0; group < 4; group++) begin
      for (int c = 4 * group; c < 4 * group + 4; c++) begin
        for (int b = 0; b < n_banks; b++) begin
          held_line = make_line(b, 160 + group, 700 + c);
          hold_line[held_line] = 1'b1;
          push_read(c, held_line);
          push_store(c, line_wa(held_line, c), rnd());
          push_store(c, line_wa(held_line, c + 1), rnd());
          push_barrier(c);
        end
      end
      for (int c = 4 * group; c < 4 * group + 4; c++) begin
        for (int n = 0; n < 600 && (core_queue[c].size() > 0 || barrier_queue[c].size() > 0); n++) begin
          tick();
        end
        if (core_queue[c].size() > 0 || barrier_queue[c].size() > 0) begin
          error($sformatf("core %0d: BARRIERs behind STOREs that had no response were not acknowledged", c));
        end
      end
      for (int c = 4 * group; c < 4 * group + 4; c++) begin
        for (int b = 0; b < n_banks; b++) begin
          release_line(make_line(b, 160 + group, 700 + c));
        end
      end
      drain();
    end
    $display("barrier: acknowledged behind STOREs without a response, on every core and bank");

    // epoch counters
    // short epochs with no traffic clear the counts, then one long epoch is measured
    share_pool(pool, 16'h0F0F);
    reg_write(REG_THRESHOLD, 32'd2);
    tick(700);
    reg_write(REG_EPOCH_LENGTH, 32'd4500);
    epoch_start = cycle;
    reg_read(REG_EPOCH_COUNT, count);
    for (int c = 0; c < n_cores; c++) begin
      events_update[c] = 0;
      events_invalidate[c] = 0;
    end
    fork
      traffic(pool, 250, 25, 10, 3, 0);
    join
    drain();
    if (cycle - epoch_start > 4300) begin
      error("bench: epoch traffic ran into the end of the epoch");
    end
    for (int c = 0; c < n_cores; c++) begin
      updates[c] = events_update[c];
      invalidates[c] = events_invalidate[c];
    end
    for (int i = 0; i < n_polls; i++) begin
      reg_read(REG_EPOCH_COUNT, value);
      if (value == count + 1) begin
        break;
      end
    end
    if (value != count + 1) begin
      error($sformatf("EPOCH_COUNT %0d, expected %0d after one epoch", value, count + 1));
    end
    for (int c = 0; c < n_cores; c++) begin
      reg_expect(REG_UPDATES + 8'(c), updates[c]);
      reg_expect(REG_INVALIDATES + 8'(c), invalidates[c]);
    end
    reg_expect(REG_EPOCH_COUNT, count + 1);
    $display("epoch: UPDATES_c and INVALIDATES_c match the responses seen (core 0: %0d, %0d)", updates[0], invalidates[0]);
    reg_write(REG_EPOCH_LENGTH, 32'd300);
    tick(700);
    reg_read(REG_EPOCH_COUNT, value);
    if (value < count + 3) begin
      error($sformatf("EPOCH_COUNT %0d after a restart with length 300, expected at least %0d", value, count + 3));
    end
    reg_expect(REG_UPDATES + 8'd0, 32'h0);
    reg_write(REG_EPOCH_LENGTH, 32'd0);
    reg_read(REG_EPOCH_COUNT, value);
    tick(700);
    reg_expect(REG_EPOCH_COUNT, value);
    $display("epoch: restart on write, no epoch ends with length 0");
  endtask

  // the same storm on random lines
  task automatic run_random();
    line_t pool[$];
    int count_start;
    int window_start;
    int window_end;
    real rate;
    reset_and_boot();
    line_pool(pool, 4, 80, 230);
    share_pool(pool, 16'hFFFF);
    for (int k = 0; k < n_storm; k++) begin
      for (int c = 0; c < n_cores; c++) begin
        push_store(c, line_wa(pool[rnd_range(0, pool.size() - 1)], rnd_range(0, 15)), rnd());
      end
    end
    tick(48);
    count_start = transfers;
    window_start = int'(cycle);
    tick(200);
    window_end = int'(cycle);
    rate = real'(transfers - count_start) / real'(window_end - window_start);
    drain();
    $display("random: %0d requests accepted in %0d cycles", transfers - count_start, window_end - window_start);
    $display("FIGURE random_requests_per_cycle %0.3f", rate);
  endtask

  // uncontended STOREs, one at a time
  task automatic run_latency();
    line_t pool[$];
    int c;
    reset_and_boot();
    line_pool(pool, 1, 90, 240);
    share_pool(pool, 16'h0003);
    measure_latency = 1'b1;
    // the gap alternates between an even and an odd number of cycles, so that requests reach
    // their bank both in and off its acceptance phase
    for (int i = 0; i < n_latency; i++) begin
      c = i % 4;
      push_store(c, line_wa(pool[i % BANKS], i % 16), rnd());
      wait_core_idle(c);
      tick(8 + (i / 8) % 2);
    end
    measure_latency = 1'b0;
    drain();
    $display("FIGURE max_update_latency_cycles %0d", update_latency_max);
  endtask

  // replay of the reference model's vectors
  logic [159:0] vectors [0:4095];

  task automatic run_reference();
    logic [159:0] v;
    logic [3:0]  kind;
    int          c;
    logic [79:0] r;
    logic [3:0]  expected_op;
    logic [15:0] expected_dest;
    logic [31:0] value;
    line_t       line;
    int          count;
    int          records;
    bit          seen;
    for (int i = 0; i < 4096; i++) begin
      vectors[i] = '1;
    end
    $readmemh("tests/cases/reference_0.hex", vectors);
    reset_and_boot();
    records = 0;
    for (int n = 0; n < 4096; n++) begin
      v = vectors[n];
      kind = v[159:156];
      c = int'(v[155:152]);
      r = v[151:72];
      expected_op = v[71:68];
      expected_dest = v[67:52];
      value = v[47:16];
      line = r[75:42];
      if (kind == VEC_END) begin
        break;
      end
      records++;
      case (kind)
        VEC_REQ: begin
          case (r[79:76])
            OP_READ: begin
              count = l2_read_count(line);
              push_read(c, line);
              if (hold_line.exists(line)) begin
                if (v[51]) begin
                  wait_l2_read(line, count + 1, 100, seen);
                  if (!seen) begin
                    error($sformatf("vector %0d: READ by core %0d sent no L2 READ", n, c));
                  end
                end else begin
                  tick(40);
                  if (l2_read_count(line) != count) begin
                    error($sformatf("vector %0d: READ by core %0d should have joined the waiting entry", n, c));
                  end
                end
              end else begin
                wait_read(c, line);
                if (l2_read_count(line) != count + 1 || last_fill_dest[line] != expected_dest) begin
                  error($sformatf("vector %0d: READ by core %0d: %0d L2 READs, FILL to %h, expected 1 and %h",
                                  n, c, l2_read_count(line) - count, last_fill_dest[line], expected_dest));
                end
              end
            end
            OP_STORE: begin
              push_store(c, r[75:38], r[31:0], r[37:34]);
              wait_core_idle(c);
              check_store(c, expected_op, expected_dest, $sformatf("vector %0d STORE", n));
            end
            OP_EVICT: begin
              push_evict(c, line);
              wait_core_idle(c);
              tick(30);
            end
            default: error($sformatf("vector %0d: opcode %0d", n, r[79:76]));
          endcase
        end
        VEC_HOLD: begin
          hold_line[line] = 1'b1;
        end
        VEC_RELEASE: begin
          release_line(line);
          for (int k = 0; k < n_cores; k++) begin
            if (expected_dest[k]) begin
              wait_read(k, line);
            end
          end
          if (last_fill_dest[line] != expected_dest) begin
            error($sformatf("vector %0d: FILL of line %h to %h, expected %h", n, line, last_fill_dest[line], expected_dest));
          end
        end
        VEC_THRESHOLD: begin
          reg_write(REG_THRESHOLD, value);
        end
        VEC_CHECK_L1: begin
          if (v[0] != l1_holds(c, line) || (v[0] && l1_word(c, r[75:38]) != value)) begin
            error($sformatf("vector %0d: core %0d word %h: holds %0d value %h, expected %0d %h", n, c, r[75:38],
                            l1_holds(c, line), l1_holds(c, line) ? l1_word(c, r[75:38]) : 32'h0, v[0], value));
          end
        end
        VEC_CHECK_L2: begin
          if (l2_word(r[75:38]) != value) begin
            error($sformatf("vector %0d: L2 word %h is %h, expected %h", n, r[75:38], l2_word(r[75:38]), value));
          end
        end
        VEC_FOLD: begin
          power_cmd(CMD_FOLD, 1'b1, "FOLD");
          wait_status(32'h0000_0041, 32'h0000_0001, 40, "folded");
        end
        VEC_UNFOLD: begin
          power_cmd(CMD_UNFOLD, 1'b1, "UNFOLD");
          wait_status(32'h0000_0041, 32'h0000_0000, 40, "unfolded");
        end
        default: begin
          error($sformatf("vector %0d: record kind %0d (missing or unreadable vector file)", n, kind));
          break;
        end
      endcase
    end
    if (records < 20) begin
      error($sformatf("only %0d vector records replayed", records));
    end
    drain();
    $display("reference: %0d records of the reference model replayed and matched", records);
  endtask

  // core reset in the middle of an unfold sweep, and right after a fold sweep
  task automatic sweep_reset();
    line_t stay [4];
    line_t leave [4];
    line_t pool[$];
    bit held;
    bit open;
    int wait_cycles;

    // folded, banks 0 to 3 hold lines that stay in low sets and lines that leave from high sets
    power_cmd(CMD_FOLD, 1'b1, "FOLD");
    wait_status(32'h0000_0041, 32'h0000_0001, 40, "folded");
    for (int b = 0; b < 4; b++) begin
      stay[b] = make_line(b, 6 + b, 430);
      leave[b] = make_line(b + 4, 200 + b, 430);
      pool.push_back(stay[b]);
      pool.push_back(leave[b]);
    end
    share_pool(pool, 16'h0505);

    // once every leaving line is invalidated, the sweeps are past the low sets
    power_cmd(CMD_UNFOLD, 1'b1, "UNFOLD");
    held = 1'b1;
    for (wait_cycles = 0; held && wait_cycles < 2000; wait_cycles++) begin
      tick();
      held = 1'b0;
      for (int b = 0; b < 4; b++) begin
        for (int c = 0; c < n_cores; c++) begin
          held = held || l1_holds(c, leave[b]);
        end
      end
    end
    if (held) begin
      error("sweep reset: the unfold sweep did not invalidate the lines that leave banks 0 to 3");
    end
    pulse_rst(8);
    upper_isolated = 1'b1;
    wait_init();
    boot();

    // the clear must also have reached the sets that the sweep had passed
    for (int b = 0; b < 4; b++) begin
      push_store(3, line_wa(stay[b], b), rnd());
      wait_core_idle(3);
      check_store(3, RSP_UPDATE, 16'h0008, $sformatf("sweep reset: STORE to line %h of bank %0d, tracked before the reset", stay[b], b));
    end
    drain();
    $display("sweep reset: a core reset in mid-sweep left no line of the swept sets tracked");

    // right after a fold sweep, a long reset is still followed by a whole clear
    power_cmd(CMD_FOLD, 1'b1, "FOLD");
    wait_status(32'h0000_0041, 32'h0000_0001, 40, "folded");
    pulse_rst(40);
    upper_isolated = 1'b1;
    open = 1'b0;
    for (wait_cycles = 0; !open && wait_cycles < 1000; wait_cycles++) begin
      tick();
      open = 1'b1;
      for (int c = 0; c < n_cores; c++) begin
        open = open && creq_ready[c];
      end
    end
    if (!open || wait_cycles < 256) begin
      error($sformatf("sweep reset: ports opened %0d cycles after a core reset that followed a fold sweep, before a clear of 256 sets", wait_cycles));
    end
    $display("sweep reset: ports opened %0d cycles after a core reset that followed a fold sweep", wait_cycles);
    boot();
    probe(pool);
  endtask

  // STOREs from the only waiter of an unstarted FILL, into the last PFT entry, while its
  // beats arrive: the byte of a STORE decided in the cycle before beat 0 leaves must be in it
  task automatic late_merge();
    line_t busy_lines [5];
    line_t extra [2];
    line_t line;
    bit seen;
    logic [31:0] word;

    // entries 0 to 4 held by fills that wait at L2
    for (int i = 0; i < 5; i++) begin
      busy_lines[i] = make_line(0, 180 + i, 440);
      hold_line[busy_lines[i]] = 1'b1;
      push_read(i, busy_lines[i]);
      wait_l2_read(busy_lines[i], 1, 100, seen);
    end

    for (int attempt = 0; attempt < 12; attempt++) begin
      line = make_line(0, 190 + attempt, 441);
      hold_line[line] = 1'b1;
      push_read(5, line);
      wait_l2_read(line, 1, 100, seen);
      if (!seen) begin
        error($sformatf("late merge: READ of line %h into the last free entry sent no L2 READ", line));
      end

      // one byte each, so that no later STORE covers the one that beat 0 misses
      for (int i = 0; i < 8; i++) begin
        push_store(5, line_wa(line, i / 4), rnd(), 4'(1 << (i % 4)));
      end
      tick(attempt);
      release_line(line);
      wait_read(5, line);
      wait_core_idle(5);
      for (int i = 0; i < 2; i++) begin
        word = l1_word(5, line_wa(line, i));
        if (word != l2_word(line_wa(line, i))) begin
          error($sformatf("late merge: core 5 holds %h in word %0d of line %h, L2 %h", word, i, line, l2_word(line_wa(line, i))));
        end
      end
    end

    // every entry in use, then entry 4 alone freed: the next READ must take it
    extra[0] = make_line(0, 186, 440);
    extra[1] = make_line(0, 187, 440);
    hold_line[extra[0]] = 1'b1;
    hold_line[extra[1]] = 1'b1;
    push_read(6, extra[0]);
    wait_l2_read(extra[0], 1, 100, seen);
    release_line(busy_lines[4]);
    wait_read(4, busy_lines[4]);
    push_read(7, extra[1]);
    wait_l2_read(extra[1], 1, 100, seen);
    if (!seen) begin
      error("late merge: a READ was not taken with PFT entry 4 the only free one");
    end

    for (int i = 0; i < 4; i++) begin
      release_line(busy_lines[i]);
    end
    release_line(extra[0]);
    release_line(extra[1]);
    drain();
    $display("late merge: STOREs merged into the last PFT entry while its beats arrived reached the waiter's FILL");
  endtask

  // STOREs to the line of a started FILL from another core, one every spacing cycles
  task automatic fill_tail(int bank, int spacing, int count);
    line_t line;
    bit seen;
    line = make_line(bank, 84 + spacing, 450);
    hold_line[line] = 1'b1;
    push_read(bank, line);
    wait_l2_read(line, 1, 100, seen);
    release_line(line);
    while (l1_filling(bank, line) && l1_get(bank, line).beats == 8'h00) begin
      tick();
    end
    for (int i = 0; i < count; i++) begin
      push_store(bank + 8, line_wa(line, i % 16), rnd());
      tick(spacing);
    end
    wait_read(bank, line);
    drain();
  endtask

  // every two cycles the starvation guard lets beat 7 go within the monitor's bound
  task automatic fill_tail_guard();
    int longest;
    longest = 0;
    for (int b = 0; b < n_banks; b++) begin
      fill_tail(b, 2, 24);
      if (beat7_gap[b] > longest) begin
        longest = beat7_gap[b];
      end
    end
    $display("fill tail: under STOREs to its line every two cycles, beat 7 followed beat 6 within %0d cycles in every bank", longest);
  endtask

  // every four cycles each STORE's own UPDATE takes the one free cycle and the guard's count
  // starts again, so beat 7 waits as long as the stream lasts
  task automatic fill_tail_stream();
    reset_and_boot();
    fill_tail(1, 4, 16);
    if (beat7_gap[1] > BEAT7_CONTRACT) begin
      error($sformatf("fill tail: beat 7 followed beat 6 after %0d cycles under STOREs to its line every four cycles, over the %0d of the interface manual",
                      beat7_gap[1], BEAT7_CONTRACT));
    end
    $display("fill tail: beat 7 followed beat 6 after %0d cycles under STOREs to its line every four cycles", beat7_gap[1]);
  endtask

  // second power-up of banks 4 to 7, status read right after ISO_CLEAR while they still clear
  task automatic upper_init_done();
    logic [31:0] status;
    realtime reset_ack;
    realtime read_after;
    power_cmd(CMD_FOLD, 1'b1, "FOLD");
    wait_status(32'h0000_0041, 32'h0000_0001, 40, "folded");
    power_cmd(CMD_ISO_SET, 1'b1, "ISO_SET");
    upper_isolated = 1'b1;

    reg_write(REG_POWER_CMD, CMD_BANK_RESET);
    reset_ack = ack_time;
    reg_write(REG_POWER_CMD, CMD_ISO_CLEAR);
    upper_isolated = 1'b0;
    reg_read(REG_POWER_STATUS, status);
    read_after = ack_time - reset_ack;
    if (status[1] || !status[5]) begin
      error($sformatf("upper init_done: ISO_CLEAR after a completed bank reset not taken, status %h", status));
    end
    if (status[23:20] != 4'h0) begin
      error($sformatf("upper init_done: banks 4 to 7 show init_done %h %0.0f ns after BANK_RESET, within their clear (status %h)",
                      status[23:20], read_after, status));
    end

    wait_status(32'h00F0_0000, 32'h00F0_0000, 40, "init_done of banks 4 to 7");
    init_done_steady();
    power_cmd(CMD_UNFOLD, 1'b1, "UNFOLD");
    wait_status(32'h0000_0041, 32'h0000_0000, 40, "unfolded");
    $display("upper init_done: 0 while banks 4 to 7 cleared (read %0.0f ns after BANK_RESET), then 1 in every read", read_after);
  endtask

  // init_done of banks 4 to 7 once raised. A reg_clk period is 9.0009 clk cycles, so the extra
  // reg_clk edge before the third read makes it sample at the other parity of clk from one of the
  // first two.
  task automatic init_done_steady();
    logic [31:0] status;
    for (int i = 0; i < 3; i++) begin
      if (i == 2) begin
        @(posedge reg_clk);
      end
      reg_read(REG_POWER_STATUS, status);
      if (status[23:20] != 4'hF) begin
        error($sformatf("init_done of banks 4 to 7 reads %h in read %0d after all four had been seen at 1", status[23:20], i));
      end
    end
  endtask

  // rst_n falls while clk stands still. The synchronizer's output follows the pin at once, so
  // creqN_ready and every other register that the reset clears must be cleared at the first edge.
  task automatic stopped_clock_reset();
    wait_init();
    @(negedge clk);
    for (int c = 0; c < n_cores; c++) begin
      if (creq_ready[c] !== 1'b1) begin
        error($sformatf("stopped-clock reset: creq%0d_ready is not 1 before the reset", c));
      end
    end

    clk_stopped = 1'b1;
    #(2.0 * period_ns);
    rst_n = 1'b0;
    rst_time = $realtime;
    #(2.0 * period_ns);
    clk_stopped = 1'b0;

    // first edge after clk resumes
    @(posedge clk);
    #0.1;
    for (int c = 0; c < n_cores; c++) begin
      if (creq_ready[c] !== 1'b0) begin
        error($sformatf("stopped-clock reset: creq%0d_ready still 1 after the first edge with rst_n low", c));
      end
    end

    repeat (7) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    upper_isolated = 1'b1;
    wait_init();
    $display("stopped-clock reset: rst_n asserted with clk stopped cleared creqN_ready at the first edge");
  endtask

  // Four READs into bank 5, their beats interleaved so that the last three entries become ready
  // one cycle apart while the first sends its FILL. The FILLs after it must follow the round robin.
  task automatic fill_order();
    line_t lines [4];
    int index [4];
    int order [$];
    int expected [$];
    int pending [$];
    int last;
    int next;
    bit seen;
    bit found;
    longint start_cycle;
    int wait_cycles;
    logic [127:0] r;

    drain();
    for (int i = 0; i < 4; i++) begin
      lines[i] = make_line(5, 140 + i, 470);
      hold_line[lines[i]] = 1'b1;
      push_read(i, lines[i]);
      wait_l2_read(lines[i], 1, 100, seen);
      if (!seen) begin
        error($sformatf("fill order: READ of line %h sent no L2 READ", lines[i]));
      end
    end

    // beat k of line i due 4k + i cycles on, so one beat falls due in each cycle
    start_cycle = cycle;
    for (int i = 0; i < 4; i++) begin
      found = 1'b0;
      index[i] = -1;
      for (int h = 0; h < held_reads.size() && !found; h++) begin
        if (held_reads[h].line == lines[i]) begin
          index[i] = held_reads[h].index;
          for (int k = 0; k < n_beats; k++) begin
            beat_queue[held_reads[h].slice].push_back('{due: start_cycle + 2 + 4 * k + i, index: held_reads[h].index,
                                                       beat: k[2:0], data: held_reads[h].data[64*k +: 64]});
          end
          held_reads.delete(h);
          found = 1'b1;
        end
      end
      hold_line.delete(lines[i]);
    end

    // beat 0 of each FILL, by entry index
    for (wait_cycles = 0; order.size() < 4 && wait_cycles < 300; wait_cycles++) begin
      tick();
      r = rsp_n_data[5];
      if (rsp_n_valid[5] && r[111:108] == RSP_FILL && r[73:71] == 3'd0) begin
        for (int i = 0; i < 4; i++) begin
          if (r[107:74] == lines[i]) begin
            order.push_back(index[i]);
          end
        end
      end
    end

    // expected order
    expected.push_back(index[0]);
    for (int i = 1; i < 4; i++) begin
      pending.push_back(index[i]);
    end
    last = index[0];
    while (pending.size() > 0) begin
      next = -1;
      foreach (pending[j]) begin
        if (pending[j] > last && (next < 0 || pending[j] < pending[next])) begin
          next = j;
        end
      end
      if (next < 0) begin
        foreach (pending[j]) begin
          if (next < 0 || pending[j] < pending[next]) begin
            next = j;
          end
        end
      end
      last = pending[next];
      expected.push_back(last);
      pending.delete(next);
    end

    if (order != expected) begin
      error($sformatf("fill order: bank 5 sent the FILLs of entries %p, the round robin gives %p", order, expected));
    end
    drain();
    $display("fill order: bank 5 sent the FILLs of entries %p in round-robin order", order);
  endtask

  // Bank 0 starts a FILL through entry 0 alone, then takes READs of lines P, B and A into
  // entries 0, 1 and 2. A's beats arrive first and B's four cycles after them, while STOREs to
  // A hold A's beat 0. B comes next after entry 0 and must start as soon as it is ready.
  task automatic fill_choice();
    line_t line_w;
    line_t line_p;
    line_t line_b;
    line_t line_a;
    line_t lines [3];
    int readers [3];
    int index [3];
    held_read_t held [3];
    longint start_cycle;
    longint b_ready;
    longint b_start;
    longint a_start;
    int b_beats;
    int updates_before;
    int updates_after;
    longint updates [$];
    bit seen;
    bit passed;
    logic [127:0] r;

    drain();
    line_w = make_line(0, 150, 480);
    line_p = make_line(0, 151, 480);
    line_b = make_line(0, 152, 480);
    line_a = make_line(0, 153, 480);

    // line W through entry 0, alone
    hold_line[line_w] = 1'b1;
    push_read(3, line_w);
    wait_l2_read(line_w, 1, 100, seen);
    foreach (held_reads[h]) begin
      if (held_reads[h].line == line_w && held_reads[h].index != 3'd0) begin
        error($sformatf("fill choice: READ of line %h in an idle bank 0 took PFT entry %0d, expected entry 0", line_w, held_reads[h].index));
      end
    end
    release_line(line_w);
    wait_read(3, line_w);
    drain();

    // P, B and A two cycles apart
    lines = '{line_p, line_b, line_a};
    readers = '{4, 1, 2};
    for (int i = 0; i < 3; i++) begin
      hold_line[lines[i]] = 1'b1;
      push_read(readers[i], lines[i]);
      tick(2);
    end
    passed = 1'b1;
    for (int i = 0; i < 3; i++) begin
      wait_l2_read(lines[i], 1, 100, seen);
      index[i] = -1;
      foreach (held_reads[h]) begin
        if (held_reads[h].line == lines[i]) begin
          index[i] = held_reads[h].index;
          held[i] = held_reads[h];
        end
      end
      if (index[i] != i) begin
        error($sformatf("fill choice: READ of line %h took PFT entry %0d, expected entry %0d", lines[i], index[i], i));
        passed = 1'b0;
      end
    end
    if (!passed) begin
      return;
    end

    // beats of A and B one a cycle, A0 B0 A1 B1 A2 B2 A3 B3 A4 A5 A6 A7 B4 B5 B6 B7; P stays held
    start_cycle = cycle;
    for (int k = 0; k < n_beats; k++) begin
      beat_queue[held[2].slice].push_back('{due: start_cycle + 2 + (k < 4 ? 2 * k : k + 4), index: held[2].index,
                                            beat: k[2:0], data: held[2].data[64*k +: 64]});
      beat_queue[held[1].slice].push_back('{due: start_cycle + 2 + (k < 4 ? 2 * k + 1 : k + 8), index: held[1].index,
                                            beat: k[2:0], data: held[1].data[64*k +: 64]});
    end
    for (int h = 0; h < held_reads.size(); h++) begin
      if (held_reads[h].line == line_a || held_reads[h].line == line_b) begin
        held_reads.delete(h);
        h--;
      end
    end
    hold_line.delete(line_a);
    hold_line.delete(line_b);

    // STOREs to A in every acceptance slot
    for (int i = 0; i < 8; i++) begin
      for (int c = 5; c <= 10; c++) begin
        push_store(c, line_wa(line_a, (i * 6 + c) % 16), rnd());
      end
    end

    // last beat of B in, beat 0 of B and of A out, UPDATEs of A
    b_ready = -1;
    b_start = -1;
    a_start = -1;
    b_beats = 0;
    for (int n = 0; n < 300 && (b_start < 0 || a_start < 0); n++) begin
      tick();
      if (l2_fill_valid[0] && l2_fill_data[0][69:67] == 3'(index[1])) begin
        b_beats++;
        if (b_beats == n_beats) begin
          b_ready = cycle;
        end
      end
      r = rsp_n_data[0];
      if (rsp_n_valid[0] && r[111:108] == RSP_FILL && r[73:71] == 3'd0) begin
        if (r[107:74] == line_b) begin
          b_start = cycle;
        end
        if (r[107:74] == line_a) begin
          a_start = cycle;
        end
      end
      if (rsp_n_valid[0] && r[111:108] == RSP_UPDATE && r[107:74] == line_a) begin
        updates.push_back(cycle);
      end
    end

    // the STOREs to A still streamed on both sides of B's beat 0
    updates_before = 0;
    updates_after = 0;
    foreach (updates[i]) begin
      if (updates[i] < b_start && updates[i] >= b_start - 2) begin
        updates_before++;
      end
      if (updates[i] > b_start && updates[i] <= b_start + 2) begin
        updates_after++;
      end
    end
    passed = 1'b0;
    if (b_start < 0 || a_start < 0 || b_ready < 0) begin
      error($sformatf("fill choice: expected beat 0 of lines B and A and the last beat of B within 300 cycles, saw them at cycles %0d, %0d and %0d (-1: not seen)",
                      b_start, a_start, b_ready));
    end else if (b_start > a_start) begin
      error($sformatf("fill choice: bank 0 started entry 2 (line A, held by STOREs) at cycle %0d and entry 1 (line B, ready since cycle %0d) only at cycle %0d; after entry 0, entry 1 should start first",
                      a_start, b_ready, b_start));
    end else if (b_start - b_ready > FILL_START_AFTER_READY) begin
      error($sformatf("fill choice: bank 0 started entry 1 %0d cycles after its last beat arrived, expected %0d at most",
                      b_start - b_ready, FILL_START_AFTER_READY));
    end else if (updates_before == 0 || updates_after == 0) begin
      error($sformatf("fill choice: expected UPDATEs of line A within two cycles before and after beat 0 of B, saw %0d before and %0d after",
                      updates_before, updates_after));
    end else begin
      passed = 1'b1;
    end

    release_line(line_p);
    wait_read(4, line_p);
    wait_read(1, line_b);
    wait_read(2, line_a);
    drain();
    if (passed) begin
      $display("fill choice: bank 0 started entry 1 %0d cycles after its last beat arrived, between UPDATEs of line A, and entry 2 %0d cycles after it",
               b_start - b_ready, a_start - b_start);
    end
  endtask

  // run selection
  initial begin
    int seed;
    int watchdog_us;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      rng_state = rng_state ^ (32'(seed) * 32'h9E37_79B1);
    end
    void'($value$plusargs("trace_line=%h", trace_line));
    void'($value$plusargs("trace_bank=%d", trace_bank));
    if (rng_state == 32'h0) begin
      rng_state = 32'h1;
    end
    for (int c = 0; c < CORES; c++) begin
      core_valid[c] = 1'b0;
      core_pause[c] = 1'b0;
      core_cur[c] = '0;
      transfers_core[c] = 0;
      fills_done[c] = 0;
      last_store[c] = 0;
      last_request[c] = -100;
      last_response[c] = -100;
      events_update[c] = 0;
      events_invalidate[c] = 0;
    end
    for (int s = 0; s < BANKS; s++) begin
      credit_drive[s] = 1'b0;
      fill_valid_drive[s] = 1'b0;
      fill_data_drive[s] = '0;
      credit_withhold[s] = 1'b0;
      l2_outstanding[s] = 0;
      credit_last[s] = 0;
      index_busy[s] = 8'h00;
      fills_open[s] = 0;
      last_beat[s] = 0;
      beat7_due[s] = 0;
      line_response[s] = -100;
      beat7_gap[s] = 0;
    end

    // clocks: reg_clk starts at an odd phase to clk
    fork
      forever begin
        #(period_ns / 2.0);
        wait (!clk_stopped);
        clk = 1'b1;
        #(period_ns - period_ns / 2.0);
        clk = 1'b0;
      end
      begin
        #3.7;
        forever begin
          reg_clk = 1'b1;
          #5.0;
          reg_clk = 1'b0;
          #5.0;
        end
      end
    join_none

    watchdog_us = 100;
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("ERROR [%s] watchdog: run did not finish in %0d us", test_name, watchdog_us);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    $display("run %s, clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "directed_reads": begin
        run_directed_reads();
        late_merge();
      end
      "switching": run_switching();
      "resources": begin
        run_resources();
        fill_tail_guard();
        fill_order();
        fill_choice();
      end
      "fill_tail_stream": fill_tail_stream();
      "fold": begin
        run_fold();
        sweep_reset();
      end
      "power": begin
        run_power();
        upper_init_done();
      end
      "credits": run_credits();
      "resets": begin
        run_resets();
        stopped_clock_reset();
      end
      "barrier_registers": run_barrier_registers();
      "workload": run_workload();
      "random": run_random();
      "latency": run_latency();
      "reference": run_reference();
      default: error($sformatf("unknown test %s", test_name));
    endcase

    // every directory word is cleared or written with its parity, so no bank reports a parity error
    reg_expect(REG_ERROR, 32'h0, 32'h00FF_0000);

    tick(10);
    $display("run %s: %0d cycles, %0d requests, %0d L2 requests, %0d barriers, %0d READs skipped, %0d errors",
             test_name, cycle, transfers, l2_requests, barriers_acked, skipped_reads, errors);
    $display("FILL beat 7 held past the next cycle %0d times, longest gap %0d cycles", beat7_held, beat7_gap_max);
    $display("FILL words ahead of the last response: %0d", beat_words_ahead);
    $display("shortest BARRIER acknowledge after the request ahead: %0d cycles", barrier_gap_min);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
