// Disparity search

module dpr_disparity
  import dpr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        advance,

  // line-buffer words, stage L+2
  // The search needs only the input role of the descriptor.
  /* verilator lint_off UNUSEDSIGNAL */
  input  dpr_beat_t                   beat,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WORD_BITS-1:0]        row_m4,
  input  logic [WORD_BITS-1:0]        row_m3,
  input  logic [WORD_BITS-1:0]        row_m2,
  input  logic [WORD_BITS-1:0]        row_m1,

  // active thresholds
  input  logic [3:0]                  disparity_threshold,
  input  logic [3:0]                  confidence_threshold,
  input  logic [3:0]                  confidence_shift,

  // result, stage L+9
  output logic signed [4:0]           result_disparity,
  output logic [CONFIDENCE_BITS-1:0]  result_confidence,
  output logic                        result_flag
);

  localparam int WINDOW = WINDOW_BEFORE + 1 + WINDOW_AFTER;
  localparam int ENTER_TAP = MAX_DISPARITY;
  localparam int LEAVE_TAP = MAX_DISPARITY + WINDOW;
  localparam int LEFT_TAPS = LEAVE_TAP + 1;
  localparam int RIGHT_TAPS = 2 * MAX_DISPARITY + WINDOW + 1;
  localparam int COST_BITS = LUMA_BITS + 1;
  localparam int DELTA_BITS = COST_BITS + 1;
  localparam int SAD_BITS = COST_BITS + 3;
  localparam int INDEX_BITS = 5;

  // quad luma of one side, from the halves of two words
  function automatic logic [LUMA_BITS-1:0] quad_luma(
    input logic [WORD_BITS-1:0] top,
    input logic [WORD_BITS-1:0] bottom,
    input int                   side
  );
    logic [LUMA_BITS+1:0] sum;
    sum = (LUMA_BITS + 2)'(top[side * SHADED_BITS +: SHADED_BITS])
        + (LUMA_BITS + 2)'(top[(side + 2) * SHADED_BITS +: SHADED_BITS])
        + (LUMA_BITS + 2)'(bottom[side * SHADED_BITS +: SHADED_BITS])
        + (LUMA_BITS + 2)'(bottom[(side + 2) * SHADED_BITS +: SHADED_BITS]);
    return LUMA_BITS'(sum >> 2);
  endfunction

  // |x| is taken as (x xor sign) + sign, and both signs enter the one sum
  function automatic logic [COST_BITS-1:0] column_cost(
    input logic [LUMA_BITS-1:0] left_upper,
    input logic [LUMA_BITS-1:0] right_upper,
    input logic [LUMA_BITS-1:0] left_lower,
    input logic [LUMA_BITS-1:0] right_lower
  );
    logic [LUMA_BITS:0] upper;
    logic [LUMA_BITS:0] lower;
    upper = {1'b0, left_upper} - {1'b0, right_upper};
    lower = {1'b0, left_lower} - {1'b0, right_lower};
    return COST_BITS'(upper[LUMA_BITS-1:0] ^ {LUMA_BITS{upper[LUMA_BITS]}})
         + COST_BITS'(lower[LUMA_BITS-1:0] ^ {LUMA_BITS{lower[LUMA_BITS]}})
         + COST_BITS'(upper[LUMA_BITS])
         + COST_BITS'(lower[LUMA_BITS]);
  endfunction

  // decode the search role
  logic search;
  logic search_first;
  logic first_quad_row;

  assign search = beat.valid & beat.in_valid & ~beat.row[0] & (|beat.row[15:1]);
  assign search_first = search & beat.pair_first;
  assign first_quad_row = beat.row == 16'd2;

  // form quad luma, quad row -1 taken as quad row 0
  logic [WORD_BITS-1:0] upper_top;
  logic [WORD_BITS-1:0] upper_bottom;
  logic [LUMA_BITS-1:0] new_left_upper;
  logic [LUMA_BITS-1:0] new_left_lower;
  logic [LUMA_BITS-1:0] new_right_upper;
  logic [LUMA_BITS-1:0] new_right_lower;

  assign upper_top = first_quad_row ? row_m2 : row_m4;
  assign upper_bottom = first_quad_row ? row_m1 : row_m3;
  assign new_left_upper = quad_luma(upper_top, upper_bottom, 0);
  assign new_right_upper = quad_luma(upper_top, upper_bottom, 1);
  assign new_left_lower = quad_luma(row_m2, row_m1, 0);
  assign new_right_lower = quad_luma(row_m2, row_m1, 1);

  // Stage L+3: luma taps. Tap t holds the column t beats before the newest.
  logic [LEFT_TAPS-1:0][LUMA_BITS-1:0]  left_upper;
  logic [LEFT_TAPS-1:0][LUMA_BITS-1:0]  left_lower;
  logic [RIGHT_TAPS-1:0][LUMA_BITS-1:0] right_upper;
  logic [RIGHT_TAPS-1:0][LUMA_BITS-1:0] right_lower;
  logic [LEFT_TAPS-1:0]                 column_valid;
  logic                                 first_l3;

  // shift left luma, masked by column_valid where it is not a column of the row
  always_ff @(posedge clk) begin
    if (advance) begin
      left_upper <= {left_upper[LEFT_TAPS-2:0], new_left_upper};
      left_lower <= {left_lower[LEFT_TAPS-2:0], new_left_lower};
    end
  end

  // The first column fills every right tap and a beat outside the row repeats
  // the last column, which gives the edge replacement e(n) on both sides.
  always_ff @(posedge clk) begin
    if (advance) begin
      if (search_first) begin
        right_upper <= {RIGHT_TAPS{new_right_upper}};
        right_lower <= {RIGHT_TAPS{new_right_lower}};
      end else if (search) begin
        right_upper <= {right_upper[RIGHT_TAPS-2:0], new_right_upper};
        right_lower <= {right_lower[RIGHT_TAPS-2:0], new_right_lower};
      end else begin
        right_upper <= {right_upper[RIGHT_TAPS-2:0], right_upper[0]};
        right_lower <= {right_lower[RIGHT_TAPS-2:0], right_lower[0]};
      end
    end
  end

  // mark taps that hold a column of the row
  always_ff @(posedge clk) begin
    if (rst) begin
      column_valid <= '0;
      first_l3 <= 1'b0;
    end else if (advance) begin
      if (search_first) begin
        column_valid <= LEFT_TAPS'(1);
      end else begin
        column_valid <= {column_valid[LEFT_TAPS-2:0], search};
      end
      first_l3 <= search_first;
    end
  end

  // Stage L+4: cost of the column entering the window and of the one leaving it.
  // Candidate k is disparity k - MAX_DISPARITY.
  logic [NUM_DISPARITIES-1:0][COST_BITS-1:0] cost_enter;
  logic [NUM_DISPARITIES-1:0][COST_BITS-1:0] cost_leave;
  logic                                      enter_valid;
  logic                                      leave_valid;
  logic                                      first_l4;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int k = 0; k < NUM_DISPARITIES; k++) begin
        cost_enter[k] <= column_cost(left_upper[ENTER_TAP], right_upper[2 * MAX_DISPARITY - k],
                                     left_lower[ENTER_TAP], right_lower[2 * MAX_DISPARITY - k]);
        cost_leave[k] <= column_cost(left_upper[LEAVE_TAP], right_upper[LEAVE_TAP + MAX_DISPARITY - k],
                                     left_lower[LEAVE_TAP], right_lower[LEAVE_TAP + MAX_DISPARITY - k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enter_valid <= 1'b0;
      leave_valid <= 1'b0;
      first_l4 <= 1'b0;
    end else if (advance) begin
      enter_valid <= column_valid[ENTER_TAP];
      leave_valid <= column_valid[LEAVE_TAP];
      first_l4 <= first_l3;
    end
  end

  // Stage L+5: window cut at the stripe's sides, and the delta
  logic [NUM_DISPARITIES-1:0][DELTA_BITS-1:0] delta;
  logic                                       first_l5;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int k = 0; k < NUM_DISPARITIES; k++) begin
        delta[k] <= (enter_valid ? DELTA_BITS'(cost_enter[k]) : '0)
                  - (leave_valid ? DELTA_BITS'(cost_leave[k]) : '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_l5 <= 1'b0;
    end else if (advance) begin
      first_l5 <= first_l4;
    end
  end

  // Stage L+6: running SAD of the column SEARCH_LOOKAHEAD beats behind the newest.
  // The clear at the row's first beat removes what a previous or abandoned
  // frame left, and the masked deltas keep the sum at 0 until column 0 enters.
  logic [NUM_DISPARITIES-1:0][SAD_BITS-1:0] sad;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int k = 0; k < NUM_DISPARITIES; k++) begin
        sad[k] <= first_l5 ? '0 : sad[k] + SAD_BITS'(signed'(delta[k]));
      end
    end
  end

  // order candidates 0, -1, +1, -2, +2, ...
  logic [NUM_DISPARITIES-1:0][SAD_BITS-1:0] sad_ordered;

  for (genvar p = 0; p < NUM_DISPARITIES; p++) begin : g_order
    localparam int CANDIDATE = MAX_DISPARITY + ((p % 2 == 1) ? -((p + 1) / 2) : p / 2);
    assign sad_ordered[p] = sad[CANDIDATE];
  end

  // Stages L+7 and L+8: argmin
  logic [SAD_BITS-1:0]   best_sad;
  logic [INDEX_BITS-1:0] best_order;
  logic [SAD_BITS-1:0]   sad_zero_l7;
  logic [SAD_BITS-1:0]   sad_zero_l8;

  dpr_argmin #(
    .COUNT      (NUM_DISPARITIES),
    .BITS       (SAD_BITS),
    .INDEX_BITS (INDEX_BITS)
  ) u_argmin (
    .clk     (clk),
    .advance (advance),
    .values  (sad_ordered),
    .minimum (best_sad),
    .index   (best_order)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      sad_zero_l7 <= sad[MAX_DISPARITY];
      sad_zero_l8 <= sad_zero_l7;
    end
  end

  // rate the chosen disparity
  logic [SAD_BITS-1:0]        gain;
  logic [SAD_BITS-1:0]        gain_scaled;
  logic [CONFIDENCE_BITS-1:0] confidence;
  logic [INDEX_BITS-1:0]      magnitude;
  logic signed [4:0]          disparity;

  assign gain = sad_zero_l8 - best_sad;
  assign gain_scaled = gain >> confidence_shift;
  assign confidence = (|gain_scaled[SAD_BITS-1:CONFIDENCE_BITS]) ? '1 : gain_scaled[CONFIDENCE_BITS-1:0];
  assign magnitude = (best_order + INDEX_BITS'(1)) >> 1;
  assign disparity = best_order[0] ? -signed'(magnitude) : signed'(magnitude);

  // Stage L+9: result
  always_ff @(posedge clk) begin
    if (advance) begin
      result_disparity <= disparity;
      result_confidence <= confidence;
      result_flag <= (magnitude >= INDEX_BITS'(disparity_threshold))
                   & (confidence >= confidence_threshold);
    end
  end

endmodule
