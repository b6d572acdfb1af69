# Timing ECO on the routed design

source [file join [file dirname [info script]] config.tcl]
source $root_dir/flow/modes.tcl
source $root_dir/flow/routing.tcl
read_db $layout_dir/final.odb
set_wire_values

set block [ord::get_db_block]
set report_dir $layout_dir/reports
file mkdir $report_dir

# Time each mode and corner on the extracted wires
# The parasitics come first, so that the port budgets count from the mean clock arrival
# on these wires, as at sign-off.
read_scene_parasitics $layout_dir/final
set ::clock_tree_built 1
read_mode_constraints
source $root_dir/flow/congestion.tcl
report_scene_timing eco_before

# Repair setup, hold and limits where any fails, or hold falls under the part's floor
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
set limit_count [electrical_violations]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew, capacitance or fanout violations" \
    $setup_slack $hold_slack $limit_count]
if {$setup_slack < 0 || $hold_slack < $eco_hold_floor || $limit_count > 0} {
    set violations [repair_routed eco]
    if {$violations > 0} {
        error "eco: $violations violations left by the router, see $report_dir/eco_drc.rpt"
    }
} else {
    puts "eco: nothing to repair, the routed design is written again unchanged"
    write_db $layout_dir/final.odb
    write_def $layout_dir/final.def
    write_verilog -remove_cells $physical_masters $layout_dir/final.v
    report_scene_timing eco
}
report_design_area
