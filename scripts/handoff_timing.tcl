# Hand-off timing of one mode at one corner

# Read the hand-off views with the kit's libraries of the corner
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
if {[info exists ::env(HANDOFF_EXTRA_SDC)] && $::env(HANDOFF_EXTRA_SDC) ne ""} {
    puts "handoff-timing: reading $::env(HANDOFF_EXTRA_SDC) on top"
    read_sdc $::env(HANDOFF_EXTRA_SDC)
}

proc figure {name value} {
    puts "FIGURE $name $value"
}

# Worst slack in ps of the paths that the arguments select, or none
proc worst_path_slack {args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -sort_by_slack -group_path_count 1] {
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.4f $worst]}]
}

# Report the worst slacks
figure setup [format %.4f [worst_slack -max]]
figure hold [format %.4f [worst_slack -min]]
figure output_setup [worst_path_slack -to [all_outputs] -path_delay max]
figure output_hold [worst_path_slack -to [all_outputs] -path_delay min]

# Count what keeps the session from timing every register
set unpropagated 0
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        incr unpropagated
    }
}
figure unpropagated_clocks $unpropagated
set registers [all_registers -clock_pins]
set unclocked 0
foreach pin $registers {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        incr unclocked
        set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        set driver_cells [lsort -unique [lmap driver $drivers {get_property [get_cells -of_objects $driver] ref_name}]]
        puts "UNCLOCKED [get_full_name $pin] [expr {[llength $driver_cells] > 0 ? [join $driver_cells ,] : "-"}]"
    }
}
figure registers [llength $registers]
figure registers_without_rising_clock $unclocked
with_output_to_variable disabled { report_disabled_edges }
set closed {}
foreach line [split $disabled \n] {
    if {[regexp {^(\S+) CLK GCLK constant} $line -> instance]} {
        dict set closed $instance 1
    }
}
figure closed_gates [dict size $closed]

# Write the constraints as read, in the units that sign-off writes them in
set_cmd_units -time ns -capacitance fF
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_READ_SDC)
puts "handoff-timing: done"
