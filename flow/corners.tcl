# Slow and fast corners

# Read the libraries of both corners
# The SRAMs have a typical view only, which serves both corners under its own derate.
set corner_names {SS FF}
define_corners {*}$corner_names
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner SS $lib
}
foreach lib [concat $platform_libs_ff $macro_libs] {
    read_liberty -corner FF $lib
}

# Slack of one corner in ps
proc corner_slack {corner side} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
}
proc corner_tns {corner side} {
    return [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side] * 1e12}]
}

# Count slew, load and fanout violations
proc electrical_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
}

# Report setup, hold and limits at each corner
proc report_corner_timing {stage} {
    set report $::report_dir/${stage}_timing.rpt
    set handle [open $report w]
    foreach corner $::corner_names {
        set line [format "timing: %s %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $stage $corner \
            [corner_slack $corner max] [corner_tns $corner max] [corner_slack $corner min] [corner_tns $corner min]]
        puts $line
        puts $handle $line
    }
    set line [format "timing: %s slew %d, capacitance %d, fanout %d violations" $stage \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    puts $line
    puts $handle $line
    close $handle
    foreach corner $::corner_names {
        report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 \
            -fields {slew capacitance fanout} -digits 1 >> $report
        report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 \
            -digits 1 >> $report
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
