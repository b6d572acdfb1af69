// Lens shading

module dpr_shading
  import dpr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          advance,

  // active geometry
  input  logic [12:0]                   first_column,

  // stage 1 beat
  input  dpr_beat_t                     beat1,
  input  logic [PIX_IN_BITS-1:0]        pixels1,

  // table engine
  input  logic                          table_access,
  input  logic                          table_write,
  input  logic [8:0]                    table_point,
  input  logic [127:0]                  table_write_data,
  output logic [127:0]                  table_read_data,

  // stage 6 result
  output dpr_beat_t                     beat6,
  output logic [4*SHADED_BITS-1:0]      shaded6
);

  localparam int FIELD_BITS = 16;
  localparam int FRACTION_BITS = 4;

  // Stage 1: table point and macro addresses

  logic [11:0] half_column1;
  logic [11:0] even_half_column1;
  logic [8:0]  point1;
  logic [7:0]  even_address1;
  logic [7:0]  odd_address1;
  logic        beat_read1;

  // count in column pairs, since the first column is even
  assign half_column1 = first_column[12:1] + {4'b0, beat1.pair};
  assign point1 = half_column1[11:3];

  // Take point k from one table and k+1 from the other. Half a point added in a
  // second adder rounds k up to the even point without an increment after the sum.
  assign even_half_column1 = first_column[12:1] + {4'b0, beat1.pair} + 12'd8;
  assign even_address1 = even_half_column1[11:4];
  assign odd_address1 = point1[8:1];

  assign beat_read1 = beat1.valid & beat1.in_valid & ~beat1.in_flush;

  logic         even_ce;
  logic         even_we;
  logic [7:0]   even_addr;
  logic         odd_ce;
  logic         odd_we;
  logic [7:0]   odd_addr;
  logic [127:0] even_rdata;
  logic [127:0] odd_rdata;

  // share the macro pins between beats and the table engine
  assign even_ce = (advance & beat_read1) | (table_access & ~table_point[0]);
  assign odd_ce = (advance & beat_read1) | (table_access & table_point[0]);
  assign even_we = table_access & table_write & ~table_point[0];
  assign odd_we = table_access & table_write & table_point[0];
  assign even_addr = table_access ? table_point[8:1] : even_address1;
  assign odd_addr = table_access ? table_point[8:1] : odd_address1;

  dpr_sram_256x128 u_table_even (
    .clk   (clk),
    .rst   (rst),
    .ce    (even_ce),
    .we    (even_we),
    .addr  (even_addr),
    .wdata (table_write_data),
    .rdata (even_rdata)
  );

  dpr_sram_256x128 u_table_odd (
    .clk   (clk),
    .rst   (rst),
    .ce    (odd_ce),
    .we    (odd_we),
    .addr  (odd_addr),
    .wdata (table_write_data),
    .rdata (odd_rdata)
  );

  // Table engine read data

  logic         table_odd_q;
  logic         table_pending;
  logic [127:0] table_read_q;

  always_ff @(posedge clk) begin
    if (table_access)
      table_odd_q <= table_point[0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      table_pending <= 1'b0;
    else
      table_pending <= table_access & ~table_write;
  end

  // Keep the engine's word apart from the wrapper, because a frame that starts
  // right after the access reads the tables before the engine takes the data.
  always_ff @(posedge clk) begin
    if (table_pending)
      table_read_q <= table_odd_q ? odd_rdata : even_rdata;
  end

  assign table_read_data = table_read_q;

  // Stage 2: table read on the macro pins

  dpr_beat_t                  beat2;
  logic [PIX_IN_BITS-1:0]     pixels2;
  logic [2:0]                 fraction2;
  logic                       point_odd2;
  logic                       point_last2;

  always_ff @(posedge clk) begin
    if (advance) begin
      beat2 <= beat1;
      pixels2 <= pixels1;
      fraction2 <= half_column1[2:0];
      point_odd2 <= point1[0];
      point_last2 <= &point1;
    end
    if (rst)
      beat2.valid <= 1'b0;
  end

  // Stage 3: table words captured

  dpr_beat_t                  beat3;
  logic [PIX_IN_BITS-1:0]     pixels3;
  logic [2:0]                 fraction3;
  logic                       point_odd3;
  logic                       point_last3;
  logic [127:0]               even_word3;
  logic [127:0]               odd_word3;

  always_ff @(posedge clk) begin
    if (advance) begin
      beat3 <= beat2;
      pixels3 <= pixels2;
      fraction3 <= fraction2;
      point_odd3 <= point_odd2;
      point_last3 <= point_last2;
      even_word3 <= even_rdata;
      odd_word3 <= odd_rdata;
    end
    if (rst)
      beat3.valid <= 1'b0;
  end

  // Stage 4: gain fields by Bayer position and half

  logic [127:0] point_word;
  logic [127:0] next_word;
  logic [63:0]  point_fields;
  logic [63:0]  next_fields;

  // point 511 has no successor, so the odd table serves both
  assign point_word = point_odd3 ? odd_word3 : even_word3;
  assign next_word = (point_odd3 & ~point_last3) ? even_word3 : odd_word3;

  // take fields 4 to 7 in odd Bayer rows
  assign point_fields = beat3.row[0] ? point_word[127:64] : point_word[63:0];
  assign next_fields = beat3.row[0] ? next_word[127:64] : next_word[63:0];

  dpr_beat_t                  beat4;
  logic [PIX_IN_BITS-1:0]     pixels4;
  logic [2:0]                 fraction4;
  logic [3:0][GAIN_BITS-1:0]  point_gain4;
  logic [3:0][GAIN_BITS-1:0]  next_gain4;

  always_ff @(posedge clk) begin
    if (advance) begin
      beat4 <= beat3;
      pixels4 <= pixels3;
      fraction4 <= fraction3;
      for (int i = 0; i < 4; i++) begin
        point_gain4[i] <= point_fields[FIELD_BITS * i +: GAIN_BITS];
        next_gain4[i] <= next_fields[FIELD_BITS * i +: GAIN_BITS];
      end
    end
    if (rst)
      beat4.valid <= 1'b0;
  end

  // Stage 5: interpolation between points k and k+1

  logic [3:0][GAIN_BITS-1:0] gain;

  // Interpolate as g(k) + ((g(k1) - g(k)) * f + 8) >> 4, which is exact and needs only
  // a 13 x 4 multiply per gain. Pixel 1 sits one sensor column right of pixel 0.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic signed [GAIN_BITS:0]       step;
      logic signed [FRACTION_BITS+1:0] fraction;
      logic signed [GAIN_BITS+6:0]     scaled;
      logic signed [GAIN_BITS+6:0]     sum;

      fraction = signed'({2'b00, fraction4, i[1]});
      step = signed'({1'b0, next_gain4[i]}) - signed'({1'b0, point_gain4[i]});
      scaled = step * fraction + 19'sd8;
      sum = signed'({7'b0, point_gain4[i]}) + (scaled >>> FRACTION_BITS);
      gain[i] = sum[GAIN_BITS-1:0];
    end
  end

  dpr_beat_t                  beat5;
  logic [PIX_IN_BITS-1:0]     pixels5;
  logic [3:0][GAIN_BITS-1:0]  gain5;

  always_ff @(posedge clk) begin
    if (advance) begin
      beat5 <= beat4;
      pixels5 <= pixels4;
      gain5 <= gain;
    end
    if (rst)
      beat5.valid <= 1'b0;
  end

  // Stage 6: gain multiply and rounding

  logic [4*SHADED_BITS-1:0] shaded;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [2*HALF_BITS-1:0] product;

      product = pixels5[HALF_BITS * i +: HALF_BITS] * gain5[i] + 24'd1024;
      shaded[SHADED_BITS * i +: SHADED_BITS] = product[2*HALF_BITS-1:11];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      beat6 <= beat5;
      shaded6 <= shaded;
    end
    if (rst)
      beat6.valid <= 1'b0;
  end

endmodule
