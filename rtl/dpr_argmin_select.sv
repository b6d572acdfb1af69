// First minimum of a small set

module dpr_argmin_select #(
  parameter int COUNT = 4,
  parameter int BITS = 17,
  parameter int INDEX_BITS = 5
) (
  input  logic [COUNT-1:0][BITS-1:0]        values,
  input  logic [COUNT-1:0][INDEX_BITS-1:0]  indexes,
  output logic [BITS-1:0]                   minimum,
  output logic [INDEX_BITS-1:0]             index
);

  // Every candidate is compared with every other one in parallel, so the depth
  // is one comparator whatever COUNT is. Both candidates of a pair use the same
  // comparison, which synthesis shares.
  logic [COUNT-1:0] wins;

  // win against earlier candidates strictly, later ones on a tie
  for (genvar k = 0; k < COUNT; k++) begin : g_candidate
    logic [COUNT-1:0] better;

    for (genvar j = 0; j < COUNT; j++) begin : g_other
      if (j < k) begin : g_earlier
        assign better[j] = values[k] < values[j];
      end else if (j > k) begin : g_later
        assign better[j] = ~(values[j] < values[k]);
      end else begin : g_self
        assign better[j] = 1'b1;
      end
    end

    assign wins[k] = &better;
  end

  // select the winner
  always_comb begin
    minimum = '0;
    index = '0;
    for (int k = 0; k < COUNT; k++) begin
      minimum = minimum | ({BITS{wins[k]}} & values[k]);
      index = index | ({INDEX_BITS{wins[k]}} & indexes[k]);
    end
  end

endmodule
