// Cottbus-DPR top level

module cottbus_dpr
  import dpr_pkg::*;
(
  // clock and reset
  input  logic                      clk,
  input  logic                      rst_n,

  // pixel input
  input  logic                      pix_in_valid,
  input  logic                      pix_in_sof,
  input  logic                      pix_in_eol,
  input  logic                      pix_in_eof,
  input  logic [PIX_IN_BITS-1:0]    pix_in_data,

  // pixel output
  output logic                      pix_out_valid,
  output logic                      pix_out_sof,
  output logic                      pix_out_eol,
  output logic                      pix_out_eof,
  output logic [PIX_OUT_BITS-1:0]   pix_out_data,

  // register port, on reg_clk
  input  logic [AXI_ADDR_BITS-1:0]  axi_awaddr,
  input  logic                      axi_awvalid,
  output logic                      axi_awready,
  input  logic [31:0]               axi_wdata,
  input  logic [3:0]                axi_wstrb,
  input  logic                      axi_wvalid,
  output logic                      axi_wready,
  output logic [1:0]                axi_bresp,
  output logic                      axi_bvalid,
  input  logic                      axi_bready,
  input  logic [AXI_ADDR_BITS-1:0]  axi_araddr,
  input  logic                      axi_arvalid,
  output logic                      axi_arready,
  output logic [31:0]               axi_rdata,
  output logic [1:0]                axi_rresp,
  output logic                      axi_rvalid,
  input  logic                      axi_rready,

  // scan
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out,

  // register clock phase
  output logic                      reg_clk_phase
);

  // Reset register next to the pin

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  // Register clock

  logic reg_clk;

  dpr_clock_divider u_clock_divider (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst           (reset_q),
    .scan_en       (scan_en),
    .reg_clk       (reg_clk),
    .reg_clk_phase (reg_clk_phase)
  );

  // Register port

  logic         enable;
  logic [12:0]  staged_first_column;
  logic [9:0]   staged_width;
  logic [15:0]  staged_height;
  logic [3:0]   staged_disparity_threshold;
  logic [3:0]   staged_confidence_threshold;
  logic [3:0]   staged_confidence_shift;
  logic [15:0]  staged_epsilon;
  logic [4:0]   staged_blend;
  logic         commit_toggle;
  logic         commit_ack;
  logic         clear_toggle;
  logic [1:0]   clear_mask;
  logic         clear_ack;
  logic         table_toggle;
  logic         table_request_write;
  logic [8:0]   table_request_point;
  logic [127:0] table_request_data;
  logic         table_ack;
  logic         table_error;
  logic [127:0] table_response_data;
  logic         commit_pending;
  logic         frame_active;
  logic         flush_active;
  logic [1:0]   errors;
  logic [15:0]  frame_count;
  logic [12:0]  active_first_column;
  logic [9:0]   active_width;
  logic [15:0]  active_height;

  dpr_regs u_regs (
    .reg_clk                     (reg_clk),
    .rst                         (reset_q),
    .axi_awaddr                  (axi_awaddr),
    .axi_awvalid                 (axi_awvalid),
    .axi_awready                 (axi_awready),
    .axi_wdata                   (axi_wdata),
    .axi_wstrb                   (axi_wstrb),
    .axi_wvalid                  (axi_wvalid),
    .axi_wready                  (axi_wready),
    .axi_bresp                   (axi_bresp),
    .axi_bvalid                  (axi_bvalid),
    .axi_bready                  (axi_bready),
    .axi_araddr                  (axi_araddr),
    .axi_arvalid                 (axi_arvalid),
    .axi_arready                 (axi_arready),
    .axi_rdata                   (axi_rdata),
    .axi_rresp                   (axi_rresp),
    .axi_rvalid                  (axi_rvalid),
    .axi_rready                  (axi_rready),
    .enable                      (enable),
    .staged_first_column         (staged_first_column),
    .staged_width                (staged_width),
    .staged_height               (staged_height),
    .staged_disparity_threshold  (staged_disparity_threshold),
    .staged_confidence_threshold (staged_confidence_threshold),
    .staged_confidence_shift     (staged_confidence_shift),
    .staged_epsilon              (staged_epsilon),
    .staged_blend                (staged_blend),
    .commit_toggle               (commit_toggle),
    .commit_ack                  (commit_ack),
    .clear_toggle                (clear_toggle),
    .clear_mask                  (clear_mask),
    .clear_ack                   (clear_ack),
    .table_toggle                (table_toggle),
    .table_request_write         (table_request_write),
    .table_request_point         (table_request_point),
    .table_request_data          (table_request_data),
    .table_ack                   (table_ack),
    .table_error                 (table_error),
    .table_response_data         (table_response_data),
    .commit_pending              (commit_pending),
    .frame_active                (frame_active),
    .flush_active                (flush_active),
    .errors                      (errors),
    .frame_count                 (frame_count),
    .active_first_column         (active_first_column),
    .active_width                (active_width),
    .active_height               (active_height)
  );

  // Stream control

  logic                         advance;
  dpr_beat_t                    beat1;
  logic [PIX_IN_BITS-1:0]       pixels1;
  logic                         out_live;
  logic [12:0]                  first_column;
  logic [8:0]                   pairs;
  logic [3:0]                   disparity_threshold;
  logic [3:0]                   confidence_threshold;
  logic [3:0]                   confidence_shift;
  logic [15:0]                  epsilon;
  logic [4:0]                   blend;
  logic                         table_access;
  logic                         table_write;
  logic [8:0]                   table_point;
  logic [127:0]                 table_write_data;
  logic [127:0]                 table_read_data;

  dpr_stream_control u_stream (
    .clk                         (clk),
    .rst                         (reset_q),
    .pix_in_valid                (pix_in_valid),
    .pix_in_sof                  (pix_in_sof),
    .pix_in_eol                  (pix_in_eol),
    .pix_in_eof                  (pix_in_eof),
    .pix_in_data                 (pix_in_data),
    .advance                     (advance),
    .beat1                       (beat1),
    .pixels1                     (pixels1),
    .out_live                    (out_live),
    .first_column                (first_column),
    .pairs                       (pairs),
    .disparity_threshold         (disparity_threshold),
    .confidence_threshold        (confidence_threshold),
    .confidence_shift            (confidence_shift),
    .epsilon                     (epsilon),
    .blend                       (blend),
    .table_access                (table_access),
    .table_write                 (table_write),
    .table_point                 (table_point),
    .table_write_data            (table_write_data),
    .table_read_data             (table_read_data),
    .enable                      (enable),
    .staged_first_column         (staged_first_column),
    .staged_width                (staged_width),
    .staged_height               (staged_height),
    .staged_disparity_threshold  (staged_disparity_threshold),
    .staged_confidence_threshold (staged_confidence_threshold),
    .staged_confidence_shift     (staged_confidence_shift),
    .staged_epsilon              (staged_epsilon),
    .staged_blend                (staged_blend),
    .commit_toggle               (commit_toggle),
    .commit_ack                  (commit_ack),
    .clear_toggle                (clear_toggle),
    .clear_mask                  (clear_mask),
    .clear_ack                   (clear_ack),
    .table_toggle                (table_toggle),
    .table_request_write         (table_request_write),
    .table_request_point         (table_request_point),
    .table_request_data          (table_request_data),
    .table_ack                   (table_ack),
    .table_error                 (table_error),
    .table_response_data         (table_response_data),
    .commit_pending              (commit_pending),
    .frame_active                (frame_active),
    .flush_active                (flush_active),
    .errors                      (errors),
    .frame_count                 (frame_count),
    .active_first_column         (active_first_column),
    .active_width                (active_width),
    .active_height               (active_height)
  );

  // Shading

  dpr_beat_t                    beat6;
  logic [4*SHADED_BITS-1:0]     shaded6;

  dpr_shading u_shading (
    .clk              (clk),
    .rst              (reset_q),
    .advance          (advance),
    .first_column     (first_column),
    .beat1            (beat1),
    .pixels1          (pixels1),
    .table_access     (table_access),
    .table_write      (table_write),
    .table_point      (table_point),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data),
    .beat6            (beat6),
    .shaded6          (shaded6)
  );

  // Line buffers

  logic signed [4:0]            result_disparity;
  logic [CONFIDENCE_BITS-1:0]   result_confidence;
  logic                         result_flag;
  dpr_beat_t                    beat_l2;
  logic [WORD_BITS-1:0]         row_m4;
  logic [WORD_BITS-1:0]         row_m3;
  logic [WORD_BITS-1:0]         row_m2;
  logic [WORD_BITS-1:0]         row_m1;
  logic [4*SHADED_BITS-1:0]     current_l2;
  logic                         out_flag_l2;
  logic [CONFIDENCE_BITS-1:0]   out_confidence_l2;

  dpr_line_buffer u_line_buffer (
    .clk               (clk),
    .rst               (reset_q),
    .advance           (advance),
    .beat6             (beat6),
    .shaded6           (shaded6),
    .result_disparity  (result_disparity),
    .result_confidence (result_confidence),
    .result_flag       (result_flag),
    .beat_l2           (beat_l2),
    .row_m4            (row_m4),
    .row_m3            (row_m3),
    .row_m2            (row_m2),
    .row_m1            (row_m1),
    .current_l2        (current_l2),
    .out_flag_l2       (out_flag_l2),
    .out_confidence_l2 (out_confidence_l2)
  );

  // Disparity search

  dpr_disparity u_disparity (
    .clk                  (clk),
    .rst                  (reset_q),
    .advance              (advance),
    .beat                 (beat_l2),
    .row_m4               (row_m4),
    .row_m3               (row_m3),
    .row_m2               (row_m2),
    .row_m1               (row_m1),
    .disparity_threshold  (disparity_threshold),
    .confidence_threshold (confidence_threshold),
    .confidence_shift     (confidence_shift),
    .result_disparity     (result_disparity),
    .result_confidence    (result_confidence),
    .result_flag          (result_flag)
  );

  // Reconstruction

  dpr_reconstruction u_reconstruction (
    .clk            (clk),
    .rst            (reset_q),
    .advance        (advance),
    .beat           (beat_l2),
    .up_halves      (row_m4[4*SHADED_BITS-1:0]),
    .centre_halves  (row_m2[4*SHADED_BITS-1:0]),
    .down_halves    (current_l2),
    .out_flag       (out_flag_l2),
    .out_confidence (out_confidence_l2),
    .out_live       (out_live),
    .epsilon        (epsilon),
    .blend          (blend),
    .pix_out_valid  (pix_out_valid),
    .pix_out_sof    (pix_out_sof),
    .pix_out_eol    (pix_out_eol),
    .pix_out_eof    (pix_out_eof),
    .pix_out_data   (pix_out_data)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

endmodule
