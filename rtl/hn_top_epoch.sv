module hn_top_epoch (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [31:0]       epoch_length,
  input  logic              restart,
  input  logic [7:0]        event_valid,
  input  logic [7:0][3:0]   event_core,
  input  logic [7:0]        event_kind,
  output logic [31:0]       epoch_count,
  input  logic [4:0]        read_select,
  output logic [31:0]       read_value
);

  logic [7:0]        valid_q;
  logic [7:0][3:0]   core_q;
  logic [7:0]        kind_q;
  logic [15:0][3:0]  update_total;
  logic [15:0][3:0]  invalidate_total;
  logic [15:0][3:0]  update_step;
  logic [15:0][3:0]  invalidate_step;
  logic [15:0][31:0] update_count;
  logic [15:0][31:0] invalidate_count;
  logic [15:0][31:0] update_next;
  logic [15:0][31:0] invalidate_next;
  logic [15:0]       update_full;
  logic [15:0]       invalidate_full;
  logic [15:0]       update_full_next;
  logic [15:0]       invalidate_full_next;
  logic [15:0][31:0] update_snapshot;
  logic [15:0][31:0] invalidate_snapshot;
  logic [15:0]       update_snapshot_full;
  logic [15:0]       invalidate_snapshot_full;
  logic              snapshot_valid;
  logic [31:0]       selected_count;
  logic              selected_full;
  logic              clear;
  logic [31:0]       timer;
  logic [31:0]       timer_next;
  logic              epoch_end;
  logic              snapshot_clk;

  // event capture at the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      core_q <= '0;
      kind_q <= '0;
    end else begin
      valid_q <= event_valid;
      core_q <= event_core;
      kind_q <= event_kind;
    end
  end

  // events per core and kind, counted by an adder tree over the eight banks
  for (genvar c = 0; c < 16; c++) begin : g_core
    for (genvar k = 0; k < 2; k++) begin : g_kind
      logic [7:0]      hit;
      logic [3:0][1:0] pair_sum;
      logic [1:0][2:0] quad_sum;
      logic [3:0]      total;

      for (genvar b = 0; b < 8; b++) begin : g_bank
        assign hit[b] = valid_q[b] & (core_q[b] == 4'(c)) & (kind_q[b] == 1'(k));
      end

      for (genvar p = 0; p < 4; p++) begin : g_pair
        assign pair_sum[p] = {1'b0, hit[2*p]} + {1'b0, hit[2*p+1]};
      end

      assign quad_sum[0] = {1'b0, pair_sum[0]} + {1'b0, pair_sum[1]};
      assign quad_sum[1] = {1'b0, pair_sum[2]} + {1'b0, pair_sum[3]};
      assign total = {1'b0, quad_sum[0]} + {1'b0, quad_sum[1]};

      if (k == 0) begin : g_update
        assign update_total[c] = total;
      end else begin : g_invalidate
        assign invalidate_total[c] = total;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_step <= '0;
      invalidate_step <= '0;
    end else begin
      update_step <= update_total;
      invalidate_step <= invalidate_total;
    end
  end

  // epoch timer
  assign timer_next = timer + 32'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
      epoch_end <= 1'b0;
      epoch_count <= '0;
    end else begin
      epoch_end <= 1'b0;
      if (restart || epoch_length == '0) begin
        timer <= '0;
      end else if (timer_next == epoch_length) begin
        timer <= '0;
        epoch_end <= 1'b1;
      end else begin
        timer <= timer_next;
      end
      if (epoch_end) begin
        epoch_count <= epoch_count + 32'd1;
      end
    end
  end

  // counts wrap and a sticky flag marks saturation, which the read side applies to all 32 bits
  assign clear = ~rst_n | restart | epoch_end;

  for (genvar c = 0; c < 16; c++) begin : g_count
    logic [32:0] update_sum;
    logic [32:0] invalidate_sum;

    assign update_sum = {1'b0, update_count[c] & {32{~clear}}} + {29'd0, update_step[c]};
    assign invalidate_sum = {1'b0, invalidate_count[c] & {32{~clear}}} + {29'd0, invalidate_step[c]};
    assign update_next[c] = update_sum[31:0];
    assign invalidate_next[c] = invalidate_sum[31:0];
    assign update_full_next[c] = ~clear & (update_full[c] | update_sum[32]);
    assign invalidate_full_next[c] = ~clear & (invalidate_full[c] | invalidate_sum[32]);
  end

  // in reset the counts load the steps, which are zero from the first reset edge on, so no separate reset term is needed
  always_ff @(posedge clk) begin
    update_count <= update_next;
    invalidate_count <= invalidate_next;
    update_full <= update_full_next;
    invalidate_full <= invalidate_full_next;
  end

  // snapshots
  hn_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(epoch_end),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    update_snapshot <= update_count;
    invalidate_snapshot <= invalidate_count;
    update_snapshot_full <= update_full;
    invalidate_snapshot_full <= invalidate_full;
  end

  // snapshots read 0 until the first epoch ends after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_valid <= 1'b0;
    end else if (epoch_end) begin
      snapshot_valid <= 1'b1;
    end
  end

  // snapshot read, kind in bit 4 and core in bits 3:0
  assign selected_count = read_select[4] ? invalidate_snapshot[read_select[3:0]] : update_snapshot[read_select[3:0]];
  assign selected_full = read_select[4] ? invalidate_snapshot_full[read_select[3:0]] : update_snapshot_full[read_select[3:0]];
  assign read_value = (selected_count | {32{selected_full}}) & {32{snapshot_valid}};

endmodule
