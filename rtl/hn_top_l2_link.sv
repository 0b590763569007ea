module hn_top_l2_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fold,
  // requests from bank b and bank b+4
  input  logic        low_req_valid,
  input  logic [79:0] low_req_data,
  input  logic        high_req_valid,
  input  logic [79:0] high_req_data,
  // slices b and b+4
  output logic        low_slice_req_valid,
  output logic [79:0] low_slice_req_data,
  input  logic        low_slice_req_credit,
  input  logic        low_slice_fill_valid,
  input  logic [69:0] low_slice_fill_data,
  output logic        high_slice_req_valid,
  output logic [79:0] high_slice_req_data,
  input  logic        high_slice_req_credit,
  input  logic        high_slice_fill_valid,
  input  logic [69:0] high_slice_fill_data,
  // fills and credits to bank b
  output logic        low_fill_valid,
  output logic [69:0] low_fill_data,
  output logic        low_req_credit,
  output logic        low_hi_fill_valid,
  output logic [69:0] low_hi_fill_data,
  output logic        low_hi_req_credit,
  // fills and credits to bank b+4
  output logic        high_fill_valid,
  output logic [69:0] high_fill_data,
  output logic        high_req_credit
);

  import hn_pkg::*;

  logic        upper_line;
  logic        low_credit_q;
  logic        low_fill_valid_q;
  logic [69:0] low_fill_data_q;
  logic        high_credit_q;
  logic        high_fill_valid_q;
  logic [69:0] high_fill_data_q;

  // folded, bank b sends lines with line[2] = 1 to slice b+4
  assign upper_line = low_req_data[L2Q_WA_LO+6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_slice_req_valid <= 1'b0;
      high_slice_req_valid <= 1'b0;
    end else begin
      low_slice_req_valid <= low_req_valid & ~(fold & upper_line);
      high_slice_req_valid <= fold ? (low_req_valid & upper_line) : high_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    low_slice_req_data <= low_req_data;
    high_slice_req_data <= fold ? low_req_data : high_req_data;
  end

  // return path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_credit_q <= 1'b0;
      low_fill_valid_q <= 1'b0;
      high_credit_q <= 1'b0;
      high_fill_valid_q <= 1'b0;
    end else begin
      low_credit_q <= low_slice_req_credit;
      low_fill_valid_q <= low_slice_fill_valid;
      high_credit_q <= high_slice_req_credit;
      high_fill_valid_q <= high_slice_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    low_fill_data_q <= low_slice_fill_data;
    high_fill_data_q <= high_slice_fill_data;
  end

  assign low_fill_valid = low_fill_valid_q;
  assign low_fill_data = low_fill_data_q;
  assign low_req_credit = low_credit_q;
  assign low_hi_fill_valid = fold & high_fill_valid_q;
  assign low_hi_fill_data = high_fill_data_q & {70{fold}};
  assign low_hi_req_credit = fold & high_credit_q;
  assign high_fill_valid = ~fold & high_fill_valid_q;
  assign high_fill_data = high_fill_data_q;
  assign high_req_credit = ~fold & high_credit_q;

endmodule
