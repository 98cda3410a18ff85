// Register port handshake in the clk_reg domain.
// A request is forwarded to the core domain only while the synchronized core
// acknowledge is low, and the address, data and write bit are held from that
// edge until the next request. reg_ack is the forwarded request qualified by the
// synchronized acknowledge, and read data is taken from the core when that
// acknowledge rises. rst_reg_n clears the handshake but not the held request.
module llc_reg_port (
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        hold_write,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic request_in;
  logic acknowledge_sync;
  logic acknowledge_seen;
  logic start;

  llc_sync u_acknowledge_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign start = request_in && !request && !acknowledge_sync;

  // Handshake
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      request_in       <= 1'b0;
      request          <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      request_in       <= reg_req;
      request          <= request_in && (request || !acknowledge_sync);
      acknowledge_seen <= acknowledge_sync;
    end
  end

  // The port's outputs clear at the assertion of the reset, not at the next edge.
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n)
      reg_ack <= 1'b0;
    else
      reg_ack <= request && acknowledge_sync;
  end

  // Held request, deliberately not reset
  always_ff @(posedge clk_reg) begin
    if (start) begin
      hold_write <= reg_write;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // Read data
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n)
      reg_rdata <= 32'd0;
    else if (acknowledge_sync && !acknowledge_seen)
      reg_rdata <= read_data;
  end

endmodule
