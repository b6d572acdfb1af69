# Modes and corners

# Read the cells of both corners
# The SRAMs have a typical view only, which serves both corners under its own derate.
set mode_names {func shift}
set corner_names {SS FF}
set corner_libs(SS) [concat $slow_libs $macro_libs]
set corner_libs(FF) [concat $platform_libs_ff $macro_libs]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [lsort -unique [concat $corner_libs(SS) $corner_libs(FF)]] {
    read_liberty $lib
}

# Make a scene for each mode and corner
foreach mode $mode_names {
    set_mode $mode
}
foreach mode $mode_names {
    foreach corner $corner_names {
        define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
    }
}

# Read the constraints of both modes, stopping on a query that matches nothing
# A query without a match is only a warning in read_sdc, so the queries are wrapped while
# the files are read. Once the tree is built, the port budgets count from the registers'
# mean clock arrival on the wires that are loaded, so read the parasitics first.
proc read_mode_constraints {} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    set ::sdc_misses {}
    foreach query $queries {
        rename $query sdc_$query
        proc $query {args} [format {
            set result [sdc_%1$s {*}$args]
            if {[llength $result] == 0 && "-quiet" ni $args} {
                lappend ::sdc_misses "%1$s $args"
            }
            return $result
        } $query]
    }
    foreach mode $::mode_names {
        read_sdc -mode $mode $::root_dir/constraints/${::design}_$mode.sdc
    }
    foreach query $queries {
        rename $query {}
        rename sdc_$query $query
    }
    if {[llength $::sdc_misses] > 0} {
        error "constraints: [llength $::sdc_misses] queries match nothing: [join $::sdc_misses {; }]"
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach mode $::mode_names {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode [lindex $::mode_names 0]
}

# Set wire values for estimates
# The platform gives M8 and M9 no resistance, which stops the supply analysis.
proc set_wire_values {} {
    source $::rc_script
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
    set_routing_layers -signal $::signal_bottom_layer-$::signal_top_layer \
        -clock $::clock_bottom_layer-$::clock_top_layer
    set_dont_use $::dont_use_cells
}

# Slack of one scene in ps
proc scene_slack {scene side} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e12}]
}
proc scene_tns {scene side} {
    return [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side] * 1e12}]
}

# Count slew, load and fanout violations
proc electrical_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
}

# Report setup, hold and limits in each mode at each corner
proc report_scene_timing {stage} {
    set report $::report_dir/${stage}_timing.rpt
    set handle [open $report w]
    foreach mode $::mode_names {
        foreach corner $::corner_names {
            set scene ${mode}_$corner
            set line [format "timing: %s %s %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" \
                $stage $mode $corner [scene_slack $scene max] [scene_tns $scene max] \
                [scene_slack $scene min] [scene_tns $scene min]]
            puts $line
            puts $handle $line
        }
    }
    set line [format "timing: %s slew %d, capacitance %d, fanout %d violations" $stage \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    puts $line
    puts $handle $line
    close $handle
    foreach mode $::mode_names {
        foreach corner $::corner_names {
            set scene ${mode}_$corner
            report_checks -path_delay max -scenes $scene -group_path_count 10 -endpoint_path_count 1 \
                -fields {slew capacitance fanout} -digits 1 >> $report
            report_checks -path_delay min -scenes $scene -group_path_count 10 -endpoint_path_count 1 \
                -digits 1 >> $report
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# Extract, write one SPEF per corner and read each back for the scenes of its corner
proc extract_scenes {prefix} {
    set rules [platform_file rcx_patterns.rules]
    define_process_corner -ext_model_index 0 $rules
    extract_parasitics -ext_model_file $rules
    foreach corner $::corner_names {
        write_spef ${prefix}_$corner.spef
    }
    read_scene_parasitics $prefix
}
proc read_scene_parasitics {prefix} {
    foreach corner $::corner_names {
        if {![file exists ${prefix}_$corner.spef]} {
            error "parasitics: no file ${prefix}_$corner.spef for corner $corner"
        }
        foreach mode $::mode_names {
            read_spef -corner ${mode}_$corner ${prefix}_$corner.spef
        }
    }
}
