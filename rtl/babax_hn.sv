module babax_hn (
  input  logic         clk,
  // the reset synchronizer takes the pin asynchronously and the checks read it at clk
  // verilator lint_off SYNCASYNCNET
  input  logic         rst_n,
  // verilator lint_on SYNCASYNCNET

  // core requests
  input  logic         creq0_valid,
  input  logic [79:0]  creq0_data,
  output logic         creq0_ready,
  input  logic         creq1_valid,
  input  logic [79:0]  creq1_data,
  output logic         creq1_ready,
  input  logic         creq2_valid,
  input  logic [79:0]  creq2_data,
  output logic         creq2_ready,
  input  logic         creq3_valid,
  input  logic [79:0]  creq3_data,
  output logic         creq3_ready,
  input  logic         creq4_valid,
  input  logic [79:0]  creq4_data,
  output logic         creq4_ready,
  input  logic         creq5_valid,
  input  logic [79:0]  creq5_data,
  output logic         creq5_ready,
  input  logic         creq6_valid,
  input  logic [79:0]  creq6_data,
  output logic         creq6_ready,
  input  logic         creq7_valid,
  input  logic [79:0]  creq7_data,
  output logic         creq7_ready,
  input  logic         creq8_valid,
  input  logic [79:0]  creq8_data,
  output logic         creq8_ready,
  input  logic         creq9_valid,
  input  logic [79:0]  creq9_data,
  output logic         creq9_ready,
  input  logic         creq10_valid,
  input  logic [79:0]  creq10_data,
  output logic         creq10_ready,
  input  logic         creq11_valid,
  input  logic [79:0]  creq11_data,
  output logic         creq11_ready,
  input  logic         creq12_valid,
  input  logic [79:0]  creq12_data,
  output logic         creq12_ready,
  input  logic         creq13_valid,
  input  logic [79:0]  creq13_data,
  output logic         creq13_ready,
  input  logic         creq14_valid,
  input  logic [79:0]  creq14_data,
  output logic         creq14_ready,
  input  logic         creq15_valid,
  input  logic [79:0]  creq15_data,
  output logic         creq15_ready,

  // responses, north copy
  output logic         crsp_n0_valid,
  output logic [127:0] crsp_n0_data,
  output logic         crsp_n1_valid,
  output logic [127:0] crsp_n1_data,
  output logic         crsp_n2_valid,
  output logic [127:0] crsp_n2_data,
  output logic         crsp_n3_valid,
  output logic [127:0] crsp_n3_data,
  output logic         crsp_n4_valid,
  output logic [127:0] crsp_n4_data,
  output logic         crsp_n5_valid,
  output logic [127:0] crsp_n5_data,
  output logic         crsp_n6_valid,
  output logic [127:0] crsp_n6_data,
  output logic         crsp_n7_valid,
  output logic [127:0] crsp_n7_data,

  // responses, south copy
  output logic         crsp_s0_valid,
  output logic [127:0] crsp_s0_data,
  output logic         crsp_s1_valid,
  output logic [127:0] crsp_s1_data,
  output logic         crsp_s2_valid,
  output logic [127:0] crsp_s2_data,
  output logic         crsp_s3_valid,
  output logic [127:0] crsp_s3_data,
  output logic         crsp_s4_valid,
  output logic [127:0] crsp_s4_data,
  output logic         crsp_s5_valid,
  output logic [127:0] crsp_s5_data,
  output logic         crsp_s6_valid,
  output logic [127:0] crsp_s6_data,
  output logic         crsp_s7_valid,
  output logic [127:0] crsp_s7_data,
  output logic [15:0]  crsp_bar_ack,

  // L2 slices
  output logic         l2_0_req_valid,
  output logic [79:0]  l2_0_req_data,
  input  logic         l2_0_req_credit,
  input  logic         l2_0_fill_valid,
  input  logic [69:0]  l2_0_fill_data,
  output logic         l2_1_req_valid,
  output logic [79:0]  l2_1_req_data,
  input  logic         l2_1_req_credit,
  input  logic         l2_1_fill_valid,
  input  logic [69:0]  l2_1_fill_data,
  output logic         l2_2_req_valid,
  output logic [79:0]  l2_2_req_data,
  input  logic         l2_2_req_credit,
  input  logic         l2_2_fill_valid,
  input  logic [69:0]  l2_2_fill_data,
  output logic         l2_3_req_valid,
  output logic [79:0]  l2_3_req_data,
  input  logic         l2_3_req_credit,
  input  logic         l2_3_fill_valid,
  input  logic [69:0]  l2_3_fill_data,
  output logic         l2_4_req_valid,
  output logic [79:0]  l2_4_req_data,
  input  logic         l2_4_req_credit,
  input  logic         l2_4_fill_valid,
  input  logic [69:0]  l2_4_fill_data,
  output logic         l2_5_req_valid,
  output logic [79:0]  l2_5_req_data,
  input  logic         l2_5_req_credit,
  input  logic         l2_5_fill_valid,
  input  logic [69:0]  l2_5_fill_data,
  output logic         l2_6_req_valid,
  output logic [79:0]  l2_6_req_data,
  input  logic         l2_6_req_credit,
  input  logic         l2_6_fill_valid,
  input  logic [69:0]  l2_6_fill_data,
  output logic         l2_7_req_valid,
  output logic [79:0]  l2_7_req_data,
  input  logic         l2_7_req_credit,
  input  logic         l2_7_fill_valid,
  input  logic [69:0]  l2_7_fill_data,

  // register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // power and test
  output logic         pwr_sw_off,
  input  logic         pwr_sw_good,
  input  logic         scan_mode,
  input  logic         scan_en,
  // the top's own chains 32 to 40 are stitched in the layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [40:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [40:0]  scan_out
);

  logic                core_rst_n;
  logic                reg_port_rst_n;

  logic [15:0]         creq_valid;
  logic [15:0][79:0]   creq_data;
  logic [15:0]         creq_ready;
  logic                ports_open;

  logic [15:0][79:0]   head_data;
  logic [15:0][7:0]    head_target;
  logic [15:0]         head_read;
  logic [15:0]         head_barrier;
  logic [15:0]         head_pop;
  logic [15:0]         core_granted;
  logic [15:0]         barrier_pop;
  logic [15:0]         reserved_error;

  logic [7:0][15:0]    bank_target;
  logic [7:0][15:0]    taken;
  logic [7:0]          bank_req_valid;
  logic [7:0][83:0]    bank_req_data;
  logic [7:0]          bank_rst_n;

  // bank outputs as driven
  logic [7:0]          raw_req_ready;
  logic [7:0]          raw_rd_ok;
  logic [7:0]          raw_rsp_valid;
  logic [7:0][127:0]   raw_rsp_data;
  logic [7:0]          raw_l2_req_valid;
  logic [7:0][79:0]    raw_l2_req_data;
  logic [7:0][15:0]    raw_drained;
  logic [7:0]          raw_evt_valid;
  logic [7:0][3:0]     raw_evt_core;
  logic [7:0]          raw_evt_kind;
  logic [7:0]          raw_idle;
  logic [7:0]          raw_init_done;
  logic [7:0]          raw_sweep_done;
  logic [7:0]          raw_parity_err;
  logic [7:0][3:0]     raw_scan_out;

  // bank outputs after the clamps
  logic [7:0]          bank_req_ready;
  logic [7:0]          bank_rd_ok;
  logic [7:0]          rsp_valid;
  logic [7:0][127:0]   rsp_data;
  logic [7:0]          bank_l2_req_valid;
  logic [7:0][79:0]    bank_l2_req_data;
  logic [7:0][15:0]    bank_drained;
  logic [7:0]          evt_valid;
  logic [7:0][3:0]     evt_core;
  logic [7:0]          evt_kind;
  logic [7:0]          bank_idle;
  logic [7:0]          bank_init_done;
  logic [7:0]          bank_sweep_done;
  logic [7:0]          bank_parity_err;
  logic [7:0][3:0]     bank_scan_out;

  // L2 links
  logic [7:0]          slice_req_valid;
  logic [7:0][79:0]    slice_req_data;
  logic [7:0]          slice_req_credit;
  logic [7:0]          slice_fill_valid;
  logic [7:0][69:0]    slice_fill_data;
  logic [7:0]          bank_fill_valid;
  logic [7:0][69:0]    bank_fill_data;
  logic [7:0]          bank_req_credit;
  logic [7:0]          bank_hi_fill_valid;
  logic [7:0][69:0]    bank_hi_fill_data;
  logic [7:0]          bank_hi_req_credit;

  // power controller
  logic                fold;
  logic [3:0]          upper_isolation;
  logic                bank_reset;
  logic [7:0]          hold;
  logic [7:0]          sweep_start;
  logic                sweep_upper;
  logic [8:0]          power_state;

  // registers
  logic                access;
  logic                access_write;
  logic [7:0]          access_address;
  logic [31:0]         access_write_data;
  logic [31:0]         access_read_data;
  logic [3:0]          threshold;
  logic [31:0]         epoch_length;
  logic                epoch_restart;
  logic                power_command;
  logic [31:0]         epoch_count;
  logic [4:0]          count_select;
  logic [31:0]         count_value;

  // port mapping
  assign creq_valid[0] = creq0_valid;
  assign creq_valid[1] = creq1_valid;
  assign creq_valid[2] = creq2_valid;
  assign creq_valid[3] = creq3_valid;
  assign creq_valid[4] = creq4_valid;
  assign creq_valid[5] = creq5_valid;
  assign creq_valid[6] = creq6_valid;
  assign creq_valid[7] = creq7_valid;
  assign creq_valid[8] = creq8_valid;
  assign creq_valid[9] = creq9_valid;
  assign creq_valid[10] = creq10_valid;
  assign creq_valid[11] = creq11_valid;
  assign creq_valid[12] = creq12_valid;
  assign creq_valid[13] = creq13_valid;
  assign creq_valid[14] = creq14_valid;
  assign creq_valid[15] = creq15_valid;
  assign creq_data[0] = creq0_data;
  assign creq_data[1] = creq1_data;
  assign creq_data[2] = creq2_data;
  assign creq_data[3] = creq3_data;
  assign creq_data[4] = creq4_data;
  assign creq_data[5] = creq5_data;
  assign creq_data[6] = creq6_data;
  assign creq_data[7] = creq7_data;
  assign creq_data[8] = creq8_data;
  assign creq_data[9] = creq9_data;
  assign creq_data[10] = creq10_data;
  assign creq_data[11] = creq11_data;
  assign creq_data[12] = creq12_data;
  assign creq_data[13] = creq13_data;
  assign creq_data[14] = creq14_data;
  assign creq_data[15] = creq15_data;
  assign creq0_ready = creq_ready[0];
  assign creq1_ready = creq_ready[1];
  assign creq2_ready = creq_ready[2];
  assign creq3_ready = creq_ready[3];
  assign creq4_ready = creq_ready[4];
  assign creq5_ready = creq_ready[5];
  assign creq6_ready = creq_ready[6];
  assign creq7_ready = creq_ready[7];
  assign creq8_ready = creq_ready[8];
  assign creq9_ready = creq_ready[9];
  assign creq10_ready = creq_ready[10];
  assign creq11_ready = creq_ready[11];
  assign creq12_ready = creq_ready[12];
  assign creq13_ready = creq_ready[13];
  assign creq14_ready = creq_ready[14];
  assign creq15_ready = creq_ready[15];

  // response fan-out to both edges
  assign crsp_n0_valid = rsp_valid[0];
  assign crsp_n0_data = rsp_data[0];
  assign crsp_s0_valid = rsp_valid[0];
  assign crsp_s0_data = rsp_data[0];
  assign crsp_n1_valid = rsp_valid[1];
  assign crsp_n1_data = rsp_data[1];
  assign crsp_s1_valid = rsp_valid[1];
  assign crsp_s1_data = rsp_data[1];
  assign crsp_n2_valid = rsp_valid[2];
  assign crsp_n2_data = rsp_data[2];
  assign crsp_s2_valid = rsp_valid[2];
  assign crsp_s2_data = rsp_data[2];
  assign crsp_n3_valid = rsp_valid[3];
  assign crsp_n3_data = rsp_data[3];
  assign crsp_s3_valid = rsp_valid[3];
  assign crsp_s3_data = rsp_data[3];
  assign crsp_n4_valid = rsp_valid[4];
  assign crsp_n4_data = rsp_data[4];
  assign crsp_s4_valid = rsp_valid[4];
  assign crsp_s4_data = rsp_data[4];
  assign crsp_n5_valid = rsp_valid[5];
  assign crsp_n5_data = rsp_data[5];
  assign crsp_s5_valid = rsp_valid[5];
  assign crsp_s5_data = rsp_data[5];
  assign crsp_n6_valid = rsp_valid[6];
  assign crsp_n6_data = rsp_data[6];
  assign crsp_s6_valid = rsp_valid[6];
  assign crsp_s6_data = rsp_data[6];
  assign crsp_n7_valid = rsp_valid[7];
  assign crsp_n7_data = rsp_data[7];
  assign crsp_s7_valid = rsp_valid[7];
  assign crsp_s7_data = rsp_data[7];

  // L2 ports
  assign l2_0_req_valid = slice_req_valid[0];
  assign l2_0_req_data = slice_req_data[0];
  assign slice_req_credit[0] = l2_0_req_credit;
  assign slice_fill_valid[0] = l2_0_fill_valid;
  assign slice_fill_data[0] = l2_0_fill_data;
  assign l2_1_req_valid = slice_req_valid[1];
  assign l2_1_req_data = slice_req_data[1];
  assign slice_req_credit[1] = l2_1_req_credit;
  assign slice_fill_valid[1] = l2_1_fill_valid;
  assign slice_fill_data[1] = l2_1_fill_data;
  assign l2_2_req_valid = slice_req_valid[2];
  assign l2_2_req_data = slice_req_data[2];
  assign slice_req_credit[2] = l2_2_req_credit;
  assign slice_fill_valid[2] = l2_2_fill_valid;
  assign slice_fill_data[2] = l2_2_fill_data;
  assign l2_3_req_valid = slice_req_valid[3];
  assign l2_3_req_data = slice_req_data[3];
  assign slice_req_credit[3] = l2_3_req_credit;
  assign slice_fill_valid[3] = l2_3_fill_valid;
  assign slice_fill_data[3] = l2_3_fill_data;
  assign l2_4_req_valid = slice_req_valid[4];
  assign l2_4_req_data = slice_req_data[4];
  assign slice_req_credit[4] = l2_4_req_credit;
  assign slice_fill_valid[4] = l2_4_fill_valid;
  assign slice_fill_data[4] = l2_4_fill_data;
  assign l2_5_req_valid = slice_req_valid[5];
  assign l2_5_req_data = slice_req_data[5];
  assign slice_req_credit[5] = l2_5_req_credit;
  assign slice_fill_valid[5] = l2_5_fill_valid;
  assign slice_fill_data[5] = l2_5_fill_data;
  assign l2_6_req_valid = slice_req_valid[6];
  assign l2_6_req_data = slice_req_data[6];
  assign slice_req_credit[6] = l2_6_req_credit;
  assign slice_fill_valid[6] = l2_6_fill_valid;
  assign slice_fill_data[6] = l2_6_fill_data;
  assign l2_7_req_valid = slice_req_valid[7];
  assign l2_7_req_data = slice_req_data[7];
  assign slice_req_credit[7] = l2_7_req_credit;
  assign slice_fill_valid[7] = l2_7_fill_valid;
  assign slice_fill_data[7] = l2_7_fill_data;

  // reset synchronizers
  hn_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .rst_n(core_rst_n)
  );

  hn_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_in_n(reg_rst_n),
    .rst_n(reg_port_rst_n)
  );

  // ports stay closed until banks 0 to 3 have cleared their directories
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ports_open <= 1'b0;
    end else if (&bank_init_done[3:0]) begin
      ports_open <= 1'b1;
    end
  end

  // port buffers and barrier tracking
  for (genvar c = 0; c < 16; c++) begin : g_port
    logic [7:0] core_drained;
    logic [7:0] core_taken;
    logic       fold_copy;
    logic       port_fold;

    // fold copy beside the buffer, a cycle behind the controller's register
    (* keep *) always_ff @(posedge clk) begin
      fold_copy <= fold;
    end

    (* keep *) BUFx2_ASAP7_75t_R u_fold_hold (
      .A(fold_copy),
      .Y(port_fold)
    );

    hn_top_port_buffer u_buffer (
      .clk(clk),
      .rst_n(core_rst_n),
      .rst_in_n(rst_n),
      .scan_en(scan_en),
      .open(ports_open),
      .fold(port_fold),
      .in_valid(creq_valid[c]),
      .in_data(creq_data[c]),
      .in_ready(creq_ready[c]),
      .head_data(head_data[c]),
      .head_target(head_target[c]),
      .head_read(head_read[c]),
      .head_barrier(head_barrier[c]),
      .pop(head_pop[c]),
      .reserved_error(reserved_error[c])
    );

    for (genvar b = 0; b < 8; b++) begin : g_bank_bit
      assign core_drained[b] = bank_drained[b][c];
      assign core_taken[b] = taken[b][c];
      assign bank_target[b][c] = head_target[c][b];
    end

    assign core_granted[c] = |core_taken;
    assign head_pop[c] = core_granted[c] | barrier_pop[c];

    hn_top_barrier u_barrier (
      .clk(clk),
      .rst_n(core_rst_n),
      .granted(core_granted[c]),
      .head_barrier(head_barrier[c]),
      .drained(core_drained),
      .pop(barrier_pop[c]),
      .ack(crsp_bar_ack[c])
    );

    port_fold_held: assert property (@(posedge clk) disable iff (!core_rst_n || !rst_n || scan_mode) !((fold_copy != fold) || $past(fold_copy != fold)) || (&hold));
    one_grant_per_head: assert property (@(posedge clk) disable iff (!core_rst_n || !rst_n) (core_taken & (core_taken - 8'd1)) == '0);
  end

  // crossbar
  for (genvar b = 0; b < 8; b++) begin : g_cross
    hn_top_arbiter u_arbiter (
      .clk(clk),
      .rst_n(core_rst_n),
      .rst_in_n(rst_n),
      .head_target(bank_target[b]),
      .head_read(head_read),
      .head_data(head_data),
      .bank_ready(bank_req_ready[b]),
      .bank_rd_ok(bank_rd_ok[b]),
      .hold(hold[b]),
      .taken(taken[b]),
      .req_valid(bank_req_valid[b]),
      .req_data(bank_req_data[b])
    );
  end

  // banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic fold_copy;
    logic bank_fold;

    // fold copy beside the bank, in the always-on top for banks 4 to 7 too
    (* keep *) always_ff @(posedge clk) begin
      fold_copy <= fold;
    end

    (* keep *) BUFx2_ASAP7_75t_R u_fold_hold (
      .A(fold_copy),
      .Y(bank_fold)
    );

    if (b < 4) begin : g_always_on
      assign bank_rst_n[b] = core_rst_n;
    end else begin : g_switched
      assign bank_rst_n[b] = core_rst_n & ~bank_reset;
    end

    hn_bank u_bank (
      .clk(clk),
      .rst_n(bank_rst_n[b]),
      .bank_id(2'(b)),
      .fold(bank_fold),
      .threshold(threshold),
      .req_valid(bank_req_valid[b]),
      .req_data(bank_req_data[b]),
      .req_ready(raw_req_ready[b]),
      .rd_ok(raw_rd_ok[b]),
      .rsp_valid(raw_rsp_valid[b]),
      .rsp_data(raw_rsp_data[b]),
      .l2_req_valid(raw_l2_req_valid[b]),
      .l2_req_data(raw_l2_req_data[b]),
      .l2_req_credit(bank_req_credit[b]),
      .l2_fill_valid(bank_fill_valid[b]),
      .l2_fill_data(bank_fill_data[b]),
      .l2_hi_req_credit(bank_hi_req_credit[b]),
      .l2_hi_fill_valid(bank_hi_fill_valid[b]),
      .l2_hi_fill_data(bank_hi_fill_data[b]),
      .drained(raw_drained[b]),
      .evt_valid(raw_evt_valid[b]),
      .evt_core(raw_evt_core[b]),
      .evt_kind(raw_evt_kind[b]),
      .idle(raw_idle[b]),
      .init_done(raw_init_done[b]),
      .sweep_start(sweep_start[b]),
      .sweep_upper(sweep_upper),
      .sweep_done(raw_sweep_done[b]),
      .parity_err(raw_parity_err[b]),
      .scan_en(scan_en),
      .scan_in(scan_in[4*b+3:4*b]),
      .scan_out(raw_scan_out[b])
    );

    if (b < 4) begin : g_direct
      assign bank_req_ready[b] = raw_req_ready[b];
      assign bank_rd_ok[b] = raw_rd_ok[b];
      assign rsp_valid[b] = raw_rsp_valid[b];
      assign rsp_data[b] = raw_rsp_data[b];
      assign bank_l2_req_valid[b] = raw_l2_req_valid[b];
      assign bank_l2_req_data[b] = raw_l2_req_data[b];
      assign bank_drained[b] = raw_drained[b];
      assign evt_valid[b] = raw_evt_valid[b];
      assign evt_core[b] = raw_evt_core[b];
      assign evt_kind[b] = raw_evt_kind[b];
      assign bank_idle[b] = raw_idle[b];
      assign bank_init_done[b] = raw_init_done[b];
      assign bank_sweep_done[b] = raw_sweep_done[b];
      assign bank_parity_err[b] = raw_parity_err[b];
      assign bank_scan_out[b] = raw_scan_out[b];
    end else begin : g_clamp
      logic [224:0] low_in;
      logic [224:0] low_out;
      logic [16:0]  high_in;
      logic [16:0]  high_out;

      assign low_in = {
        raw_req_ready[b],
        raw_rd_ok[b],
        raw_rsp_valid[b],
        raw_rsp_data[b],
        raw_l2_req_valid[b],
        raw_l2_req_data[b],
        raw_evt_valid[b],
        raw_evt_core[b],
        raw_evt_kind[b],
        raw_init_done[b],
        raw_sweep_done[b],
        raw_parity_err[b],
        raw_scan_out[b]
      };

      hn_top_clamp #(
        .WIDTH(225),
        .CLAMP_HIGH(1'b0)
      ) u_clamp_low (
        .isolation(upper_isolation[b-4]),
        .data(low_in),
        .clamped(low_out)
      );

      assign {
        bank_req_ready[b],
        bank_rd_ok[b],
        rsp_valid[b],
        rsp_data[b],
        bank_l2_req_valid[b],
        bank_l2_req_data[b],
        evt_valid[b],
        evt_core[b],
        evt_kind[b],
        bank_init_done[b],
        bank_sweep_done[b],
        bank_parity_err[b],
        bank_scan_out[b]
      } = low_out;

      assign high_in = {raw_drained[b], raw_idle[b]};

      hn_top_clamp #(
        .WIDTH(17),
        .CLAMP_HIGH(1'b1)
      ) u_clamp_high (
        .isolation(upper_isolation[b-4]),
        .data(high_in),
        .clamped(high_out)
      );

      assign {bank_drained[b], bank_idle[b]} = high_out;
    end

    assign scan_out[4*b+3:4*b] = bank_scan_out[b];
  end

  assign scan_out[40:32] = '0;

  // L2 links, one per pair of slices b and b+4
  for (genvar b = 0; b < 4; b++) begin : g_link
    logic fold_copy;
    logic link_fold;

    // fold copy beside the link's registers in the east strip
    (* keep *) always_ff @(posedge clk) begin
      fold_copy <= fold;
    end

    (* keep *) BUFx2_ASAP7_75t_R u_fold_hold (
      .A(fold_copy),
      .Y(link_fold)
    );

    hn_top_l2_link u_link (
      .clk(clk),
      .rst_n(core_rst_n),
      .fold(link_fold),
      .low_req_valid(bank_l2_req_valid[b]),
      .low_req_data(bank_l2_req_data[b]),
      .high_req_valid(bank_l2_req_valid[b+4]),
      .high_req_data(bank_l2_req_data[b+4]),
      .low_slice_req_valid(slice_req_valid[b]),
      .low_slice_req_data(slice_req_data[b]),
      .low_slice_req_credit(slice_req_credit[b]),
      .low_slice_fill_valid(slice_fill_valid[b]),
      .low_slice_fill_data(slice_fill_data[b]),
      .high_slice_req_valid(slice_req_valid[b+4]),
      .high_slice_req_data(slice_req_data[b+4]),
      .high_slice_req_credit(slice_req_credit[b+4]),
      .high_slice_fill_valid(slice_fill_valid[b+4]),
      .high_slice_fill_data(slice_fill_data[b+4]),
      .low_fill_valid(bank_fill_valid[b]),
      .low_fill_data(bank_fill_data[b]),
      .low_req_credit(bank_req_credit[b]),
      .low_hi_fill_valid(bank_hi_fill_valid[b]),
      .low_hi_fill_data(bank_hi_fill_data[b]),
      .low_hi_req_credit(bank_hi_req_credit[b]),
      .high_fill_valid(bank_fill_valid[b+4]),
      .high_fill_data(bank_fill_data[b+4]),
      .high_req_credit(bank_req_credit[b+4])
    );

    link_fold_quiet: assert property (@(posedge clk) disable iff (!core_rst_n || !rst_n || scan_mode) (fold_copy == fold) || !(bank_l2_req_valid[b] || bank_l2_req_valid[b+4] || bank_hi_fill_valid[b] || bank_fill_valid[b+4] || bank_hi_req_credit[b] || bank_req_credit[b+4]));

    // banks 4 to 7 never take the upper half of another bank
    assign bank_hi_fill_valid[b+4] = 1'b0;
    assign bank_hi_fill_data[b+4] = '0;
    assign bank_hi_req_credit[b+4] = 1'b0;
  end

  // power controller
  hn_top_power u_power (
    .clk(clk),
    .rst_n(core_rst_n),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .pwr_sw_good(pwr_sw_good),
    .pwr_sw_off(pwr_sw_off),
    .command_valid(power_command),
    .command(access_write_data),
    .idle(bank_idle),
    .upper_init_done(bank_init_done[7:4]),
    .sweep_done(bank_sweep_done),
    .sweep_start(sweep_start),
    .sweep_upper(sweep_upper),
    .fold(fold),
    .upper_isolation(upper_isolation),
    .bank_reset(bank_reset),
    .hold(hold),
    .status(power_state)
  );

  // register port
  hn_top_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_port_rst_n),
    .reg_rst_in_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst_n(core_rst_n),
    .access(access),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data)
  );

  hn_top_registers u_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .access(access),
    .write(access_write),
    .address(access_address),
    .write_data(access_write_data),
    .read_data(access_read_data),
    .threshold(threshold),
    .epoch_length(epoch_length),
    .epoch_restart(epoch_restart),
    .power_command(power_command),
    .power_status({bank_idle, bank_init_done, 7'd0, power_state}),
    .reserved_error(reserved_error),
    .parity_error(bank_parity_err),
    .epoch_count(epoch_count),
    .count_select(count_select),
    .count_value(count_value)
  );

  // epoch counters
  hn_top_epoch u_epoch (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .epoch_length(epoch_length),
    .restart(epoch_restart),
    .event_valid(evt_valid),
    .event_core(evt_core),
    .event_kind(evt_kind),
    .epoch_count(epoch_count),
    .read_select(count_select),
    .read_value(count_value)
  );

endmodule
