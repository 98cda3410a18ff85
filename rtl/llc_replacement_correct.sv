// Way flags of the partitions, corrected by the record of the last four tag writes
module llc_replacement_correct (
  input  logic [15:0]      way_hit,
  input  logic [15:0]      way_valid,
  input  logic [15:0]      way_dirty,
  input  logic [15:0]      way_tag_ue,
  input  logic [15:0]      newest_way,
  input  logic [3:1][15:0] older_source,
  input  logic [3:0]       entry_equal,
  input  logic [3:0]       entry_dirty,
  output logic [15:0]      hit,
  output logic [15:0]      empty,
  output logic [15:0]      dirty,
  output logic [3:0][15:0] source
);

  logic [15:0] covered;
  logic [15:0] entry_hit;
  logic [15:0] entry_dirty_way;

  // Newest entry for each way
  // The three older entries are already sorted out, and only the newest one,
  // decided in the last cycle, can still overrule them.
  assign source[0] = newest_way;
  assign source[1] = older_source[1] & ~newest_way;
  assign source[2] = older_source[2] & ~newest_way;
  assign source[3] = older_source[3] & ~newest_way;

  // Every recorded write leaves the entry valid with fresh check bits
  always_comb begin
    covered = '0;
    entry_hit = '0;
    entry_dirty_way = '0;
    for (int j = 0; j < 4; j++) begin
      covered = covered | source[j];
      entry_hit = entry_hit | (source[j] & {16{entry_equal[j]}});
      entry_dirty_way = entry_dirty_way | (source[j] & {16{entry_dirty[j]}});
    end
  end

  assign hit = (covered & entry_hit) | (~covered & way_hit);
  assign empty = ~covered & (~way_valid | way_tag_ue);
  assign dirty = (covered & entry_dirty_way) | (~covered & way_dirty);

endmodule
