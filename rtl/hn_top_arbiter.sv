module hn_top_arbiter (
  input  logic              clk,
  input  logic              rst_n,
  // the unsynchronized reset, read only by the checks, which must not judge the random state before rst_n has acted
  input  logic              rst_in_n,
  input  logic [15:0]       head_target,
  input  logic [15:0]       head_read,
  input  logic [15:0][79:0] head_data,
  input  logic              bank_ready,
  input  logic              bank_rd_ok,
  input  logic              hold,
  output logic [15:0]       taken,
  output logic              req_valid,
  output logic [83:0]       req_data
);

  logic [15:0] grant;
  logic        grant_valid;
  logic        accept_any;
  logic        accept_read;
  logic [15:0] write_target;
  logic [15:0] grant_all;
  logic [15:0] grant_write;
  logic [15:0] priority_mask;
  logic [3:0]  grant_core;
  logic [79:0] grant_data;

  // round robin: lowest candidate above the last grant, else lowest candidate. Each bit looks at
  // the OR of the bits below it, which maps to shallow trees where a borrow chain would ripple.
  function automatic logic [15:0] lowest(input logic [15:0] vector);
    for (int c = 0; c < 16; c++) begin
      lowest[c] = vector[c] & ~|(vector & ((16'd1 << c) - 16'd1));
    end
  endfunction

  function automatic logic [15:0] round_robin(input logic [15:0] candidate, input logic [15:0] mask);
    logic [15:0] masked;
    masked = candidate & mask;
    if (masked != '0) begin
      round_robin = lowest(masked);
    end else begin
      round_robin = lowest(candidate);
    end
  endfunction

  // the bits above a one-hot grant
  function automatic logic [15:0] mask_above(input logic [15:0] one_hot);
    for (int c = 0; c < 16; c++) begin
      mask_above[c] = |(one_hot & ((16'd1 << c) - 16'd1));
    end
  endfunction

  // ready, rd_ok and hold come late, so both outcomes are arbitrated first and they only select
  assign accept_any = bank_ready & ~hold;
  assign accept_read = accept_any & bank_rd_ok;
  assign write_target = head_target & ~head_read;
  assign grant_all = round_robin(head_target, priority_mask);
  assign grant_write = round_robin(write_target, priority_mask);

  always_comb begin
    if (accept_read) begin
      grant = grant_all;
      grant_valid = head_target != '0;
    end else if (accept_any) begin
      grant = grant_write;
      grant_valid = write_target != '0;
    end else begin
      grant = '0;
      grant_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (grant_valid) begin
      priority_mask <= mask_above(grant);
    end
  end

  // the grant ends in these registers. The bank is driven from them in the next cycle, in which the
  // granted head is still in its buffer, and the buffers pop from taken at the end of that cycle.
  // Arbiter, multiplexer and the wire along the spine did not fit in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
      req_valid <= 1'b0;
    end else begin
      taken <= grant;
      req_valid <= grant_valid;
    end
  end

  // one-hot mux of the heads by the registered grant
  always_comb begin
    grant_core = '0;
    grant_data = '0;
    for (int c = 0; c < 16; c++) begin
      grant_core = grant_core | ({4{taken[c]}} & 4'(c));
      grant_data = grant_data | ({80{taken[c]}} & head_data[c]);
    end
  end

  assign req_data = {grant_core, grant_data};

  // checks
  grant_only_when_ready: assert property (@(posedge clk) disable iff (!rst_n || !rst_in_n) !(grant_valid && !bank_ready));
  request_in_granted_slot: assert property (@(posedge clk) disable iff (!rst_n || !rst_in_n) req_valid == (taken != '0));
  // a taken head is still in its buffer for one cycle, and the bank is never ready on two edges in a row
  no_grant_of_taken_head: assert property (@(posedge clk) disable iff (!rst_n || !rst_in_n) (grant & taken) == '0);

endmodule
