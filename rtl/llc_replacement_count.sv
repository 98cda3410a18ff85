// Number of ways that each class owns in one set, from the stored owner codes
module llc_replacement_count #(
  parameter int NUM_CLASSES = 8
) (
  input  logic [15:0][3:0]            owner,
  output logic [NUM_CLASSES-1:0][4:0] count
);

  for (genvar k = 0; k < NUM_CLASSES; k++) begin : g_class
    logic [15:0] owned;

    for (genvar w = 0; w < 16; w++) begin : g_way
      assign owned[w] = (owner[w] == 4'(k));
    end

    llc_replacement_popcount #(.WIDTH(16)) u_popcount (
      .bits  (owned),
      .count (count[k])
    );
  end

endmodule
