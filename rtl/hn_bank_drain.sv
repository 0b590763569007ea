module hn_bank_drain (
  input  logic        clk,
  input  logic        rst_n,
  // the bank's rst_n pin, read only by the checks, which must not judge the random state before the reset stage has acted
  input  logic        rst_in_n,
  input  logic        taken,
  input  logic [3:0]  taken_core,
  input  logic        decided,
  input  logic [3:0]  decided_core,
  input  logic        sent,
  input  logic [3:0]  sent_core,
  output logic [15:0] drained
);

  logic [15:0][2:0] count;
  logic [15:0][2:0] count_next;

  // stores of each core between the input register and their response
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      count_next[c] = count[c];
      if (taken && taken_core == 4'(c)) begin
        count_next[c] = count_next[c] + 3'd1;
      end
      if (decided && decided_core == 4'(c)) begin
        count_next[c] = count_next[c] - 3'd1;
      end
      if (sent && sent_core == 4'(c)) begin
        count_next[c] = count_next[c] - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      drained <= 16'hffff;
    end else begin
      count <= count_next;
      for (int c = 0; c < 16; c++) begin
        drained[c] <= count_next[c] == 3'd0;
      end
    end
  end

  for (genvar c = 0; c < 16; c++) begin : g_check
    count_no_wrap: assert property (@(posedge clk) disable iff (!rst_n || !rst_in_n) !(count[c] == 3'd7 && count_next[c] == 3'd0) && !(count[c] == 3'd0 && count_next[c] == 3'd7));
  end

endmodule
