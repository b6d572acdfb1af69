# ECO 1: defocused-quad count on the routed release 1.0 design

source [file join [file dirname [info script]] config.tcl]
source $root_dir/flow/modes.tcl
source $root_dir/flow/routing.tcl
set start_dir [setting_from_env ECO_START_DIR $root_dir/build/layout]
set patch_cells_file [setting_from_env ECO_PATCH_CELLS $root_dir/build/eco1/patch/cells.tcl]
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
source $root_dir/flow/congestion.tcl
report_scene_timing eco1_before

# Record the release's cells and nets without the fill
remove_fillers
set state [layout_state]
lassign $state release_cells
global_route -start_incremental

# Index the registers by their RTL names
proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}
set registers {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set name [plain_name $inst]
        dict set registers [lindex [split $name \$] 0] $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco1: no register $name in the release"
    }
    return [dict get $::registers $name]
}
proc register_net {name pin} {
    set net [[[register $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco1: pin $pin of register $name is not connected"
    }
    return $net
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Find the nets of a buffer tree, with the number of inversions from its root
# Returns {net inverted driver_centre} for each net below the root, the root included.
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

# Pick the net of a tree with the wanted polarity whose driver is nearest a point
proc tree_tap {root inverted point} {
    set best ""
    set best_distance 0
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
        error "eco1: no net of polarity $inverted below [$root getName]"
    }
    return $best
}

# Find the release nets that the patch joins
set store_registers {}
foreach bit {50 18 17 2} {
    lappend store_registers [register "u_line_buffer.beat_l\[$bit\]"]
}
set store_point {0 0}
foreach inst $store_registers {
    set store_point [list [expr {[lindex $store_point 0] + [lindex [centre $inst] 0] / 4}] \
        [expr {[lindex $store_point 1] + [lindex [centre $inst] 1] / 4}]]
}
set port_nets [dict create \
    beat_l_valid_n [register_net "u_line_buffer.beat_l\[50\]" QN] \
    beat_l_out_valid_n [register_net "u_line_buffer.beat_l\[18\]" QN] \
    beat_l_out_row_odd_n [register_net "u_line_buffer.beat_l\[17\]" QN] \
    beat_l_out_sof_n [register_net "u_line_buffer.beat_l\[2\]" QN] \
    result_flag_n [register_net u_disparity.result_flag QN] \
    pix_out_eof_n [register_net u_reconstruction.pix_out_eof QN]]
for {set bit 0} {$bit < 3} {incr bit} {
    dict set port_nets "state_n\[$bit\]" [register_net "u_regs.state\[$bit\]" QN]
}
for {set bit 0} {$bit < 10} {incr bit} {
    dict set port_nets "request_address_n\[$bit\]" [register_net "u_regs.request_address\[$bit\]" QN]
}

# Reset and advance come from taps of their trees next to the line buffer's stage L
# The registers give the inverted value at QN, so the taps are of odd polarity.
dict set port_nets rst [tree_tap [register_net reset_q QN] 1 $store_point]
dict set port_nets advance [tree_tap [register_net "u_stream.beat1\[50\]" QN] 1 $store_point]
puts "eco1: reset from [[dict get $port_nets rst] getName], advance from [[dict get $port_nets advance] getName]"

# The D pins of the read data and error response registers take the patched values
set redirected {}
for {set bit 0} {$bit < 23} {incr bit} {
    dict set redirected "rdata_next\[$bit\]" "u_regs.axi_rdata\[$bit\]"
}
dict set redirected rresp_error_next "u_regs.axi_rresp\[1\]"
dict set redirected bresp_error_next "u_regs.axi_bresp\[1\]"
dict for {port name} $redirected {
    dict set port_nets $port [register_net $name D]
    set output_port [string map {_next _next_eco} $port]
    dict set port_nets $output_port [odb::dbNet_create $block "eco1_[string map {[ _ ] {}} $output_port]"]
}

# Anchor each port at the release cell that it joins
proc net_anchor {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre [$iterm getInst]]
        }
    }
    error "eco1: net [$net getName] has no driver"
}
set port_anchor {}
dict for {port name} $redirected {
    set output_port [string map {_next _next_eco} $port]
    dict set port_anchor $output_port [centre [register $name]]
}
dict for {port net} $port_nets {
    if {![dict exists $port_anchor $port]} {
        dict set port_anchor $port [net_anchor $net]
    }
}

