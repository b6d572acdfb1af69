// Line-buffer write probe

// The probe is bound into the 256x64 macro model, which the RTL and the netlists
// share, because the wrappers around the macros are flattened away in a netlist.
module dpr_store_probe (
  input logic        clk,
  input logic        ce,
  input logic        we,
  input logic [7:0]  address,
  input logic [63:0] word
);

  initial
    dpr_tb_pkg::store_probes++;

  always @(posedge clk)
    if (ce && we)
      dpr_tb_pkg::dpr_bench::store_write(address, word);

endmodule

bind fakeram_256x64 dpr_store_probe store_probe (
  .clk     (clk),
  .ce      (ce_in),
  .we      (we_in),
  .address (addr_in),
  .word    (wd_in)
);
