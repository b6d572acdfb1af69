// Reciprocal table of the filter ratio

module dpr_reciprocal_table (
  input  logic [5:0] index,
  output logic [8:0] reciprocal
);

  // entry i is R(m) = (32768 + m) div (2m) for m = 64 + i, a constant per entry
  always_comb begin
    reciprocal = '0;
    for (int i = 0; i < 64; i++) begin
      if (index == 6'(i)) begin
        reciprocal = 9'((32768 + 64 + i) / (2 * (64 + i)));
      end
    end
  end

endmodule
