// Control delay line from the decision to the east column.
// The request is registered beside the replacement unit's result at edge 3 and
// the two are reduced to what the east column needs: the kind of output, the
// id, and the class and line address of a message. These fields then travel to
// edge 9 so that the east column acts on them at edge 10, when the line from
// P3's read chain arrives. The releases of unused reservations are made here
// from the registered result, so the counts see them at edge 4.
module llc_control_line (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic [1:0]  decide_opcode,
  input  logic [3:0]  decide_class,
  input  logic [6:0]  decide_set,
  input  logic [32:0] decide_tag,
  input  logic [14:0] decide_id,
  input  logic        tag_loss,

  input  logic        result_valid,
  input  logic        result_hit,
  input  logic        result_writeback,
  input  logic        result_wb_override,
  input  logic [32:0] result_wb_tag,
  input  logic [3:0]  result_wb_class,

  output logic        credit_release,
  output logic        header_release,
  output logic        line_release,
  output logic        line_request,

  output logic [1:0]  east_kind,
  output logic [14:0] east_id,
  output logic [3:0]  east_class,
  output logic [6:0]  east_set,
  output logic [32:0] east_tag,
  output logic        east_from_chain,
  output logic        east_tag_loss
);

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_RESPONSE = 2'd1;
  localparam logic [1:0] KIND_MISS = 2'd2;
  localparam logic [1:0] KIND_WRITEBACK = 2'd3;
  localparam int LAST = 9;

  // Edge 3 copy of the request
  logic [1:0]  decided_opcode;
  logic [3:0]  decided_class;
  logic [6:0]  decided_set;
  logic [32:0] decided_tag;
  logic [14:0] decided_id;

  always_ff @(posedge clk_core) begin
    decided_opcode <= decide_opcode;
    decided_class  <= decide_class;
    decided_set    <= decide_set;
    decided_tag    <= decide_tag;
    decided_id     <= decide_id;
  end

  // Outcome
  logic       is_read;
  logic       response;
  logic       miss;
  logic       writeback;
  logic [1:0] kind;

  assign is_read   = (decided_opcode == OP_READ);
  assign response  = result_valid && is_read && result_hit;
  assign miss      = result_valid && is_read && !result_hit;
  assign writeback = result_valid && !is_read && result_writeback;

  always_comb begin
    kind = KIND_NONE;
    if (response)
      kind = KIND_RESPONSE;
    else if (miss)
      kind = KIND_MISS;
    else if (writeback)
      kind = KIND_WRITEBACK;
  end

  // Edges 4 to 9
  logic [1:0]  kind_stage     [4:LAST];
  logic [14:0] id_stage       [4:LAST];
  logic [3:0]  class_stage    [4:LAST];
  logic [6:0]  set_stage      [4:LAST];
  logic [32:0] tag_stage      [4:LAST];
  logic        from_chain_stage [4:LAST];
  logic        loss_stage       [4:LAST];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      line_request  <= 1'b0;
      kind_stage[4] <= KIND_NONE;
    end else begin
      line_request  <= result_valid && !is_read;
      kind_stage[4] <= kind;
    end
  end

  // A writeback takes its tag and class from the read chain unless the
  // replacement unit saw a younger tag write to the victim way.
  always_ff @(posedge clk_core) begin
    id_stage[4]         <= decided_id;
    set_stage[4]        <= decided_set;
    from_chain_stage[4] <= !result_wb_override;
    loss_stage[4]       <= miss && tag_loss;
    if (writeback && result_wb_override) begin
      class_stage[4] <= result_wb_class;
      tag_stage[4]   <= result_wb_tag;
    end else begin
      class_stage[4] <= decided_class;
      tag_stage[4]   <= decided_tag;
    end
  end

  for (genvar edge_index = 5; edge_index <= LAST; edge_index++) begin : g_stage
    always_ff @(posedge clk_core) begin
      if (!rst_core_n)
        kind_stage[edge_index] <= KIND_NONE;
      else
        kind_stage[edge_index] <= kind_stage[edge_index - 1];
    end

    always_ff @(posedge clk_core) begin
      id_stage[edge_index]         <= id_stage[edge_index - 1];
      class_stage[edge_index]      <= class_stage[edge_index - 1];
      set_stage[edge_index]        <= set_stage[edge_index - 1];
      tag_stage[edge_index]        <= tag_stage[edge_index - 1];
      from_chain_stage[edge_index] <= from_chain_stage[edge_index - 1];
      loss_stage[edge_index]       <= loss_stage[edge_index - 1];
    end
  end

  // Reservations not needed by the outcome
  assign credit_release = miss;
  assign header_release = result_valid && !miss && !writeback;
  assign line_release   = result_valid && !is_read && !writeback;

  assign east_kind       = kind_stage[LAST];
  assign east_id         = id_stage[LAST];
  assign east_class      = class_stage[LAST];
  assign east_set        = set_stage[LAST];
  assign east_tag        = tag_stage[LAST];
  assign east_from_chain = from_chain_stage[LAST];
  assign east_tag_loss   = loss_stage[LAST];

endmodule
