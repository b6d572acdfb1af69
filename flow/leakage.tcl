# Leakage recovery on the routed design

source [file join [file dirname [info script]] config.tcl]
source $root_dir/flow/modes.tcl
source $root_dir/flow/routing.tcl
set start_dir [setting_from_env RECOVERY_START_DIR $root_dir/build/layout]
set report_dir $layout_dir/reports
file mkdir $report_dir
read_db $start_dir/final.odb
set_wire_values

set block [ord::get_db_block]

# Time each mode and corner on the extracted wires
read_scene_parasitics $start_dir/final
set ::clock_tree_built 1
read_mode_constraints
report_scene_timing recovery_before
set limits_before [electrical_violations]

# Find the LVT cells off the clock network
# A cell on the clock network would move the tree's arrivals, so the tree, the clock
# gates and the divider keep their threshold.
proc on_clock_network {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
set candidates {}
set clock_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} {
        continue
    }
    if {[on_clock_network $inst]} {
        incr clock_cells
        continue
    }
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_R]
    if {[llength $twin] == 0} {
        continue
    }
    lappend candidates [list [get_cells [$inst getName]] [lindex $twin 0] [get_lib_cells -of_objects [get_cells [$inst getName]]]]
}
puts "recovery: [llength $candidates] LVT cells may go to RVT, $clock_cells on the clock network stay"

# Worst setup slack through a cell, in ps
proc cell_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Swap in rounds, from the cells with most slack down to the margin
# Every path under the margin after a round runs through a cell swapped in that round,
# since the others kept their slack, so taking those cells back restores the margin.
set swapped {}
set kept {}
foreach guard $recovery_guards {
    set batch {}
    set remaining {}
    foreach entry $candidates {
        lassign $entry cell rvt lvt
        if {[cell_slack $cell] >= $recovery_setup_margin + $guard} {
            replace_cell $cell $rvt
            lappend batch $entry
        } else {
            lappend remaining $entry
        }
    }
    set taken_back 0
    while {1} {
        set late {}
        set batch_left {}
        foreach entry $batch {
            if {[cell_slack [lindex $entry 0]] < $recovery_setup_margin} {
                lappend late $entry
            } else {
                lappend batch_left $entry
            }
        }
        if {[llength $late] == 0} {
            break
        }
        foreach entry $late {
            lassign $entry cell rvt lvt
            replace_cell $cell $lvt
            lappend kept $entry
        }
        incr taken_back [llength $late]
        set batch $batch_left
    }
    lappend swapped {*}$batch
    set candidates $remaining
    puts [format "recovery: guard %s ps, %d cells to RVT, %d taken back, setup WNS %.1f ps" $guard \
        [llength $batch] $taken_back [expr {[sta::worst_slack_cmd max] * 1e12}]]
}
puts "recovery: [llength $swapped] cells to RVT, [expr {[llength $kept] + [llength $candidates]}] LVT cells kept"

# Stop on a new slew, load or fanout violation
set limits_after [electrical_violations]
if {$limits_after > $limits_before} {
    error "recovery: slew, capacitance or fanout violations rose from $limits_before to $limits_after"
}

# Write the design and time it again
set handle [open $report_dir/recovery_swapped.txt w]
foreach entry $swapped {
    lassign $entry cell rvt lvt
    puts $handle "[get_full_name $cell] [get_name $lvt] [get_name $rvt]"
}
close $handle
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $physical_masters $layout_dir/final.v
extract_scenes $layout_dir/final
report_scene_timing recovery
