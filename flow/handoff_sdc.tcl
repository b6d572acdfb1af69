# Hand-off constraints of one mode at one corner

source [file join [file dirname [info script]] config.tcl]
set_thread_count 4
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set work_dir [setting_from_env HANDOFF_WORK $layout_dir/handoff]
file mkdir $work_dir
set corner_libs [dict create SS $platform_libs_ss TT $platform_libs_tt FF $platform_libs_ff]
if {![dict exists $corner_libs $corner]} {
    error "handoff: unknown corner $corner"
}

# Read the routed layout with this corner's libraries alone
# Sign-off times each corner in a session of its own, and the reference registers below
# depend on which corners the session holds.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_def [setting_from_env HANDOFF_DEF $layout_dir/final.def]
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc $root_dir/constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $work_dir/${mode}_$corner.sdc

# Find each clock's reference register with the gates open
# With scan_en held at 1 the timer passes no rising edge through a clock gate of the
# kit, so the registers behind the gates would drop out of the mean. The rising edge
# takes the same arc through an open gate whatever scan_en is, so the case analysis
# is taken off for the search.
unset_case_analysis [get_ports $scan_enable_port]
set facts [open $work_dir/${mode}_$corner.tsv w]
puts $facts "mode\t$mode\ncorner\t$corner"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pin [lindex [at_mean_arrival $name] end]
    if {$pin eq $name} {
        error "handoff: $name reaches no register"
    }
    set mean [mean_clock_arrival $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $facts [join [list clock $name [get_full_name $pin] $mean $early $late] \t]
    puts [format "handoff: %s %s %s mean %.3f ps, reference %s at %.3f to %.3f ps" \
        $mode $corner $name $mean [get_full_name $pin] $early $late]
}

# List the ports for the bus names
foreach port [get_ports *] {
    puts $facts "port\t[get_full_name $port]\t[get_property $port direction]"
}
close $facts
