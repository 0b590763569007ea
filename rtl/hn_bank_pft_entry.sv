module hn_bank_pft_entry (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         alloc,
  input  logic [33:0]  alloc_line,
  input  logic [15:0]  alloc_waiters,
  input  logic [1:0]   alloc_way,
  input  logic         alloc_issued,
  input  logic         grant,
  input  logic [1:0]   grant_way,
  input  logic         attach,
  input  logic [15:0]  attach_waiters,
  input  logic         merge,
  input  logic [3:0]   merge_word,
  input  logic [3:0]   merge_mask,
  input  logic [31:0]  merge_data,
  input  logic         fill,
  input  logic [2:0]   fill_beat,
  input  logic [63:0]  fill_data,
  input  logic         start,
  input  logic         free,
  output logic         valid,
  output logic         parked,
  output logic         issued,
  output logic         started,
  output logic         beats_done,
  output logic [33:0]  line,
  output logic [15:0]  waiters,
  output logic [1:0]   way,
  output logic [511:0] data
);

  logic [7:0]   beats;
  logic [63:0]  merged_mask;
  logic [63:0]  merge_bytes;
  logic [63:0]  fill_bytes;
  logic [511:0] data_next;
  logic         data_enable;
  logic         gated_clk;

  // flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      parked <= 1'b0;
      issued <= 1'b0;
      started <= 1'b0;
    end else if (alloc) begin
      valid <= 1'b1;
      parked <= !alloc_issued;
      issued <= alloc_issued;
      started <= 1'b0;
    end else if (free) begin
      valid <= 1'b0;
      parked <= 1'b0;
      issued <= 1'b0;
      started <= 1'b0;
    end else begin
      if (grant) begin
        parked <= 1'b0;
        issued <= 1'b1;
      end
      if (start) begin
        started <= 1'b1;
      end
    end
  end

  // line, way and waiters
  always_ff @(posedge clk) begin
    if (alloc) begin
      line <= alloc_line;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      way <= alloc_way;
    end else if (grant) begin
      way <= grant_way;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      waiters <= alloc_waiters;
    end else if (attach) begin
      waiters <= waiters | attach_waiters;
    end
  end

  // beat mask
  always_ff @(posedge clk) begin
    if (alloc) begin
      beats <= 8'd0;
    end else if (fill) begin
      beats[fill_beat] <= 1'b1;
    end
  end

  assign beats_done = &beats;

  // byte selects, a merged byte wins over a beat
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      merge_bytes[i] = merge && (merge_word == 4'(i / 4)) && merge_mask[i % 4];
      fill_bytes[i] = fill && (fill_beat == 3'(i / 8)) && !merged_mask[i] && !merge_bytes[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      data_next[i*8 +: 8] = ({8{merge_bytes[i]}} & merge_data[(i % 4)*8 +: 8]) | ({8{fill_bytes[i]}} & fill_data[(i % 8)*8 +: 8]) | ({8{!merge_bytes[i] && !fill_bytes[i]}} & data[i*8 +: 8]);
    end
  end

  // line buffer on its own clock gate
  assign data_enable = alloc | merge | fill;

  hn_clock_gate u_data_gate (
    .clk(clk),
    .enable(data_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    data <= data_next;
  end

  always_ff @(posedge gated_clk) begin
    if (alloc) begin
      merged_mask <= 64'd0;
    end else begin
      merged_mask <= merged_mask | merge_bytes;
    end
  end

endmodule
