module hn_top_arbiter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [15:0]       head_target,
  input  logic [15:0]       head_read,
  input  logic [15:0][79:0] head_data,
  input  logic              bank_ready,
  input  logic              bank_rd_ok,
  input  logic              hold,
  output logic [15:0]       grant,
  output logic              req_valid,
  output logic [83:0]       req_data
);

  logic        accept_any;
  logic        accept_read;
  logic [15:0] candidate;
  logic [15:0] masked;
  logic [15:0] first_masked;
  logic [15:0] first_any;
  logic [15:0] priority_mask;
  logic [3:0]  grant_core;
  logic [79:0] grant_data;

  // candidates
  assign accept_any = bank_ready & ~hold;
  assign accept_read = accept_any & bank_rd_ok;

  for (genvar c = 0; c < 16; c++) begin : g_candidate
    assign candidate[c] = head_target[c] & (head_read[c] ? accept_read : accept_any);
  end

  // round robin: lowest candidate above the last grant, else lowest candidate
  assign masked = candidate & priority_mask;
  assign first_masked = masked & (~masked + 16'd1);
  assign first_any = candidate & (~candidate + 16'd1);
  assign grant = (masked != '0) ? first_masked : first_any;
  assign req_valid = candidate != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (req_valid) begin
      priority_mask <= ~(grant | (grant - 16'd1));
    end
  end

  // one-hot mux
  always_comb begin
    grant_core = '0;
    grant_data = '0;
    for (int c = 0; c < 16; c++) begin
      grant_core = grant_core | ({4{grant[c]}} & 4'(c));
      grant_data = grant_data | ({80{grant[c]}} & head_data[c]);
    end
  end

  assign req_data = {grant_core, grant_data};

  // checks
  valid_only_when_ready: assert property (@(posedge clk) disable iff (!rst_n) !(req_valid && !bank_ready));

endmodule
