// West column request pipeline and admission control.
// A request is registered at edge 0 and drives the lookup bus to the partitions
// and the tag memories, then moves on to the edge 2 register, from which the
// replacement unit and the control line take their own copies. req_ready is registered from the next state of the credit,
// header and line pools, so a transfer never depends on anything later than the
// edge it happens at. A write or fill closes the next slot to make the hole.
module llc_request_pipe #(
  parameter int NUM_CLASSES = 8
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        init_done,

  input  logic        req_valid,
  output logic        req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0] req_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        credit_return,

  input  logic        credit_release,
  input  logic        header_release,
  input  logic        line_release,
  input  logic        header_free,
  input  logic        line_free,

  output logic        lookup_valid,
  output logic [6:0]  lookup_set,
  output logic [32:0] lookup_tag,

  output logic        decide_valid,
  output logic [1:0]  decide_opcode,
  output logic [3:0]  decide_class,
  output logic [6:0]  decide_set,
  output logic [32:0] decide_tag,
  output logic [14:0] decide_id
);

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [4:0] CREDITS = 5'd17;
  localparam logic [3:0] HEADERS = 4'd14;
  localparam logic [2:0] LINES = 3'd7;

  // Header fields
  logic [1:0]  opcode;
  logic        is_read;
  logic        transfer;

  // Opcode 3 is handled as a read
  assign opcode   = (req_header[1:0] == 2'd3) ? OP_READ : req_header[1:0];
  assign is_read  = (opcode == OP_READ);
  assign transfer = req_valid && req_ready;

  // Reservation pools
  logic [4:0] credit_count;
  logic [3:0] header_count;
  logic [2:0] line_count;
  logic [4:0] credit_base;
  logic [3:0] header_base;
  logic [2:0] line_base;

  // A read takes a credit and a header entry, a write or fill a header entry
  // and a line. Returns registered in the east
  // column reach req_ready through one OR each, which holds because a base never goes
  // below zero.
  assign credit_base = credit_count - 5'(transfer && is_read) + 5'(credit_release);
  assign header_base = header_count - 4'(transfer) + 4'(header_release);
  assign line_base   = line_count - 3'(transfer && !is_read) + 3'(line_release);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      credit_count <= CREDITS;
      header_count <= HEADERS;
      line_count   <= LINES;
    end else begin
      credit_count <= credit_base + 5'(credit_return);
      header_count <= header_base + 4'(header_free);
      line_count   <= line_base + 3'(line_free);
    end
  end

  // req_ready clears as soon as the reset is asserted, so that no request is
  // taken between the assertion and the next edge.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      req_ready <= 1'b0;
    else
      req_ready <= init_done
                && !(transfer && !is_read)
                && ((credit_base != 5'd0) || credit_return)
                && ((header_base != 4'd0) || header_free)
                && ((line_base != 3'd0) || line_free);
  end

  // Edge 0 input register
  logic        stage0_valid;
  logic [1:0]  stage0_opcode;
  logic [3:0]  stage0_class;
  logic [6:0]  stage0_set;
  logic [32:0] stage0_tag;
  logic [14:0] stage0_id;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      stage0_valid <= 1'b0;
    else
      stage0_valid <= transfer;
  end

  always_ff @(posedge clk_core) begin
    stage0_opcode <= opcode;
    stage0_class  <= 4'(5'(req_header[5:2]) % 5'(NUM_CLASSES));
    stage0_set    <= req_header[18:12];
    stage0_tag    <= req_header[51:19];
    stage0_id     <= req_header[66:52];
  end

  assign lookup_valid = stage0_valid;
  assign lookup_set   = stage0_set;
  assign lookup_tag   = stage0_tag;

  // Edges 1 and 2
  logic        stage1_valid;
  logic [1:0]  stage1_opcode;
  logic [3:0]  stage1_class;
  logic [14:0] stage1_id;
  logic [6:0]  stage1_set;
  logic [32:0] stage1_tag;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      stage1_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
      decide_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    stage1_opcode <= stage0_opcode;
    stage1_class  <= stage0_class;
    stage1_set    <= stage0_set;
    stage1_tag    <= stage0_tag;
    stage1_id     <= stage0_id;
    decide_opcode <= stage1_opcode;
    decide_class  <= stage1_class;
    decide_set    <= stage1_set;
    decide_tag    <= stage1_tag;
    decide_id     <= stage1_id;
  end

endmodule
