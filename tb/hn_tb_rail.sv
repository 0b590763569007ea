`timescale 1ns/1ps

// switched rail of banks 4 to 7: power good follows the switch request
module hn_tb_rail (
  input  logic pwr_sw_off,
  output logic pwr_sw_good
);

  // a rail fault takes power good down with the switch on
  bit fault = 1'b0;

  initial begin
    pwr_sw_good = 1'b0;
    forever begin
      #5.0;
      if ((pwr_sw_off === 1'b1 || fault) && pwr_sw_good) begin
        #25.0;
        if (pwr_sw_off === 1'b1 || fault) begin
          pwr_sw_good = 1'b0;
        end
      end else if (pwr_sw_off === 1'b0 && !fault && !pwr_sw_good) begin
        #75.0;
        if (pwr_sw_off === 1'b0 && !fault) begin
          pwr_sw_good = 1'b1;
        end
      end
    end
  end

endmodule
