module hn_top_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_rst_in_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst_n,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  logic        request_level;
  logic        ack_synced;
  logic        start;
  logic        request_synced;
  logic        request_seen;
  logic        ack_level;
  logic [31:0] read_hold;
  logic        port_ready;
  logic        core_ready;

  // reg_clk side
  assign start = reg_req & ~request_level & ~reg_ack & ~ack_synced;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (start) begin
        request_level <= 1'b1;
      end else if (reg_ack && !reg_req) begin
        request_level <= 1'b0;
      end
      // once raised, the acknowledge holds until the host has dropped its request
      if (reg_ack) begin
        reg_ack <= request_level | ack_synced;
      end else begin
        reg_ack <= request_level & ack_synced;
      end
      if (ack_synced && request_level && !reg_ack) begin
        reg_rdata <= read_hold;
      end
    end
  end

  // held from the start of a transfer until its acknowledge, so the clk side reads them as static
  always_ff @(posedge reg_clk) begin
    if (start) begin
      access_write <= reg_we;
      access_address <= reg_addr;
      access_write_data <= reg_wdata;
    end
  end

  hn_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_ack_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(ack_level),
    .q(ack_synced)
  );

  // clk side: the transfer's handshake is reset by the register port's reset alone, as its pin
  // arrives, and not by a core reset, so that a core reset neither cuts an acknowledge already
  // raised nor makes an access twice; an access waits for the core's reset to end
  hn_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_ready_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(reg_rst_in_n),
    .q(port_ready)
  );

  // requests count only while reg_rst_n, as it arrives at the pin, is high: at power-up the
  // request level is unknown until reg_clk has run under reset, which can end after rst_n does
  hn_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .rst_n(port_ready),
    .d(request_level),
    .q(request_synced)
  );

  // the core reset asserts at any phase of clk, so the access and its handshake registers take
  // it through two stages and all see the same value in a cycle
  hn_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_core_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(rst_n),
    .q(core_ready)
  );

  assign access = request_synced & ~request_seen & port_ready & core_ready;

  always_ff @(posedge clk) begin
    if (!port_ready) begin
      request_seen <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      request_seen <= request_synced & (request_seen | core_ready);
      ack_level <= request_synced & (ack_level | access);
    end
  end

  // no reset: loaded by an access alone, and the next access waits until the host has taken this
  // one's acknowledge and dropped its request, so the data stand still while reg_clk loads them
  always_ff @(posedge clk) begin
    if (access) begin
      read_hold <= access_read_data;
    end
  end

endmodule
