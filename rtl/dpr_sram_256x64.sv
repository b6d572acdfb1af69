// SRAM wrapper, 256 x 64

module dpr_sram_256x64 (
  input  logic         clk,
  input  logic         rst,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  logic [63:0] macro_out;
  logic        pending;
  logic [63:0] capture;

  fakeram_256x64 u_macro (
    .rd_out  (macro_out),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // flag a read whose data is on the pins next cycle
  always_ff @(posedge clk) begin
    if (rst)
      pending <= 1'b0;
    else
      pending <= ce & ~we;
  end

  // hold the read data once the macro output goes away
  always_ff @(posedge clk) begin
    if (pending)
      capture <= macro_out;
  end

  assign rdata = pending ? macro_out : capture;

endmodule
