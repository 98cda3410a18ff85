// Control delay line from the decision to the east column.
// The request is copied at edges 3 and 4 to stand beside the replacement unit's
// result at edge 4, and the two are reduced to what the east column needs: the
// kind of output, the id, and the class and line address of a message. These
// fields then travel to edge 10 so that the east column acts on them at edge
// 11, when the line from P3's read chain arrives. The releases of unused
// reservations are made here from the registered result, so the counts see
// them at edge 5. Each set keeps a tag loss bit from the first lookup that finds
// an uncorrectable entry in it until the core reset. A read miss of such a set
// carries the bit, and a fill into it is stored with spoiled check bits.
module llc_control_line (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic [1:0]  decide_opcode,
  input  logic [3:0]  decide_class,
  input  logic [6:0]  decide_set,
  input  logic [32:0] decide_tag,
  input  logic [14:0] decide_id,
  input  logic        lookup_tag_ue,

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
  output logic        east_tag_loss,
  output logic        fill_poison
);

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_FILL = 2'd2;
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_RESPONSE = 2'd1;
  localparam logic [1:0] KIND_MISS = 2'd2;
  localparam logic [1:0] KIND_WRITEBACK = 2'd3;
  localparam int FIRST = 5;
  localparam int LAST = 10;

  // Edge 3 and edge 4 copies of the request
  logic [1:0]  request_opcode;
  logic [3:0]  request_class;
  logic [6:0]  request_set;
  logic [32:0] request_tag;
  logic [14:0] request_id;
  logic [1:0]  decided_opcode;
  logic [3:0]  decided_class;
  logic [6:0]  decided_set;
  logic [32:0] decided_tag;
  logic [14:0] decided_id;

  always_ff @(posedge clk_core) begin
    request_opcode <= decide_opcode;
    request_class  <= decide_class;
    request_set    <= decide_set;
    request_tag    <= decide_tag;
    request_id     <= decide_id;
    decided_opcode <= request_opcode;
    decided_class  <= request_class;
    decided_set    <= request_set;
    decided_tag    <= request_tag;
    decided_id     <= request_id;
  end

  // Tag loss by set
  // The lookup's own event counts at once, and the bit is set in time for the
  // next request.
  logic [127:0] set_lost;
  logic         decided_loss;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      set_lost <= '0;
    else if (lookup_tag_ue)
      set_lost[request_set] <= 1'b1;
  end

  always_ff @(posedge clk_core) begin
    decided_loss <= set_lost[request_set] || lookup_tag_ue;
  end

  assign fill_poison = result_valid && decided_loss && (decided_opcode == OP_FILL);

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

  // Edges 5 to 10
  logic [1:0]  kind_stage       [FIRST:LAST];
  logic [14:0] id_stage         [FIRST:LAST];
  logic [3:0]  class_stage      [FIRST:LAST];
  logic [6:0]  set_stage        [FIRST:LAST];
  logic [32:0] tag_stage        [FIRST:LAST];
  logic        from_chain_stage [FIRST:LAST];
  logic        loss_stage       [FIRST:LAST];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      line_request      <= 1'b0;
      kind_stage[FIRST] <= KIND_NONE;
    end else begin
      line_request      <= result_valid && !is_read;
      kind_stage[FIRST] <= kind;
    end
  end

  // A writeback takes its tag and class from the read chain unless the
  // replacement unit saw a younger tag write to the victim way. The chain
  // carries what the partition's sideband register held when the command
  // arrived at edge 5, and the next lookup would have overwritten it at edge 4.
  // Only writebacks use it, and the empty slot after every write or fill
  // leaves the register alone for that cycle.
  always_ff @(posedge clk_core) begin
    id_stage[FIRST]         <= decided_id;
    set_stage[FIRST]        <= decided_set;
    from_chain_stage[FIRST] <= !result_wb_override;
    loss_stage[FIRST]       <= miss && decided_loss;
    if (writeback && result_wb_override) begin
      class_stage[FIRST] <= result_wb_class;
      tag_stage[FIRST]   <= result_wb_tag;
    end else begin
      class_stage[FIRST] <= decided_class;
      tag_stage[FIRST]   <= decided_tag;
    end
  end

  for (genvar edge_index = FIRST + 1; edge_index <= LAST; edge_index++) begin : g_stage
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
