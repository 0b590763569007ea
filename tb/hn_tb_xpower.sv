`timescale 1ns/1ps

module hn_tb_xpower;

  localparam real PERIOD_NS = 1.111;
  localparam int CORES = 8;
  localparam int LINES = 16;
  localparam int TIMEOUT = 6000;
  localparam int MIN_OFF_REQUESTS = 100;
  localparam int FLOPS_MAX = 16384;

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
  localparam logic [7:0] REG_POWER_CMD = 8'h03;
  localparam logic [7:0] REG_POWER_STATUS = 8'h04;
  localparam logic [31:0] CMD_FOLD = 32'h01;
  localparam logic [31:0] CMD_UNFOLD = 32'h02;
  localparam logic [31:0] CMD_ISO_SET = 32'h04;
  localparam logic [31:0] CMD_ISO_CLEAR = 32'h08;
  localparam logic [31:0] CMD_SW_OFF_SET = 32'h10;
  localparam logic [31:0] CMD_SW_OFF_CLEAR = 32'h20;
  localparam logic [31:0] CMD_BANK_RESET = 32'h40;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // top ports
  logic         creq_valid [16];
  logic [79:0]  creq_data [16];
  wire          creq_ready [16];
  wire          rsp_n_valid [8];
  wire [127:0]  rsp_n_data [8];
  wire          rsp_s_valid [8];
  wire [127:0]  rsp_s_data [8];
  wire [15:0]   bar_ack;
  wire          l2_req_valid [8];
  wire [79:0]   l2_req_data [8];
  logic         l2_credit [8];
  logic         l2_fill_valid [8];
  logic [69:0]  l2_fill_data [8];
  logic         reg_req = 1'b0;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire [31:0]   reg_rdata;
  wire          pwr_sw_off;
  wire          pwr_sw_good;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [40:0]  scan_in = 'x;
  wire [40:0]   scan_out;

  // run state, read by the bank wrappers
  logic  upper_rail_on;
  bit    checking = 1'b0;
  bit    traffic_on = 1'b0;
  int    errors = 0;
  int    cycle = 0;
  int    rail_off_cycles = 0;
  string phase = "reset";

  // the rail of banks 4 to 7 is down from the switch request until power good returns
  assign upper_rail_on = pwr_sw_off === 1'b0 && pwr_sw_good === 1'b1;

  hn_tb_rail rail (
    .pwr_sw_off(pwr_sw_off),
    .pwr_sw_good(pwr_sw_good)
  );

  babax_hn dut (
    .clk(clk),
    .rst_n(rst_n),
    .creq0_valid(creq_valid[0]), .creq0_data(creq_data[0]), .creq0_ready(creq_ready[0]),
    .creq1_valid(creq_valid[1]), .creq1_data(creq_data[1]), .creq1_ready(creq_ready[1]),
    .creq2_valid(creq_valid[2]), .creq2_data(creq_data[2]), .creq2_ready(creq_ready[2]),
    .creq3_valid(creq_valid[3]), .creq3_data(creq_data[3]), .creq3_ready(creq_ready[3]),
    .creq4_valid(creq_valid[4]), .creq4_data(creq_data[4]), .creq4_ready(creq_ready[4]),
    .creq5_valid(creq_valid[5]), .creq5_data(creq_data[5]), .creq5_ready(creq_ready[5]),
    .creq6_valid(creq_valid[6]), .creq6_data(creq_data[6]), .creq6_ready(creq_ready[6]),
    .creq7_valid(creq_valid[7]), .creq7_data(creq_data[7]), .creq7_ready(creq_ready[7]),
    .creq8_valid(creq_valid[8]), .creq8_data(creq_data[8]), .creq8_ready(creq_ready[8]),
    .creq9_valid(creq_valid[9]), .creq9_data(creq_data[9]), .creq9_ready(creq_ready[9]),
    .creq10_valid(creq_valid[10]), .creq10_data(creq_data[10]), .creq10_ready(creq_ready[10]),
    .creq11_valid(creq_valid[11]), .creq11_data(creq_data[11]), .creq11_ready(creq_ready[11]),
    .creq12_valid(creq_valid[12]), .creq12_data(creq_data[12]), .creq12_ready(creq_ready[12]),
    .creq13_valid(creq_valid[13]), .creq13_data(creq_data[13]), .creq13_ready(creq_ready[13]),
    .creq14_valid(creq_valid[14]), .creq14_data(creq_data[14]), .creq14_ready(creq_ready[14]),
    .creq15_valid(creq_valid[15]), .creq15_data(creq_data[15]), .creq15_ready(creq_ready[15]),
    .crsp_n0_valid(rsp_n_valid[0]), .crsp_n0_data(rsp_n_data[0]),
    .crsp_n1_valid(rsp_n_valid[1]), .crsp_n1_data(rsp_n_data[1]),
    .crsp_n2_valid(rsp_n_valid[2]), .crsp_n2_data(rsp_n_data[2]),
    .crsp_n3_valid(rsp_n_valid[3]), .crsp_n3_data(rsp_n_data[3]),
    .crsp_n4_valid(rsp_n_valid[4]), .crsp_n4_data(rsp_n_data[4]),
    .crsp_n5_valid(rsp_n_valid[5]), .crsp_n5_data(rsp_n_data[5]),
    .crsp_n6_valid(rsp_n_valid[6]), .crsp_n6_data(rsp_n_data[6]),
    .crsp_n7_valid(rsp_n_valid[7]), .crsp_n7_data(rsp_n_data[7]),
    .crsp_s0_valid(rsp_s_valid[0]), .crsp_s0_data(rsp_s_data[0]),
    .crsp_s1_valid(rsp_s_valid[1]), .crsp_s1_data(rsp_s_data[1]),
    .crsp_s2_valid(rsp_s_valid[2]), .crsp_s2_data(rsp_s_data[2]),
    .crsp_s3_valid(rsp_s_valid[3]), .crsp_s3_data(rsp_s_data[3]),
    .crsp_s4_valid(rsp_s_valid[4]), .crsp_s4_data(rsp_s_data[4]),
    .crsp_s5_valid(rsp_s_valid[5]), .crsp_s5_data(rsp_s_data[5]),
    .crsp_s6_valid(rsp_s_valid[6]), .crsp_s6_data(rsp_s_data[6]),
    .crsp_s7_valid(rsp_s_valid[7]), .crsp_s7_data(rsp_s_data[7]),
    .crsp_bar_ack(bar_ack),
    .l2_0_req_valid(l2_req_valid[0]), .l2_0_req_data(l2_req_data[0]), .l2_0_req_credit(l2_credit[0]),
    .l2_0_fill_valid(l2_fill_valid[0]), .l2_0_fill_data(l2_fill_data[0]),
    .l2_1_req_valid(l2_req_valid[1]), .l2_1_req_data(l2_req_data[1]), .l2_1_req_credit(l2_credit[1]),
    .l2_1_fill_valid(l2_fill_valid[1]), .l2_1_fill_data(l2_fill_data[1]),
    .l2_2_req_valid(l2_req_valid[2]), .l2_2_req_data(l2_req_data[2]), .l2_2_req_credit(l2_credit[2]),
    .l2_2_fill_valid(l2_fill_valid[2]), .l2_2_fill_data(l2_fill_data[2]),
    .l2_3_req_valid(l2_req_valid[3]), .l2_3_req_data(l2_req_data[3]), .l2_3_req_credit(l2_credit[3]),
    .l2_3_fill_valid(l2_fill_valid[3]), .l2_3_fill_data(l2_fill_data[3]),
    .l2_4_req_valid(l2_req_valid[4]), .l2_4_req_data(l2_req_data[4]), .l2_4_req_credit(l2_credit[4]),
    .l2_4_fill_valid(l2_fill_valid[4]), .l2_4_fill_data(l2_fill_data[4]),
    .l2_5_req_valid(l2_req_valid[5]), .l2_5_req_data(l2_req_data[5]), .l2_5_req_credit(l2_credit[5]),
    .l2_5_fill_valid(l2_fill_valid[5]), .l2_5_fill_data(l2_fill_data[5]),
    .l2_6_req_valid(l2_req_valid[6]), .l2_6_req_data(l2_req_data[6]), .l2_6_req_credit(l2_credit[6]),
    .l2_6_fill_valid(l2_fill_valid[6]), .l2_6_fill_data(l2_fill_data[6]),
    .l2_7_req_valid(l2_req_valid[7]), .l2_7_req_data(l2_req_data[7]), .l2_7_req_credit(l2_credit[7]),
    .l2_7_fill_valid(l2_fill_valid[7]), .l2_7_fill_data(l2_fill_data[7]),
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

  // a reduction, because $isunknown of a concatenation misreads in Icarus 13
  function automatic bit unknown(input logic [255:0] value);
    return ^value === 1'bx;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d (%s): %s", cycle, phase, message);
    end
    if (errors == 400) begin
      $display("stopped after %0d errors, cycle %0d (%s)", errors, cycle, phase);
      $display("XPOWER FAIL");
      $finish;
    end
  endfunction

  // pseudo-random numbers
  logic [31:0] seed = 32'h1f2e_3d4c;

  function automatic int unsigned rnd(int unsigned range);
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed % range;
  endfunction

  // each core works alone on its own lines, one request at a time
  function automatic logic [33:0] line_of(int core, int index);
    return {23'(core + 1), 7'(core), 1'(index / 8), 3'(index % 8)};
  endfunction

  function automatic logic [31:0] initial_word(int core, int index, int word);
    return {8'(8'ha0 + core), 8'(index), 8'(word), 8'h5c};
  endfunction

  // the L2 image and the words each core expects
  logic [31:0] memory [CORES][LINES][16];
  logic [31:0] expected [CORES][LINES][16];

  initial begin
    for (int c = 0; c < CORES; c++) begin
      for (int i = 0; i < LINES; i++) begin
        for (int w = 0; w < 16; w++) begin
          memory[c][i][w] = initial_word(c, i, w);
          expected[c][i][w] = initial_word(c, i, w);
        end
      end
    end
  end

  // clocks: reg_clk at an odd phase to clk
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      #(PERIOD_NS - PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever begin
      reg_clk = 1'b1;
      #5.0;
      reg_clk = 1'b0;
      #5.0;
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (!upper_rail_on && traffic_on) begin
      rail_off_cycles++;
    end
  end

  // core requests
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_OFFER,
    CORE_WAIT
  } core_state_t;

  core_state_t core_state [CORES];
  logic [3:0]  core_op [CORES];
  int          core_index [CORES];
  int          core_word [CORES];
  logic [3:0]  core_mask [CORES];
  logic [31:0] core_value [CORES];
  logic [7:0]  core_beats [CORES];
  bit          core_response [CORES];
  bit          core_l2_write [CORES];
  int          core_since [CORES];
  bit          core_holds [CORES][LINES];
  int          completed = 0;
  int          completed_off = 0;
  int          completed_read = 0;
  int          completed_store = 0;

  initial begin
    for (int c = 0; c < 16; c++) begin
      creq_valid[c] = 1'b0;
      creq_data[c] = 'x;
    end
    for (int c = 0; c < CORES; c++) begin
      core_state[c] = CORE_IDLE;
      for (int i = 0; i < LINES; i++) begin
        core_holds[c][i] = 1'b0;
      end
    end
  end

  function automatic void complete(int c);
    core_state[c] = CORE_IDLE;
    completed++;
    if (!upper_rail_on) begin
      completed_off++;
    end
    if (core_op[c] == OP_READ) begin
      completed_read++;
      core_holds[c][core_index[c]] = 1'b1;
    end
    if (core_op[c] == OP_STORE) begin
      completed_store++;
      for (int b = 0; b < 4; b++) begin
        if (core_mask[c][b]) begin
          expected[c][core_index[c]][core_word[c]][8*b +: 8] = core_value[c][8*b +: 8];
        end
      end
    end
  endfunction

  task automatic offer(int c);
    logic [3:0] op;
    int pick;
    core_index[c] = int'(rnd(LINES));
    core_word[c] = int'(rnd(16));
    core_mask[c] = 4'(rnd(15) + 1);
    core_value[c] = seed;
    core_beats[c] = 8'h00;
    core_response[c] = 1'b0;
    core_l2_write[c] = 1'b0;
    core_since[c] = cycle;
    pick = int'(rnd(20));
    if (pick < 9) begin
      op = OP_READ;
    end else if (pick < 17) begin
      op = OP_STORE;
    end else if (pick < 19) begin
      op = OP_EVICT;
    end else begin
      op = OP_BARRIER;
    end
    // an L1 evicts only a line it holds
    if (op == OP_EVICT && !core_holds[c][core_index[c]]) begin
      op = OP_READ;
    end
    core_op[c] = op;
    core_state[c] = CORE_OFFER;
    creq_valid[c] <= 1'b1;
    creq_data[c] <= {op, line_of(c, core_index[c]), 4'(core_word[c]), core_mask[c], 2'b00, core_value[c]};
  endtask

  always @(posedge clk) begin
    for (int c = 0; c < CORES; c++) begin
      case (core_state[c])
        CORE_IDLE: begin
          if (traffic_on && rst_n && rnd(4) == 0) begin
            offer(c);
          end
        end
        CORE_OFFER: begin
          if (creq_ready[c] === 1'b1) begin
            creq_valid[c] <= 1'b0;
            creq_data[c] <= 'x;
            core_state[c] = CORE_WAIT;
            if (core_op[c] == OP_EVICT) begin
              core_holds[c][core_index[c]] = 1'b0;
              complete(c);
            end
          end
        end
        default: begin
        end
      endcase
      if (core_state[c] != CORE_IDLE && cycle - core_since[c] > TIMEOUT) begin
        fail($sformatf("core %0d: request %0d to line %h unfinished after %0d cycles", c, core_op[c], line_of(c, core_index[c]), TIMEOUT));
        creq_valid[c] <= 1'b0;
        core_state[c] = CORE_IDLE;
      end
    end
  end

  // responses
  function automatic void response(int bank, logic [127:0] message);
    logic [15:0] dest;
    logic [3:0]  op;
    logic [37:0] wa;
    logic [63:0] data;
    int          core;
    int          index;
    int          beat;
    dest = message[127:112];
    op = message[111:108];
    wa = message[107:70];
    data = message[63:0];
    core = int'(wa[37:15]) - 1;
    index = {wa[7], wa[6:4]};
    beat = int'(wa[3:1]);

    // victim and sweep invalidations carry no writer and finish nothing
    if (op == RSP_INVALIDATE && !data[36]) begin
      if (wa[3:0] != 4'd0 || message[69:66] != 4'd0 || data != 64'd0) begin
        fail($sformatf("bank %0d: malformed INVALIDATE %h", bank, message));
      end
      for (int c = 0; c < CORES; c++) begin
        if (dest[c] && c == core && index < LINES) begin
          core_holds[c][index] = 1'b0;
        end
      end
      return;
    end
    if (core < 0 || core >= CORES || dest != (16'd1 << core)) begin
      fail($sformatf("bank %0d: response %h is not for the one core that owns its line", bank, message));
      return;
    end

    if (op == RSP_FILL) begin
      if (core_state[core] != CORE_WAIT || core_op[core] != OP_READ || core_index[core] != index) begin
        fail($sformatf("bank %0d: FILL %h for core %0d, which is not reading that line", bank, message, core));
      end else if (core_beats[core][beat]) begin
        fail($sformatf("bank %0d: FILL beat %0d of core %0d twice", bank, beat, core));
      end else begin
        if (data !== {expected[core][index][2*beat+1], expected[core][index][2*beat]}) begin
          fail($sformatf("bank %0d: FILL beat %0d of line %h carried %h, expected %h", bank, beat, wa[37:4], data,
                         {expected[core][index][2*beat+1], expected[core][index][2*beat]}));
        end
        core_beats[core][beat] = 1'b1;
        if (core_beats[core] == 8'hff) begin
          complete(core);
        end
      end
    end else if (op == RSP_UPDATE || op == RSP_INVALIDATE) begin
      if (core_state[core] != CORE_WAIT || core_op[core] != OP_STORE || core_index[core] != index
          || wa[3:0] != 4'(core_word[core]) || message[69:66] != core_mask[core]
          || data[31:0] != core_value[core] || data[36:32] != {1'b1, 4'(core)}) begin
        fail($sformatf("bank %0d: response %h matches no STORE of core %0d", bank, message, core));
      end else begin
        core_response[core] = 1'b1;
        if (op == RSP_INVALIDATE) begin
          core_holds[core][index] = 1'b1;
        end
        if (core_l2_write[core]) begin
          complete(core);
        end
      end
    end else begin
      fail($sformatf("bank %0d: response with opcode %0d", bank, op));
    end
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      for (int b = 0; b < 8; b++) begin
        if (rsp_n_valid[b] !== rsp_s_valid[b] || (rsp_n_valid[b] === 1'b1 && rsp_n_data[b] !== rsp_s_data[b])) begin
          fail($sformatf("bank %0d: north and south response copies differ", b));
        end
        if (rsp_n_valid[b] === 1'b1) begin
          response(b, rsp_n_data[b]);
        end
      end
      for (int c = 0; c < CORES; c++) begin
        if (bar_ack[c] === 1'b1) begin
          if (core_state[c] != CORE_WAIT || core_op[c] != OP_BARRIER) begin
            fail($sformatf("crsp_bar_ack[%0d] with no BARRIER waiting", c));
          end else begin
            complete(c);
          end
        end
      end
    end
  end

  // L2 slices: in-order service, beats of a READ in order, a credit back for every request
  localparam int RING = 256;

  int          beat_due [8][RING];
  logic [69:0] beat_message [8][RING];
  int          beat_head [8];
  int          beat_tail [8];
  int          credit_due [8][RING];
  int          credit_head [8];
  int          credit_tail [8];
  int          credits_out [8];

  initial begin
    for (int s = 0; s < 8; s++) begin
      l2_credit[s] = 1'b0;
      l2_fill_valid[s] = 1'b0;
      l2_fill_data[s] = 'x;
      beat_head[s] = 0;
      beat_tail[s] = 0;
      credit_head[s] = 0;
      credit_tail[s] = 0;
      credits_out[s] = 0;
    end
  end

  function automatic void l2_request(int slice, logic [79:0] request);
    logic [1:0]  op;
    logic [37:0] wa;
    int          core;
    int          index;
    int          start;
    op = request[79:78];
    wa = request[74:37];
    core = int'(wa[37:15]) - 1;
    index = {wa[7], wa[6:4]};

    if (wa[6:4] != 3'(slice)) begin
      fail($sformatf("L2 request %h reached slice %0d, not slice %0d", request, slice, wa[6:4]));
    end
    if (core < 0 || core >= CORES) begin
      fail($sformatf("L2 request %h to a line no core owns", request));
      return;
    end
    credits_out[slice]++;
    if (credits_out[slice] > 16) begin
      fail($sformatf("slice %0d: more than 16 requests without a credit", slice));
    end
    credit_due[slice][credit_tail[slice] % RING] = cycle + 3 + slice % 3;
    credit_tail[slice]++;

    if (op == L2_READ) begin
      start = cycle + 8 + slice;
      if (beat_tail[slice] > beat_head[slice] && beat_due[slice][(beat_tail[slice] - 1) % RING] >= start) begin
        start = beat_due[slice][(beat_tail[slice] - 1) % RING] + 1;
      end
      for (int k = 0; k < 8; k++) begin
        beat_due[slice][beat_tail[slice] % RING] = start + k;
        beat_message[slice][beat_tail[slice] % RING] = {request[77:75], 3'(k), memory[core][index][2*k+1], memory[core][index][2*k]};
        beat_tail[slice]++;
      end
    end else if (op == L2_WRITE) begin
      for (int b = 0; b < 4; b++) begin
        if (request[33 + b]) begin
          memory[core][index][wa[3:0]][8*b +: 8] = request[8*b +: 8];
        end
      end
      if (core_state[core] != CORE_WAIT || core_op[core] != OP_STORE || core_index[core] != index
          || wa[3:0] != 4'(core_word[core]) || request[36:33] != core_mask[core] || request[31:0] != core_value[core]) begin
        fail($sformatf("L2 WRITE %h matches no STORE of core %0d", request, core));
      end else begin
        core_l2_write[core] = 1'b1;
        if (core_response[core]) begin
          complete(core);
        end
      end
    end else begin
      fail($sformatf("L2 request %h with opcode %0d", request, op));
    end
  endfunction

  always @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n) begin
        beat_head[s] = beat_tail[s];
        credit_head[s] = credit_tail[s];
        credits_out[s] = 0;
        l2_credit[s] <= 1'b0;
        l2_fill_valid[s] <= 1'b0;
        l2_fill_data[s] <= 'x;
      end else begin
        if (checking && l2_req_valid[s] === 1'b1) begin
          l2_request(s, l2_req_data[s]);
        end
        l2_credit[s] <= 1'b0;
        if (credit_tail[s] > credit_head[s] && credit_due[s][credit_head[s] % RING] <= cycle) begin
          l2_credit[s] <= 1'b1;
          credits_out[s]--;
          credit_head[s]++;
        end
        l2_fill_valid[s] <= 1'b0;
        l2_fill_data[s] <= 'x;
        if (beat_tail[s] > beat_head[s] && beat_due[s][beat_head[s] % RING] <= cycle) begin
          l2_fill_valid[s] <= 1'b1;
          l2_fill_data[s] <= beat_message[s][beat_head[s] % RING];
          beat_head[s]++;
        end
      end
    end
  end

  // top outputs, never unknown once reset has reached every register
  always @(negedge clk) begin
    if (checking) begin
      for (int c = 0; c < 16; c++) begin
        if (unknown(creq_ready[c])) begin
          fail($sformatf("creq%0d_ready is %b", c, creq_ready[c]));
        end
      end
      for (int b = 0; b < 8; b++) begin
        if (unknown(rsp_n_valid[b]) || unknown(rsp_s_valid[b])) begin
          fail($sformatf("crsp_n%0d_valid or crsp_s%0d_valid is unknown", b, b));
        end
        if ((rsp_n_valid[b] === 1'b1 && unknown(rsp_n_data[b])) || (rsp_s_valid[b] === 1'b1 && unknown(rsp_s_data[b]))) begin
          fail($sformatf("crsp_n%0d_data or crsp_s%0d_data is unknown while valid", b, b));
        end
        if (unknown(l2_req_valid[b])) begin
          fail($sformatf("l2_%0d_req_valid is %b", b, l2_req_valid[b]));
        end
        if (l2_req_valid[b] === 1'b1 && unknown(l2_req_data[b])) begin
          fail($sformatf("l2_%0d_req_data is unknown while valid: %h", b, l2_req_data[b]));
        end
      end
      if (unknown(bar_ack)) begin
        fail($sformatf("crsp_bar_ack is %b", bar_ack));
      end
      if (unknown(pwr_sw_off)) begin
        fail("pwr_sw_off is unknown");
      end
      if (unknown(scan_out[31:0])) begin
        fail($sformatf("scan_out of the bank chains is %b", scan_out[31:0]));
      end
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      if (unknown(reg_ack)) begin
        fail("reg_ack is unknown");
      end
      if (reg_ack === 1'b1 && unknown(reg_rdata)) begin
        fail($sformatf("reg_rdata is %h while reg_ack is 1", reg_rdata));
      end
    end
  end

  // top flops: once known, none may become unknown again, data registers aside
  logic [FLOPS_MAX-1:0] flop_watch = '0;
  logic [FLOPS_MAX-1:0] flop_now;
  logic [FLOPS_MAX-1:0] flop_unknown;
  int                   flop_count = 0;
  int                   flops_data = 0;
  int                   flops_lost = 0;

  task automatic watch_known();
    flop_now = hn_tb_xflops.state;
    for (int i = 0; i < flop_count; i++) begin
      if (!flop_watch[i] && !hn_tb_xflops.DATA[i] && (flop_now[i] === 1'b0 || flop_now[i] === 1'b1)) begin
        flop_watch[i] = 1'b1;
      end
    end
  endtask

  function automatic int ones(input logic [FLOPS_MAX-1:0] value);
    int n = 0;
    for (int i = 0; i < flop_count; i++) begin
      n += value[i] === 1'b1 ? 1 : 0;
    end
    return n;
  endfunction

  initial begin
    flop_count = hn_tb_xflops.COUNT;
    if (flop_count > FLOPS_MAX) begin
      fail($sformatf("%0d flops, more than the %0d this bench watches", flop_count, FLOPS_MAX));
    end
    for (int i = 0; i < flop_count; i++) begin
      flops_data += hn_tb_xflops.DATA[i] ? 1 : 0;
    end
  end

  // the set grows every 64 cycles, and is checked every cycle
  always @(negedge clk) begin
    if (checking) begin
      if (cycle % 64 == 0) begin
        watch_known();
      end
      flop_now = hn_tb_xflops.state;
      flop_unknown = (flop_now ^ flop_now) & flop_watch;
      if (|flop_unknown !== 1'b0) begin
        for (int i = 0; i < flop_count; i++) begin
          if (flop_unknown[i] !== 1'b0) begin
            flop_watch[i] = 1'b0;
            flops_lost++;
            fail($sformatf("top flop %s became unknown", hn_tb_xflops.name(i)));
          end
        end
      end
    end
  end

  // every cell on a switched bank's output: never unknown while it clamps, and once released unknown
  // only on a data bit, which its valid qualifies
  localparam int CLAMPS_MAX = 1024;

  logic [CLAMPS_MAX-1:0] clamp_now;
  logic [CLAMPS_MAX-1:0] clamp_enable_now;
  int                    clamp_count = 0;
  int                    clamp_cycles = 0;
  int                    clamp_released_unknown = 0;

  initial begin
    clamp_count = hn_tb_xflops.CLAMPS;
    if (clamp_count > CLAMPS_MAX || clamp_count == 0) begin
      fail($sformatf("%0d clamps, this bench watches 1 to %0d", clamp_count, CLAMPS_MAX));
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      clamp_cycles++;
      clamp_now = hn_tb_xflops.clamp_out;
      clamp_enable_now = hn_tb_xflops.clamp_enable;
      if (^clamp_now === 1'bx) begin
        for (int i = 0; i < clamp_count; i++) begin
          if (clamp_now[i] !== 1'b0 && clamp_now[i] !== 1'b1) begin
            if (hn_tb_xflops.CLAMP_DATA[i] && clamp_enable_now[i] === !hn_tb_xflops.CLAMP_HIGH[i]) begin
              clamp_released_unknown++;
            end else begin
              fail($sformatf("clamp %s drives %b, enable %b", hn_tb_xflops.clamp_name(i), clamp_now[i], clamp_enable_now[i]));
            end
          end
        end
      end
    end
  end

  // register port host
  task automatic reg_transfer(input bit write, input logic [7:0] address, input logic [31:0] value, output logic [31:0] read);
    int n;
    @(posedge reg_clk);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= value;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    n = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge reg_clk);
      n++;
      if (n > 100) begin
        fail($sformatf("register transfer to %h got no acknowledge", address));
        break;
      end
    end
    read = reg_rdata;
    reg_req <= 1'b0;
    n = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge reg_clk);
      n++;
      if (n > 100) begin
        fail($sformatf("register transfer to %h: acknowledge did not fall", address));
        break;
      end
    end
    reg_we <= 1'bx;
    reg_addr <= 'x;
    reg_wdata <= 'x;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] read);
    reg_transfer(1'b0, address, 32'h0, read);
  endtask

  task automatic power_command(input logic [31:0] command, input string name);
    logic [31:0] status;
    reg_transfer(1'b1, REG_POWER_CMD, command, status);
    reg_read(REG_POWER_STATUS, status);
    $display("cycle %0d: %s, POWER_STATUS %h", cycle, name, status);
    if (status[8] !== 1'b0) begin
      fail($sformatf("%s refused, POWER_STATUS %h", name, status));
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    for (int n = 0; n < 400; n++) begin
      reg_read(REG_POWER_STATUS, status);
      if ((status & mask) === value) begin
        $display("cycle %0d: %s, POWER_STATUS %h", cycle, what, status);
        return;
      end
    end
    fail($sformatf("POWER_STATUS %h never showed %s", status, what));
  endtask

  task automatic tick(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic power_up();
    wait_status(32'h0000_0008, 32'h0000_0008, "power good");
    power_command(CMD_BANK_RESET, "BANK_RESET");
    wait_status(32'h0000_0020, 32'h0000_0020, "bank reset completed");
    power_command(CMD_ISO_CLEAR, "ISO_CLEAR");
    wait_status(32'h00f0_0000, 32'h00f0_0000, "init_done of banks 4 to 7");
    power_command(CMD_UNFOLD, "UNFOLD");
    wait_status(32'h0000_0041, 32'h0000_0000, "the end of the unfold");
  endtask

  // watchdog
  initial begin
    #200_000;
    fail("watchdog: the run did not finish in 200 us");
    $display("XPOWER FAIL");
    $finish;
  end

  // run
  initial begin
    logic [31:0] status;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    $display("checked every clk cycle: creq0..15_ready crsp_n/s0..7_valid l2_0..7_req_valid crsp_bar_ack pwr_sw_off scan_out[31:0], and the data buses while valid");
    $display("checked every reg_clk cycle: reg_ack, and reg_rdata while reg_ack");
    $display("checked at every bank's pins: the inputs from the top (reset, fold, threshold, arbiter request and data, L2 credits and beats, sweep, scan_en), and a powered bank's outputs");
    $display("checked every clk cycle: every top flop that has been known, the L2 link data and epoch event copies aside");
    $display("checked every clk cycle: the output of each of the %0d cells that take a switched bank's outputs, a released one on a data bit aside", hn_tb_xflops.CLAMPS);

    // resets from an unknown start, released asynchronously. The core reset ends after the register
    // port's, because the clk side would otherwise sample a request level that no reset has cleared yet.
    repeat (5) @(posedge reg_clk);
    #2.1;
    reg_rst_n = 1'b1;
    repeat (16) @(posedge clk);
    #0.3;
    rst_n = 1'b1;

    // two edges in the synchronizer and one to reach every register
    tick(3);
    checking = 1'b1;
    phase = "boot";
    for (int n = 0; n < 1000 && creq_ready[0] !== 1'b1; n++) begin
      tick(1);
    end
    reg_read(REG_ID, status);
    if (status !== 32'h4842_0100) begin
      fail($sformatf("ID reads %h", status));
    end
    power_up();

    phase = "unfolded";
    traffic_on = 1'b1;
    tick(1000);

    // power-down with traffic running
    phase = "power-down";
    power_command(CMD_FOLD, "FOLD");
    wait_status(32'h0000_0041, 32'h0000_0001, "the end of the fold");
    power_command(CMD_ISO_SET, "ISO_SET");
    wait_status(32'hf0f0_0000, 32'hf000_0000, "idle[7:4] 1 and init_done[7:4] 0 through the clamps");
    power_command(CMD_SW_OFF_SET, "SW_OFF_SET");
    wait_status(32'h0000_001c, 32'h0000_0014, "the rail off, power good gone, banks 4 to 7 in reset");

    phase = "rail off";
    for (int n = 0; n < 8; n++) begin
      tick(250);
      reg_read(REG_POWER_STATUS, status);
    end

    phase = "power-up";
    power_command(CMD_SW_OFF_CLEAR, "SW_OFF_CLEAR");
    power_up();

    phase = "unfolded again";
    tick(1000);

    // drain
    phase = "drain";
    traffic_on = 1'b0;
    for (int n = 0; n < TIMEOUT; n++) begin
      bit busy;
      busy = 1'b0;
      for (int c = 0; c < CORES; c++) begin
        busy = busy || core_state[c] != CORE_IDLE;
      end
      if (!busy) begin
        break;
      end
      tick(1);
    end
    tick(20);

    $display("requests completed: %0d (%0d READs, %0d STOREs), %0d of them with the rail off", completed, completed_read, completed_store, completed_off);
    $display("rail of banks 4 to 7 off for %0d cycles of %0d", rail_off_cycles, cycle);
    watch_known();
    $display("top flops known at the end and watched since they became known: %0d of %0d, %0d data registers left out, %0d became unknown",
             ones(flop_watch), flop_count, flops_data, flops_lost);
    $display("clamp outputs checked in %0d cycles, %0d unknown data bits past released clamps; cycles with the outputs of banks 4 to 7 unknown: %0d %0d %0d %0d",
             clamp_cycles, clamp_released_unknown, dut.\g_bank[4].u_bank .unknown_cycles, dut.\g_bank[5].u_bank .unknown_cycles,
             dut.\g_bank[6].u_bank .unknown_cycles, dut.\g_bank[7].u_bank .unknown_cycles);
    if (dut.\g_bank[4].u_bank .unknown_cycles == 0 || dut.\g_bank[5].u_bank .unknown_cycles == 0
        || dut.\g_bank[6].u_bank .unknown_cycles == 0 || dut.\g_bank[7].u_bank .unknown_cycles == 0) begin
      fail("a switched bank never drove unknowns");
    end
    if (completed_off < MIN_OFF_REQUESTS) begin
      fail($sformatf("only %0d requests completed with the rail off", completed_off));
    end
    if (rail_off_cycles == 0) begin
      fail("the rail never went off");
    end
    if (errors == 0) begin
      $display("XPOWER PASS");
    end else begin
      $display("%0d errors", errors);
      $display("XPOWER FAIL");
    end
    $finish;
  end

endmodule

// stands in for each hn_bank macro of the top netlist: the bank's own netlist, with unknowns while its rail is off.
// The netlist copy sets SWITCHED on banks 4 to 7.
module hn_tb_xbank #(
  parameter bit SWITCHED = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   bank_id,
  input  logic         fold,
  input  logic [3:0]   threshold,
  input  logic         req_valid,
  input  logic [83:0]  req_data,
  output logic         req_ready,
  output logic         rd_ok,
  output logic         rsp_valid,
  output logic [127:0] rsp_data,
  output logic         l2_req_valid,
  output logic [79:0]  l2_req_data,
  input  logic         l2_req_credit,
  input  logic         l2_fill_valid,
  input  logic [69:0]  l2_fill_data,
  input  logic         l2_hi_req_credit,
  input  logic         l2_hi_fill_valid,
  input  logic [69:0]  l2_hi_fill_data,
  output logic [15:0]  drained,
  output logic         evt_valid,
  output logic [3:0]   evt_core,
  output logic         evt_kind,
  output logic         idle,
  output logic         init_done,
  input  logic         sweep_start,
  input  logic         sweep_upper,
  output logic         sweep_done,
  output logic         parity_err,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic         powered;
  logic         driving;
  logic         reset_seen = 1'b0;
  bit           scrambled = 1'b0;
  logic         core_req_ready;
  logic         core_rd_ok;
  logic         core_rsp_valid;
  logic [127:0] core_rsp_data;
  logic         core_l2_req_valid;
  logic [79:0]  core_l2_req_data;
  logic [15:0]  core_drained;
  logic         core_evt_valid;
  logic [3:0]   core_evt_core;
  logic         core_evt_kind;
  logic         core_idle;
  logic         core_init_done;
  logic         core_sweep_done;
  logic         core_parity_err;
  logic [3:0]   core_scan_out;

  assign powered = !SWITCHED || hn_tb_xpower.upper_rail_on;
  assign driving = powered && reset_seen;

  // each flop and latch holds 0 or 1 when the reset comes. Unknowns would stay, because reset and
  // state reconverge in the netlist's logic (the clear's set counter, for one) where the RTL resets exactly.
  `include "xpower_bank_state.svh"

  always @(negedge clk) begin
    if (!powered) begin
      scrambled = 1'b0;
    end else if (!scrambled && rst_n === 1'b0) begin
      scramble_state();
      scrambled = 1'b1;
    end
  end

  // unpowered, every input is unknown, so each register the clock reaches becomes unknown
  hn_bank u_core (
    .clk(clk),
    .rst_n(powered ? rst_n : 1'bx),
    .bank_id(powered ? bank_id : 2'bx),
    .fold(powered ? fold : 1'bx),
    .threshold(powered ? threshold : 4'bx),
    .req_valid(powered ? req_valid : 1'bx),
    .req_data(powered ? req_data : 84'bx),
    .req_ready(core_req_ready),
    .rd_ok(core_rd_ok),
    .rsp_valid(core_rsp_valid),
    .rsp_data(core_rsp_data),
    .l2_req_valid(core_l2_req_valid),
    .l2_req_data(core_l2_req_data),
    .l2_req_credit(powered ? l2_req_credit : 1'bx),
    .l2_fill_valid(powered ? l2_fill_valid : 1'bx),
    .l2_fill_data(powered ? l2_fill_data : 70'bx),
    .l2_hi_req_credit(powered ? l2_hi_req_credit : 1'bx),
    .l2_hi_fill_valid(powered ? l2_hi_fill_valid : 1'bx),
    .l2_hi_fill_data(powered ? l2_hi_fill_data : 70'bx),
    .drained(core_drained),
    .evt_valid(core_evt_valid),
    .evt_core(core_evt_core),
    .evt_kind(core_evt_kind),
    .idle(core_idle),
    .init_done(core_init_done),
    .sweep_start(powered ? sweep_start : 1'bx),
    .sweep_upper(powered ? sweep_upper : 1'bx),
    .sweep_done(core_sweep_done),
    .parity_err(core_parity_err),
    .scan_en(powered ? scan_en : 1'bx),
    .scan_in(powered ? scan_in : 4'bx),
    .scan_out(core_scan_out)
  );

  // and every output is unknown, as it is after power-up until the bank's reset has acted
  assign req_ready = driving ? core_req_ready : 1'bx;
  assign rd_ok = driving ? core_rd_ok : 1'bx;
  assign rsp_valid = driving ? core_rsp_valid : 1'bx;
  assign rsp_data = driving ? core_rsp_data : 128'bx;
  assign l2_req_valid = driving ? core_l2_req_valid : 1'bx;
  assign l2_req_data = driving ? core_l2_req_data : 80'bx;
  assign drained = driving ? core_drained : 16'bx;
  assign evt_valid = driving ? core_evt_valid : 1'bx;
  assign evt_core = driving ? core_evt_core : 4'bx;
  assign evt_kind = driving ? core_evt_kind : 1'bx;
  assign idle = driving ? core_idle : 1'bx;
  assign init_done = driving ? core_init_done : 1'bx;
  assign sweep_done = driving ? core_sweep_done : 1'bx;
  assign parity_err = driving ? core_parity_err : 1'bx;
  assign scan_out = driving ? core_scan_out : 4'bx;

  // the directory SRAMs lose their contents
  always @(negedge powered) begin
    for (int a = 0; a < 256; a++) begin
      u_core.\g_way[0].u_sram.u_ram .mem[a] = 'x;
      u_core.\g_way[1].u_sram.u_ram .mem[a] = 'x;
      u_core.\g_way[2].u_sram.u_ram .mem[a] = 'x;
      u_core.\g_way[3].u_sram.u_ram .mem[a] = 'x;
    end
    u_core.\g_way[0].u_sram.u_ram .rd_out = 'x;
    u_core.\g_way[1].u_sram.u_ram .rd_out = 'x;
    u_core.\g_way[2].u_sram.u_ram .rd_out = 'x;
    u_core.\g_way[3].u_sram.u_ram .rd_out = 'x;
  end

  int unknown_cycles = 0;

  always @(posedge clk) begin
    if (hn_tb_xpower.checking && hn_tb_xpower.unknown({req_ready, rd_ok, rsp_valid, l2_req_valid, drained, evt_valid, idle, init_done})) begin
      unknown_cycles++;
    end
  end

  always @(posedge clk) begin
    if (!powered) begin
      reset_seen <= 1'b0;
    end else if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // what the always-on top drives into every bank, powered or not
  always @(negedge clk) begin
    if (hn_tb_xpower.checking) begin
      if (hn_tb_xpower.unknown({rst_n, bank_id, fold, threshold, req_valid, l2_req_credit, l2_fill_valid, l2_hi_req_credit,
                      l2_hi_fill_valid, sweep_start, sweep_upper, scan_en})) begin
        hn_tb_xpower.fail($sformatf("%m: control inputs rst_n %b, bank_id %b, fold %b, threshold %b, req_valid %b, credits %b %b, fills %b %b, sweep %b %b, scan_en %b",
                                    rst_n, bank_id, fold, threshold, req_valid, l2_req_credit, l2_hi_req_credit, l2_fill_valid,
                                    l2_hi_fill_valid, sweep_start, sweep_upper, scan_en));
      end
      if ((req_valid === 1'b1 && hn_tb_xpower.unknown(req_data)) || (l2_fill_valid === 1'b1 && hn_tb_xpower.unknown(l2_fill_data))
          || (l2_hi_fill_valid === 1'b1 && hn_tb_xpower.unknown(l2_hi_fill_data))) begin
        hn_tb_xpower.fail($sformatf("%m: request or fill data unknown while valid"));
      end
    end
  end

  // and what a powered bank drives once its reset has been seen
  always @(negedge clk) begin
    if (hn_tb_xpower.checking && powered && reset_seen) begin
      if (hn_tb_xpower.unknown({core_req_ready, core_rd_ok, core_rsp_valid, core_l2_req_valid, core_drained, core_evt_valid,
                      core_idle, core_init_done, core_sweep_done, core_parity_err})) begin
        hn_tb_xpower.fail($sformatf("%m: outputs req_ready %b, rd_ok %b, rsp_valid %b, l2_req_valid %b, drained %b, evt_valid %b, idle %b, init_done %b, sweep_done %b, parity_err %b",
                                    core_req_ready, core_rd_ok, core_rsp_valid, core_l2_req_valid, core_drained, core_evt_valid,
                                    core_idle, core_init_done, core_sweep_done, core_parity_err));
      end
    end
  end

endmodule
