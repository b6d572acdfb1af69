// Cottbus-DPR top-level testbench

`timescale 1ns/1ps

module cottbus_dpr_tb;

  import dpr_tb_pkg::*;

  cottbus_dpr dut (
    .clk(dpr_tb_pkg::clk),
    .rst_n(dpr_tb_pkg::rst_n),
    .pix_in_valid(dpr_tb_pkg::pix_in_valid),
    .pix_in_sof(dpr_tb_pkg::pix_in_sof),
    .pix_in_eol(dpr_tb_pkg::pix_in_eol),
    .pix_in_eof(dpr_tb_pkg::pix_in_eof),
    .pix_in_data(dpr_tb_pkg::pix_in_data),
    .pix_out_valid(dpr_tb_pkg::pix_out_valid),
    .pix_out_sof(dpr_tb_pkg::pix_out_sof),
    .pix_out_eol(dpr_tb_pkg::pix_out_eol),
    .pix_out_eof(dpr_tb_pkg::pix_out_eof),
    .pix_out_data(dpr_tb_pkg::pix_out_data),
    .axi_awaddr(dpr_tb_pkg::axi_awaddr),
    .axi_awvalid(dpr_tb_pkg::axi_awvalid),
    .axi_awready(dpr_tb_pkg::axi_awready),
    .axi_wdata(dpr_tb_pkg::axi_wdata),
    .axi_wstrb(dpr_tb_pkg::axi_wstrb),
    .axi_wvalid(dpr_tb_pkg::axi_wvalid),
    .axi_wready(dpr_tb_pkg::axi_wready),
    .axi_bresp(dpr_tb_pkg::axi_bresp),
    .axi_bvalid(dpr_tb_pkg::axi_bvalid),
    .axi_bready(dpr_tb_pkg::axi_bready),
    .axi_araddr(dpr_tb_pkg::axi_araddr),
    .axi_arvalid(dpr_tb_pkg::axi_arvalid),
    .axi_arready(dpr_tb_pkg::axi_arready),
    .axi_rdata(dpr_tb_pkg::axi_rdata),
    .axi_rresp(dpr_tb_pkg::axi_rresp),
    .axi_rvalid(dpr_tb_pkg::axi_rvalid),
    .axi_rready(dpr_tb_pkg::axi_rready),
    .scan_en(dpr_tb_pkg::scan_en),
    .scan_in(dpr_tb_pkg::scan_in),
    .scan_out(dpr_tb_pkg::scan_out),
    .reg_clk_phase(dpr_tb_pkg::reg_clk_phase)
  );

  // generate the clock
  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle = cycle + 1;

  // Every design input changes an eighth of a period after the falling edge, after the
  // test threads have placed their requests for the cycle, so nothing races a clock edge.
  initial begin
    dpr_bench::drive_idle_inputs();
    forever begin
      @(negedge clk);
      #(period_ns / 8.0);
      dpr_bench::service_cycle();
    end
  end

  // run the test
  initial
    dpr_bench::main();

endmodule
