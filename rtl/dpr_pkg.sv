// Cottbus-DPR package

package dpr_pkg;

  // disparity candidates (odd, 9 to 17)
  localparam int NUM_DISPARITIES = 17;
  localparam int MAX_DISPARITY = (NUM_DISPARITIES - 1) / 2;

  // stripe limits
  localparam int MAX_WIDTH = 512;
  localparam int MAX_PAIRS = MAX_WIDTH / 2;
  localparam int SENSOR_COLUMNS = 8192;
  localparam int TABLE_POINTS = 512;

  // pixel widths
  localparam int HALF_BITS = 12;
  localparam int SHADED_BITS = 13;
  localparam int SUM_BITS = 14;
  localparam int CONFIDENCE_BITS = 4;
  localparam int GAIN_BITS = 12;
  localparam int LUMA_BITS = 13;

  // search window and look-ahead, in pairs
  localparam int WINDOW_BEFORE = 4;
  localparam int WINDOW_AFTER = 3;
  localparam int SEARCH_LOOKAHEAD = WINDOW_AFTER + MAX_DISPARITY;

  // port widths
  localparam int PIX_IN_BITS = 48;
  localparam int PIX_OUT_BITS = 36;
  localparam int AXI_ADDR_BITS = 12;
  localparam int SCAN_CHAINS = 8;

  // beats from an input pair to the beat that carries its output two rows later
  localparam int SEARCH_DELAY = MAX_DISPARITY + 12;

  // output register stage (L+3) and the padding that brings a row's last output there
  localparam int OUTPUT_STAGE = 10;
  localparam int PAD_BEATS = SEARCH_DELAY + OUTPUT_STAGE - 2;

  // line-buffer word fields
  localparam int WORD_BITS = 64;
  localparam int DISPARITY_LSB = 52;
  localparam int CONFIDENCE_LSB = 57;
  localparam int FLAG_BIT = 61;

  // beat descriptor, carried down the pipeline with every beat
  typedef struct packed {
    logic        valid;        // a beat occupies the stage
    // input role
    logic        in_valid;     // input or flush beat of row `row`
    logic        in_flush;     // row is HEIGHT or HEIGHT+1
    logic [15:0] row;
    logic [7:0]  pair;         // pair index in the row, 0 to Q-1
    logic        pair_first;   // pair == 0
    logic        pair_last;    // pair == Q-1
    logic [2:0]  slot;         // row mod 5, the line buffer that takes the row
    // output role
    logic        out_valid;    // this beat completes output pair out_pair of row out_row
    logic        out_row_odd;
    logic [7:0]  out_pair;
    logic        out_tail;     // out_pair >= Q - SEARCH_DELAY
    logic [4:0]  tail_index;   // out_pair - (Q - SEARCH_DELAY) when out_tail
    logic        out_sof;
    logic        out_eol;
    logic        out_eof;
  } dpr_beat_t;

endpackage
