# Placement

source [file join [file dirname [info script]] config.tcl]
source $root_dir/flow/modes.tcl
read_db $layout_dir/2_pdn.odb
set_wire_values
read_mode_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report_dir $layout_dir/reports
file mkdir $report_dir

# Stop on an illegal macro
proc check_macros {} {
    set core [$::block getCoreArea]
    set boxes {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
            error "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                error "macro $name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "macros: [llength $boxes] placed legally"
}
check_macros

# Place for the scan order
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Stitch the chains and settle the new nets
source $root_dir/flow/scan_stitch.tcl
global_placement -incremental -density $place_density -random_seed $place_seed

# Stop on endpoints without a timing constraint
# Scan inputs are open until the chains are stitched, so the check waits for the stitching.
check_setup -verbose -unconstrained_endpoints > $report_dir/place_unconstrained.rpt
set handle [open $report_dir/place_unconstrained.rpt]
set unconstrained [string trim [read $handle]]
close $handle
if {$unconstrained ne ""} {
    puts $unconstrained
    error "constraints: unconstrained endpoints, see $report_dir/place_unconstrained.rpt"
}

# Buffer the ports and repair slew, load and fanout
# The repair also builds the tree for scan_en, which reaches every scan flop and clock gate.
estimate_parasitics -placement
buffer_ports
repair_design
report_check_types -max_fanout -max_slew -max_capacitance -violators > $report_dir/place_electrical.rpt

# Legalize
detailed_placement
improve_placement
check_placement -verbose
check_macros

# Stop on a supply pin without a net or a grid that falls apart
global_connect
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies] > 0} {
    error "supply: [llength $open_supplies] supply pins unconnected: [lrange $open_supplies 0 9]"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Repair setup on the placement where the part asks for it
# Only the listed kinds of move are made, so that a grade closes first with threshold
# swaps and sizing of the failing cones, as its plan orders.
if {[llength $place_setup_moves] > 0} {
    estimate_parasitics -placement
    report_scene_timing place_before_repair
    repair_timing -setup -setup_margin $setup_margin -sequence [join $place_setup_moves ,]
    detailed_placement
    check_placement -verbose
}

# Report timing in both modes
estimate_parasitics -placement
report_scene_timing place
report_checks -path_delay max -scenes func_SS -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/place_paths.rpt
report_checks -path_delay max -scenes func_SS -group_path_count 200 -endpoint_path_count 1 -format end \
    > $report_dir/place_endpoints.rpt
report_design_area > $report_dir/place_area.rpt
report_design_area

# Report the fanout of the scan enable tree
set enable_nets {}
foreach net [$block getNets] {
    set loads [llength [$net getITerms]]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SE"} {
            lappend enable_nets [list [$net getName] $loads]
            break
        }
    }
}
set enable_nets [lsort -integer -decreasing -index 1 $enable_nets]
puts "scan_en: [llength $enable_nets] nets drive SE pins, largest [lindex $enable_nets 0]"

# Stop where the part sets a floor that the placement misses
# The placement is then written under another name, for its reports, and not passed on.
if {$place_setup_floor ne ""} {
    set place_setup [scene_slack func_SS max]
    puts [format "placement: func SS setup %.1f ps against the floor of %.1f ps" $place_setup $place_setup_floor]
    if {$place_setup < $place_setup_floor} {
        write_db $layout_dir/3_place_missed.odb
        error [format "placement: func SS setup slack %.1f ps, below the floor of %.1f ps" \
            $place_setup $place_setup_floor]
    }
}

write_db $layout_dir/3_place.odb
write_def $layout_dir/3_place.def
write_verilog $layout_dir/3_place.v

# Route globally to judge congestion
global_route -congestion_report_file $report_dir/place_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_scene_timing place_grt

