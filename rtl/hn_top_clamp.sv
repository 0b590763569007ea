module hn_top_clamp #(
  parameter int WIDTH = 1,
  parameter bit CLAMP_HIGH = 1'b0
) (
  input  logic             isolation,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] clamped
);

  if (CLAMP_HIGH) begin : g_high
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      OR2x2_ASAP7_75t_R u_or (
        .A(data[i]),
        .B(isolation),
        .Y(clamped[i])
      );
    end
  end else begin : g_low
    logic isolation_n;

    assign isolation_n = ~isolation;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      AND2x2_ASAP7_75t_R u_and (
        .A(data[i]),
        .B(isolation_n),
        .Y(clamped[i])
      );
    end
  end

endmodule
