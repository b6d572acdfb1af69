# SRAM setup and hold slack of a routed layout

# Read the layout and one corner's cells
foreach setting {PLATFORM_TCL SRAM_DEF SRAM_SPEF SRAM_SDC SRAM_CORNER SRAM_REPORT} {
    if {![info exists ::env($setting)] || $::env($setting) eq ""} {
        error "sram_setup: set $setting"
    }
}
source $::env(PLATFORM_TCL)
set corner $::env(SRAM_CORNER)
read_lef [lindex $platform_tech_lef 0]
foreach lef [concat $platform_sc_lefs $platform_macro_lefs] {
    read_lef $lef
}
foreach lib [concat [set platform_libs_[string tolower $corner]] $platform_macro_libs] {
    read_liberty $lib
}
read_def $::env(SRAM_DEF)

# Read the parasitics ahead of the constraints
# The port budgets then count from the mean clock arrival on these wires, as at sign-off.
read_spef $::env(SRAM_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SRAM_SDC)
set_propagated_clock [all_clocks]

# Find the macros
set macros {}
foreach cell [get_cells -hierarchical *] {
    if {[string match fakeram* [get_property $cell ref_name]]} {
        lappend macros [get_full_name $cell]
    }
}
set macros [lsort $macros]
if {[llength $macros] == 0} {
    error "sram_setup: no fakeram macro in the design"
}

# Read endpoint and slack of each path of a setup report
set paths_file $::env(SRAM_REPORT).paths
set side [expr {[info exists ::env(SRAM_SIDE)] && $::env(SRAM_SIDE) ne "" ? $::env(SRAM_SIDE) : "max"}]
if {$side ni {max min}} {
    error "sram_setup: SRAM_SIDE is max or min, not $side"
}
proc path_slacks {args} {
    report_checks -path_delay $::side -endpoint_path_count 1 -format end -digits 3 {*}$args > $::paths_file
    set handle [open $::paths_file]
    set text [read $handle]
    close $handle
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin kind required actual slack]} {
            lappend found [list $pin $slack]
        }
    }
    return [lsort -real -index 1 $found]
}

# Report the worst slack into each macro's inputs and out of its read data
set report [open $::env(SRAM_REPORT) w]
puts $report "[expr {$side eq "max" ? "setup" : "hold"}] $::env(SRAM_SDC) at $corner on $::env(SRAM_SPEF), ps"
puts $report [format "design WNS %.1f" [expr {[sta::worst_slack_cmd $side] * 1e12}]]
set worst_in {}
set worst_out {}
foreach macro $macros {
    set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input && is_clock == 0"]
    set into [path_slacks -to $inputs -group_path_count 100000]
    set reads [get_pins -of_objects [get_cells $macro] -filter "direction == output"]
    set out_of [path_slacks -from [get_pins $macro/clk] -through $reads -group_path_count 1]
    if {[llength $into] == 0 || [llength $out_of] == 0} {
        error "sram_setup: no timed path into or out of $macro"
    }
    lassign [lindex $into 0] in_pin in_slack
    lassign [lindex $out_of 0] out_pin out_slack
    puts $report [format "macro %-34s into %7.1f at %-12s (%3d inputs timed), out %7.1f to %s" \
        $macro $in_slack [file tail $in_pin] [llength $into] $out_slack $out_pin]
    if {$worst_in eq "" || $in_slack < [lindex $worst_in 1]} {
        set worst_in [list $in_pin $in_slack]
    }
    if {$worst_out eq "" || $out_slack < [lindex $worst_out 1]} {
        set worst_out [list $out_pin $out_slack]
    }
}
puts $report [format "worst into the SRAM inputs %.1f at %s" [lindex $worst_in 1] [lindex $worst_in 0]]
puts $report [format "worst out of the SRAM read data %.1f to %s" [lindex $worst_out 1] [lindex $worst_out 0]]
close $report
file delete $paths_file
puts "sram_setup: written $::env(SRAM_REPORT)"
