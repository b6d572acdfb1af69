# Cottbus-DPR synthesis

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
set sdc $::env(SYNTH_SDC)
set rtl_files $::env(SYNTH_FILES)
set threads $::env(SYNTH_THREADS)
set effort $::env(SYNTH_EFFORT)
source $::env(PLATFORM_DIR)/platform.tcl
file mkdir $out

# Read the slow corner, RVT and LVT, with the macros last so that the cells set the units
foreach lib $platform_libs_ss {
  read_liberty $lib
}
foreach lib $platform_macro_libs {
  read_liberty $lib
}
read_lef $platform_tech_lef
read_lef [concat $platform_sc_lefs $platform_macro_lefs]

# Bar the platform's cells and the scan flops, which the scan step puts in later
set_dont_use -quiet [concat $platform_dont_use {SDF*}]
set_thread_count $threads

# Read the design and keep each unit as a module, so that its cells carry its name
read_rtl -top $top {*}$rtl_files
set_reset_inputs rst_n
set_keep_hierarchy dpr_stream_control dpr_shading dpr_line_buffer dpr_disparity dpr_reconstruction dpr_regs

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Turn the advance enables into clock gates
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Synthesize and keep the stages for the equivalence check
read_sdc -read_dir /opt/signoff $sdc
synthesize -effort $effort -stages $out/stages
write_hints $out/hints

# Write the flat netlist, each cell named with its unit
set raw $out/$top.gates.v
write_netlist -flat -paths $raw

# Connect the test enable of every inferred clock gate to scan_en. The gates come
# with SE tied low, and the scan shift needs every gate open.
set stream [open $raw r]
set lines [split [read $stream] "\n"]
close $stream
set edited {}
set in_gate 0
set rewired 0
foreach line $lines {
  if {[regexp {^\s+ICGx\S+_ASAP7_75t_[RL]\s} $line]} {
    set in_gate 1
  }
  if {$in_gate && [regexp {^(\s*)\.SE\(([^)]*)\)(,?)\s*$} $line -> indent net comma]} {
    if {$net ne "scan_en"} {
      set line "$indent.SE(scan_en)$comma"
      incr rewired
    }
  }
  if {$in_gate && [string match "*);*" $line]} {
    set in_gate 0
  }
  lappend edited $line
}
set stream [open $out/$top.v w]
puts -nonewline $stream [join $edited "\n"]
close $stream
file delete $raw
puts "synth: connected SE of $rewired clock gates to scan_en"

# Write reports against the synthesis margins
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 30 > $out/paths_synthesis.txt
report_check_types -violators > $out/design_rules.txt
write_register_record -flat $out/registers.tsv

# Write the worst paths against the layout constraints
unset_path_exceptions -to [get_pins -hierarchical {*/addr_in* */wd_in* */we_in */ce_in}]
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)
report_checks -path_count 30 > $out/paths_flow.txt
puts "synth: worst setup slack [format %.1f [worst_slack -max]] ps against $::env(FLOW_SDC)"
