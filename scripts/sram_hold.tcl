# SRAM hold and clock arrival readings

# Sourced into a layout session once the tree is built and both modes are read, with
# scenes named MODE_CORNER. The caller sets sram_hold_report to the output file.
foreach setting {sram_hold_report mode_names} {
    if {![info exists ::$setting]} {
        error "sram_hold: set $setting before sourcing this script"
    }
}
set hold_margin_ps [expr {[info exists ::hold_margin] ? $::hold_margin : 10}]
set report [open $::sram_hold_report w]
puts $report "unit ps, hold margin $hold_margin_ps ps"

# Find the macros
set macros {}
foreach cell [get_cells -hierarchical *] {
    if {[string match fakeram* [get_property $cell ref_name]]} {
        lappend macros [get_full_name $cell]
    }
}
set macros [lsort $macros]
if {[llength $macros] == 0} {
    error "sram_hold: no fakeram macro in the design"
}
puts "sram_hold: [llength $macros] macros"

# Read the slack of every endpoint of one side in one scene
# Each endpoint keeps its worst slack over the path groups.
proc endpoint_slacks {scene side} {
    set paths_file $::sram_hold_report.paths
    report_checks -path_delay $side -scenes $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -format end -digits 3 > $paths_file
    set handle [open $paths_file]
    set text [read $handle]
    close $handle
    file delete $paths_file
    set slacks {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin kind required actual slack]} {
            if {![dict exists $slacks $pin] || $slack < [lindex [dict get $slacks $pin] 1]} {
                dict set slacks $pin [list $kind $slack]
            }
        }
    }
    if {[dict size $slacks] == 0} {
        error "sram_hold: no endpoint read from report_checks in $scene"
    }
    return $slacks
}

# Hold at FF by macro and for the other endpoints
set hold_summary {}
foreach mode $::mode_names {
    set scene ${mode}_FF
    set slacks [endpoint_slacks $scene min]
    set worst_by_macro {}
    set macro_pins 0
    set macro_below_zero 0
    set macro_below_margin 0
    set register_pins 0
    set register_below_zero 0
    set register_below_margin 0
    set register_worst ""
    set register_worst_pin ""
    set register_tns 0.0
    set port_worst ""
    dict for {pin entry} $slacks {
        lassign $entry kind slack
        set owner [file dirname $pin]
        if {[lsearch -exact $::macros $owner] >= 0} {
            incr macro_pins
            if {$slack < 0} { incr macro_below_zero }
            if {$slack < $hold_margin_ps} { incr macro_below_margin }
            if {![dict exists $worst_by_macro $owner] || $slack < [lindex [dict get $worst_by_macro $owner] 0]} {
                dict set worst_by_macro $owner [list $slack [file tail $pin]]
            }
        } elseif {$kind eq "input" || $kind eq "output"} {
            if {$port_worst eq "" || $slack < $port_worst} { set port_worst $slack }
        } else {
            incr register_pins
            if {$slack < 0} {
                incr register_below_zero
                set register_tns [expr {$register_tns + $slack}]
            }
            if {$slack < $hold_margin_ps} { incr register_below_margin }
            if {$register_worst eq "" || $slack < $register_worst} {
                set register_worst $slack
                set register_worst_pin $pin
            }
        }
    }
    puts $report ""
    puts $report "hold $scene"
    set macro_tns 0.0
    dict for {pin entry} $slacks {
        if {[lsearch -exact $::macros [file dirname $pin]] >= 0 && [lindex $entry 1] < 0} {
            set macro_tns [expr {$macro_tns + [lindex $entry 1]}]
        }
    }
    foreach macro $macros {
        if {![dict exists $worst_by_macro $macro]} {
            error "sram_hold: no timed input of $macro in $scene"
        }
        lassign [dict get $worst_by_macro $macro] slack pin
        set inputs [llength [get_pins -of_objects [get_cells $macro] -filter "direction == input && is_clock == 0"]]
        set count 0
        set below_zero 0
        set below 0
        dict for {other entry} $slacks {
            if {[file dirname $other] eq $macro} {
                incr count
                if {[lindex $entry 1] < 0} { incr below_zero }
                if {[lindex $entry 1] < $hold_margin_ps} { incr below }
            }
        }
        puts $report [format "  macro %-34s worst %6.1f at %-11s inputs %3d of %3d timed, below 0 %3d, below margin %3d" \
            $macro $slack $pin $count $inputs $below_zero $below]
    }
    puts $report [format "  macros: %d inputs timed, %d below 0, %d below %g ps, TNS %.1f" \
        $macro_pins $macro_below_zero $macro_below_margin $hold_margin_ps $macro_tns]
    puts $report [format "  registers and clock gates: %d endpoints timed, worst %.1f at %s, %d below 0, %d below %g ps, TNS %.1f" \
        $register_pins $register_worst $register_worst_pin $register_below_zero $register_below_margin \
        $hold_margin_ps $register_tns]
    if {$port_worst ne ""} {
        puts $report [format "  output ports: worst %.1f" $port_worst]
    }
    puts "sram_hold: $scene done"
}

# Clock arrival of the rising edge at one pin, early and late, or nothing
proc rise_arrival {scene pin clock} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    return [list $early $late]
}

# Clock arrival of each macro against the registers' mean on clk
# The registers are the flops with a rising clk edge in the scene, without macros and
# clock gates, so those of reg_clk count in shift mode only.
set flop_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match fakeram* $name] && ![string match ICG* $name]} {
        lappend flop_clock_pins $pin
    }
}
puts "sram_hold: [llength $flop_clock_pins] flop clock pins"
foreach mode $::mode_names {
    foreach corner {FF SS} {
        set scene ${mode}_$corner
        set sums {0.0 0.0}
        set lowest ""
        set highest ""
        set count 0
        foreach pin $flop_clock_pins {
            set arrival [rise_arrival $scene $pin clk]
            if {[llength $arrival] == 0} {
                continue
            }
            incr count
            lassign $arrival early late
            set sums [list [expr {[lindex $sums 0] + $early}] [expr {[lindex $sums 1] + $late}]]
            set middle [expr {($early + $late) / 2}]
            if {$lowest eq "" || $middle < $lowest} { set lowest $middle }
            if {$highest eq "" || $middle > $highest} { set highest $middle }
        }
        if {$count == 0} {
            error "sram_hold: no register on clk in $scene"
        }
        set mean_early [expr {[lindex $sums 0] / $count}]
        set mean_late [expr {[lindex $sums 1] / $count}]
        puts $report ""
        puts $report [format "clock arrival %s, registers on clk: %d, mean early %.1f late %.1f mid %.1f, mid from %.1f to %.1f" \
            $scene $count $mean_early $mean_late [expr {($mean_early + $mean_late) / 2}] $lowest $highest]
        foreach macro $macros {
            set arrival [rise_arrival $scene [get_pins $macro/clk] clk]
            if {[llength $arrival] == 0} {
                error "sram_hold: no rising arrival of clk at $macro/clk in $scene"
            }
            lassign $arrival early late
            puts $report [format "  macro %-34s early %6.1f late %6.1f, offset early %6.1f late %6.1f mid %6.1f" \
                $macro $early $late [expr {$early - $mean_early}] [expr {$late - $mean_late}] \
                [expr {($early + $late - $mean_early - $mean_late) / 2}]]
        }
    }
}
close $report
puts "sram_hold: written $::sram_hold_report"
