# Spare cells and revision group on the routed release 1.1 design

source [file join [file dirname [info script]] config.tcl]
source $root_dir/flow/modes.tcl
source $root_dir/flow/routing.tcl
source $root_dir/flow/spares_settings.tcl
if {[info exists part_spare_settings]} {
    source $part_spare_settings
}
set start_dir [setting_from_env SPARES_START_DIR $root_dir/build/eco1/layout]
set report_dir $layout_dir/reports
file mkdir $report_dir
read_db $start_dir/final.odb
set_wire_values

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Time each mode and corner of the release on its extracted wires
read_scene_parasitics $start_dir/final
set ::clock_tree_built 1
read_mode_constraints
report_scene_timing spares_before

# Record the release's cells and nets without the fill
remove_fillers
set state [layout_state]
lassign $state release_cells
global_route -start_incremental

# Index the registers by their RTL names
proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set registers {}
set register_points {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        dict set registers [lindex [split [plain_name $inst] \$] 0] $inst
        lappend register_points [centre $inst]
    }
}
proc register_net {name pin} {
    if {![dict exists $::registers $name]} {
        error "spares: no register $name in the release"
    }
    set net [[[dict get $::registers $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "spares: pin $pin of register $name is not connected"
    }
    return $net
}
puts "spares: [llength $register_points] registers in the release"

# Find the nets of a buffer tree below its root, with their polarity and driver
proc tree_nets {root} {
    set found [list [list $root 0 {}]]
    set queue [list [list $root 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|HB|INV)} $master]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} {
                continue
            }
            set parity [expr {[string match INV* $master] ? 1 - $inverted : $inverted}]
            lappend found [list $output $parity [centre $inst]]
            lappend queue [list $output $parity]
        }
    }
    return $found
}
proc tree_tap {root inverted point} {
    set best ""
    foreach entry [tree_nets $root] {
        lassign $entry net parity driver
        if {$parity != $inverted || $driver eq {}} {
            continue
        }
        set span [distance $driver $point]
        if {$best eq "" || $span < $best_distance} {
            set best $net
            set best_distance $span
        }
    }
    if {$best eq ""} {
        error "spares: no net of polarity $inverted below [$root getName]"
    }
    return $best
}

# Group the registers by grid square
# The grid has the pitch of the Plan and is centred on the core. A register at the core's
# edge joins the nearest square.
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set rows [expr {max(1, round(double([$core dy]) / $pitch))}]
set origin_x [expr {[$core xMin] + ([$core dx] - $columns * $pitch) / 2}]
set origin_y [expr {[$core yMin] + ([$core dy] - $rows * $pitch) / 2}]
set squares {}
foreach point $register_points {
    lassign $point x y
    set column [expr {min($columns - 1, max(0, ($x - $origin_x) / $pitch))}]
    set row [expr {min($rows - 1, max(0, ($y - $origin_y) / $pitch))}]
    dict lappend squares [list $row $column] $point
}
puts "spares: grid of $columns by $rows squares of $spare_pitch um, [dict size $squares] hold registers"

# Give each square a cluster for every few registers
# The square's registers are cut into strips of equal count from west to east, and each
# cluster sits at its strip's centroid, so clusters follow the registers into the channels.
set cluster_points {}
foreach key [lsort -dictionary [dict keys $squares]] {
    set points [lsort -integer -index 0 [dict get $squares $key]]
    set count [llength $points]
    set strips [expr {($count + $spare_registers_per_cluster - 1) / $spare_registers_per_cluster}]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $count / $strips}]
        set last [expr {($strip + 1) * $count / $strips - 1}]
        set sum_x 0
        set sum_y 0
        foreach point [lrange $points $first $last] {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        set members [expr {$last - $first + 1}]
        lappend cluster_points [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
    }
}

# Add a cluster at any register still out of the placing reach
proc nearest_cluster {point points} {
    set best -1
    set best_distance 0
    set index 0
    foreach cluster $points {
        set span [distance $point $cluster]
        if {$best < 0 || $span < $best_distance} {
            set best $index
            set best_distance $span
        }
        incr index
    }
    return [list $best $best_distance]
}
set place_reach [expr {round($spare_place_reach * $dbu)}]
set added_points 0
while {1} {
    set worst ""
    set worst_distance 0
    foreach point $register_points {
        set span [lindex [nearest_cluster $point $cluster_points] 1]
        if {$span > $worst_distance} {
            set worst $point
            set worst_distance $span
        }
    }
    if {$worst_distance <= $place_reach} {
        break
    }
    lappend cluster_points $worst
    incr added_points
}
puts [format "spares: %d clusters, %d of them for registers out of reach, worst reach %.1f um before legalization" \
    [llength $cluster_points] $added_points [expr {double($worst_distance) / $dbu}]]

# Name the clusters from south-west to north-east
set cluster_points [lsort -command {apply {{a b} {
    set row_a [expr {[lindex $a 1] / $::pitch}]
    set row_b [expr {[lindex $b 1] / $::pitch}]
    if {$row_a != $row_b} {
        return [expr {$row_a - $row_b}]
    }
    return [expr {[lindex $a 0] - [lindex $b 0]}]
}}} $cluster_points]

# Create the spares of each cluster
# Instances are named after their cluster, kind and number. Inputs are tied later.
proc create_cell {master name point} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "spares: cannot create $name ($master)"
    }
    $inst setLocation [lindex $point 0] [lindex $point 1]
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $inst
}
proc kind_of {master} {
    return [lindex [split $master _] 0]
}
set new_cells {}
set clusters {}
set index 0
foreach point $cluster_points {
    set cluster [format c%02d $index]
    incr index
    set cells {}
    foreach {master count} $spare_mix {
        set kind [kind_of $master]
        for {set number 0} {$number < $count} {incr number} {
            lappend cells [create_cell $master "spare_${cluster}_[string tolower $kind]_$number" $point]
        }
    }
    dict set clusters $cluster [list $point $cells]
}

# Tie every spare input low through the cluster's tie cells
# The flops' CLK, D, SE and SI go to a tie cell of their own. The gates' inputs are packed
# onto further tie cells, whole cells at a time, largest first, up to the inputs per tie.
proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}
set tie_nets {}
dict for {cluster entry} $clusters {
    lassign $entry point cells
    set groups {}
    set flops {}
    set gates {}
    foreach inst $cells {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        } else {
            lappend gates [list $inst [llength [input_pins $inst]]]
        }
    }
    lappend groups $flops
    set bins {}
    foreach gate [lsort -integer -decreasing -index 1 $gates] {
        lassign $gate inst inputs
        set placed 0
        for {set bin 0} {$bin < [llength $bins]} {incr bin} {
            lassign [lindex $bins $bin] load members
            if {$load + $inputs <= $spare_inputs_per_tie} {
                lset bins $bin [list [expr {$load + $inputs}] [concat $members [list $inst]]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend bins [list $inputs [list $inst]]
        }
    }
    foreach bin $bins {
        lappend groups [lindex $bin 1]
    }
    set number 0
    foreach group $groups {
        set tie [create_cell $spare_tie_master "spare_${cluster}_tie$number" $point]
        set net [odb::dbNet_create $block "spare_${cluster}_low$number"]
        [$tie findITerm L] connect $net
        foreach inst $group {
            foreach iterm [input_pins $inst] {
                $iterm connect $net
            }
            dict set tie_nets [$inst getName] [$net getName]
        }
        dict set tie_nets [$tie getName] [$net getName]
        lappend cells $tie
        incr number
    }
    dict set clusters $cluster [list $point $cells]
}
puts "spares: [llength $new_cells] spare cells in [dict size $clusters] clusters"

# Decode a read of ID in the register port
# The read data registers load read_value in READ_EXECUTE (state 6) out of reset; ID is
# word address 0. The registers' QN pins give the inverted state and address.
set rdata_registers {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend rdata_registers [dict get $registers "u_regs.axi_rdata\[$bit\]"]
}
set port_point {0 0}
foreach inst $rdata_registers {
    lassign [centre $inst] x y
    set port_point [list [expr {[lindex $port_point 0] + $x / 8}] [expr {[lindex $port_point 1] + $y / 8}]]
}
set revision_cluster [format c%02d [lindex [nearest_cluster $port_point $cluster_points] 0]]
set revision_cells {}
proc revision_cell {master name point} {
    set inst [create_cell $master $name $point]
    lappend ::revision_cells $inst
    return $inst
}
proc connect_pins {inst pins} {
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
}
set address_n {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend address_n [register_net "u_regs.request_address\[$bit\]" QN]
}
set state_n {}
for {set bit 0} {$bit < 3} {incr bit} {
    lappend state_n [register_net "u_regs.state\[$bit\]" QN]
}
set reset_n [tree_tap [register_net reset_q QN] 0 $port_point]
set address_low [odb::dbNet_create $block revision_address_low]
set address_high [odb::dbNet_create $block revision_address_high]
set state_high [odb::dbNet_create $block revision_state_high]
set read_id [odb::dbNet_create $block revision_read_id]
set read_id_n [odb::dbNet_create $block revision_read_id_n]
connect_pins [revision_cell AND5x1_ASAP7_75t_R revision_decode0 $port_point] \
    [list A [lindex $address_n 0] B [lindex $address_n 1] C [lindex $address_n 2] D [lindex $address_n 3] \
    E [lindex $address_n 4] Y $address_low]
connect_pins [revision_cell AND5x1_ASAP7_75t_R revision_decode1 $port_point] \
    [list A [lindex $address_n 5] B [lindex $address_n 6] C [lindex $address_n 7] D [lindex $address_n 8] \
    E [lindex $address_n 9] Y $address_high]
connect_pins [revision_cell NOR2x1_ASAP7_75t_R revision_decode2 $port_point] \
    [list A [lindex $state_n 1] B [lindex $state_n 2] Y $state_high]
connect_pins [revision_cell AND5x1_ASAP7_75t_R revision_decode3 $port_point] \
    [list A $address_low B $address_high C $state_high D [lindex $state_n 0] E $reset_n Y $read_id]
connect_pins [revision_cell $revision_inverter_master revision_inverter $port_point] \
    [list A $read_id Y $read_id_n]
puts "spares: ID read decoded from the register port, reset from [$reset_n getName]"

# Drive each read data bit of ID through its revision gate
# The gate passes the release's next value, or the bit's tie in a read of ID. Both tie
# cells of a bit are placed; the one that the value does not use is left open.
for {set bit 0} {$bit < 8} {incr bit} {
    set register [lindex $rdata_registers $bit]
    set point [centre $register]
    set low [revision_cell $revision_tie_low revision_tielo$bit $point]
    set high [revision_cell $revision_tie_high revision_tiehi$bit $point]
    set value [expr {($revision_value >> $bit) & 1}]
    set tie_net [odb::dbNet_create $block "revision_bit$bit"]
    if {$value} {
        [$high findITerm H] connect $tie_net
    } else {
        [$low findITerm L] connect $tie_net
    }
    set data_pin [$register findITerm D]
    set release_next [$data_pin getNet]
    set next [odb::dbNet_create $block "revision_rdata_next$bit"]
    $data_pin disconnect
    $data_pin connect $next
    set gate [revision_cell $revision_gate_master revision_gate$bit $point]
    connect_pins $gate [list A1 $release_next A2 $read_id_n B1 $read_id B2 $tie_net Y $next]
    dict set tie_nets [$gate getName] [$tie_net getName]
    dict set tie_nets [[expr {$value ? $high : $low}] getName] [$tie_net getName]
}
puts "spares: [llength $revision_cells] revision cells in cluster $revision_cluster, ID\[7:0\] tied to $revision_value"

# Keep every new cell out of repair and resizing
foreach inst $new_cells {
    $inst setDoNotTouch 1
}

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $release_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Measure the reach of every register to a cluster that holds each kind
# A register's distance to a cluster is the longest of its distances to the nearest cell
# of each kind there.
set kinds {}
foreach {master count} $spare_mix {
    lappend kinds $master
}
set cluster_kinds {}
dict for {cluster entry} $clusters {
    set by_kind {}
    foreach inst [lindex $entry 1] {
        dict lappend by_kind [[$inst getMaster] getName] [centre $inst]
    }
    dict set cluster_kinds $cluster $by_kind
}
set worst_reach 0
set worst_register ""
foreach {name inst} $registers {
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    set here [centre $inst]
    set reach -1
    dict for {cluster by_kind} $cluster_kinds {
        set farthest 0
        foreach kind $kinds {
            set nearest -1
            foreach point [dict get $by_kind $kind] {
                set span [distance $here $point]
                if {$nearest < 0 || $span < $nearest} {
                    set nearest $span
                }
            }
            set farthest [expr {max($farthest, $nearest)}]
        }
        if {$reach < 0 || $farthest < $reach} {
            set reach $farthest
            set reach_cluster $cluster
        }
    }
    if {$reach > $worst_reach} {
        set worst_reach $reach
        set worst_register "$name ($reach_cluster)"
    }
}
puts [format "spares: worst reach %.1f um, at %s" [expr {double($worst_reach) / $dbu}] $worst_register]
if {$worst_reach > round($spare_reach * $dbu)} {
    error "spares: a register lies beyond the reach of $spare_reach um"
}

# Connect the supplies and route the new and changed nets
global_connect
set touched [touched_nets $state]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "spares: [llength $touched] nets to route"
set handle [open $report_dir/spares_nets.txt w]
foreach net $touched {
    puts $handle [$net getName]
}
close $handle
global_route -end_incremental -congestion_report_file $report_dir/spares_congestion.rpt
detailed_route -output_drc $report_dir/spares_drc.rpt -verbose 1
set violations [count_router_violations $report_dir/spares_drc.rpt]
puts "routing: $violations violations left by the router after the spare stage"

# Fill again, write and time each mode and corner
# Pins and chains are the release's, so its pin order and chain list stand for this layout.
filler_placement $filler_masters
global_connect
check_placement -verbose
file copy -force $start_dir/$design.pin_order $layout_dir/$design.pin_order
file copy -force $start_dir/scan_chains.txt $layout_dir/scan_chains.txt
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $physical_masters $layout_dir/final.v
extract_scenes $layout_dir/final
report_scene_timing spares_after

# Write the spare map
proc vt_of {master} {
    return [expr {[string match *_L $master] ? "LVT" : [string match *_R $master] ? "RVT" : "other"}]
}
proc map_line {cluster inst kind} {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set name [$inst getName]
    set tie [expr {[dict exists $::tie_nets $name] ? [dict get $::tie_nets $name] : "-"}]
    if {[regexp {^revision_tie} $name] && $tie eq "-"} {
        set tie open
    }
    return [format "%s,%s,%s,%s,%s,%.3f,%.3f,%s" $cluster $name $master $kind [vt_of $master] \
        [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}] $tie]
}
set handle [open $layout_dir/spare_map.csv w]
puts $handle "# Spare map of $design $spare_map_release, written by flow/spares.tcl"
puts $handle "# The revision group sits in cluster $revision_cluster, by the register port."
puts $handle "cluster,instance,master,kind,vt,x_um,y_um,tie_net"
dict for {cluster entry} $clusters {
    foreach inst [lindex $entry 1] {
        set master [[$inst getMaster] getName]
        set kind [expr {$master eq $spare_tie_master && [string match *_tie* [$inst getName]] ? "tie" : [kind_of $master]}]
        puts $handle [map_line $cluster $inst $kind]
    }
}
foreach inst $revision_cells {
    set kind [string map {tielo tie tiehi tie} [string trimright [string range [$inst getName] 9 end] 0123456789]]
    puts $handle [map_line revision $inst revision_$kind]
}
close $handle

