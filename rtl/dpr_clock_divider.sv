// Register clock divider

module dpr_clock_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic rst,
  input  logic scan_en,
  output logic reg_clk,
  output logic reg_clk_phase
);

  logic enable_q;

  // Hold the gate open during reset, then let every second edge through.
  always_ff @(posedge clk) begin
    enable_q <= ~rst_n | (~rst & ~enable_q);
  end

  assign reg_clk_phase = enable_q;

  dpr_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (reg_clk)
  );

endmodule
