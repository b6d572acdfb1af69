# Scan chain order by clock leaf

# Each chain keeps its flops, its ports and its length. Its flops are visited leaf by leaf,
# the next leaf being the one with a flop nearest to where the chain stands, so that most
# scan connections join two flops on one leaf net and meet hold without a buffer.

proc member_place {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Read the chains that stitching wrote
set chain_path $layout_dir/scan_chains.txt
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [string map {\\ {}} [$inst getName]] $inst
    }
}
set chains {}
set chain_stream [open $chain_path r]
while {[gets $chain_stream line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+) (\S+)$} $line -> index input_name output_name length polarity]} {
        lappend chains [list $index $input_name $output_name $length {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        if {![dict exists $scan_flops $name]} {
            error "scan: $name of $chain_path is no scan flop of the design"
        }
        set last [lindex $chains end]
        lset chains end 4 [concat [lindex $last 4] [list [dict get $scan_flops $name]]]
    } elseif {![string match #* $line] && [string trim $line] ne ""} {
        error "scan: unread line in $chain_path: $line"
    }
}
close $chain_stream
if {[llength $chains] != $scan_chain_count} {
    error "scan: $chain_path holds [llength $chains] chains, not $scan_chain_count"
}

# Order each chain leaf by leaf
set shared_before 0
set shared_after 0
set ordered_chains {}
foreach chain $chains {
    lassign $chain index input_name output_name length members
    if {[llength $members] != $length} {
        error "scan: chain $index lists [llength $members] flops, not $length"
    }
    set leaves {}
    set leaf_of {}
    foreach inst $members {
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL"} {
            error "scan: [$inst getName] has no clock"
        }
        dict lappend leaves [$clock_net getName] [list $inst [member_place $inst]]
        dict set leaf_of [$inst getName] [$clock_net getName]
    }
    for {set position 1} {$position < $length} {incr position} {
        if {[dict get $leaf_of [[lindex $members $position] getName]] eq \
            [dict get $leaf_of [[lindex $members [expr {$position - 1}]] getName]]} {
            incr shared_before
        }
    }

    set port_box [[$block findBTerm $input_name] getBBox]
    set here [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
    set order {}
    while {[dict size $leaves] > 0} {
        set best_leaf ""
        set best_distance 0
        dict for {leaf flops} $leaves {
            foreach flop $flops {
                set gap [distance $here [lindex $flop 1]]
                if {$best_leaf eq "" || $gap < $best_distance} {
                    set best_leaf $leaf
                    set best_distance $gap
                }
            }
        }
        set flops [dict get $leaves $best_leaf]
        dict unset leaves $best_leaf
        while {[llength $flops] > 0} {
            set nearest 0
            set nearest_distance [distance $here [lindex $flops 0 1]]
            for {set candidate 1} {$candidate < [llength $flops]} {incr candidate} {
                set gap [distance $here [lindex $flops $candidate 1]]
                if {$gap < $nearest_distance} {
                    set nearest $candidate
                    set nearest_distance $gap
                }
            }
            lappend order [lindex $flops $nearest 0]
            set here [lindex $flops $nearest 1]
            set flops [lreplace $flops $nearest $nearest]
        }
    }

    # Keep a flop that drives a port off the chain end
    set last [expr {[llength $order] - 1}]
    for {set position $last} {$position >= 0} {incr position -1} {
        set net [[[lindex $order $position] findITerm QN] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
            break
        }
    }
    if {$position < 0} {
        error "scan: every flop of chain $index drives a port"
    }
    if {$position != $last} {
        set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]
    }
    for {set position 1} {$position < $length} {incr position} {
        if {[dict get $leaf_of [[lindex $order $position] getName]] eq \
            [dict get $leaf_of [[lindex $order [expr {$position - 1}]] getName]]} {
            incr shared_after
        }
    }
    lappend ordered_chains [list $index $input_name $output_name $order]
}

# Remove what only fed a scan input before, a buffer chain or a tie cell
proc remove_unloaded {net} {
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
    foreach inst $drivers {
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|TIE)} $master_name]} {
            set input [$inst findITerm A]
            set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
            odb::dbInst_destroy $inst
            if {$input_net ne "NULL"} {
                remove_unloaded $input_net
            }
        } elseif {[string match SDFH* $master_name]} {
            return
        }
    }
    odb::dbNet_destroy $net
}

# Stitch the chains in the new order
# A chain starts on the net that fed its first flop's scan input, and ends where its
# last flop's output went, at the scan output port or at the input of the port's buffer.
set chain_stream [open $chain_path w]
puts $chain_stream "# Scan chains of $design, written by flow/scan_order.tcl after the clock tree"
puts $chain_stream "# chain INDEX SCAN_IN SCAN_OUT FLOPS POLARITY, then the flops from scan_in to scan_out"
puts $chain_stream "# Each flop inverts, so scan_out is scan_in delayed by FLOPS cycles, inverted if FLOPS is odd."
set removed_buffers [llength [$block getInsts]]
foreach chain $ordered_chains {
    lassign $chain index input_name output_name order
    set output_port [$block findBTerm $output_name]
    set members [lindex $chains [lsearch -exact -index 0 $chains $index] 4]
    set start_net [[[lindex $members 0] findITerm SI] getNet]
    if {$start_net eq "NULL"} {
        error "scan: the first flop of chain $index has no scan input"
    }
    set end_pin $output_port
    set port_driver [[$output_port getNet] getFirstOutput]
    if {$port_driver ne "NULL" && [string match BUF* [[[$port_driver getInst] getMaster] getName]]} {
        set end_pin [[$port_driver getInst] findITerm A]
    }
    set old_output [$end_pin getNet]
    set old_nets {}
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            lappend old_nets [$scan_input getNet]
            $scan_input disconnect
        }
    }
    $end_pin disconnect

    set previous $start_net
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
            $output connect $previous
        }
    }
    $end_pin connect $previous

    set kept [list [$previous getName] [$start_net getName]]
    set old_names [lsort -unique [lmap net [concat $old_nets [list $old_output]] {
        expr {$net eq "NULL" ? "" : [$net getName]}
    }]]
    foreach name $old_names {
        set net [$block findNet $name]
        if {$name ne "" && $name ni $kept && $net ne "NULL"} {
            remove_unloaded $net
        }
    }

    set polarity [expr {[llength $order] % 2 ? "inverted" : "true"}]
    puts $chain_stream "chain $index $input_name $output_name [llength $order] $polarity"
    foreach inst $order {
        puts $chain_stream "  [string map {\\ {}} [$inst getName]]"
    }
}
close $chain_stream
set removed_buffers [expr {$removed_buffers - [llength [$block getInsts]]}]
puts "scan: chains ordered by clock leaf, $shared_after of [expr {[llength [concat {*}[lmap chain $ordered_chains {lindex $chain 3}]]] - [llength $ordered_chains]}] scan connections within one leaf ($shared_before before), $removed_buffers cells of old connections removed"
