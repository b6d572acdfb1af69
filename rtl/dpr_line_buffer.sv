// Line buffers

module dpr_line_buffer
  import dpr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          advance,

  // stage 6 beat from shading
  input  dpr_beat_t                     beat6,
  input  logic [4*SHADED_BITS-1:0]      shaded6,

  // search result, stage L+9
  input  logic signed [4:0]             result_disparity,
  input  logic [CONFIDENCE_BITS-1:0]    result_confidence,
  input  logic                          result_flag,

  // stage L+2
  output dpr_beat_t                     beat_l2,
  output logic [WORD_BITS-1:0]          row_m4,
  output logic [WORD_BITS-1:0]          row_m3,
  output logic [WORD_BITS-1:0]          row_m2,
  output logic [WORD_BITS-1:0]          row_m1,
  output logic [4*SHADED_BITS-1:0]      current_l2,
  output logic                          out_flag_l2,
  output logic [CONFIDENCE_BITS-1:0]    out_confidence_l2
);

  localparam int SLOTS = 5;
  localparam int RESULT_BITS = 1 + CONFIDENCE_BITS + 5;
  localparam int MARK_BITS = 1 + CONFIDENCE_BITS;

  // Stage L: macro inputs

  dpr_beat_t                  beat_l;
  logic [4*SHADED_BITS-1:0]   shaded_l;
  logic                       access_l;
  logic [SLOTS-1:0]           write_l;
  logic                       result_write_l;

  always_ff @(posedge clk) begin
    if (advance) begin
      beat_l <= beat6;
      shaded_l <= shaded6;
      result_write_l <= beat6.valid & beat6.out_valid & ~beat6.out_row_odd & ~beat6.out_tail;
    end
    if (rst)
      beat_l.valid <= 1'b0;
  end

  // enable all five for a beat with an input role, and write its own slot
  always_ff @(posedge clk) begin
    if (rst) begin
      access_l <= 1'b0;
      write_l <= '0;
    end
    else if (advance) begin
      access_l <= beat6.valid & beat6.in_valid;
      for (int s = 0; s < SLOTS; s++)
        write_l[s] <= beat6.valid & beat6.in_valid & (beat6.slot == 3'(s));
    end
  end

  logic [RESULT_BITS-1:0]   result_field;
  logic [WORD_BITS-1:0]     write_word;

  // carry the search result in an even row that is not a tail
  assign result_field = result_write_l ? {result_flag, result_confidence, result_disparity} : '0;
  assign write_word = {2'b00, result_field, shaded_l};

  logic                            row_ce;
  logic [SLOTS-1:0][WORD_BITS-1:0] rdata;

  // access the macros only at the edge that moves the beat on
  assign row_ce = access_l & advance;

  dpr_sram_256x64 u_row_0 (
    .clk   (clk),
    .rst   (rst),
    .ce    (row_ce),
    .we    (write_l[0]),
    .addr  (beat_l.pair),
    .wdata (write_word),
    .rdata (rdata[0])
  );

  dpr_sram_256x64 u_row_1 (
    .clk   (clk),
    .rst   (rst),
    .ce    (row_ce),
    .we    (write_l[1]),
    .addr  (beat_l.pair),
    .wdata (write_word),
    .rdata (rdata[1])
  );

  dpr_sram_256x64 u_row_2 (
    .clk   (clk),
    .rst   (rst),
    .ce    (row_ce),
    .we    (write_l[2]),
    .addr  (beat_l.pair),
    .wdata (write_word),
    .rdata (rdata[2])
  );

  dpr_sram_256x64 u_row_3 (
    .clk   (clk),
    .rst   (rst),
    .ce    (row_ce),
    .we    (write_l[3]),
    .addr  (beat_l.pair),
    .wdata (write_word),
    .rdata (rdata[3])
  );

  dpr_sram_256x64 u_row_4 (
    .clk   (clk),
    .rst   (rst),
    .ce    (row_ce),
    .we    (write_l[4]),
    .addr  (beat_l.pair),
    .wdata (write_word),
    .rdata (rdata[4])
  );

  // Tail register

  logic [SEARCH_DELAY-1:0][MARK_BITS-1:0] tail_q;
  logic                                   tail_write;
  logic [MARK_BITS-1:0]                   tail_entry;

  assign tail_write = beat_l.valid & beat_l.out_valid & ~beat_l.out_row_odd & beat_l.out_tail;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SEARCH_DELAY; i++) begin
      if (advance && tail_write && beat_l.tail_index == 5'(i))
        tail_q[i] <= {result_flag, result_confidence};
    end
  end

  always_comb begin
    tail_entry = '0;
    for (int i = 0; i < SEARCH_DELAY; i++)
      tail_entry = tail_entry | (tail_q[i] & {MARK_BITS{beat_l.tail_index == 5'(i)}});
  end

  // Stage L+1: read in flight

  dpr_beat_t                  beat_l1;
  logic [4*SHADED_BITS-1:0]   current_l1;
  logic [MARK_BITS-1:0]       mark_l1;
  logic                       mark_from_row_l1;

  // take the mark from the result or the tail, or from row r-1 in an odd row
  always_ff @(posedge clk) begin
    if (advance) begin
      beat_l1 <= beat_l;
      current_l1 <= shaded_l;
      mark_l1 <= beat_l.out_row_odd ? tail_entry : {result_flag, result_confidence};
      mark_from_row_l1 <= beat_l.out_row_odd & ~beat_l.out_tail;
    end
    if (rst)
      beat_l1.valid <= 1'b0;
  end

  // Stage L+2: read data captured

  logic [SLOTS-1:0][WORD_BITS-1:0] word_l2;
  logic [SLOTS-1:0]                select_m4_l2;
  logic [SLOTS-1:0]                select_m3_l2;
  logic [SLOTS-1:0]                select_m2_l2;
  logic [SLOTS-1:0]                select_m1_l2;
  logic [MARK_BITS-1:0]            mark_l2;
  logic                            mark_from_row_l2;

  always_ff @(posedge clk) begin
    if (advance) begin
      beat_l2 <= beat_l1;
      current_l2 <= current_l1;
      mark_l2 <= mark_l1;
      mark_from_row_l2 <= mark_from_row_l1;
      word_l2 <= rdata;

      // find row r-n in slot (slot - n) mod 5
      for (int s = 0; s < SLOTS; s++) begin
        select_m4_l2[s] <= beat_l1.slot == 3'((s + 4) % SLOTS);
        select_m3_l2[s] <= beat_l1.slot == 3'((s + 3) % SLOTS);
        select_m2_l2[s] <= beat_l1.slot == 3'((s + 2) % SLOTS);
        select_m1_l2[s] <= beat_l1.slot == 3'((s + 1) % SLOTS);
      end
    end
    if (rst)
      beat_l2.valid <= 1'b0;
  end

  // Rotate into row order after the stage-L+2 registers, so that the macro
  // outputs reach their capture flops through the wrapper's mux alone. The
  // rotation is an AND-OR on registered one-hot selects.
  always_comb begin
    row_m4 = '0;
    row_m3 = '0;
    row_m2 = '0;
    row_m1 = '0;
    for (int s = 0; s < SLOTS; s++) begin
      row_m4 = row_m4 | (word_l2[s] & {WORD_BITS{select_m4_l2[s]}});
      row_m3 = row_m3 | (word_l2[s] & {WORD_BITS{select_m3_l2[s]}});
      row_m2 = row_m2 | (word_l2[s] & {WORD_BITS{select_m2_l2[s]}});
      row_m1 = row_m1 | (word_l2[s] & {WORD_BITS{select_m1_l2[s]}});
    end
  end

  // Output flag and confidence

  assign out_flag_l2 = mark_from_row_l2 ? row_m1[FLAG_BIT] : mark_l2[MARK_BITS-1];
  assign out_confidence_l2 = mark_from_row_l2 ? row_m1[CONFIDENCE_LSB +: CONFIDENCE_BITS]
                                              : mark_l2[CONFIDENCE_BITS-1:0];

endmodule
