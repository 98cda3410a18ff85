// Miss and writeback queue on the east edge.
// A read miss or writeback is assembled at edge 11 from the control delay line
// and P3's read chain. It goes straight into the output register when that is
// free and nothing is waiting, otherwise into the in-order header and line
// storage. The output register holds the message until miss_ready and is the
// fourteenth header entry. All seven lines are kept in storage, because the
// output register may hold a read miss while seven writebacks wait behind it.
module llc_miss_queue (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_enable,

  input  logic [1:0]   east_kind,
  input  logic [14:0]  east_id,
  input  logic [3:0]   east_class,
  input  logic [6:0]   east_set,
  input  logic [32:0]  east_tag,
  input  logic         east_from_chain,
  input  logic         east_tag_loss,

  input  logic [575:0] chain_data,
  input  logic         chain_ue,
  input  logic [32:0]  chain_tag,
  input  logic [3:0]   chain_class,

  output logic         header_free,
  output logic         line_free,

  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [647:0] miss_data
);

  localparam logic [1:0] KIND_MISS = 2'd2;
  localparam logic [1:0] KIND_WRITEBACK = 2'd3;
  localparam int HEADER_DEPTH = 13;
  localparam int LINE_DEPTH = 7;
  localparam int MESSAGE_BITS = 62;

  typedef struct packed {
    logic        tag_loss;
    logic        uncorrectable;
    logic [14:0] id;
    logic [32:0] tag;
    logic [6:0]  set;
    logic [3:0]  class_id;
    logic        writeback;
  } message_t;

  // Message assembly at edge 11
  logic     push;
  logic     push_writeback;
  logic     use_chain;
  message_t incoming;

  assign push           = (east_kind == KIND_MISS) || (east_kind == KIND_WRITEBACK);
  assign push_writeback = (east_kind == KIND_WRITEBACK);
  assign use_chain      = push_writeback && east_from_chain;

  assign incoming.tag_loss      = east_tag_loss;
  assign incoming.uncorrectable = push_writeback && chain_ue;
  assign incoming.id            = east_id;
  assign incoming.tag           = use_chain ? chain_tag : east_tag;
  assign incoming.set           = east_set;
  assign incoming.class_id      = use_chain ? chain_class : east_class;
  assign incoming.writeback     = push_writeback;

  // Output register control
  logic     output_free;
  logic     header_empty;
  logic     from_storage;
  logic     bypass;
  logic     load;
  message_t header_head;

  assign output_free  = !miss_valid || miss_ready;
  assign from_storage = output_free && !header_empty;
  assign bypass       = output_free && header_empty && push;
  assign load         = from_storage || bypass;

  // Header storage, with one-hot pointers so that every select is one AND-OR level
  logic                    header_push;
  logic                    entry_write;
  logic                    header_pop;
  logic [HEADER_DEPTH-1:0] header_write_select;
  logic [HEADER_DEPTH-1:0] header_read_select;
  logic [3:0]              header_count;
  message_t                header_entry [HEADER_DEPTH];

  assign header_push  = push && !bypass;
  assign header_pop   = from_storage;
  // The entry under the write pointer is free whenever a message arrives, so
  // its clock gate opens on every push and leaves out the bypass term. The
  // gates then no longer wait for miss_ready, which reaches them through the
  // bypass and, at the top's first clock tree, missed setup by 147.6 ps: each
  // gate sees the clock a 576-register subtree before its registers. A
  // bypassed message is also written into the free entry, and the pointer
  // stays.
  assign entry_write  = push;
  assign header_empty = (header_count == 4'd0);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      header_write_select <= HEADER_DEPTH'(1);
      header_read_select  <= HEADER_DEPTH'(1);
      header_count        <= 4'd0;
    end else begin
      if (header_push)
        header_write_select <= {header_write_select[HEADER_DEPTH-2:0], header_write_select[HEADER_DEPTH-1]};
      if (header_pop)
        header_read_select <= {header_read_select[HEADER_DEPTH-2:0], header_read_select[HEADER_DEPTH-1]};
      header_count <= header_count + 4'(header_push) - 4'(header_pop);
    end
  end

  for (genvar i = 0; i < HEADER_DEPTH; i++) begin : g_header
    logic     entry_clk;
    message_t header;

    llc_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (entry_write && header_write_select[i]),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      header <= incoming;
    end

    assign header_entry[i] = header;
  end

  always_comb begin
    header_head = '0;
    for (int i = 0; i < HEADER_DEPTH; i++)
      header_head = header_head | (header_entry[i] & {MESSAGE_BITS{header_read_select[i]}});
  end

  // Line storage
  logic                  line_push;
  logic                  line_write;
  logic                  line_pop;
  logic [LINE_DEPTH-1:0] line_write_select;
  logic [LINE_DEPTH-1:0] line_read_select;
  logic [575:0]          line_entry [LINE_DEPTH];

  assign line_push = header_push && push_writeback;
  assign line_write = entry_write && push_writeback;
  assign line_pop  = header_pop && header_head.writeback;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      line_write_select <= LINE_DEPTH'(1);
      line_read_select  <= LINE_DEPTH'(1);
    end else begin
      if (line_push)
        line_write_select <= {line_write_select[LINE_DEPTH-2:0], line_write_select[LINE_DEPTH-1]};
      if (line_pop)
        line_read_select <= {line_read_select[LINE_DEPTH-2:0], line_read_select[LINE_DEPTH-1]};
    end
  end

  for (genvar i = 0; i < LINE_DEPTH; i++) begin : g_line
    logic         entry_clk;
    logic [575:0] line;

    llc_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (line_write && line_write_select[i]),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line <= chain_data;
    end

    assign line_entry[i] = line;
  end

  // Output register
  logic                  head_line;
  logic                  incoming_line;
  logic [LINE_DEPTH-1:0] line_select;
  message_t              next_message;
  logic [575:0]          next_line;
  message_t              message;
  logic [575:0]          message_line;
  logic                  output_clk;

  // The selects leave out miss_ready, which only reaches the clock gate
  assign head_line     = !header_empty && header_head.writeback;
  assign incoming_line = header_empty && push_writeback;
  assign line_select   = line_read_select & {LINE_DEPTH{head_line}};
  assign next_message  = header_empty ? incoming : header_head;

  // A read miss carries a zero line
  always_comb begin
    next_line = chain_data & {576{incoming_line}};
    for (int i = 0; i < LINE_DEPTH; i++)
      next_line = next_line | (line_entry[i] & {576{line_select[i]}});
  end

  // Cleared at the assertion of the reset, so that a home agent outside the
  // core reset takes no message from a queue that the reset empties
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      miss_valid <= 1'b0;
    else if (output_free)
      miss_valid <= load;
  end

  llc_clock_gate u_output_gate (
    .clk         (clk_core),
    .enable      (load),
    .test_enable (scan_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    message      <= next_message;
    message_line <= next_line;
  end

  // Freed entries
  // The counts sit in the west column, a die width away, so a transfer is
  // registered here first and reaches them one cycle later.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      header_free <= 1'b0;
      line_free   <= 1'b0;
    end else begin
      header_free <= miss_valid && miss_ready;
      line_free   <= miss_valid && miss_ready && message.writeback;
    end
  end

  assign miss_data = {message_line,
                      3'd0,
                      message.tag_loss,
                      message.uncorrectable,
                      message.id,
                      message.tag,
                      message.set,
                      6'd0,
                      message.class_id,
                      1'b0,
                      message.writeback};

endmodule
