# Block timing view of one corner

source [file join [file dirname [info script]] config.tcl]
set_thread_count 4
set handoff_dir [setting_from_env HANDOFF_DIR $root_dir/build/handoff]
set corner $::env(HANDOFF_CORNER)
file mkdir $handoff_dir

# Read the libraries of this corner only
# With several corners loaded, every view would get the slow clock-to-output.
set corner_libs [dict create SS $platform_libs_ss TT $platform_libs_tt FF $platform_libs_ff]
if {![dict exists $corner_libs $corner]} {
    error "handoff: unknown corner $corner"
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_db $layout_dir/final.odb

# Time the routed block against its own tree
# The parasitics are the hand-off's own, read ahead of the constraints so that the
# reference registers of the port budgets are found on the routed wires. The kit has
# one set of extraction rules, so the slow corner's file serves every corner. The
# constraints come without the port drivers, since the model would add the clock
# port's driver into every arc.
read_spef [setting_from_env HANDOFF_SPEF $handoff_dir/${design}_SS.spef]
set ::clock_tree_built 1
source $root_dir/flow/constraints.tcl
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
puts "handoff: wrote $handoff_dir/${design}_$corner.lib"