# Create the patch's cells
# Registers keep the RTL names that synthesis gave them; the patch's gates and nets are
# named eco1_*. Flops become their scan twins.
source $patch_cells_file
set new_cells {}
set new_flops {}
set patch_nets {}
foreach entry $eco1_patch_cells {
    lassign $entry name master pins
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_[RL])$} $master -> drive suffix]} {
        set master SDFHx${drive}_$suffix
        set inst_name [string map {[ \\[ ] \\]} $name]
    } else {
        set inst_name "eco1_[string trim $name _]"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
    if {$inst eq "NULL"} {
        error "eco1: cannot create $inst_name ($master)"
    }
    lappend new_cells $inst
    if {[string match SDFH* $master]} {
        lappend new_flops $inst
    }
    foreach {pin net_name} $pins {
        if {$net_name eq "clk"} {
            continue
        }
        if {[dict exists $port_nets $net_name]} {
            set net [dict get $port_nets $net_name]
        } elseif {[dict exists $patch_nets $net_name]} {
            set net [dict get $patch_nets $net_name]
        } else {
            set net [odb::dbNet_create $block "eco1_net[string trim $net_name _]"]
            dict set patch_nets $net_name $net
        }
        [$inst findITerm $pin] connect $net
    }
}
dict for {port name} $redirected {
    set data_pin [[register $name] findITerm D]
    $data_pin disconnect
    $data_pin connect [dict get $port_nets [string map {_next _next_eco} $port]]
}
puts "eco1: [llength $new_cells] cells created, [llength $new_flops] of them scan flops"

# Place each cell at the mean of what it joins, then legalize the new cells alone
# Nets of the patch pull its cells together; a port pulls its cells to the release cell.
set position {}
set sum_x 0
set sum_y 0
dict for {port point} $port_anchor {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set start_point [list [expr {$sum_x / [dict size $port_anchor]}] [expr {$sum_y / [dict size $port_anchor]}]]
foreach inst $new_cells {
    dict set position [$inst getName] $start_point
}
set port_by_net {}
dict for {port net} $port_nets {
    dict set port_by_net [$net getName] $port
}
for {set round 0} {$round < 60} {incr round} {
    set next {}
    foreach inst $new_cells {
        set xs 0
        set ys 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[dict exists $port_by_net [$net getName]]} {
                set point [dict get $port_anchor [dict get $port_by_net [$net getName]]]
                set xs [expr {$xs + [lindex $point 0]}]
                set ys [expr {$ys + [lindex $point 1]}]
                incr count
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![dict exists $position [$neighbour getName]]} {
                    continue
                }
                set point [dict get $position [$neighbour getName]]
                set xs [expr {$xs + [lindex $point 0]}]
                set ys [expr {$ys + [lindex $point 1]}]
                incr count
            }
        }
        if {$count > 0} {
            dict set next [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}]]
        } else {
            dict set next [$inst getName] [dict get $position [$inst getName]]
        }
    }
    set position $next
}
foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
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

# Clock the new flops from the nearest ungated clk leaves
# A leaf here drives flops straight from the tree's buffers, with no clock gate above it.
# Each leaf takes a few of the new flops, so that its delay and the skew barely move.
set leaf_limit 6
set leaves {}
foreach entry [tree_nets [[$block findBTerm clk] getNet]] {
    lassign $entry net parity
    if {$parity != 0} {
        continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks [centre [$iterm getInst]]
        }
    }
    if {[llength $sinks] > 0} {
        lappend leaves [list $net $sinks]
    }
}
set leaf_load {}
foreach inst $new_flops {
    set here [centre $inst]
    set best ""
    foreach leaf $leaves {
        lassign $leaf net sinks
        if {[dict exists $leaf_load [$net getName]] && [dict get $leaf_load [$net getName]] >= $leaf_limit} {
            continue
        }
        foreach sink $sinks {
            set span [distance $here $sink]
            if {$best eq "" || $span < $best_distance} {
                set best $net
                set best_distance $span
            }
        }
    }
    if {$best eq ""} {
        error "eco1: no ungated clk leaf left for [$inst getName]"
    }
    [$inst findITerm CLK] connect $best
    dict incr leaf_load [$best getName]
}
dict for {net count} $leaf_load {
    puts "eco1: clk leaf $net takes $count new flops"
}

