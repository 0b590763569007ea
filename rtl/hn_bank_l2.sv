module hn_bank_l2 #(
  parameter int PFT_ENTRIES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  // the bank's rst_n pin, read only by the checks, which must not judge the random state before the reset stage has acted
  input  logic         rst_in_n,
  input  logic         scan_en,
  input  logic         send,
  input  logic         send_upper,
  input  logic [79:0]  send_data,
  output logic         l2_req_valid,
  output logic [79:0]  l2_req_data,
  input  logic         l2_req_credit,
  input  logic         l2_fill_valid,
  input  logic [69:0]  l2_fill_data,
  input  logic         l2_hi_req_credit,
  input  logic         l2_hi_fill_valid,
  input  logic [69:0]  l2_hi_fill_data,
  output logic [4:0]   own_credits,
  output logic [4:0]   upper_credits,
  output logic [PFT_ENTRIES-1:0] fill_entry,
  output logic [66:0]  fill_data,
  output logic [PFT_ENTRIES-1:0] upper_fill_entry,
  output logic [66:0]  upper_fill_data
);

  import hn_pkg::*;

  logic own_credit_return;
  logic upper_credit_return;
  logic own_send;
  logic upper_send;
  logic request_clk;

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
    end else begin
      l2_req_valid <= send;
    end
  end

  // the data register holds by its clock gate, so that its outputs drive the port alone
  hn_clock_gate u_request_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    l2_req_data <= send_data;
  end

  // boundary registers, cleared in reset so that beats and credits are dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_credit_return <= 1'b0;
      upper_credit_return <= 1'b0;
    end else begin
      own_credit_return <= l2_req_credit;
      upper_credit_return <= l2_hi_req_credit;
    end
  end

  // the entry is decoded ahead of the register, because each select drives a whole line buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_entry <= '0;
      upper_fill_entry <= '0;
    end else begin
      for (int k = 0; k < PFT_ENTRIES; k++) begin
        fill_entry[k] <= l2_fill_valid && l2_fill_data[L2F_INDEX_HI:L2F_INDEX_LO] == 3'(k);
        upper_fill_entry[k] <= l2_hi_fill_valid && l2_hi_fill_data[L2F_INDEX_HI:L2F_INDEX_LO] == 3'(k);
      end
    end
  end

  // beats are loaded every cycle and used only where an entry select is set
  always_ff @(posedge clk) begin
    fill_data <= l2_fill_data[L2F_BEAT_HI:L2F_DATA_LO];
    upper_fill_data <= l2_hi_fill_data[L2F_BEAT_HI:L2F_DATA_LO];
  end

  // credit counters
  assign own_send = send && !send_upper;
  assign upper_send = send && send_upper;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_credits <= 5'd16;
    end else if (own_credit_return != own_send) begin
      if (own_send) begin
        own_credits <= own_credits - 5'd1;
      end else begin
        own_credits <= own_credits + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_credits <= 5'd16;
    end else if (upper_credit_return != upper_send) begin
      if (upper_send) begin
        upper_credits <= upper_credits - 5'd1;
      end else begin
        upper_credits <= upper_credits + 5'd1;
      end
    end
  end

  no_send_without_credit: assert property (@(posedge clk) disable iff (!rst_n || !rst_in_n) !send || (send_upper ? upper_credits != 5'd0 : own_credits != 5'd0));

  one_beat_per_entry: assert property (@(posedge clk) disable iff (!rst_n || !rst_in_n) (fill_entry & upper_fill_entry) == '0);

  no_credit_overflow: assert property (@(posedge clk) disable iff (!rst_n || !rst_in_n) !(own_credit_return && !own_send && own_credits == 5'd16) && !(upper_credit_return && !upper_send && upper_credits == 5'd16));

endmodule
