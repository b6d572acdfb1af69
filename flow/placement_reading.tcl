# Placement reading of a floorplan

source [file join [file dirname [info script]] config.tcl]
source $root_dir/flow/modes.tcl
read_db $layout_dir/3_place.odb
set_wire_values
read_mode_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report_dir $layout_dir/reports
file mkdir $report_dir
set reading [open $report_dir/placement_reading.txt w]
proc record {line} {
    puts $line
    puts $::reading $line
}

proc centre_um {inst} {
    set box [$inst getBBox]
    return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}] \
        [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}
proc pin_um {box} {
    return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}] \
        [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Record the outline
set die [$block getDieArea]
set core [$block getCoreArea]
record [format "outline: die %.3f x %.3f um = %.1f um2, core %.3f x %.3f um" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
    [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}] \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]

# Time the placement on estimated wires
estimate_parasitics -placement
record [format "timing: placement func SS setup WNS %.1f TNS %.1f ps" [scene_slack func_SS max] [scene_tns func_SS max]]

# Measure the reach from the pixel input pins to their registers
set worst 0.0
set worst_name ""
set total 0.0
set count 0
foreach port [get_ports pix_in_*] {
    set place [pin_um [[$block findBTerm [get_full_name $port]] getBBox]]
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        if {[get_property $pin is_port]} {
            continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set reach [distance $place [centre_um $inst]]
        set total [expr {$total + $reach}]
        incr count
        if {$reach > $worst} {
            set worst $reach
            set worst_name "[get_full_name $port] -> [$inst getName]"
        }
    }
}
if {$count == 0} {
    error "reading: no register behind the pixel input pins"
}
record [format "reach: pixel inputs to %d registers, worst %.1f um (%s), mean %.1f um" \
    $count $worst $worst_name [expr {$total / $count}]]

# Measure the reach from the line buffers' read data to the search's first stage
# The read data is captured in the line buffer, and the search's first stage takes it
# from there, so the reach is the path over both.
set worst 0.0
set worst_name ""
set worst_first 0.0
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set place [pin_um [$iterm getBBox]]
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        foreach capture [get_fanout -from $pin -endpoints_only -flat] {
            if {[get_property $capture is_port]} {
                continue
            }
            set capture_inst [$block findInst [get_full_name [get_cells -of_objects $capture]]]
            set first [distance $place [centre_um $capture_inst]]
            set worst_first [expr {max($worst_first, $first)}]
            foreach output [get_pins -of_objects [get_cells -of_objects $capture] -filter "direction == output"] {
                foreach end [get_fanout -from $output -endpoints_only -flat] {
                    if {[get_property $end is_port]} {
                        continue
                    }
                    set end_inst [$block findInst [get_full_name [get_cells -of_objects $end]]]
                    if {![string match u_disparity* [$end_inst getName]]} {
                        continue
                    }
                    set reach [expr {$first + [distance [centre_um $capture_inst] [centre_um $end_inst]]}]
                    incr count
                    if {$reach > $worst} {
                        set worst $reach
                        set worst_name "[$inst getName]/[[$iterm getMTerm] getName] -> [$capture_inst getName] -> [$end_inst getName]"
                    }
                }
            }
        }
    }
}
if {$count == 0} {
    error "reading: no search register behind the line buffers"
}
record [format "reach: line buffers to the search over %d paths, worst %.1f um (%s), to the capture flops at most %.1f um" \
    $count $worst $worst_name $worst_first]

# Route globally with the routing stage's capacity
set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer 0.0
source $root_dir/flow/congestion.tcl
global_route -congestion_report_file $report_dir/reading_congestion.rpt -allow_congestion -verbose
write_congestion_grid $report_dir/reading_congestion_grid.txt
estimate_parasitics -global_routing
record [format "timing: global route func SS setup WNS %.1f TNS %.1f ps" [scene_slack func_SS max] [scene_tns func_SS max]]

# Find the fullest gcell of each layer
set handle [open $report_dir/reading_congestion_grid.txt]
set usage_by_layer {}
while {[gets $handle line] >= 0} {
    if {[llength $line] != 5} {
        continue
    }
    lassign $line layer column row capacity usage
    if {$capacity > 0} {
        set share [expr {double($usage) / $capacity}]
        if {![dict exists $usage_by_layer $layer] || $share > [lindex [dict get $usage_by_layer $layer] 0]} {
            dict set usage_by_layer $layer [list $share $column $row $usage $capacity]
        }
    } elseif {$usage > 0} {
        dict set usage_by_layer $layer [list inf $column $row $usage 0]
    }
}
close $handle
dict for {layer entry} $usage_by_layer {
    lassign $entry share column row usage capacity
    record [format "congestion: %s fullest gcell %s,%s uses %s of %s tracks" $layer $column $row $usage $capacity]
}
close $reading
