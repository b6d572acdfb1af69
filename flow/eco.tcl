# Timing ECO on the routed design

source [file join [file dirname [info script]] config.tcl]
source $root_dir/flow/corners.tcl
source $root_dir/flow/routing.tcl
read_db $layout_dir/final.odb
set ::clock_tree_built 1
source $root_dir/flow/constraints.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report_dir $layout_dir/reports
file mkdir $report_dir

# Time each corner on its extracted wires
foreach corner $corner_names {
    set spef $layout_dir/final_$corner.spef
    if {![file exists $spef]} {
        error "eco: no parasitics $spef for corner $corner"
    }
    read_spef -corner $corner $spef
}
report_corner_timing eco_before

# Repair setup, hold and limits where any fails
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
set limit_count [electrical_violations]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew, capacitance or fanout violations" \
    $setup_slack $hold_slack $limit_count]
if {$setup_slack < 0 || $hold_slack < 0 || $limit_count > 0} {
    set violations [repair_routed eco]
    if {$violations > 0} {
        error "eco: $violations violations left by the router, see $report_dir/eco_drc.rpt"
    }
} else {
    puts "eco: nothing to repair, the routed design is written again unchanged"
    write_db $layout_dir/final.odb
    write_def $layout_dir/final.def
    write_verilog -remove_cells $physical_masters $layout_dir/final.v
    report_corner_timing eco
}
report_design_area
