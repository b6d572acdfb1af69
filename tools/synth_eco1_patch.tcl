# ECO 1 patch synthesis

set out $::env(PATCH_DIR)
source $::env(PLATFORM_DIR)/platform.tcl
file mkdir $out

# Read the slow corner, RVT only, so that the patch adds no LVT cell
foreach lib $platform_libs_ss {
  if {[string match *RVT* [file tail $lib]]} {
    read_liberty $lib
  }
}
read_lef $platform_tech_lef
read_lef [concat $platform_sc_lefs]

# Bar the platform's cells and the scan flops, which the ECO stage puts in
set_dont_use -quiet [concat $platform_dont_use {SDF*}]

# Read the patch and the patched RTL's counter, keeping the register names
read_rtl -top dpr_eco1_patch {*}$::env(PATCH_FILES)
set_reset_inputs rst
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Build for a period shorter than the clock's, to leave room for the wires to the joined logic
# The advance comes late from its buffer tree, and the frame end drives every snapshot bit.
set_clock_gating -off
create_clock -name clk -period $::env(PATCH_PERIOD) [get_ports clk]
set_input_delay 150 -clock clk [delete_from_list [all_inputs] [get_ports {clk advance}]]
set_input_delay $::env(PATCH_ADVANCE_DELAY) -clock clk [get_ports advance]
set_max_fanout 8 [current_design]
synthesize -effort high
write_netlist -flat -paths $out/dpr_eco1_patch.v
report_cell_usage > $out/cells.txt
report_checks -path_count 5 > $out/paths.txt
puts "synth: worst setup slack [format %.1f [worst_slack -max]] ps of the patch at $::env(PATCH_PERIOD) ps"
