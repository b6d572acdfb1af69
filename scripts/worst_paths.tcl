# Worst paths of the routed layout

# Read the layout and one corner's cells
source $::env(PLATFORM_TCL)
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
read_lef [lindex $platform_tech_lef 0]
foreach lef [concat $platform_sc_lefs $platform_macro_lefs] {
    read_lef $lef
}
# Take sign-off's copy of a library where it made one
# Its copies of the sequential libraries drop the condition of the clock gates' falling-edge
# arc, without which the timer passes no rising edge through a gate held open by scan_en.
proc find_files {folder} {
    set found {}
    foreach path [glob -nocomplain -directory $folder *] {
        if {[file isdirectory $path]} {
            lappend found {*}[find_files $path]
        } else {
            lappend found $path
        }
    }
    return $found
}
set signoff_copies [find_files $::env(PATHS_LIBERTY_DIR)]
foreach lib [concat [set platform_libs_[string tolower $corner]] $platform_macro_libs] {
    foreach copy $signoff_copies {
        if {[file tail $copy] eq [file tail $lib]} {
            puts "worst_paths: sign-off's copy of [file tail $lib]"
            set lib $copy
            break
        }
    }
    read_liberty $lib
}
read_def $::env(PATHS_DEF)

# Read the parasitics ahead of the constraints
# The port budgets then count from the mean clock arrival on these wires, as at sign-off.
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# Write the worst paths, one to an endpoint
set side $::env(PATHS_SIDE)
set count $::env(PATHS_COUNT)
puts "worst_paths: $mode $corner, $count worst $side paths"
# Keep to the paths through the named cells where a pattern is given
set through {}
if {[info exists ::env(PATHS_THROUGH)] && $::env(PATHS_THROUGH) ne ""} {
    set through [list -through [get_cells $::env(PATHS_THROUGH)]]
    puts "worst_paths: through the cells $::env(PATHS_THROUGH)"
}
# Keep to the paths that end on the named pins where a pattern is given
if {[info exists ::env(PATHS_TO)] && $::env(PATHS_TO) ne ""} {
    set through [list -to [get_pins $::env(PATHS_TO)]]
    puts "worst_paths: to the pins $::env(PATHS_TO)"
}
# Keep to the paths that start on the named cells, or pass the named pins, where a pattern is given
# A pattern that matches nothing stops the run, since an empty list would keep every path.
if {[info exists ::env(PATHS_FROM)] && $::env(PATHS_FROM) ne ""} {
    set cells [get_cells -quiet $::env(PATHS_FROM)]
    if {[llength $cells] == 0} {
        error "worst_paths: no cell matches $::env(PATHS_FROM)"
    }
    lappend through -from $cells
    puts "worst_paths: from the [llength $cells] cells $::env(PATHS_FROM)"
}
if {[info exists ::env(PATHS_THROUGH_PINS)] && $::env(PATHS_THROUGH_PINS) ne ""} {
    set pins [get_pins -quiet $::env(PATHS_THROUGH_PINS)]
    if {[llength $pins] == 0} {
        error "worst_paths: no pin matches $::env(PATHS_THROUGH_PINS)"
    }
    lappend through -through $pins
    puts "worst_paths: through the [llength $pins] pins $::env(PATHS_THROUGH_PINS)"
}
report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$through \
    -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1 > $::env(PATHS_REPORT)

# List every endpoint of the kept paths where asked
if {[info exists ::env(PATHS_ENDPOINTS)] && $::env(PATHS_ENDPOINTS) ne ""} {
    report_checks -path_delay $side -group_path_count 100000 -endpoint_path_count 1 {*}$through \
        -format end -digits 1 > $::env(PATHS_ENDPOINTS)
    puts "worst_paths: endpoints in $::env(PATHS_ENDPOINTS)"
}

# List every failing endpoint where asked
if {[info exists ::env(PATHS_FAILING)] && $::env(PATHS_FAILING) ne ""} {
    report_checks -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
        -format end -digits 1 > $::env(PATHS_FAILING)
    puts "worst_paths: failing endpoints in $::env(PATHS_FAILING)"
}
