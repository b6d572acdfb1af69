# Cottbus-DPR layout constraints

# Times in ps, loads in fF. scan_en is left free here. The mode files add its case
# analysis, while synthesis and the block's timing views read this file as it is.

# Core clock
# The period is the part's setting: the 800 MHz part's file is read here unless a
# grade's clock file was read first.
if {![info exists ::dpr_clk_period]} {
  source [file join [file dirname [info script]] cottbus_dpr_800_clock.sdc]
}
create_clock -name clk -period $::dpr_clk_period [get_ports clk]

# Register clock
set divider_gate_output [get_pins -hierarchical u_clock_divider*/GCLK]
if {[llength $divider_gate_output] != 1} {
  error "expected one clock gate output in u_clock_divider, found [llength $divider_gate_output]"
}

# reg_clk is created on the output of the gate in u_clock_divider, whose enable toggles
# every core cycle. Its rising edges fall on every second clk edge, so every path
# between the two clocks is timed as one core cycle without an exception.
create_generated_clock -name reg_clk -source [get_ports clk] -edges {1 2 5} $divider_gate_output

# Clock margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# Pixel input, reset and scan, on clk
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {pix_in_valid pix_in_sof pix_in_eol pix_in_eof pix_in_data* rst_n scan_en scan_in*}]
set_input_delay {*}$core_clock -max 500 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs

# Pixel output, scan and register clock phase, on clk
set core_outputs [get_ports {pix_out_valid pix_out_sof pix_out_eol pix_out_eof pix_out_data* scan_out* reg_clk_phase}]
set_output_delay {*}$core_clock -max 600 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Register port, on reg_clk
set register_clock [at_mean_arrival reg_clk]
set register_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set register_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]
set_input_delay {*}$register_clock -max 1100 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 1200 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs
