# Routing capacity over the odd shading table

# Find the odd shading table
set table_cells {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *] {
    if {[string match *table_odd* [get_full_name $cell]]} {
        lappend table_cells $cell
    }
}
if {[llength $table_cells] != 1} {
    error "congestion: expected one odd shading table, found [llength $table_cells]"
}
set table_inst [[ord::get_db_block] findInst [get_full_name [lindex $table_cells 0]]]
set table_box [$table_inst getBBox]
set table_dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the M6 straps above the table's bottom edge
# M2 and M4 are blocked over the SRAM, so M6 carries every wire that crosses it east to west.
set crossing_layer M6
set strap_bottoms {}
foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $crossing_layer \
                && [$wire yMin] > [$table_box yMin]} {
                lappend strap_bottoms [$wire yMin]
            }
        }
    }
}
set strap_bottoms [lsort -integer -unique $strap_bottoms]
if {[llength $strap_bottoms] < 3} {
    error "congestion: no second $crossing_layer strap pair above [$table_inst getName]"
}

# Cut M6 across the table's lowest rows
# The shading datapath faces itself across the table level with its bottom edge. The band
# spans the table and both halos and ends at the second strap pair, whose lower strap is
# the third above the edge. Three tenths of its tracks are kept free, which brings the spot
# below what the detailed router fills, and the rows above take the wires that move.
set crossing_cut 0.30
set table_halo [expr {round($macro_halo * $table_dbu)}]
set crossing_band [list \
    [expr {double([$table_box xMin] - $table_halo) / $table_dbu}] \
    [expr {double([$table_box yMin]) / $table_dbu}] \
    [expr {double([$table_box xMax] + $table_halo) / $table_dbu}] \
    [expr {double([lindex $strap_bottoms 2]) / $table_dbu}]]
set_global_routing_region_adjustment $crossing_band -layer $crossing_layer -adjustment $crossing_cut
puts [format "congestion: %s cut by %.0f%% in {%s} um over %s" $crossing_layer [expr {100 * $crossing_cut}] \
    [join [lmap value $crossing_band {format %.3f $value}]] [$table_inst getName]]

# Write the global-route usage of each gcell for the congestion picture
# Usage counts what the router takes as filled, straps and reserved tracks included.
proc write_congestion_grid {path} {
    set grid [[ord::get_db_block] getGCellGrid]
    if {$grid eq "NULL"} {
        error "congestion: no global-route grid to write to $path"
    }
    set tech [ord::get_db_tech]
    set bottom_level [[$tech findLayer $::signal_bottom_layer] getRoutingLevel]
    set top_level [[$tech findLayer $::signal_top_layer] getRoutingLevel]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set handle [open $path w]
    puts $handle "x $grid_x"
    puts $handle "y $grid_y"
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level < $bottom_level || $level > $top_level} {
            continue
        }
        for {set column 0} {$column < [llength $grid_x]} {incr column} {
            for {set row 0} {$row < [llength $grid_y]} {incr row} {
                set capacity [$grid getCapacity $layer $column $row]
                set usage [$grid getUsage $layer $column $row]
                if {$capacity > 0 || $usage > 0} {
                    puts $handle "[$layer getName] $column $row $capacity $usage"
                }
            }
        }
    }
    close $handle
    puts "congestion: gcell usage written to $path"
}
