// Way-group partition: four ways of the bank with their tag, data and check
// memories. A lookup reads the four tag entries at edge 1, and we correct and
// compare them and report the results at edge 2. A command captured at edge 4
// writes its tag entry at edge 5 and is delayed by the partition's position, so
// that its line read and line write meet the read and write chains as they pass.
module llc_way_group (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [1:0]   position,
  input  logic         scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out,
  input  logic         lookup_valid,
  input  logic [6:0]   lookup_set,
  input  logic [32:0]  lookup_tag,
  output logic [3:0]   result_hit,
  output logic [3:0]   result_valid,
  output logic [3:0]   result_dirty,
  output logic [3:0]   result_tag_ce,
  output logic [3:0]   result_tag_ue,
  input  logic         cmd_read,
  input  logic         cmd_write,
  input  logic         cmd_tag_write,
  input  logic [1:0]   cmd_way,
  input  logic [6:0]   cmd_set,
  input  logic [32:0]  cmd_tag,
  input  logic         cmd_valid_bit,
  input  logic         cmd_dirty,
  input  logic [3:0]   cmd_class,
  input  logic [6:0]   inject_tag,
  input  logic [7:0]   inject_data,
  input  logic         wchain_valid_in,
  input  logic [575:0] wchain_data_in,
  output logic         wchain_valid_out,
  output logic [575:0] wchain_data_out,
  input  logic         rchain_valid_in,
  input  logic [575:0] rchain_data_in,
  input  logic         rchain_ce_in,
  input  logic         rchain_ue_in,
  input  logic [32:0]  rchain_tag_in,
  input  logic [3:0]   rchain_class_in,
  output logic         rchain_valid_out,
  output logic [575:0] rchain_data_out,
  output logic         rchain_ce_out,
  output logic         rchain_ue_out,
  output logic [32:0]  rchain_tag_out,
  output logic [3:0]   rchain_class_out
);

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Tag initialization
  // The count is all ones in reset, walks rows 0 to 127 and then rests at 128.
  logic [7:0] init_count;
  logic       init_write;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      init_count <= '1;
    else if (init_count != 8'd128)
      init_count <= init_count + 8'd1;
  end

  assign init_write = !init_count[7];

  // Lookup register
  logic        lookup_valid_q;
  logic [32:0] lookup_tag_q;
  logic        lookup_clk;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      lookup_valid_q <= 1'b0;
    else
      lookup_valid_q <= lookup_valid;
  end

  llc_clock_gate u_gate_lookup (
    .clk         (clk_core),
    .enable      (lookup_valid),
    .test_enable (scan_enable),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk)
    lookup_tag_q <= lookup_tag;

  // Tag memories
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][63:0] tag_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]       tag_write_enable;
  logic [6:0]       tag_write_addr;
  logic [63:0]      tag_write_data;

  llc_regfile_128x64 u_tag_way0 (
    .clk          (clk_core),
    .read_enable  (lookup_valid),
    .read_addr    (lookup_set),
    .read_data    (tag_read_data[0]),
    .write_enable (tag_write_enable[0]),
    .write_addr   (tag_write_addr),
    .write_data   (tag_write_data)
  );

  llc_regfile_128x64 u_tag_way1 (
    .clk          (clk_core),
    .read_enable  (lookup_valid),
    .read_addr    (lookup_set),
    .read_data    (tag_read_data[1]),
    .write_enable (tag_write_enable[1]),
    .write_addr   (tag_write_addr),
    .write_data   (tag_write_data)
  );

  llc_regfile_128x64 u_tag_way2 (
    .clk          (clk_core),
    .read_enable  (lookup_valid),
    .read_addr    (lookup_set),
    .read_data    (tag_read_data[2]),
    .write_enable (tag_write_enable[2]),
    .write_addr   (tag_write_addr),
    .write_data   (tag_write_data)
  );

  llc_regfile_128x64 u_tag_way3 (
    .clk          (clk_core),
    .read_enable  (lookup_valid),
    .read_addr    (lookup_set),
    .read_data    (tag_read_data[3]),
    .write_enable (tag_write_enable[3]),
    .write_addr   (tag_write_addr),
    .write_data   (tag_write_data)
  );

  // Tag decode and compare
  logic [3:0][38:0] tag_payload;
  logic [3:0]       tag_ce;
  logic [3:0]       tag_ue;

  for (genvar way = 0; way < 4; way++) begin : gen_tag_decode
    llc_ecc_tag_decode u_decode (
      .entry         (tag_read_data[way][45:0]),
      .payload       (tag_payload[way]),
      .correctable   (tag_ce[way]),
      .uncorrectable (tag_ue[way])
    );
  end

  for (genvar way = 0; way < 4; way++) begin : gen_result
    always_ff @(posedge clk_core) begin
      result_hit[way]    <= lookup_valid_q && tag_payload[way][33] && !tag_ue[way]
                            && tag_payload[way][32:0] == lookup_tag_q;
      result_valid[way]  <= lookup_valid_q && tag_payload[way][33];
      result_dirty[way]  <= lookup_valid_q && tag_payload[way][34];
      result_tag_ce[way] <= lookup_valid_q && tag_ce[way];
      result_tag_ue[way] <= lookup_valid_q && tag_ue[way];
    end
  end

  // Stored tag and class of each way, held until the command arrives
  logic             compare_valid;
  logic [3:0][36:0] compare_sideband;
  logic [3:0][36:0] decide_sideband;
  logic             compare_clk;
  logic             decide_clk;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      compare_valid <= 1'b0;
    else
      compare_valid <= lookup_valid_q;
  end

  llc_clock_gate u_gate_compare (
    .clk         (clk_core),
    .enable      (lookup_valid_q),
    .test_enable (scan_enable),
    .gated_clk   (compare_clk)
  );

  for (genvar way = 0; way < 4; way++) begin : gen_compare_sideband
    always_ff @(posedge compare_clk)
      compare_sideband[way] <= {tag_payload[way][38:35], tag_payload[way][32:0]};
  end

  llc_clock_gate u_gate_decide (
    .clk         (clk_core),
    .enable      (compare_valid),
    .test_enable (scan_enable),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk)
    decide_sideband <= compare_sideband;

  // Command register
  logic        command_read;
  logic        command_write;
  logic        command_tag_write;
  logic [1:0]  command_way;
  logic [6:0]  command_set;
  logic [32:0] command_tag;
  logic        command_valid_bit;
  logic        command_dirty;
  logic [3:0]  command_class;
  logic [36:0] command_sideband;
  logic        command_clk;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      command_read      <= 1'b0;
      command_write     <= 1'b0;
      command_tag_write <= 1'b0;
    end else begin
      command_read      <= cmd_read;
      command_write     <= cmd_write;
      command_tag_write <= cmd_tag_write;
    end
  end

  llc_clock_gate u_gate_command (
    .clk         (clk_core),
    .enable      (cmd_read || cmd_write || cmd_tag_write),
    .test_enable (scan_enable),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_way       <= cmd_way;
    command_set       <= cmd_set;
    command_tag       <= cmd_tag;
    command_valid_bit <= cmd_valid_bit;
    command_dirty     <= cmd_dirty;
    command_class     <= cmd_class;
    command_sideband  <= decide_sideband[cmd_way];
  end

  // Tag write
  logic [38:0] new_payload;
  logic [6:0]  new_check;

  assign new_payload = {command_class, command_dirty, command_valid_bit, command_tag};

  llc_ecc_tag_encode u_tag_encode (
    .payload (new_payload),
    .check   (new_check)
  );

  always_comb begin
    for (int way = 0; way < 4; way++)
      tag_write_enable[way] = init_write || (command_tag_write && command_way == way[1:0]);
  end

  assign tag_write_addr = init_write ? init_count[6:0] : command_set;
  assign tag_write_data = init_write ? '0 : {18'b0, new_check ^ inject_tag, new_payload};

  // Position delay
  logic [3:1]       delay_read;
  logic [3:1]       delay_write;
  logic [3:1][1:0]  delay_way;
  logic [3:1][6:0]  delay_set;
  logic [3:1][36:0] delay_sideband;
  logic             delay_clk;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      delay_read  <= '0;
      delay_write <= '0;
    end else begin
      delay_read  <= {delay_read[2:1], command_read};
      delay_write <= {delay_write[2:1], command_write};
    end
  end

  llc_clock_gate u_gate_delay (
    .clk         (clk_core),
    .enable      (command_read || command_write || |delay_read[2:1] || |delay_write[2:1]),
    .test_enable (scan_enable),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_way      <= {delay_way[2:1], command_way};
    delay_set      <= {delay_set[2:1], command_set};
    delay_sideband <= {delay_sideband[2:1], command_sideband};
  end

  logic [3:0]       stage_read;
  logic [3:0]       stage_write;
  logic [3:0][1:0]  stage_way;
  logic [3:0][6:0]  stage_set;
  logic [3:0][36:0] stage_sideband;

  assign stage_read     = {delay_read, command_read};
  assign stage_write    = {delay_write, command_write};
  assign stage_way      = {delay_way, command_way};
  assign stage_set      = {delay_set, command_set};
  assign stage_sideband = {delay_sideband, command_sideband};

  // Slot one reads at the delay tap, slot two writes from the register after it
  logic        access_read;
  logic        access_write;
  logic [1:0]  access_way;
  logic [6:0]  access_set;
  logic        slot_read;
  logic        slot_write;
  logic [1:0]  slot_way;
  logic [6:0]  slot_set;
  logic [36:0] slot_sideband;
  logic        slot_clk;

  assign access_read  = stage_read[position];
  assign access_write = stage_write[position];
  assign access_way   = stage_way[position];
  assign access_set   = stage_set[position];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      slot_read  <= 1'b0;
      slot_write <= 1'b0;
    end else begin
      slot_read  <= access_read;
      slot_write <= access_write;
    end
  end

  llc_clock_gate u_gate_slot (
    .clk         (clk_core),
    .enable      (access_read || access_write),
    .test_enable (scan_enable),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_way      <= access_way;
    slot_set      <= access_set;
    slot_sideband <= stage_sideband[position];
  end

  // Data memory control
  // A write takes the address if it meets a read. The empty slot after every
  // write or fill keeps that from happening with legal traffic.
  logic [1:0] group_enable;
  logic [1:0] group_write;
  logic [7:0] data_addr;

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      group_write[group]  = slot_write && slot_way[1] == group[0];
      group_enable[group] = group_write[group] || (access_read && access_way[1] == group[0]);
    end
  end

  assign data_addr = slot_write ? {slot_way[0], slot_set} : {access_way[0], access_set};

  // Write line with injected check bits
  logic [7:0][71:0]  write_codeword;
  logic [3:0][127:0] data_write;
  logic [63:0]       check_write;

  assign write_codeword = wchain_data_out;

  for (genvar pair = 0; pair < 4; pair++) begin : gen_data_write
    assign data_write[pair] = {write_codeword[2*pair+1][63:0], write_codeword[2*pair][63:0]};
  end
  for (genvar word = 0; word < 8; word++) begin : gen_check_write
    assign check_write[8*word +: 8] = write_codeword[word][71:64] ^ inject_data;
  end

  // Data and check memories
  logic [1:0][3:0][127:0] data_read;
  logic [1:0][63:0]       check_read;

  llc_sram_256x128 u_data_a0 (
    .clk          (clk_core),
    .enable       (group_enable[0]),
    .write_enable (group_write[0]),
    .addr         (data_addr),
    .write_data   (data_write[0]),
    .read_data    (data_read[0][0])
  );

  llc_sram_256x128 u_data_a1 (
    .clk          (clk_core),
    .enable       (group_enable[0]),
    .write_enable (group_write[0]),
    .addr         (data_addr),
    .write_data   (data_write[1]),
    .read_data    (data_read[0][1])
  );

  llc_sram_256x128 u_data_a2 (
    .clk          (clk_core),
    .enable       (group_enable[0]),
    .write_enable (group_write[0]),
    .addr         (data_addr),
    .write_data   (data_write[2]),
    .read_data    (data_read[0][2])
  );

  llc_sram_256x128 u_data_a3 (
    .clk          (clk_core),
    .enable       (group_enable[0]),
    .write_enable (group_write[0]),
    .addr         (data_addr),
    .write_data   (data_write[3]),
    .read_data    (data_read[0][3])
  );

  llc_sram_256x64 u_check_a (
    .clk          (clk_core),
    .enable       (group_enable[0]),
    .write_enable (group_write[0]),
    .addr         (data_addr),
    .write_data   (check_write),
    .read_data    (check_read[0])
  );

  llc_sram_256x128 u_data_b0 (
    .clk          (clk_core),
    .enable       (group_enable[1]),
    .write_enable (group_write[1]),
    .addr         (data_addr),
    .write_data   (data_write[0]),
    .read_data    (data_read[1][0])
  );

  llc_sram_256x128 u_data_b1 (
    .clk          (clk_core),
    .enable       (group_enable[1]),
    .write_enable (group_write[1]),
    .addr         (data_addr),
    .write_data   (data_write[1]),
    .read_data    (data_read[1][1])
  );

  llc_sram_256x128 u_data_b2 (
    .clk          (clk_core),
    .enable       (group_enable[1]),
    .write_enable (group_write[1]),
    .addr         (data_addr),
    .write_data   (data_write[2]),
    .read_data    (data_read[1][2])
  );

  llc_sram_256x128 u_data_b3 (
    .clk          (clk_core),
    .enable       (group_enable[1]),
    .write_enable (group_write[1]),
    .addr         (data_addr),
    .write_data   (data_write[3]),
    .read_data    (data_read[1][3])
  );

  llc_sram_256x64 u_check_b (
    .clk          (clk_core),
    .enable       (group_enable[1]),
    .write_enable (group_write[1]),
    .addr         (data_addr),
    .write_data   (check_write),
    .read_data    (check_read[1])
  );

  // Line decode
  // Both groups are decoded and the group select acts last. The select
  // register fans out to all four channels, and its buffer tree would
  // otherwise sit in front of the syndrome logic.
  logic [1:0][7:0][71:0] read_codeword;
  logic [1:0][7:0][71:0] group_corrected;
  logic [1:0][7:0]       group_ce;
  logic [1:0][7:0]       group_ue;
  logic [7:0][71:0]      corrected_codeword;
  logic                  line_ce;
  logic                  line_ue;

  for (genvar group = 0; group < 2; group++) begin : gen_read_codeword
    for (genvar word = 0; word < 8; word++) begin : gen_word
      assign read_codeword[group][word] = {check_read[group][8*word +: 8],
                                           data_read[group][word/2][64*(word%2) +: 64]};
    end
  end

  for (genvar group = 0; group < 2; group++) begin : gen_group
    for (genvar word = 0; word < 8; word++) begin : gen_data_decode
      llc_ecc_data_decode u_decode (
        .codeword      (read_codeword[group][word]),
        .corrected     (group_corrected[group][word]),
        .correctable   (group_ce[group][word]),
        .uncorrectable (group_ue[group][word])
      );
    end
  end

  assign corrected_codeword = group_corrected[slot_way[1]];
  assign line_ce            = |group_ce[slot_way[1]];
  assign line_ue            = |group_ue[slot_way[1]];

  // Read chain
  logic rchain_clk;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      rchain_valid_out <= 1'b0;
    else
      rchain_valid_out <= slot_read || rchain_valid_in;
  end

  llc_clock_gate u_gate_rchain (
    .clk         (clk_core),
    .enable      (slot_read || rchain_valid_in),
    .test_enable (scan_enable),
    .gated_clk   (rchain_clk)
  );

  always_ff @(posedge rchain_clk) begin
    if (slot_read) begin
      rchain_data_out  <= corrected_codeword;
      rchain_ce_out    <= line_ce;
      rchain_ue_out    <= line_ue;
      rchain_tag_out   <= slot_sideband[32:0];
      rchain_class_out <= slot_sideband[36:33];
    end else begin
      rchain_data_out  <= rchain_data_in;
      rchain_ce_out    <= rchain_ce_in;
      rchain_ue_out    <= rchain_ue_in;
      rchain_tag_out   <= rchain_tag_in;
      rchain_class_out <= rchain_class_in;
    end
  end

  // Write chain
  logic wchain_clk;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      wchain_valid_out <= 1'b0;
    else
      wchain_valid_out <= wchain_valid_in;
  end

  llc_clock_gate u_gate_wchain (
    .clk         (clk_core),
    .enable      (wchain_valid_in),
    .test_enable (scan_enable),
    .gated_clk   (wchain_clk)
  );

  always_ff @(posedge wchain_clk)
    wchain_data_out <= wchain_data_in;

endmodule
