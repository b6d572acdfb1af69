// Cottbus-DPR top-level testbench

`timescale 1ns/1ps

module cottbus_dpr_tb;

  import dpr_tb_pkg::*;

  // Design inputs are copied here from the bench package by this module's own process,
  // because the simulator does not always re-evaluate logic on a write from a class method.
  logic rst_n_drive;
  logic pix_in_valid_drive;
  logic pix_in_sof_drive;
  logic pix_in_eol_drive;
  logic pix_in_eof_drive;
  logic [47:0] pix_in_data_drive;
  logic [11:0] axi_awaddr_drive;
  logic axi_awvalid_drive;
  logic [31:0] axi_wdata_drive;
  logic [3:0] axi_wstrb_drive;
  logic axi_wvalid_drive;
  logic axi_bready_drive;
  logic [11:0] axi_araddr_drive;
  logic axi_arvalid_drive;
  logic axi_rready_drive;
  logic scan_en_drive;
  logic [7:0] scan_in_drive;

  task automatic copy_inputs();
    rst_n_drive = dpr_tb_pkg::rst_n;
    pix_in_valid_drive = dpr_tb_pkg::pix_in_valid;
    pix_in_sof_drive = dpr_tb_pkg::pix_in_sof;
    pix_in_eol_drive = dpr_tb_pkg::pix_in_eol;
    pix_in_eof_drive = dpr_tb_pkg::pix_in_eof;
    pix_in_data_drive = dpr_tb_pkg::pix_in_data;
    axi_awaddr_drive = dpr_tb_pkg::axi_awaddr;
    axi_awvalid_drive = dpr_tb_pkg::axi_awvalid;
    axi_wdata_drive = dpr_tb_pkg::axi_wdata;
    axi_wstrb_drive = dpr_tb_pkg::axi_wstrb;
    axi_wvalid_drive = dpr_tb_pkg::axi_wvalid;
    axi_bready_drive = dpr_tb_pkg::axi_bready;
    axi_araddr_drive = dpr_tb_pkg::axi_araddr;
    axi_arvalid_drive = dpr_tb_pkg::axi_arvalid;
    axi_rready_drive = dpr_tb_pkg::axi_rready;
    scan_en_drive = dpr_tb_pkg::scan_en;
    scan_in_drive = dpr_tb_pkg::scan_in;
  endtask

  cottbus_dpr dut (
    .clk(dpr_tb_pkg::clk),
    .rst_n(rst_n_drive),
    .pix_in_valid(pix_in_valid_drive),
    .pix_in_sof(pix_in_sof_drive),
    .pix_in_eol(pix_in_eol_drive),
    .pix_in_eof(pix_in_eof_drive),
    .pix_in_data(pix_in_data_drive),
    .pix_out_valid(dpr_tb_pkg::pix_out_valid),
    .pix_out_sof(dpr_tb_pkg::pix_out_sof),
    .pix_out_eol(dpr_tb_pkg::pix_out_eol),
    .pix_out_eof(dpr_tb_pkg::pix_out_eof),
    .pix_out_data(dpr_tb_pkg::pix_out_data),
    .axi_awaddr(axi_awaddr_drive),
    .axi_awvalid(axi_awvalid_drive),
    .axi_awready(dpr_tb_pkg::axi_awready),
    .axi_wdata(axi_wdata_drive),
    .axi_wstrb(axi_wstrb_drive),
    .axi_wvalid(axi_wvalid_drive),
    .axi_wready(dpr_tb_pkg::axi_wready),
    .axi_bresp(dpr_tb_pkg::axi_bresp),
    .axi_bvalid(dpr_tb_pkg::axi_bvalid),
    .axi_bready(axi_bready_drive),
    .axi_araddr(axi_araddr_drive),
    .axi_arvalid(axi_arvalid_drive),
    .axi_arready(dpr_tb_pkg::axi_arready),
    .axi_rdata(dpr_tb_pkg::axi_rdata),
    .axi_rresp(dpr_tb_pkg::axi_rresp),
    .axi_rvalid(dpr_tb_pkg::axi_rvalid),
    .axi_rready(axi_rready_drive),
    .scan_en(scan_en_drive),
    .scan_in(scan_in_drive),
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
    copy_inputs();
    forever begin
      @(negedge clk);
      #(period_ns / 8.0);
      dpr_bench::service_cycle();
      copy_inputs();
    end
  end

  // run the test
  initial
    dpr_bench::main();

endmodule
