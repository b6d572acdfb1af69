# Hand-off parasitics

source [file join [file dirname [info script]] config.tcl]
set_thread_count 4
set handoff_dir [setting_from_env HANDOFF_DIR $root_dir/build/handoff]
file mkdir $handoff_dir

# Read the routed layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_def [setting_from_env HANDOFF_DEF $layout_dir/final.def]

# Extract with the kit's rules and via resistances
# The routing stages extract with the router, whose wires come out about 10% heavier
# than OpenROAD's from the same rules. Sign-off extracts with OpenROAD, so the hand-off
# does too, and the views then time as the block was signed off.
source $rc_script
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file [platform_file rcx_patterns.rules]

# Write the slow and fast files
# The kit has one set of extraction rules, so both hold the same parasitics.
foreach corner {SS FF} {
    write_spef $handoff_dir/${design}_$corner.spef
    puts "handoff: wrote $handoff_dir/${design}_$corner.spef"
}
