# Scan chain stitching

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Remove a net whose loads are gone, with the tie cells and buffers that fed it
proc remove_dead_net {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set master_name [[$inst getMaster] getName]
        if {[string match TIE* $master_name]} {
            odb::dbInst_destroy $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$input ne "NULL"} {
                remove_dead_net $input
            }
        }
    }
}

# Collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
    error "scan: $flop_count scan flops for $scan_chain_count chains"
}

# Cut the die into strips of equal flop count, west to east
# Each chain climbs the west half of its strip and comes down the east half,
# in bands that it crosses alternately, so that both ends lie near the south edge.
set band [expr {round(2.16 * $dbu)}]
proc band_order {members direction} {
    set banded {}
    foreach member $members {
        lassign $member inst x y
        set row [expr {$y / $::band}]
        set key [expr {$direction > 0 ? $row : -$row}]
        set along [expr {($row % 2 == 0) ? $x : -$x}]
        lappend banded [list $key $along $member]
    }
    set ordered {}
    foreach item [lsort -command {apply {{a b} {
        set order [expr {[lindex $a 0] - [lindex $b 0]}]
        if {$order != 0} { return $order }
        return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1])}]
    }}} $banded] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

set by_x [lsort -integer -index 1 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {$flop_count / $scan_chain_count + ($chain < $flop_count % $scan_chain_count)}]
    set strip [lrange $by_x $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set order [concat [band_order [lrange $strip 0 [expr {$half - 1}]] 1] \
        [band_order [lrange $strip $half end] -1]]

    # Keep a flop that drives a port off the chain end
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        set net [[[lindex $order $index 0] findITerm QN] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
            break
        }
    }
    if {$index < 0} {
        error "scan: every flop of chain $chain drives a port"
    }
    if {$index != $last} {
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
    lappend chains [lmap member $order {lindex $member 0}]
}

# Stitch each chain from its scan input to its scan output
# SDFH has only an inverting output, so every flop inverts the shifted bit. The scan output
# is driven straight from the last flop, and the chain list gives each chain's polarity
# for the shift test.
set chain_file [open $layout_dir/scan_chains.txt w]
puts $chain_file "# Scan chains of $design, written by flow/scan_stitch.tcl"
puts $chain_file "# chain INDEX SCAN_IN SCAN_OUT FLOPS POLARITY, then the flops from scan_in to scan_out"
puts $chain_file "# Each flop inverts, so scan_out is scan_in delayed by FLOPS cycles, inverted if FLOPS is odd."
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set input_name [format $scan_in_pattern $chain]
    set output_name [format $scan_out_pattern $chain]
    set input_port [$block findBTerm $input_name]
    set output_port [$block findBTerm $output_name]
    if {$input_port eq "NULL" || $output_port eq "NULL"} {
        error "scan: port $input_name or $output_name is missing"
    }

    set previous [$input_port getNet]
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
            $output connect $previous
        }
    }

    # Drive the scan output from the last flop
    set tie_net [$output_port getNet]
    $output_port disconnect
    if {$tie_net ne "NULL"} {
        remove_dead_net $tie_net
    }
    $output_port connect $previous

    set polarity [expr {[llength $members] % 2 ? "inverted" : "true"}]
    puts $chain_file "chain $chain $input_name $output_name [llength $members] $polarity"
    foreach inst $members {
        puts $chain_file "  [string map {\\ {}} [$inst getName]]"
    }
    puts "scan: chain $chain from $input_name to $output_name, [llength $members] flops"
}
close $chain_file
