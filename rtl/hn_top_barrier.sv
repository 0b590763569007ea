module hn_top_barrier (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       granted,
  input  logic       head_barrier,
  input  logic [7:0] drained,
  output logic       pop,
  output logic       ack
);

  logic [1:0] grant_age;

  // a bank shows the core's last STORE in drained no later than two edges after its grant
  assign pop = head_barrier & grant_age[1] & (&drained);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_age <= 2'd2;
      ack <= 1'b0;
    end else begin
      if (granted) begin
        grant_age <= 2'd0;
      end else if (!grant_age[1]) begin
        grant_age <= grant_age + 2'd1;
      end
      ack <= pop;
    end
  end

endmodule
