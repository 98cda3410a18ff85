// Four-state check of the bank's control outputs after reset
`timescale 1ns/1ps
module llc_bank_four_state_tb;

  localparam realtime CORE_PERIOD = 1.176ns;
  localparam realtime REG_PERIOD = 10ns;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;
  // Two synchronizer stages and one register stage after the pin is released
  localparam int SETTLE_CYCLES = 3;

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;

  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [71:0]  req_header = '0;
  logic         wdata_valid = 1'b0;
  logic         wdata_ready;
  logic [575:0] wdata = '0;
  logic         resp_valid;
  logic [15:0]  resp_header;
  logic [575:0] resp_data;
  logic         resp_credit = 1'b0;
  logic         miss_valid;
  logic         miss_ready = 1'b1;
  logic [647:0] miss_data;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         scan_enable = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  llc_bank dut (.*);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(1.7ns);
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  // Resets
  int core_cycles_out_of_reset = 0;
  int reg_cycles_out_of_reset = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_reg);
    @(negedge clk_core) rst_core_n = 1'b1;
    @(negedge clk_reg) rst_reg_n = 1'b1;
  end

  always @(posedge clk_core)
    if (rst_core_n) core_cycles_out_of_reset++;

  always @(posedge clk_reg)
    if (rst_reg_n) reg_cycles_out_of_reset++;

  // Checks
  // Outputs are sampled half a cycle after the edge that launches them.
  int failures = 0;
  int core_samples = 0;
  int reg_samples = 0;
  bit ready_seen = 1'b0;

  task automatic expect_known(string name, logic [647:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        failures++;
        if (failures <= 20)
          $display("FAIL %s[%0d] is %b at %0t", name, bit_index, value[bit_index], $time);
        return;
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (core_cycles_out_of_reset > SETTLE_CYCLES) begin
      core_samples++;
      expect_known("req_ready", req_ready, 1);
      expect_known("wdata_ready", wdata_ready, 1);
      expect_known("resp_valid", resp_valid, 1);
      expect_known("miss_valid", miss_valid, 1);
      expect_known("scan_out", scan_out, 20);
      if (req_ready === 1'b1 && wdata_ready === 1'b1) ready_seen = 1'b1;
    end
  end

  always @(negedge clk_reg) begin
    if (reg_cycles_out_of_reset > SETTLE_CYCLES) begin
      reg_samples++;
      expect_known("reg_ack", reg_ack, 1);
      expect_known("reg_rdata", reg_rdata, 32);
    end
  end

  // Run
  initial begin
    wait (rst_core_n && rst_reg_n);
    repeat (RUN_CYCLES) @(posedge clk_core);
    if (!ready_seen) begin
      failures++;
      $display("FAIL req_ready and wdata_ready never rose after the initialization");
    end
    if (core_samples == 0 || reg_samples == 0) begin
      failures++;
      $display("FAIL no samples taken (core %0d, register %0d)", core_samples, reg_samples);
    end
    $display("samples: %0d core cycles, %0d register cycles, %0d failures",
             core_samples, reg_samples, failures);
    if (failures == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
