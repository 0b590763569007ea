module hn_bank_rsp #(
  parameter int PFT_ENTRIES = 6
) (
  input  logic                              clk,
  input  logic                              rst_n,
  // the bank's rst_n pin, read only by the checks, which must not judge the random state before the reset stage has acted
  input  logic                              rst_in_n,
  input  logic                              scan_en,
  input  logic                              push,
  input  logic [15:0]                       push_dest,
  input  logic                              push_invalidate,
  input  logic [37:0]                       push_wa,
  input  logic [3:0]                        push_mask,
  input  logic [31:0]                       push_data,
  input  logic                              push_writer_valid,
  input  logic [3:0]                        push_writer,
  input  logic                              push_store,
  output logic                              queue_full,
  output logic                              queue_empty,
  input  logic [PFT_ENTRIES-1:0]            entry_ready,
  input  logic [PFT_ENTRIES-1:0][33:0]      entry_line,
  input  logic [PFT_ENTRIES-1:0][15:0]      entry_waiters,
  input  logic [PFT_ENTRIES-1:0][511:0]     entry_data,
  input  logic                              fill_blocked,
  output logic                              fill_active,
  output logic [PFT_ENTRIES-1:0]            fill_select,
  output logic [33:0]                       fill_line,
  output logic                              fill_waiting,
  output logic [PFT_ENTRIES-1:0]            start,
  output logic [PFT_ENTRIES-1:0]            free,
  output logic                              store_sent,
  output logic [3:0]                        store_writer,
  output logic                              rsp_valid,
  output logic [127:0]                      rsp_data
);

  import hn_pkg::*;

  localparam int QUEUE_W = 97;

  logic [1:0][QUEUE_W-1:0] queue;
  logic [1:0]              queue_count;
  logic [QUEUE_W-1:0]      push_entry;
  logic [QUEUE_W-1:0]      head;
  logic                    pop;
  logic                    last_from_queue;
  logic [2:0]              fill_beat;
  logic                    edge_beat;
  logic                    fill_go;
  logic                    send_fill;
  logic                    send_queue;
  logic [PFT_ENTRIES-1:0]  ready_pick;
  logic [PFT_ENTRIES-1:0]  later;
  logic [PFT_ENTRIES-1:0]  last_started;
  logic                    choosing;
  logic [63:0]             beat_data;
  logic [15:0]             fill_dest;
  logic [127:0]            queue_message;
  logic [127:0]            fill_message;
  logic                    send_any;
  logic                    rsp_clk;

  // response queue
  assign push_entry = {push_store, push_dest, push_invalidate, push_wa, push_mask, push_writer_valid, push_writer, push_data};
  assign head = queue[0];
  assign queue_empty = queue_count == 2'd0;
  assign queue_full = queue_count == 2'd2;
  assign pop = send_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else if (push != pop) begin
      if (push) begin
        queue_count <= queue_count + 2'd1;
      end else begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue[0] <= queue[1];
    end
    if (push) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && pop)) begin
        queue[0] <= push_entry;
      end else begin
        queue[1] <= push_entry;
      end
    end
  end

  queue_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !rst_in_n) !push || !queue_full || pop);

  // fill engine: one line at a time, beats in order, entries taken round robin from the entry
  // started last. A FILL runs from the edge at which its beat 0 leaves; until then the choice is
  // made again in every cycle among the ready entries, and the line and the block check follow it.
  always_comb begin
    later = '0;
    for (int k = 0; k < PFT_ENTRIES; k++) begin
      for (int j = 0; j < k; j++) begin
        if (last_started[j]) begin
          later[k] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    ready_pick = '0;
    for (int k = PFT_ENTRIES - 1; k >= 0; k--) begin
      if (entry_ready[k]) begin
        ready_pick = '0;
        ready_pick[k] = 1'b1;
      end
    end
    for (int k = PFT_ENTRIES - 1; k >= 0; k--) begin
      if (entry_ready[k] && later[k]) begin
        ready_pick = '0;
        ready_pick[k] = 1'b1;
      end
    end
  end

  assign edge_beat = fill_beat == 3'd0 || fill_beat == 3'd7;
  assign fill_go = fill_active && !(edge_beat && fill_blocked);
  // a beat is waiting in every cycle that it is due and not sent, whether its line holds it or a
  // queued response goes first, so that the guard's count runs on until the beat leaves
  assign fill_waiting = fill_active && edge_beat && !send_fill;

  // update and invalidate first, a beat after every queue send
  // a starving beat still waits behind the queue: going first it could carry a word newer than a queued update of its line
  assign send_fill = fill_go && (queue_empty || last_from_queue);
  assign send_queue = !queue_empty && !send_fill;

  // no FILL runs: choose again
  assign choosing = fill_beat == 3'd0 && !send_fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_beat <= 3'd0;
      fill_select <= '0;
      last_started <= '0;
    end else if (choosing) begin
      fill_active <= |entry_ready;
      fill_select <= ready_pick;
    end else if (send_fill) begin
      fill_beat <= fill_beat + 3'd1;
      if (fill_beat == 3'd0) begin
        last_started <= fill_select;
      end
      if (fill_beat == 3'd7) begin
        fill_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (choosing) begin
      for (int k = 0; k < PFT_ENTRIES; k++) begin
        if (ready_pick[k]) begin
          fill_line <= entry_line[k];
        end
      end
    end
  end

  assign start = (send_fill && fill_beat == 3'd0) ? fill_select : '0;
  assign free = (send_fill && fill_beat == 3'd7) ? fill_select : '0;

  // beat data as the entry holds it now
  always_comb begin
    beat_data = '0;
    fill_dest = '0;
    for (int k = 0; k < PFT_ENTRIES; k++) begin
      if (fill_select[k]) begin
        beat_data = beat_data | entry_data[k][fill_beat*64 +: 64];
        fill_dest = fill_dest | entry_waiters[k];
      end
    end
  end

  // messages
  assign queue_message = {head[95:80], head[79] ? RSP_INVALIDATE : RSP_UPDATE, head[78:41], head[40:37], 2'b00, 27'd0, head[36], head[35:32], head[31:0]};
  assign fill_message = {fill_dest, RSP_FILL, fill_line, fill_beat, 1'b0, 4'hf, 2'b00, beat_data};

  // output register
  assign send_any = send_fill || send_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      last_from_queue <= 1'b0;
    end else begin
      rsp_valid <= send_any;
      last_from_queue <= send_queue;
    end
  end

  // the data register holds by its clock gate, so that its outputs drive the port alone
  hn_clock_gate u_data_gate (
    .clk(clk),
    .enable(send_any),
    .test_enable(scan_en),
    .gated_clk(rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_data <= send_fill ? fill_message : queue_message;
  end

  assign store_sent = send_queue && head[96];
  assign store_writer = head[35:32];

endmodule
