# Routing settings and the routed repair round

# Fill and physical cells
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set physical_masters [concat $filler_masters $tap_master]

# Count the markers in a router report
proc count_router_violations {report} {
    if {![file exists $report]} {
        error "routing: no router report $report"
    }
    set handle [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

# Repair slew, setup and hold
# Buffers that the slew repair adds after the hold repair can cost hold again, so hold
# is repaired once more behind it.
proc repair_timing_and_limits {} {
    repair_design
    repair_timing -setup -setup_margin $::setup_margin
    repair_timing -hold -hold_margin $::hold_margin
    repair_design
    repair_timing -hold -hold_margin $::hold_margin
}

# Record each cell's master and place, and each net's pins
proc layout_state {} {
    set cells {}
    set nets {}
    foreach inst [$::block getInsts] {
        set box [$inst getBBox]
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
    }
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [$iterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

# Find the nets whose pins changed or moved since a recorded state
proc touched_nets {state} {
    lassign $state cells nets
    set touched {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set pins {}
        set moved 0
        foreach iterm [$net getITerms] {
            lappend pins [$iterm getName]
            set inst [$iterm getInst]
            set box [$inst getBBox]
            set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
            if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne $now} {
                set moved 1
            }
        }
        if {$moved || ![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
            lappend touched $net
        }
    }
    return $touched
}

# Repair timing and limits on the extracted wires and reroute the touched nets
# Cells that the repair leaves alone are locked while the new ones are legalized, so
# that the reroute stays local.
proc repair_routed {stage} {
    remove_fillers
    set state [layout_state]
    lassign $state cells
    global_route -start_incremental
    repair_timing_and_limits

    # Legalize the new and resized cells only
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name] \
            && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Drop the wires of the touched nets and route them again
    set touched [touched_nets $state]
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "repair: [llength $touched] nets touched, [expr {[llength [$::block getInsts]] - [dict size $cells]}] cells added"
    global_route -end_incremental -congestion_report_file $::report_dir/${stage}_congestion.rpt
    detailed_route -output_drc $::report_dir/${stage}_drc.rpt -verbose 1
    set violations [count_router_violations $::report_dir/${stage}_drc.rpt]
    puts "routing: $violations violations left by the router after the repair"

    # Fill, write and time again
    filler_placement $::filler_masters
    global_connect
    check_placement -verbose
    write_db $::layout_dir/final.odb
    write_def $::layout_dir/final.def
    write_verilog -remove_cells $::physical_masters $::layout_dir/final.v
    extract_scenes $::layout_dir/final
    report_scene_timing $stage
    return $violations
}
