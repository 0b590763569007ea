module hn_bank_sweep (
  input  logic            clk,
  input  logic            rst_n,
  // the bank's rst_n pin, read only by the checks, which must not judge the random state before the reset stage has acted
  input  logic            rst_in_n,
  input  logic [1:0]      bank_id,
  input  logic            sweep_start,
  input  logic            sweep_upper,
  input  logic [3:0]      way_valid,
  input  logic [3:0][23:0] way_tag,
  input  logic [3:0][15:0] way_sharers,
  input  logic            queue_full,
  output logic            init_done,
  output logic            cleared,
  output logic            busy,
  output logic            sweep_done,
  output logic [3:0]      sram_enable,
  output logic            sram_write,
  output logic [7:0]      sram_address,
  output logic            read,
  output logic            push,
  output logic [15:0]     push_dest,
  output logic [37:0]     push_wa
);

  typedef enum logic [2:0] {
    CLEAR,
    READY,
    READ,
    LATCH,
    EMIT,
    WRITE
  } state_t;

  state_t     state;
  logic [7:0] set;
  logic       upper;
  logic [3:0] emitted;
  logic [3:0] leave;
  logic [3:0] pending;
  logic [3:0] pick;
  logic       last_set;
  logic [23:0] pick_tag;

  // ways that leave this bank
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      leave[w] = way_valid[w] && (!upper || way_tag[w][23]);
      pending[w] = leave[w] && (way_sharers[w] != 16'd0) && !emitted[w];
    end
  end

  always_comb begin
    pick = 4'd0;
    for (int w = 3; w >= 0; w--) begin
      if (pending[w]) begin
        pick = 4'd0;
        pick[w] = 1'b1;
      end
    end
  end

  always_comb begin
    push_dest = 16'd0;
    pick_tag = 24'd0;
    for (int w = 0; w < 4; w++) begin
      if (pick[w]) begin
        push_dest = push_dest | way_sharers[w];
        pick_tag = pick_tag | way_tag[w];
      end
    end
  end

  assign push_wa = {pick_tag[22:0], set, pick_tag[23], bank_id, 4'd0};
  assign push = state == EMIT && pending != 4'd0 && !queue_full;
  assign last_set = set == 8'hff;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
      set <= 8'd0;
      init_done <= 1'b0;
      sweep_done <= 1'b0;
      upper <= 1'b0;
      emitted <= 4'd0;
    end else begin
      sweep_done <= 1'b0;
      case (state)
        CLEAR: begin
          set <= set + 8'd1;
          if (last_set) begin
            state <= READY;
            init_done <= 1'b1;
          end
        end
        READY: begin
          if (sweep_start) begin
            state <= READ;
            upper <= sweep_upper;
            set <= 8'd0;
          end
        end
        READ: begin
          state <= LATCH;
        end
        LATCH: begin
          state <= EMIT;
          emitted <= 4'd0;
        end
        EMIT: begin
          if (pending != 4'd0) begin
            if (!queue_full) begin
              emitted <= emitted | pick;
            end
          end else if (leave != 4'd0) begin
            state <= WRITE;
          end else if (last_set) begin
            state <= READY;
            sweep_done <= 1'b1;
          end else begin
            state <= READ;
            set <= set + 8'd1;
          end
        end
        WRITE: begin
          if (last_set) begin
            state <= READY;
            sweep_done <= 1'b1;
          end else begin
            state <= READ;
            set <= set + 8'd1;
          end
        end
        default: begin
          state <= READY;
        end
      endcase
    end
  end

  // the same as init_done, decoded apart so that the port's register drives only the port
  assign cleared = state != CLEAR;

  // directory port while clearing or sweeping
  assign busy = state != READY;
  assign read = state == READ;
  assign sram_address = set;
  assign sram_write = state == CLEAR || state == WRITE;

  always_comb begin
    case (state)
      CLEAR: sram_enable = 4'hf;
      READ: sram_enable = 4'hf;
      WRITE: sram_enable = leave;
      default: sram_enable = 4'h0;
    endcase
  end

  sweep_only_when_ready: assert property (@(posedge clk) disable iff (!rst_n || !rst_in_n) !sweep_start || state == READY);

endmodule
