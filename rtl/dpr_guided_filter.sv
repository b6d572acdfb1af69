// One-pass guided filter

module dpr_guided_filter
  import dpr_pkg::*;
(
  input  logic                      clk,
  input  logic                      advance,

  // newest column, stage L+3: up, centre and down summed pixel of one pixel
  input  logic [2:0][SUM_BITS-1:0]  column,
  input  logic                      column_first,
  input  logic                      column_last,
  input  logic [15:0]               epsilon,

  // filter result, stage L+13
  output logic [SUM_BITS-1:0]       filtered,
  output logic [SUM_BITS-1:0]       centre
);

  localparam int COARSE_BITS = SUM_BITS - 4;
  localparam int SQUARE_BITS = 2 * COARSE_BITS;
  localparam int COARSE_COLUMN_BITS = COARSE_BITS + 2;
  localparam int SQUARE_COLUMN_BITS = SQUARE_BITS + 2;
  localparam int PIXEL_COLUMN_BITS = SUM_BITS + 2;
  localparam int COARSE_SUM_BITS = COARSE_BITS + 4;
  localparam int SQUARE_SUM_BITS = SQUARE_BITS + 4;
  localparam int PIXEL_SUM_BITS = SUM_BITS + 4;
  localparam int VARIANCE_BITS = 27;
  localparam int MEAN_FACTOR = 7282;
  localparam int MEAN_BITS = PIXEL_SUM_BITS + 13;
  localparam int MEAN_HALF_BITS = SUM_BITS + 2;
  localparam int PARTIAL_BITS = 10;
  localparam int RATIO_BITS = 9;
  localparam int DIFFERENCE_BITS = SUM_BITS + 1;
  localparam int PRODUCT_BITS = RATIO_BITS + DIFFERENCE_BITS;

  // Adjacent windows share two of their three columns, so squares and sums are
  // formed once per column and the window adds three column sums.

  // Stage L+4: coarse squares and column sums
  logic [2:0][COARSE_BITS-1:0]     coarse;
  logic [2:0][SQUARE_BITS-1:0]     square_l4;
  logic [COARSE_COLUMN_BITS-1:0]   coarse_column_l4;
  logic [PIXEL_COLUMN_BITS-1:0]    pixel_column_l4;
  logic [SUM_BITS-1:0]             centre_l4;
  logic                            first_l4;
  logic                            last_l4;

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      coarse[row] = COARSE_BITS'(column[row] >> 4);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int row = 0; row < 3; row++) begin
        square_l4[row] <= SQUARE_BITS'(coarse[row]) * SQUARE_BITS'(coarse[row]);
      end
      coarse_column_l4 <= COARSE_COLUMN_BITS'(coarse[0]) + COARSE_COLUMN_BITS'(coarse[1])
                        + COARSE_COLUMN_BITS'(coarse[2]);
      pixel_column_l4 <= PIXEL_COLUMN_BITS'(column[0]) + PIXEL_COLUMN_BITS'(column[1])
                       + PIXEL_COLUMN_BITS'(column[2]);
      centre_l4 <= column[1];
      first_l4 <= column_first;
      last_l4 <= column_last;
    end
  end

  // Stage L+5: window columns, 0 the newest and 1 the centre
  logic [2:0][COARSE_COLUMN_BITS-1:0] coarse_columns;
  logic [2:0][SQUARE_COLUMN_BITS-1:0] square_columns;
  logic [2:0][PIXEL_COLUMN_BITS-1:0]  pixel_columns;
  logic [1:0][SUM_BITS-1:0]           centre_pixels;
  logic [1:0]                         first_columns;
  logic [1:0]                         last_columns;

  always_ff @(posedge clk) begin
    if (advance) begin
      coarse_columns <= {coarse_columns[1:0], coarse_column_l4};
      square_columns <= {square_columns[1:0], SQUARE_COLUMN_BITS'(square_l4[0])
                         + SQUARE_COLUMN_BITS'(square_l4[1]) + SQUARE_COLUMN_BITS'(square_l4[2])};
      pixel_columns <= {pixel_columns[1:0], pixel_column_l4};
      centre_pixels <= {centre_pixels[0], centre_l4};
      first_columns <= {first_columns[0], first_l4};
      last_columns <= {last_columns[0], last_l4};
    end
  end

  // Stage L+6: window sums. At the row's first and last pair the centre column
  // stands in for the missing neighbour, so another row or a padding beat is
  // never read.
  logic [COARSE_COLUMN_BITS-1:0]   coarse_left;
  logic [COARSE_COLUMN_BITS-1:0]   coarse_right;
  logic [SQUARE_COLUMN_BITS-1:0]   square_left;
  logic [SQUARE_COLUMN_BITS-1:0]   square_right;
  logic [PIXEL_COLUMN_BITS-1:0]    pixel_left;
  logic [PIXEL_COLUMN_BITS-1:0]    pixel_right;
  logic [COARSE_SUM_BITS-1:0]      coarse_sum_l6;
  logic [SQUARE_SUM_BITS-1:0]      square_sum_l6;
  logic [PIXEL_SUM_BITS-1:0]       pixel_sum_l6;
  logic [SUM_BITS-1:0]             centre_l6;

  assign coarse_left = first_columns[1] ? coarse_columns[1] : coarse_columns[2];
  assign coarse_right = last_columns[1] ? coarse_columns[1] : coarse_columns[0];
  assign square_left = first_columns[1] ? square_columns[1] : square_columns[2];
  assign square_right = last_columns[1] ? square_columns[1] : square_columns[0];
  assign pixel_left = first_columns[1] ? pixel_columns[1] : pixel_columns[2];
  assign pixel_right = last_columns[1] ? pixel_columns[1] : pixel_columns[0];

  always_ff @(posedge clk) begin
    if (advance) begin
      coarse_sum_l6 <= COARSE_SUM_BITS'(coarse_left) + COARSE_SUM_BITS'(coarse_columns[1])
                     + COARSE_SUM_BITS'(coarse_right);
      square_sum_l6 <= SQUARE_SUM_BITS'(square_left) + SQUARE_SUM_BITS'(square_columns[1])
                     + SQUARE_SUM_BITS'(square_right);
      pixel_sum_l6 <= PIXEL_SUM_BITS'(pixel_left) + PIXEL_SUM_BITS'(pixel_columns[1])
                    + PIXEL_SUM_BITS'(pixel_right);
      centre_l6 <= centre_pixels[1];
    end
  end

  // Stage L+7: 9 * s2, s1 * s1 and the scaled pixel sum. The product keeps
  // one bit below the mean's unit, and L+8 rounds it: (p + 1) >> 1 with
  // p = x >> 15 equals (x + 32768) >> 16.
  logic [VARIANCE_BITS-1:0]        nine_square_sum_l7;
  logic [VARIANCE_BITS-1:0]        coarse_square_l7;
  logic [MEAN_HALF_BITS-1:0]       mean_half_l7;
  logic [SUM_BITS-1:0]             centre_l7;

  always_ff @(posedge clk) begin
    if (advance) begin
      nine_square_sum_l7 <= (VARIANCE_BITS'(square_sum_l6) << 3) + VARIANCE_BITS'(square_sum_l6);
      coarse_square_l7 <= VARIANCE_BITS'(coarse_sum_l6) * VARIANCE_BITS'(coarse_sum_l6);
      mean_half_l7 <= MEAN_HALF_BITS'((MEAN_BITS'(pixel_sum_l6) * MEAN_BITS'(MEAN_FACTOR)) >> 15);
      centre_l7 <= centre_l6;
    end
  end

  // Stage L+8: V, N and the rounded mean
  logic [SUM_BITS-1:0]               mean;
  logic [VARIANCE_BITS-1:0]          variance_l8;
  logic [VARIANCE_BITS-1:0]          normaliser_l8;
  logic signed [DIFFERENCE_BITS-1:0] difference_l8;
  logic [SUM_BITS-1:0]               mean_l8;

  assign mean = SUM_BITS'((MEAN_HALF_BITS'(1) + mean_half_l7) >> 1);

  always_ff @(posedge clk) begin
    if (advance) begin
      variance_l8 <= nine_square_sum_l7 - coarse_square_l7;
      normaliser_l8 <= nine_square_sum_l7 + VARIANCE_BITS'(epsilon) - coarse_square_l7;
      difference_l8 <= signed'({1'b0, centre_l7}) - signed'({1'b0, mean});
      mean_l8 <= mean;
    end
  end

  // Stage L+9: normalise by 16, 8 and 4, keeping at each step only the top
  // bits that the remaining steps can still bring to the top seven
  logic [21:0]                       n16;
  logic [21:0]                       v16;
  logic [13:0]                       n8;
  logic [13:0]                       v8;
  logic [PARTIAL_BITS-1:0]           normaliser_l9;
  logic [PARTIAL_BITS-1:0]           variance_l9;
  logic signed [DIFFERENCE_BITS-1:0] difference_l9;
  logic [SUM_BITS-1:0]               mean_l9;

  assign n16 = (normaliser_l8[26:11] == '0) ? {normaliser_l8[10:0], 11'b0} : normaliser_l8[26:5];
  assign v16 = (normaliser_l8[26:11] == '0) ? {variance_l8[10:0], 11'b0} : variance_l8[26:5];
  assign n8 = (n16[21:14] == '0) ? n16[13:0] : n16[21:8];
  assign v8 = (n16[21:14] == '0) ? v16[13:0] : v16[21:8];

  always_ff @(posedge clk) begin
    if (advance) begin
      normaliser_l9 <= (n8[13:10] == '0) ? n8[9:0] : n8[13:4];
      variance_l9 <= (n8[13:10] == '0) ? v8[9:0] : v8[13:4];
      difference_l9 <= difference_l8;
      mean_l9 <= mean_l8;
    end
  end

  // Stage L+10: normalise by 2 and 1, then look up R(m)
  logic [7:0]                        n2;
  logic [7:0]                        v2;
  logic [5:0]                        m_index;
  logic [6:0]                        v;
  logic [8:0]                        reciprocal;
  logic [6:0]                        variance_top_l10;
  logic [8:0]                        reciprocal_l10;
  logic signed [DIFFERENCE_BITS-1:0] difference_l10;
  logic [SUM_BITS-1:0]               mean_l10;

  assign n2 = (normaliser_l9[9:8] == '0) ? normaliser_l9[7:0] : normaliser_l9[9:2];
  assign v2 = (normaliser_l9[9:8] == '0) ? variance_l9[7:0] : variance_l9[9:2];
  assign m_index = n2[7] ? n2[6:1] : n2[5:0];
  assign v = n2[7] ? v2[7:1] : v2[6:0];

  // m is 64 to 127, so its top bit is left out of the index. When N is 0,
  // v is 0 too and a comes out 0 whatever the table gives.
  dpr_reciprocal_table u_reciprocal (
    .index      (m_index),
    .reciprocal (reciprocal)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      variance_top_l10 <= v;
      reciprocal_l10 <= reciprocal;
      difference_l10 <= difference_l9;
      mean_l10 <= mean_l9;
    end
  end

  // Stage L+11: a = min(256, v * R(m) >> 6)
  logic [RATIO_BITS:0]               ratio;
  logic [RATIO_BITS-1:0]             ratio_l11;
  logic signed [DIFFERENCE_BITS-1:0] difference_l11;
  logic [SUM_BITS-1:0]               mean_l11;

  assign ratio = (RATIO_BITS + 1)'((16'(variance_top_l10) * 16'(reciprocal_l10)) >> 6);

  always_ff @(posedge clk) begin
    if (advance) begin
      ratio_l11 <= (ratio > (RATIO_BITS + 1)'(256)) ? RATIO_BITS'(256) : RATIO_BITS'(ratio);
      difference_l11 <= difference_l10;
      mean_l11 <= mean_l10;
    end
  end

  // Stage L+12: a * (Pc - mean) >> 8
  logic signed [PRODUCT_BITS-1:0]    product;
  logic signed [PRODUCT_BITS-9:0]    step_l12;
  logic signed [DIFFERENCE_BITS-1:0] difference_l12;
  logic [SUM_BITS-1:0]               mean_l12;

  assign product = signed'({1'b0, ratio_l11}) * difference_l11;

  always_ff @(posedge clk) begin
    if (advance) begin
      step_l12 <= (PRODUCT_BITS - 8)'(product >>> 8);
      difference_l12 <= difference_l11;
      mean_l12 <= mean_l11;
    end
  end

  // Stage L+13: F, and Pc back from the mean and the difference
  always_ff @(posedge clk) begin
    if (advance) begin
      filtered <= SUM_BITS'(signed'({1'b0, mean_l12}) + step_l12);
      centre <= SUM_BITS'(signed'({1'b0, mean_l12}) + difference_l12);
    end
  end

endmodule