# Report the cells added, removed and moved
set added {}
set moved {}
set current {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $filler_masters} {
        continue
    }
    set name [$inst getName]
    dict set current $name 1
    if {![dict exists $release_cells $name]} {
        lappend added "[plain_name $inst] $master"
        continue
    }
    set box [$inst getBBox]
    if {[dict get $release_cells $name] ne [list $master [$box xMin] [$box yMin] [$inst getOrient]]} {
        lappend moved [plain_name $inst]
    }
}
set removed {}
dict for {name record} $release_cells {
    if {![dict exists $current $name]} {
        lappend removed $name
    }
}
set handle [open $report_dir/spares_cells.txt w]
puts $handle "# cells added, removed and moved or resized by the spare stage, fill aside"
foreach kind {added removed moved} {
    puts $handle "$kind [llength [set $kind]]"
    foreach item [set $kind] {
        puts $handle "  $item"
    }
}
close $handle
puts "spares: [llength $added] cells added, [llength $removed] removed, [llength $moved] moved or resized, $violations router violations"
if {$violations > 0} {
    error "spares: $violations violations left by the router, see $report_dir/spares_drc.rpt"
}
if {[llength $removed] > 0 || [llength $moved] > 0} {
    error "spares: release cells were removed or moved"
}
report_design_area
