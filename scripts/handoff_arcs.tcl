# Routed timing of the arcs that a block timing view gives

# Read the hand-off views with the kit's libraries of the corner
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# Read the clocks, margins and derates of the hand-off constraints
# The views are written without port drivers and with scan_en free, and the arcs are
# measured against budgets of 0, so those commands are passed by.
set passed_by {set_driving_cell set_input_delay set_output_delay set_case_analysis}
foreach command $passed_by {
    rename $command handoff_$command
    proc $command {args} {}
}
source $::env(HANDOFF_SDC)
foreach command $passed_by {
    rename $command {}
    rename handoff_$command $command
}

# Time each port against clk with no budget and no uncertainty
# A view gives its checks and delays against the clock port's edge, with neither
# budgets nor uncertainty in them.
set clock [get_clocks $::env(HANDOFF_CLOCK)]
set period [get_property $clock period]
set_clock_uncertainty 0 [all_clocks]
foreach port $::env(HANDOFF_INPUTS) {
    set_input_delay 0 -clock $clock [get_ports $port]
}
foreach port $::env(HANDOFF_OUTPUTS) {
    set_output_delay 0 -clock $clock [get_ports $port]
    set_load 0 [get_ports $port]
}

# Read the parasitics after the loads, which a reduced net would not see otherwise
read_spef $::env(HANDOFF_SPEF)

# Worst slack in ps of the paths that the arguments select
proc worst_path_slack {args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no path for $args"
    }
    return $worst
}

# Measure the setup and hold of each input
# A path from an input is captured one clk period after its launch, and held on the
# same edge, so the check is the period less the setup slack, and the hold slack negated.
foreach port $::env(HANDOFF_INPUTS) {
    foreach edge {rise fall} {
        set setup [expr {$period - [worst_path_slack -${edge}_from [get_ports $port] -path_delay max]}]
        set hold [expr {-[worst_path_slack -${edge}_from [get_ports $port] -path_delay min]}]
        puts [format "ARC %s setup %s %.4f" $port $edge $setup]
        puts [format "ARC %s hold %s %.4f" $port $edge $hold]
    }
}

# Measure the clock-to-output delays and the clock latency without derates
# The view gives its delay arcs without the derates, which the timer applies to them
# as to any cell, while its setup and hold checks include them.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells *]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells *]
foreach port $::env(HANDOFF_OUTPUTS) {
    foreach edge {rise fall} {
        set late [expr {$period - [worst_path_slack -${edge}_to [get_ports $port] -path_delay max]}]
        set early [worst_path_slack -${edge}_to [get_ports $port] -path_delay min]
        puts [format "ARC %s late %s %.4f" $port $edge $late]
        puts [format "ARC %s early %s %.4f" $port $edge $early]
    }
}
set earliest ""
set latest ""
foreach pin [all_registers -clock_pins -rise_clock [all_clocks]] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && abs($early) < 1e20} {
        set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
    }
    if {[string is double -strict $late] && abs($late) < 1e20} {
        set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
    }
}
puts [format "ARC %s min_latency rise %.4f" [get_name $clock] $earliest]
puts [format "ARC %s max_latency rise %.4f" [get_name $clock] $latest]
puts "handoff-arcs: done"
