module hn_top_port_buffer (
  input  logic        clk,
  input  logic        rst_n,
  // the unsynchronized reset, read only by the checks, which must not judge the random state before rst_n has acted
  input  logic        rst_in_n,
  input  logic        scan_en,
  input  logic        open,
  input  logic        fold,
  input  logic        in_valid,
  input  logic [79:0] in_data,
  output logic        in_ready,
  output logic [79:0] head_data,
  output logic [7:0]  head_target,
  output logic        head_read,
  output logic        head_barrier,
  input  logic        pop,
  output logic        reserved_error
);

  import hn_pkg::*;

  logic        head_valid;
  logic        tail_valid;
  logic [79:0] tail_data;
  logic        accept;
  logic        legal;
  logic        push;
  logic        head_open;
  logic        tail_open;
  logic        head_valid_next;
  logic        tail_valid_next;
  logic [79:0] head_source;
  logic [3:0]  head_opcode;
  logic [2:0]  head_bank;
  logic        head_clk;
  logic        tail_clk;

  // entry filter
  assign accept = in_valid & in_ready;
  assign legal = (in_data[REQ_OP_HI:REQ_OP_LO] == OP_READ)
               | (in_data[REQ_OP_HI:REQ_OP_LO] == OP_STORE)
               | (in_data[REQ_OP_HI:REQ_OP_LO] == OP_EVICT)
               | (in_data[REQ_OP_HI:REQ_OP_LO] == OP_BARRIER);
  assign push = accept & legal;

  // entry moves
  assign head_valid_next = tail_valid | (head_valid & ~pop) | push;
  assign tail_valid_next = head_valid & ~pop & (tail_valid | push);

  // the head takes the tail only when both are full, so the source select is a register
  assign head_source = tail_valid ? tail_data : in_data;

  // entry data: the gates open on the buffer's own state, never on a request input, whose path
  // would end at the gate's early clock. An entry may then load a cycle's input without a push,
  // and stays invalid
  assign head_open = ~head_valid | pop;
  assign tail_open = head_valid & ~tail_valid;

  hn_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_open),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  hn_clock_gate u_tail_gate (
    .clk(clk),
    .enable(tail_open),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_source;
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= in_data;
  end

  // head flags from the head's own registers
  assign head_opcode = head_data[REQ_OP_HI:REQ_OP_LO];
  assign head_bank = head_data[REQ_WA_LO+6:REQ_WA_LO+4];

  always_comb begin
    head_target = '0;
    if (head_valid && head_opcode != OP_BARRIER) begin
      if (fold) begin
        head_target[{1'b0, head_bank[1:0]}] = 1'b1;
      end else begin
        head_target[head_bank] = 1'b1;
      end
    end
  end

  assign head_read = head_valid & (head_opcode == OP_READ);
  assign head_barrier = head_valid & (head_opcode == OP_BARRIER);

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      in_ready <= 1'b0;
      reserved_error <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      // ready counts a dropped request as kept, so that no opcode decode lies between the
      // request pins and this register. The port may then refuse one cycle after a drop.
      in_ready <= open & ~(head_valid & ~pop & (tail_valid | accept));
      reserved_error <= accept & ~legal;
    end
  end

  // checks
  no_push_when_full: assert property (@(posedge clk) disable iff (!rst_n || !rst_in_n) !(push && tail_valid));
  no_pop_when_empty: assert property (@(posedge clk) disable iff (!rst_n || !rst_in_n) !(pop && !head_valid));

endmodule
