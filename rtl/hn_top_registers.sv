module hn_top_registers (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              access,
  input  logic              write,
  input  logic [7:0]        address,
  input  logic [31:0]       write_data,
  output logic [31:0]       read_data,
  output logic [3:0]        threshold,
  output logic [31:0]       epoch_length,
  output logic              epoch_restart,
  output logic              power_command,
  input  logic [31:0]       power_status,
  input  logic [15:0]       reserved_error,
  input  logic [7:0]        parity_error,
  input  logic [31:0]       epoch_count,
  output logic [4:0]        count_select,
  input  logic [31:0]       count_value
);

  localparam logic [31:0] ID_VALUE = 32'h4842_0100;

  logic        write_strobe;
  logic [23:0] error;
  logic [23:0] error_clear;

  assign write_strobe = access & write;
  assign epoch_restart = write_strobe & (address == 8'h02);
  assign power_command = write_strobe & (address == 8'h03);
  assign error_clear = (write_strobe && address == 8'h05) ? write_data[23:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold <= '0;
      epoch_length <= '0;
      error <= '0;
    end else begin
      if (write_strobe && address == 8'h01) begin
        threshold <= write_data[3:0];
      end
      if (epoch_restart) begin
        epoch_length <= write_data;
      end
      // a new error wins over a clear in the same cycle
      error <= (error & ~error_clear) | {parity_error, reserved_error};
    end
  end

  // read mux
  assign count_select = {address[5], address[3:0]};

  always_comb begin
    read_data = '0;
    case (address[7:4])
      4'h0: begin
        case (address[3:0])
          4'h0: read_data = ID_VALUE;
          4'h1: read_data = {28'd0, threshold};
          4'h2: read_data = epoch_length;
          4'h4: read_data = power_status;
          4'h5: read_data = {8'd0, error};
          4'h6: read_data = epoch_count;
          default: read_data = '0;
        endcase
      end
      4'h1: read_data = count_value;
      4'h2: read_data = count_value;
      default: read_data = '0;
    endcase
  end

endmodule
