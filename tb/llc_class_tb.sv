// Class field of the bank built with six classes
module llc_class_tb;

  localparam int NUM_CLASSES = 6;
  localparam int FIELDS = 16;
  localparam int NUM_WAYS = 16;
  localparam logic [1:0] OPCODE_READ = 2'd0;
  localparam logic [1:0] OPCODE_WRITE = 2'd1;
  localparam logic [1:0] MESSAGE_READ_MISS = 2'd0;
  localparam logic [1:0] MESSAGE_WRITEBACK = 2'd1;
  localparam int MISS_SET = 5;
  localparam int FIRST_WRITE_SET = 40;

  realtime core_period = 1.176ns;
  realtime drive_delay = 0.35ns;

  // Bank ports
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
  logic         miss_valid;
  logic [647:0] miss_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [19:0]  scan_out;

  llc_bank #(
    .NUM_CLASSES (NUM_CLASSES)
  ) dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_header  (req_header),
    .wdata_valid (wdata_valid),
    .wdata_ready (wdata_ready),
    .wdata       (wdata),
    .resp_valid  (resp_valid),
    .resp_header (resp_header),
    .resp_data   (resp_data),
    .resp_credit (1'b0),
    .miss_valid  (miss_valid),
    .miss_ready  (1'b1),
    .miss_data   (miss_data),
    .reg_req     (1'b0),
    .reg_ack     (reg_ack),
    .reg_write   (1'b0),
    .reg_addr    (16'd0),
    .reg_wdata   (32'd0),
    .reg_rdata   (reg_rdata),
    .scan_enable (1'b0),
    .test_mode   (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  int unsigned  failures = 0;
  longint       edge_number = 0;
  int unsigned  next_id = 0;
  logic [647:0] messages [$];
  int           field_of_line [logic [39:0]];

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL cycle=%0d: %s", edge_number, message);
  endfunction

  function automatic logic [32:0] random_tag();
    return {1'($urandom), $urandom};
  endfunction

  // Clocks
  always #(core_period / 2) clk_core = ~clk_core;
  always #5ns clk_reg = ~clk_reg;

  // Miss channel, always ready, and the response channel, which no read hit uses.
  // Outputs are sampled after the edge that launched them.
  always @(posedge clk_core) begin
    edge_number++;
    #(drive_delay);
    if (rst_core_n && miss_valid) messages.push_back(miss_data);
    if (rst_core_n && resp_valid) fail($sformatf("response id=%h with no read hit", resp_header[14:0]));
  end

  // One request, with its beat for a write, held until it is transferred
  task automatic send(logic [1:0] opcode, int field, int set, logic [32:0] tag);
    bit beat;
    beat = (opcode == OPCODE_WRITE);
    @(posedge clk_core);
    #(drive_delay);
    while (!req_ready || (beat && !wdata_ready)) begin
      @(posedge clk_core);
      #(drive_delay);
    end
    req_valid = 1'b1;
    req_header = {5'd0, 15'(next_id), tag, 7'(set), 6'd0, 4'(field), opcode};
    wdata_valid = beat;
    wdata = '0;
    next_id++;
    @(posedge clk_core);
    #(drive_delay);
    req_valid = 1'b0;
    wdata_valid = 1'b0;
  endtask

  task automatic wait_messages(int count);
    int waited = 0;
    while (messages.size() < count && waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    repeat (20) @(posedge clk_core);
    if (messages.size() != count) fail($sformatf("%0d messages, expected %0d", messages.size(), count));
  endtask

  function automatic void check_message(logic [647:0] message, logic [1:0] kind, int set, logic [32:0] tag, int field);
    string name;
    name = (kind == MESSAGE_READ_MISS) ? "read miss" : "writeback";
    if (message[1:0] != kind || message[51:6] != {tag, 7'(set), 6'd0})
      fail($sformatf("%s of set %0d tag %h expected, got type %0d address %h", name, set, tag, message[1:0],
                     message[51:6]));
    else if (message[5:2] != 4'(field % NUM_CLASSES))
      fail($sformatf("%s of a line with class field %0d carries class %0d, expected %0d", name, field, message[5:2],
                     field % NUM_CLASSES));
    else if (message[71:67] != '0 || message[647:72] != '0)
      fail($sformatf("%s with class field %0d: flags %b or its line are not clear", name, field, message[71:67]));
  endfunction

  initial begin
    logic [32:0] tags [FIELDS];
    logic [32:0] tag;
    logic [39:0] line;
    int waited;

    // Reset and initialization
    repeat (8) @(posedge clk_core);
    #(drive_delay);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    waited = 0;
    while (!req_ready && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end
    if (!req_ready) begin
      fail("req_ready never rose after the reset");
      $display("BENCH FAIL: %0d checks failed", failures);
      $finish;
    end

    // One read miss for each class field, all in one set
    foreach (tags[field]) begin
      tags[field] = random_tag();
      send(OPCODE_READ, field, MISS_SET, tags[field]);
    end
    wait_messages(FIELDS);
    foreach (messages[index])
      if (index < FIELDS) check_message(messages[index], MESSAGE_READ_MISS, MISS_SET, tags[index], index);

    // For each class field, a set filled with dirty lines of that field, then one more
    // write with another field. The victim's writeback carries its stored class.
    messages.delete();
    for (int field = 0; field < FIELDS; field++) begin
      for (int way = 0; way < NUM_WAYS; way++) begin
        tag = random_tag();
        field_of_line[{7'(FIRST_WRITE_SET + field), tag}] = field;
        send(OPCODE_WRITE, field, FIRST_WRITE_SET + field, tag);
      end
      send(OPCODE_WRITE, (field + 1) % FIELDS, FIRST_WRITE_SET + field, random_tag());
    end
    wait_messages(FIELDS);
    foreach (messages[index]) begin
      line = {messages[index][18:12], messages[index][51:19]};
      if (!field_of_line.exists(line))
        fail($sformatf("message type %0d of a line never written: set %0d tag %h", messages[index][1:0],
                       messages[index][18:12], messages[index][51:19]));
      else
        check_message(messages[index], MESSAGE_WRITEBACK, int'(messages[index][18:12]), messages[index][51:19],
                      field_of_line[line]);
    end

    if (failures > 0) $display("BENCH FAIL: %0d checks failed", failures);
    else $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(100us);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
