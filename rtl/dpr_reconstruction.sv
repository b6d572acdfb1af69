// Reconstruction

module dpr_reconstruction
  import dpr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        advance,

  // line-buffer data, stage L+2
  // Row, pair and flush bits and the output markers are all that is used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  dpr_beat_t                   beat,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4*SHADED_BITS-1:0]    up_halves,
  input  logic [4*SHADED_BITS-1:0]    centre_halves,
  input  logic [4*SHADED_BITS-1:0]    down_halves,
  input  logic                        out_flag,
  input  logic [CONFIDENCE_BITS-1:0]  out_confidence,

  // low for beats of an abandoned frame
  input  logic                        out_live,

  // active filter settings
  input  logic [15:0]                 epsilon,
  input  logic [4:0]                  blend,

  // output stream
  output logic                        pix_out_valid,
  output logic                        pix_out_sof,
  output logic                        pix_out_eol,
  output logic                        pix_out_eof,
  output logic [PIX_OUT_BITS-1:0]     pix_out_data
);

  // The window of pair c is complete at L+5 with the beat after input beat
  // (r, c), which runs SEARCH_DELAY - 1 beats ahead of the beat that carries
  // output pair c. The result is delayed until that beat is at L+2, where the
  // flag selects it into the output register.
  localparam int BLEND_STAGE = 14;
  localparam int ALIGN_STAGES = SEARCH_DELAY + 1 - BLEND_STAGE;
  localparam int BLEND_BITS = SUM_BITS + 5;

  // summed pixel of one half pair
  function automatic logic [SUM_BITS-1:0] summed(
    input logic [4*SHADED_BITS-1:0] halves,
    input int                       pixel
  );
    return SUM_BITS'(halves[2 * pixel * SHADED_BITS +: SHADED_BITS])
         + SUM_BITS'(halves[(2 * pixel + 1) * SHADED_BITS +: SHADED_BITS]);
  endfunction

  // replace rows outside the frame by the centre row
  logic [4*SHADED_BITS-1:0] up_row;
  logic [4*SHADED_BITS-1:0] down_row;
  logic                     input_beat;

  assign up_row = (beat.row < 16'd4) ? centre_halves : up_halves;
  assign down_row = beat.in_flush ? centre_halves : down_halves;
  assign input_beat = beat.valid & beat.in_valid;

  // Stage L+3: summed pixels of the newest column [pixel][row], row 0 up
  logic [1:0][2:0][SUM_BITS-1:0] column_l3;
  logic                          first_l3;
  logic                          last_l3;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int pixel = 0; pixel < 2; pixel++) begin
        column_l3[pixel] <= {summed(down_row, pixel), summed(centre_halves, pixel), summed(up_row, pixel)};
      end
      first_l3 <= input_beat & beat.pair_first;
      last_l3 <= input_beat & beat.pair_last;
    end
  end

  // Stages L+4 to L+13: filter each pixel
  logic [1:0][SUM_BITS-1:0] filtered;
  logic [1:0][SUM_BITS-1:0] centre;

  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_pixel
    dpr_guided_filter u_filter (
      .clk          (clk),
      .advance      (advance),
      .column       (column_l3[pixel]),
      .column_first (first_l3),
      .column_last  (last_l3),
      .epsilon      (epsilon),
      .filtered     (filtered[pixel]),
      .centre       (centre[pixel])
    );
  end

  // Stage L+14: blend, ahead of the flag
  logic [1:0][SUM_BITS-1:0] blended_l14;
  logic [1:0][SUM_BITS-1:0] centre_l14;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int pixel = 0; pixel < 2; pixel++) begin
        blended_l14[pixel] <= SUM_BITS'((BLEND_BITS'(centre[pixel]) * BLEND_BITS'(5'd16 - blend)
                                         + BLEND_BITS'(filtered[pixel]) * BLEND_BITS'(blend)
                                         + BLEND_BITS'(8)) >> 4);
        centre_l14[pixel] <= centre[pixel];
      end
    end
  end

  // delay to the beat that carries the output pair
  logic [ALIGN_STAGES-1:0][1:0][SUM_BITS-1:0] blended_delay;
  logic [ALIGN_STAGES-1:0][1:0][SUM_BITS-1:0] centre_delay;

  always_ff @(posedge clk) begin
    if (advance) begin
      blended_delay[0] <= blended_l14;
      centre_delay[0] <= centre_l14;
      for (int stage = 1; stage < ALIGN_STAGES; stage++) begin
        blended_delay[stage] <= blended_delay[stage-1];
        centre_delay[stage] <= centre_delay[stage-1];
      end
    end
  end

  // select the output pixels by the flag
  logic [1:0][SUM_BITS-1:0] output_pixel;

  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_output
    assign output_pixel[pixel] = out_flag ? blended_delay[ALIGN_STAGES-1][pixel]
                                          : centre_delay[ALIGN_STAGES-1][pixel];
  end

  // Stage L+3: output register. Valid and markers last one cycle per beat.
  logic output_beat;

  assign output_beat = advance & beat.valid & beat.out_valid & out_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      pix_out_valid <= 1'b0;
      pix_out_sof <= 1'b0;
      pix_out_eol <= 1'b0;
      pix_out_eof <= 1'b0;
    end else begin
      pix_out_valid <= output_beat;
      pix_out_sof <= output_beat & beat.out_sof;
      pix_out_eol <= output_beat & beat.out_eol;
      pix_out_eof <= output_beat & beat.out_eof;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pix_out_data <= {out_confidence, output_pixel[1], out_confidence, output_pixel[0]};
    end
  end

endmodule
