# Clock tree

source [file join [file dirname [info script]] config.tcl]
source $root_dir/flow/modes.tcl
read_db $layout_dir/3_place.odb
set_wire_values
read_mode_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report_dir $layout_dir/reports
file mkdir $report_dir

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move the register clock gate to the register block
# Its sinks sit in the register port under the tables, and a gate far from them would
# add a long branch to the later of the two trees.
set gate_pin [lindex [get_pins -hierarchical u_clock_divider*/GCLK] 0]
set gate [$block findInst [get_full_name [get_cells -of_objects $gate_pin]]]
set sum_x 0
set sum_y 0
set sinks 0
foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr sinks
    }
}
if {$sinks > 0} {
    $gate setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
    puts "clock: register clock gate moved to the centre of its $sinks sinks"
}

# Take the SRAM clock pins off the tree
# The builder would give the macros a tree of their own, clocked well before the flops.
# Where the RTL gates a macro's clock, the gate's clock input leaves the tree instead,
# and the gate keeps driving the macro pin.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    set gate ""
    if {$macro_clock_gates} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            error "clock: macro [$inst getName] has no clock gate of its own"
        }
        set gate [$driver getInst]
        set gate_clock [$gate findITerm CLK]
        set net [$gate_clock getNet]
        $gate_clock disconnect
    } else {
        $clock_pin disconnect
    }
    lappend macro_clocks [list $inst $net $gate]
}
puts "clock: [llength $macro_clocks] macro clock pins taken off the tree"
detailed_placement

# Set the clock wires
# Clock trunks run on M5 and M6 at double spacing, and estimates take those layers. The
# width stays the layer's own: the kit allows no even multiple of the least width there,
# and a wider wire needs cuts as wide as itself, which the router does not make.
set_wire_rc -clock -layers "$clock_top_layer $clock_bottom_layer"
create_ndr -name clock_double -spacing [list $clock_bottom_layer:$clock_top_layer *2]

# Build the tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -apply_ndr half
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule [$block findNonDefaultRule clock_double]
    }
}

# Keep the root buffer by the clock pin
# The constraints drive the port with a small buffer, so the wire to the root must stay short.
set clock_port [$block findBTerm clk]
set port_box [$clock_port getBBox]
set roots [[$clock_port getNet] getITerms]
if {[llength $roots] != 1} {
    error "clock: the clock port drives [llength $roots] pins, where the tree has one root"
}
foreach iterm $roots {
    set root [$iterm getInst]
    set width [[$root getMaster] getWidth]
    lassign [centre $root] x y
    puts [format "clock: root built at %.1f %.1f um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    $root setLocation [expr {max([[$block getCoreArea] xMin], [$port_box xMin] - $width / 2)}] \
        [[$block getCoreArea] yMin]
    puts "clock: root [$root getName] ([[$root getMaster] getName]) placed by the clock pin"
}

# Hang the SRAM clock pins on the register tree
# Each macro gets a buffer of its own by its clock pin, since a macro clock pin loads as
# much as fifty flops. The buffer taps the free-running tree one stage above the flops, so
# that its own delay brings the macro level with them. It takes the input net of a leaf
# buffer of ungated flops, or the net at a clock gate's input, whichever lies nearest.
# Where the RTL gates a macro's clock, its gate is strong enough to drive the pin, and
# the gate takes the buffer's place.
set db [ord::get_db]
proc tap_candidates {root_net} {
    set candidates {}
    set pending [list $root_net]
    set seen {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match SDFH* $master_name]} {
                incr flops
            } elseif {[string match ICG* $master_name]} {
                lappend candidates [list $inst $net]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        if {$flops > 0} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                    foreach input [$driver getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                            lappend candidates [list $driver [$input getNet]]
                        }
                    }
                }
            }
        }
    }
    return $candidates
}

