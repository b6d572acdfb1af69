# Cottbus-DPR scan shift mode

# Times in ps, loads in fF. reg_clk is not created: with scan_en high every clock gate
# is open, and the registers of u_regs shift on clk like all others.

# Core clock
create_clock -name clk -period 10000 [get_ports clk]

# Hold scan_en high, so that every register takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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

# Every port, the register port included, on clk
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 2500 [all_inputs -no_clocks]
set_input_delay {*}$core_clock -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core_clock -max 2500 [all_outputs]
set_output_delay {*}$core_clock -min 0 [all_outputs]
