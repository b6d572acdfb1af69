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

endmodule
