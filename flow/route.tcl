# Routing

source [file join [file dirname [info script]] config.tcl]
source $root_dir/flow/modes.tcl
source $root_dir/flow/routing.tcl
read_db $layout_dir/4_cts.odb
set_wire_values
set ::clock_tree_built 1
estimate_parasitics -placement
read_mode_constraints

set block [ord::get_db_block]
set report_dir $layout_dir/reports
file mkdir $report_dir

# Reserve routing capacity for the detailed router
# The block as a whole needs no cut. Only the wires that cross the odd shading table
# next to its bottom edge need tracks kept free, in a band of M6 of their own.
set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer 0.0
source $root_dir/flow/congestion.tcl

# Route globally, stopping on overflow
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
write_congestion_grid $report_dir/route_congestion_grid.txt
estimate_parasitics -global_routing
report_scene_timing grt_before_repair

# Repair slew, setup and hold on the global routes
# Hold is repaired in both modes at both corners, so the fast-corner misses into the SRAMs
# and the register port are mended here rather than after detailed routing.
global_route -start_incremental
repair_timing_and_limits
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_scene_timing grt

# Stop before detailed routing on a setup miss beyond the part's share of the core period
# Global-route estimates read a little pessimistic against extraction, so a smaller
# miss is left to the routed repair.
set route_start_limit [expr {-$route_start_share * [get_property [get_clocks clk] period]}]
set grt_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
if {$grt_setup < $route_start_limit} {
    write_db $layout_dir/5_1_grt.odb
    error [format "routing: setup slack %.1f ps on global routes, below the limit of %.1f ps" \
        $grt_setup $route_start_limit]
}
write_db $layout_dir/5_1_grt.odb

# Check antennas
# ASAP7's technology LEF has no antenna rules, so the check is expected to find nothing.
set antenna_count [check_antennas -report_file $report_dir/grt_antenna.rpt]
puts "antenna: $antenna_count nets over the rules on the global routes"
if {$antenna_count > 0} {
    error "antenna: $antenna_count violations, and the kit has no diode cell to repair them"
}

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
set drc_count [count_router_violations $report_dir/route_drc.rpt]
puts "routing: $drc_count violations left by the router"

# Fill every row, keeping the taps
filler_placement $filler_masters
global_connect
check_placement -verbose

# Write the routed design
# The database and DEF are written before extraction, which drops the router's patches.
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $physical_masters $layout_dir/final.v

# Extract and time both corners
extract_scenes $layout_dir/final
report_scene_timing route
report_design_area > $report_dir/route_area.rpt
report_cell_usage > $report_dir/route_cells.rpt
report_design_area
report_cell_usage

# Repair what routing left
# One round on the extracted wires, rerouting only the nets that it touched.
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0 || [electrical_violations] > 0} {
    set drc_count [repair_routed route_repaired]
}

if {$drc_count > 0} {
    error "routing: $drc_count violations left by the router, see the drc reports in $report_dir"
}
