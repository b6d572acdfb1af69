# Floorplan

source [file join [file dirname [info script]] config.tcl]
source $root_dir/flow/libraries.tcl
read_verilog $netlist_file
link_design $design

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc master_area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Sum the scan netlist's area
# Flops are counted at the size of their scan twin, which replaces them right after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set name [$master getName]
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_[RL])$} $name -> drive suffix]} {
        set master [$db findMaster SDFHx${drive}_$suffix]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# Lay out the frozen outline
lassign $die_area die_llx die_lly die_urx die_ury
lassign $core_area core_llx core_lly core_urx core_ury
set die_width [expr {$die_urx - $die_llx}]
set die_height [expr {$die_ury - $die_lly}]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
initialize_floorplan -site $site_name -die_area $die_area -core_area $core_area
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
    $die_width $die_height $core_width $core_height $cell_area $macro_area]
puts [format "floorplan: starting utilization %.2f%% of the frozen core" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the routing tracks
source $tracks_script

# Find the macros and order them by the data flow
# The shading tables come first, even before odd, then the line buffers by row number.
# A part that stacks macros in columns names each column's macros from north to south.
set macros {}
foreach master $macro_masters {
    foreach cell [get_cells -hierarchical -filter "ref_name == $master" *] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL"} {
            error "macro [get_full_name $cell] not found in the database"
        }
        lappend macros $inst
    }
}
if {[llength $macro_columns] == 0} {
    if {[llength $macros] != 7} {
        error "expected 7 macros, found [llength $macros]"
    }
    proc macro_rank {inst} {
        set name [$inst getName]
        foreach {pattern rank} {*table_even* 0 *table_odd* 1 *row_0* 2 *row_1* 3 *row_2* 4 *row_3* 5 *row_4* 6} {
            if {[string match $pattern $name]} {
                return $rank
            }
        }
        error "macro $name has no place in the data flow"
    }
    set macros [lsort -command {apply {{a b} {expr {[macro_rank $a] - [macro_rank $b]}}}} $macros]
    set columns [lmap inst $macros {list $inst}]
} else {
    set columns {}
    set placed {}
    foreach patterns $macro_columns {
        set column {}
        foreach pattern $patterns {
            set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
            if {[llength $found] != 1} {
                error "macro pattern $pattern matches [llength $found] macros"
            }
            lappend column [$block findInst [lindex $found 0]]
            lappend placed [lindex $found 0]
        }
        lappend columns $column
    }
    if {[llength [lsort -unique $placed]] != [llength $macros]} {
        error "the macro columns place [llength [lsort -unique $placed]] of [llength $macros] macros"
    }
    set macros [concat {*}$columns]
}

# Work out the channel east of each macro
# Pins sit on the west edge of the macros, so each macro is mirrored and its channel lies
# east of it, unless the part sets an orientation and the space east of each column.
set macro_widths 0.0
foreach inst $macros {
    set macro_widths [expr {$macro_widths + double([[$inst getMaster] getWidth]) / $dbu}]
}
if {[llength $macro_orientations] == 0} {
    set channel [expr {min($macro_channel, ($core_width - $macro_widths) / [llength $macros])}]
    if {$channel < $macro_channel_min} {
        error [format "macro channels of %.2f um are narrower than %.1f um" $channel $macro_channel_min]
    }
    set macro_orientations [lrepeat [llength $macros] MY]
    set macro_gaps [lrepeat [llength $macros] $channel]
}
if {[llength $macro_orientations] != [llength $columns] || [llength $macro_gaps] != [llength $columns]} {
    error "the part sets [llength $macro_orientations] orientations and [llength $macro_gaps] gaps for [llength $columns] macro columns"
}

# Place the macros against the north edge
# Bottom edges go on the M4 track pitch so that the macro pins land on tracks. The macros
# of a column stand one under the other, the part's gap apart.
set m4_pitch [expr {double([[$tech findLayer M4] getPitchY]) / $dbu}]
set x $core_llx
foreach column $columns orientation $macro_orientations gap $macro_gaps {
    set x_snapped [expr {$core_llx + ceil(($x - $core_llx) / $site_width - 1e-6) * $site_width}]
    set top $core_ury
    set column_width 0.0
    foreach inst $column {
        set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        set y [expr {floor(($top - $height) / $m4_pitch) * $m4_pitch}]
        if {$x_snapped + $width > $core_urx + 1e-6} {
            error [format "macro %s ends at %.3f um, east of the core" [$inst getName] [expr {$x_snapped + $width}]]
        }
        if {$y < $core_lly} {
            error [format "macro %s starts at %.3f um, south of the core" [$inst getName] $y]
        }
        place_macro -macro_name [$inst getName] -location [list $x_snapped $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        puts [format "macro %s at %.3f %.3f %s" [$inst getName] $x_snapped $y $orientation]
        set top [expr {$y - $macro_column_gap}]
        set column_width [expr {max($column_width, $width)}]
    }
    set x [expr {$x_snapped + $column_width + $gap}]
}
if {$x > $core_urx + 1e-6} {
    error [format "the space east of the last macro ends at %.3f um, east of the core" $x]
}

# Sort ports by name and bit
proc port_key {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        return [list $base $bit]
    }
    return [list $name -1]
}
proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            lappend group [get_full_name $port]
        }
        set group [lsort -command {apply {{a b} {
            lassign [port_key $a] base_a bit_a
            lassign [port_key $b] base_b bit_b
            set order [string compare $base_a $base_b]
            if {$order != 0} { return $order }
            return [expr {$bit_a - $bit_b}]
        }}} $group]
        foreach name $group {
            if {$name ni $names} {
                lappend names $name
            }
        }
    }
    return $names
}

