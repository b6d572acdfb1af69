# Congestion picture

source [file join [file dirname [info script]] config.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def [setting_from_env PICTURE_DEF $layout_dir/4_cts.def]
set grid_file [setting_from_env CONGESTION_GRID $layout_dir/reports/route_congestion_grid.txt]
set picture_file [setting_from_env PICTURE_FILE $layout_dir/congestion.png]

# Lay the router's gcell grid over the design
set handle [open $grid_file]
set grid [odb::dbGCellGrid_create [ord::get_db_block]]
if {$grid eq "NULL"} {
    error "congestion picture: the design already has a gcell grid"
}
foreach axis {x y} {
    set lines [lrange [gets $handle] 1 end]
    set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
    for {set index 1} {$index < [llength $lines]} {incr index} {
        if {[lindex $lines $index] - [lindex $lines [expr {$index - 1}]] != $step} {
            error "congestion picture: uneven $axis grid in $grid_file"
        }
    }
    if {$axis eq "x"} {
        $grid addGridPatternX [lindex $lines 0] [llength $lines] $step
    } else {
        $grid addGridPatternY [lindex $lines 0] [llength $lines] $step
    }
}

# Load capacity and usage per layer
set tech [ord::get_db_tech]
set gcell_count 0
while {[gets $handle line] >= 0} {
    lassign $line layer_name column row capacity usage
    set layer [$tech findLayer $layer_name]
    $grid setCapacity $layer $column $row $capacity
    $grid setUsage $layer $column $row $usage
    incr gcell_count
}
close $handle
if {$gcell_count == 0} {
    error "congestion picture: no gcells in $grid_file"
}
puts "congestion picture: $gcell_count gcells read from $grid_file"

# Draw the M6 heat map around the odd table's bottom edge
# M6 is the only horizontal layer over the SRAMs, and the hot spot lies on it. A
# reading of a whole floorplan names its layer and asks for the whole die.
set heat_layer [expr {[info exists ::env(CONGESTION_LAYER)] ? $::env(CONGESTION_LAYER) : "M6"}]
gui::set_heatmap Routing Layer $heat_layer
gui::set_heatmap Routing ShowLegend 1
if {[info exists ::env(CONGESTION_WHOLE_DIE)]} {
    save_image -width 1200 -display_option {Layers/* false} \
        -display_option {{Heat Maps/Routing Congestion} true} $picture_file
} else {
    save_image -area {14 12 70 40} -width 800 -display_option {Layers/* false} \
        -display_option {{Heat Maps/Routing Congestion} true} $picture_file
}
puts "congestion picture: $picture_file"