set index 0
foreach entry $macro_clocks {
    lassign $entry inst root_net gate
    set pin_box [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach candidate [tap_candidates $root_net] {
        lassign $candidate near net
        lassign [centre $near] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_near $near
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock: no free-running tree net to hang macro [$inst getName] on"
    }
    if {$gate eq ""} {
        set buffer [odb::dbInst_create $block [$db findMaster [lindex $clock_buffers 0]] clock_macro_$index]
        set net [odb::dbNet_create $block clock_macro_net_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $best
        [$buffer findITerm Y] connect $net
        [$inst findITerm clk] connect $net
    } else {
        set buffer $gate
        [[$inst findITerm clk] getNet] setSigType CLOCK
        [$gate findITerm CLK] connect $best
    }
    set macro_box [$inst getBBox]
    set step [expr {round(($macro_halo + 0.5) * $dbu)}]
    if {2 * $pin_x > [$macro_box xMin] + [$macro_box xMax]} {
        $buffer setLocation [expr {$pin_x + $step}] $pin_y
    } else {
        $buffer setLocation [expr {$pin_x - $step - [[$buffer getMaster] getWidth]}] $pin_y
    }
    $buffer setPlacementStatus PLACED
    puts [format "clock: macro %s driven by %s from net %s, tapped by %s %.1f um away" [$inst getName] \
        [$buffer getName] [$best getName] [$best_near getName] [expr {double($best_distance) / $dbu}]]
    incr index
}
global_connect
detailed_placement

# Schedule the macro clocks early where the part asks for it
if {$macro_clock_offset ne ""} {
    set ::clock_tree_built 1
    estimate_parasitics -placement
    read_mode_constraints
    source $root_dir/flow/macro_clocks.tcl
}

# Move clock buffers off the ends of row segments where the part asks for it
# The end of a row segment, by a macro or the core edge, is fed by the supply straps from
# one side only. A clock buffer there, which switches every cycle, makes the deepest
# drop of its rail, so it is moved at least the keep-out from either end, or to the
# middle of a segment too short for that. The root stays by the clock pin.
if {$clock_buffer_row_end_keepout ne ""} {
    set keepout [expr {round($clock_buffer_row_end_keepout * $dbu)}]
    set rows_by_y {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        dict lappend rows_by_y [$row_box yMin] [list [$row_box xMin] [$row_box xMax]]
    }
    set moved 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![string match BUF* [$master getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set input_net [[$inst findITerm A] getNet]
        if {$input_net ne "NULL" && [llength [$input_net getBTerms]] > 0} {
            continue
        }
        set box [$inst getBBox]
        if {![dict exists $rows_by_y [$box yMin]]} {
            continue
        }
        foreach segment [dict get $rows_by_y [$box yMin]] {
            lassign $segment row_start row_end
            if {[$box xMin] < $row_start || [$box xMax] > $row_end} {
                continue
            }
            set width [$master getWidth]
            if {$row_end - $row_start < 2 * $keepout + $width} {
                set x [expr {($row_start + $row_end - $width) / 2}]
            } else {
                set x [expr {min(max([$box xMin], $row_start + $keepout), $row_end - $keepout - $width)}]
            }
            if {abs($x - [$box xMin]) > 0 && ([$box xMin] < $row_start + $keepout || [$box xMax] > $row_end - $keepout)} {
                $inst setLocation $x [$box yMin]
                incr moved
            }
            break
        }
    }
    puts "clock: $moved clock buffers moved off the ends of their row segments"
    detailed_placement
}

# Order the scan chains by clock leaf where the part asks for it
if {$scan_order_by_leaf} {
    source $root_dir/flow/scan_order.tcl
}

# Rule the whole trunk
# The builder rules only its upper levels, so every clock net whose loads are all buffer
# inputs gets the rule, below the clock gates too.
set clock_rule [$block findNonDefaultRule clock_double]
set ruled 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads 0
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                incr buffers
            }
        }
    }
    if {$loads > 0 && $loads == $buffers} {
        $net setNonDefaultRule $clock_rule
        incr ruled
    }
}
puts "clock: $ruled trunk nets carry clock_double"
report_cts -out_file $report_dir/cts.rpt

# Time the ports against the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_mode_constraints
report_clock_skew > $report_dir/cts_skew.rpt
report_scene_timing cts_before_repair

# Repair setup, then hold with a margin, in both modes at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report timing with the tree
estimate_parasitics -placement
report_scene_timing cts
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
    > $report_dir/cts_hold_paths.rpt
report_clock_skew >> $report_dir/cts_skew.rpt
report_clock_latency >> $report_dir/cts_skew.rpt
file delete $report_dir/cts_macro_clocks.rpt
foreach entry $macro_clocks {
    set name [[lindex $entry 0] getName]
    report_checks -from [get_pins $name/clk] -path_delay max -format full_clock_expanded -digits 1 \
        >> $report_dir/cts_macro_clocks.rpt
}
report_design_area > $report_dir/cts_area.rpt

write_db $layout_dir/4_cts.odb
write_def $layout_dir/4_cts.def
