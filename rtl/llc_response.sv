// Response output register on the east edge
module llc_response (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_enable,

  input  logic         load,
  input  logic [14:0]  id,
  input  logic         uncorrectable,
  input  logic [575:0] line,

  output logic         resp_valid,
  output logic [15:0]  resp_header,
  output logic [575:0] resp_data,

  input  logic         resp_credit,
  output logic         credit_return
);

  logic data_clk;

  // Cleared at the assertion of the reset, not at the next edge
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      resp_valid <= 1'b0;
    else
      resp_valid <= load;
  end

  // Credit return
  // The credit count is in the west column, a die width away, so a returned
  // credit is registered here and counted one cycle later.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      credit_return <= 1'b0;
    else
      credit_return <= resp_credit;
  end

  llc_clock_gate u_gate (
    .clk         (clk_core),
    .enable      (load),
    .test_enable (scan_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    resp_header <= {uncorrectable, id};
    resp_data   <= line;
  end

endmodule