# Place a row of pins along one edge
proc place_pin_row {names edge start pitch} {
    set layer [expr {$edge in {south north} ? $::pin_layer_vertical : $::pin_layer_horizontal}]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set track_pitch [expr {double([$tech_layer getPitch]) / $::dbu}]
    set track_offset [expr {double([$tech_layer getOffset]) / $::dbu}]
    set pitch [expr {max(2, round($pitch / $track_pitch)) * $track_pitch}]
    set position [expr {$track_offset + round(($start - $track_offset) / $track_pitch) * $track_pitch}]
    foreach name $names {
        switch $edge {
            south { set location [list $position 0] }
            north { set location [list $position $::die_height] }
            west { set location [list 0 $position] }
            east { set location [list $::die_width $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        lappend ::pin_order($edge) $name
        set position [expr {$position + $pitch}]
    }
    return $position
}

# Group the ports by interface
set clock_ports [ports_in_order {clk rst_n reg_clk_phase}]
set axi_ports [ports_in_order {axi_aw* axi_w* axi_b* axi_ar* axi_r*}]
set scan_ports [ports_in_order {scan_en scan_in* scan_out*}]
set input_ports [ports_in_order {pix_in_valid pix_in_sof pix_in_eol pix_in_eof pix_in_data*}]
set output_ports [ports_in_order {pix_out_valid pix_out_sof pix_out_eol pix_out_eof pix_out_data*}]
set placed_count [expr {[llength $clock_ports] + [llength $axi_ports] + [llength $scan_ports] \
    + [llength $input_ports] + [llength $output_ports]}]
if {$placed_count != [llength [get_ports *]]} {
    error "$placed_count of [llength [get_ports *]] ports belong to an interface"
}
array set pin_order {south {} west {} east {} north {}}

# Place clock, reset and the register port on the south edge
# The clock pin takes the south-west corner, where the clock spine arrives.
set x [place_pin_row $clock_ports south [expr {$core_llx + 2.0}] $pin_pitch]
set x [place_pin_row $axi_ports south [expr {$x + 2.0 * $pin_pitch}] $pin_pitch]

# Place the scan ports east of the register port
place_pin_row $scan_ports south [expr {$x + 4.0 * $pin_pitch}] [expr {2.0 * $pin_pitch}]

# Place the pixel input below the shading tables
set table_bottom [expr {double([[[lindex $macros 0] getBBox] yMin]) / $dbu}]
set span [expr {$table_bottom - $macro_halo - $core_lly - 2.0}]
set pitch [expr {min($pin_pitch, $span / [llength $input_ports])}]
set end [place_pin_row $input_ports west [expr {$core_lly + 2.0}] $pitch]
if {$end > $table_bottom} {
    error [format "pixel input pins reach %.2f um, above the table bottom at %.2f um" $end $table_bottom]
}

# Place the pixel output on the east edge below the line buffers
set buffer_bottom [expr {double([[[lindex $macros end] getBBox] yMin]) / $dbu}]
set span [expr {$buffer_bottom - $core_lly}]
set length [expr {$pin_pitch * ([llength $output_ports] - 1)}]
place_pin_row $output_ports east [expr {$core_lly + max(2.0, ($span - $length) / 2.0)}] $pin_pitch

# Write the pin order for integration
set order_file [open $layout_dir/$design.pin_order w]
puts $order_file "# Pin order of $design, written by flow/floorplan.tcl"
foreach {edge tag} {south #S west #W east #E north #N} {
    if {[llength $pin_order($edge)] > 0} {
        puts $order_file $tag
        puts $order_file [join $pin_order($edge) \n]
    }
}
close $order_file
write_pin_placement $layout_dir/$design.pins.tcl

# Swap the flops for scan flops
source $root_dir/flow/scan_insert.tcl

write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
