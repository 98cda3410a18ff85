// Rank of every way: the number of ways with the same owner and a smaller position.
// It works on the four-bit owner codes as stored, where a way without an owner
// has a code that no owned way has, so such a way is never counted.
module llc_replacement_rank (
  input  logic [15:0][3:0] position,
  input  logic [15:0][3:0] owner,
  output logic [15:0][3:0] rank
);

  logic [15:0][15:0] younger;

  llc_replacement_order u_order (
    .position (position),
    .younger  (younger)
  );

  // Same owner and more recent, over the other 15 ways
  for (genvar w = 0; w < 16; w++) begin : g_way
    logic [14:0] ahead;

    for (genvar i = 0; i < 15; i++) begin : g_other
      localparam int U = (i < w) ? i : i + 1;

      assign ahead[i] = younger[U][w] && (owner[U] == owner[w]);
    end

    llc_replacement_popcount #(.WIDTH(15)) u_popcount (
      .bits  (ahead),
      .count (rank[w])
    );
  end

endmodule
