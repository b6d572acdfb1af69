// Forced defocused-quad count, RTL

`timescale 1ns/1ps

// Bound into the design, so the count register is found by the name of its instance.
// A forced variable keeps its value after the release until the register's next
// assignment, so the count goes on from the forced value at the next clk edge.
module wide_count_force;

  logic [31:0] value;

  always @(negedge dpr_tb_pkg::clk) begin
    if (dpr_wide_probe_pkg::count_request) begin
      #(dpr_tb_pkg::period_ns / 4.0);
      dpr_wide_probe_pkg::count_before = longint'(u_eco1_defocus.count_q);
      dpr_wide_probe_pkg::count_cycle = dpr_tb_pkg::cycle;
      value = 32'(dpr_wide_probe_pkg::count_target);
      force u_eco1_defocus.count_q = value;
      #(dpr_tb_pkg::period_ns / 16.0);
      release u_eco1_defocus.count_q;
      dpr_wide_probe_pkg::count_request = 1'b0;
      dpr_wide_probe_pkg::count_done = 1'b1;
    end
  end

endmodule

bind cottbus_dpr wide_count_force wide_count_force ();