# Enable the new flops' scan from the nearest scan_en buffer
set scan_root [[$block findBTerm $scan_enable_port] getNet]
foreach inst $new_flops {
    [$inst findITerm SE] connect [tree_tap $scan_root 0 [centre $inst]]
}

# Read the release's chains from its chain list, and check each link in the database
# A link runs from a flop's QN, or the scan input, to the next SI through buffers and
# inverter pairs only: the port buffers and the repairs of the shift paths.
set flops_by_name {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flops_by_name [plain_name $inst] $inst
    }
}
proc buffered_loads {net pin} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq $pin && !$inverted} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set parity [expr {[string match INV* $master] ? 1 - $inverted : $inverted}]
                lappend queue [list [[$inst findITerm Y] getNet] $parity]
            }
        }
    }
    return $found
}
set chains {}
set flop_total [llength $new_flops]
set handle [open $start_dir/scan_chains.txt]
set chain -1
foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+) } $line -> index]} {
        set chain $index
        lappend chains {}
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $chain >= 0} {
        if {![dict exists $flops_by_name $name]} {
            error "eco1: flop $name of chain $chain is not in the release"
        }
        lset chains $chain [concat [lindex $chains $chain] [list [dict get $flops_by_name $name]]]
    }
}
close $handle
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm [format $scan_in_pattern $chain]] getNet]
    foreach inst [lindex $chains $chain] {
        if {[lsearch -exact [buffered_loads $net SI] $inst] < 0} {
            error "eco1: chain $chain does not reach [plain_name $inst] as its list says"
        }
        set net [[$inst findITerm QN] getNet]
    }
    incr flop_total [llength [lindex $chains $chain]]
}
puts "eco1: [expr {$flop_total - [llength $new_flops]}] flops on $scan_chain_count chains in the release"

# Share the new flops so that the chains stay balanced within one flop
# The longer chains take the extra flop; new flops go to chains in west-to-east order,
# as the release's chains are strips of the die from west to east.
set base [expr {$flop_total / $scan_chain_count}]
set extra [expr {$flop_total % $scan_chain_count}]
set order [lsort -integer -decreasing -command {apply {{a b} {
    expr {[llength [lindex $::chains $a]] - [llength [lindex $::chains $b]]}
}}} [lsearch -all [lrepeat $scan_chain_count x] x]]
set target {}
foreach chain $order {
    dict set target $chain [expr {$base + ($extra > 0)}]
    incr extra -1
}
set by_x [lsort -command {apply {{a b} {
    expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
}}} $new_flops]
set start 0
set chain_file [open $layout_dir/scan_chains.txt w]
puts $chain_file "# Scan chains of $design after ECO 1, written by flow/eco1.tcl"
puts $chain_file "# chain INDEX SCAN_IN SCAN_OUT FLOPS POLARITY, then the flops from scan_in to scan_out"
puts $chain_file "# Each flop inverts, so scan_out is scan_in delayed by FLOPS cycles, inverted if FLOPS is odd."
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set count [expr {[dict get $target $chain] - [llength $members]}]
    if {$count < 0} {
        error "eco1: chain $chain already holds [llength $members] flops, over its target"
    }
    set group [lrange $by_x $start [expr {$start + $count - 1}]]
    incr start $count

    # Order the group south to north and cut the chain where the detour is shortest
    set group [lsort -command {apply {{a b} {
        expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}
    }}} $group]
    set best -1
    for {set index 1} {$index < [llength $members]} {incr index} {
        set before [centre [lindex $members [expr {$index - 1}]]]
        set after [centre [lindex $members $index]]
        set detour [expr {[distance $before [centre [lindex $group 0]]] \
            + [distance [centre [lindex $group end]] $after] - [distance $before $after]}]
        if {$best < 0 || $detour < $best_detour} {
            set best $index
            set best_detour $detour
        }
    }
    set after [lindex $members $best]
    set scan_input [$after findITerm SI]
    set previous [$scan_input getNet]
    $scan_input disconnect
    foreach inst $group {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $scan_input connect $previous
    set members [concat [lrange $members 0 [expr {$best - 1}]] $group [lrange $members $best end]]
    set polarity [expr {[llength $members] % 2 ? "inverted" : "true"}]
    puts $chain_file "chain $chain [format $scan_in_pattern $chain] [format $scan_out_pattern $chain] [llength $members] $polarity"
    foreach inst $members {
        puts $chain_file "  [plain_name $inst]"
    }
    puts [format "eco1: chain %d takes %d flops before %s, %.1f um of detour, %d flops %s" $chain $count \
        [plain_name $after] [expr {double($best_detour) / $dbu}] [llength $members] $polarity]
}
close $chain_file

# Print setup and hold of each mode and corner in ps
proc print_scene_slack {stage} {
    foreach mode $::mode_names {
        foreach corner $::corner_names {
            puts [format "timing: %s %s %s setup WNS %.1f, hold WNS %.1f ps" $stage $mode $corner \
                [scene_slack ${mode}_$corner max] [scene_slack ${mode}_$corner min]]
        }
    }
}

# Repair the slew, setup and hold that the change needs, before routing
# The release's cells are dont_touch meanwhile, so that the repair buffers the nets that
# the change loads but resizes no release cell. Setup is repaired to a margin that no
# release path is under, and hold only where it fails.
set eco_setup_margin 20
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $release_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
print_scene_slack eco1_placed
repair_design
if {[sta::worst_slack_cmd max] * 1e12 < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin 0
}
foreach inst $held {
    $inst setDoNotTouch 0
}

# Name the repair's cells after the ECO and legalize them
set repair_count 0
foreach inst [$block getInsts] {
    if {![dict exists $release_cells [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
        incr repair_count
        $inst rename "eco1_repair_$repair_count"
        lappend new_cells $inst
    }
}
puts "eco1: $repair_count cells added by the repair"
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
print_scene_slack eco1_repaired

# Connect the supplies and route the new and changed nets
global_connect
set touched [touched_nets $state]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco1: [llength $touched] nets to route"
set handle [open $report_dir/eco1_nets.txt w]
foreach net $touched {
    puts $handle [$net getName]
}
close $handle
global_route -end_incremental -congestion_report_file $report_dir/eco1_congestion.rpt
detailed_route -output_drc $report_dir/eco1_drc.rpt -verbose 1
set violations [count_router_violations $report_dir/eco1_drc.rpt]
puts "routing: $violations violations left by the router after the ECO"

# Fill again, write and time each mode and corner
# The pins are the release's, so its pin order file stands for the ECO layout.
filler_placement $filler_masters
global_connect
check_placement -verbose
file copy -force $start_dir/$design.pin_order $layout_dir/$design.pin_order
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $physical_masters $layout_dir/final.v
extract_scenes $layout_dir/final
report_scene_timing eco1_after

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
set handle [open $report_dir/eco1_cells.txt w]
puts $handle "# cells added, removed and moved or resized by ECO 1, fill aside"
foreach kind {added removed moved} {
    puts $handle "$kind [llength [set $kind]]"
    foreach item [set $kind] {
        puts $handle "  $item"
    }
}
close $handle
puts "eco1: [llength $added] cells added, [llength $removed] removed, [llength $moved] moved or resized, $violations router violations"
if {$violations > 0} {
    error "eco1: $violations violations left by the router, see $report_dir/eco1_drc.rpt"
}
report_design_area
