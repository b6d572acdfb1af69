# ECO 2: count-ready flag in metal on the routed release 1.2 design

source [file join [file dirname [info script]] config.tcl]
source $root_dir/flow/modes.tcl
source $root_dir/flow/routing.tcl
source $root_dir/flow/spares_settings.tcl
source $root_dir/flow/eco2_settings.tcl
set start_dir [setting_from_env ECO2_START_DIR $root_dir/build/spares/layout]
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
report_scene_timing eco2_before

# Record the release's cells and nets, fill included
# Every cell stays where it is, so the fill stays in place through the stage.
set state [layout_state]
lassign $state release_cells release_nets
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
proc microns {value} {
    return [format %.1f [expr {double($value) / $::dbu}]]
}
proc mean_point {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
set registers {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set registers [lindex [split [plain_name $inst] \$] 0] $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco2: no register $name in the release"
    }
    return [dict get $::registers $name]
}
proc register_net {name pin} {
    set net [[[register $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco2: pin $pin of register $name is not connected"
    }
    return $net
}
proc cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco2: no cell $name in the release"
    }
    return $inst
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco2: pin $pin of [$inst getName] is not connected"
    }
    return $net
}
proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre [$iterm getInst]]
        }
    }
    error "eco2: net [$net getName] has no driver"
}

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
        error "eco2: no net of polarity $inverted below [$root getName]"
    }
    return $best
}

# Read release 1.2's spare map
set map_file $start_dir/spare_map.csv
set handle [open $map_file]
set map_lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set map_header [lsearch -inline -exact $map_lines "cluster,instance,master,kind,vt,x_um,y_um,tie_net"]
if {$map_header eq ""} {
    error "eco2: $map_file has no header line"
}
set spares {}
set cluster_cells {}
foreach line $map_lines {
    if {[string match #* $line] || $line eq $map_header} {
        continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 8} {
        error "eco2: cannot read the map line '$line'"
    }
    lassign $fields cluster name master kind vt x y tie
    dict set spares $name $fields
    if {$cluster ne "revision"} {
        dict lappend cluster_cells $cluster [cell $name]
    }
}
puts "eco2: [dict size $spares] rows in the spare map of release 1.2, [dict size $cluster_cells] clusters"

# Count the loads of every tie cell of the map
# A cluster tie's loads are the spare inputs still tied; a revision tie has its bit's
# gate as its only load while the bit uses it.
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco2: [$inst getName] has no output"
}
proc net_loads {net} {
    set count 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr count
            }
        }
    }
    return $count
}
proc tie_loads {} {
    set loads {}
    dict for {name fields} $::spares {
        if {[lindex $fields 3] in {tie revision_tie}} {
            dict set loads $name [net_loads [[output_iterm [cell $name]] getNet]]
        }
    }
    return $loads
}
set ties_before [tie_loads]

# Find the release nets that the change joins
# The revision group already decodes the register port's upper address bits, its state
# bits 2:1 and the reset; the port's registers give the rest at their QN pins.
set address_high [$block findNet revision_address_high]
set state_high [$block findNet revision_state_high]
set port_reset [pin_net [cell revision_decode3] E]
set state_0_n [register_net "u_regs.state\[0\]" QN]
for {set bit 0} {$bit < 5} {incr bit} {
    set address_n($bit) [register_net "u_regs.request_address\[$bit\]" QN]
}
foreach net [list $address_high $state_high] {
    if {$net eq "NULL"} {
        error "eco2: the revision group's decode nets are missing"
    }
}
set port_registers {}
foreach name {u_regs.state[0] u_regs.state[1] u_regs.state[2]} {
    lappend port_registers [centre [register $name]]
}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend port_registers [centre [register "u_regs.request_address\[$bit\]"]]
}
set port_point [mean_point $port_registers]

# Read data bit 3 takes the flag ahead of the revision gate
set readback_gate [cell revision_gate3]
set readback_release [pin_net $readback_gate A1]
set readback_point [centre $readback_gate]

# Find the snapshot's load enable, the AND of the reset's inverse and the frame end
# It is the net driven by a two-input AND whose inputs come from the reset register's
# QN tree at even parity and from the pix_out_eof register's QN tree at odd parity, and
# which reaches the D inputs of the DEFOCUS_COUNT registers.
set reset_root [register_net reset_q QN]
set frame_end_root [register_net u_reconstruction.pix_out_eof QN]
set not_reset {}
foreach entry [tree_nets $reset_root] {
    if {[lindex $entry 1] == 0} {
        dict set not_reset [[lindex $entry 0] getName] 1
    }
}
set frame_end {}
foreach entry [tree_nets $frame_end_root] {
    if {[lindex $entry 1] == 1} {
        dict set frame_end [[lindex $entry 0] getName] 1
    }
}
set snapshot_inputs {}
for {set bit 0} {$bit < 23} {incr bit} {
    set data [register_net "u_eco1_defocus.defocus_count\[$bit\]" D]
    foreach iterm [$data getITerms] {
        if {[$iterm isOutputSignal]} {
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    dict set snapshot_inputs [[$input getNet] getName] 1
                }
            }
        }
    }
}
set load_enable {}
foreach name [dict keys $snapshot_inputs] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match AND2* [[$inst getMaster] getName]]} {
            continue
        }
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend inputs [[$input getNet] getName]
            }
        }
        lassign $inputs first second
        if {([dict exists $not_reset $first] && [dict exists $frame_end $second]) \
            || ([dict exists $not_reset $second] && [dict exists $frame_end $first])} {
            lappend load_enable $net
        }
    }
}
if {[llength $load_enable] != 1} {
    error "eco2: [llength $load_enable] nets look like the snapshot's load enable, one was expected"
}
set load_enable [lindex $load_enable 0]
set load_enable_point [driver_point $load_enable]
puts "eco2: snapshot load enable [$load_enable getName], port reset [$port_reset getName], read data bit 3 from [$readback_release getName]"

# Read the chains from the release's chain list and check each link in the database
# A link runs from a flop's QN, or the scan input, to the next SI through buffers and
# inverter pairs only.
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
set flops_by_name {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flops_by_name [plain_name $inst] $inst
    }
}
set chains {}
set handle [open $start_dir/scan_chains.txt]
set chain -1
foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+) } $line -> index]} {
        set chain $index
        lappend chains {}
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $chain >= 0} {
        if {![dict exists $flops_by_name $name]} {
            error "eco2: flop $name of chain $chain is not in the release"
        }
        lset chains $chain [concat [lindex $chains $chain] [list [dict get $flops_by_name $name]]]
    }
}
close $handle
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm [format $scan_in_pattern $chain]] getNet]
    foreach inst [lindex $chains $chain] {
        if {[lsearch -exact [buffered_loads $net SI] $inst] < 0} {
            error "eco2: chain $chain does not reach [plain_name $inst] as its list says"
        }
        set net [[$inst findITerm QN] getNet]
    }
}
set shortest [tcl::mathfunc::min {*}[lmap members $chains {llength $members}]]

# Choose the flag's spare flop and the link of a shortest chain that takes it
# The flag sits between the snapshot's load enable, the read-back and the register
# port. Each unused spare flop is scored by its distance from there plus the detour
# of the best link of a chain that holds the fewest flops, so the chains stay within one
# flop of each other.
set flag_point [mean_point [list $load_enable_point $readback_point $port_point]]
set best ""
dict for {name fields} $spares {
    if {[lindex $fields 3] ne "SDFHx1"} {
        continue
    }
    set inst [cell $name]
    set here [centre $inst]
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set members [lindex $chains $chain]
        if {[llength $members] != $shortest} {
            continue
        }
        for {set index 1} {$index < [llength $members]} {incr index} {
            set before [centre [lindex $members [expr {$index - 1}]]]
            set after [centre [lindex $members $index]]
            set detour [expr {[distance $before $here] + [distance $here $after] - [distance $before $after]}]
            set score [expr {[distance $here $flag_point] + $detour}]
            if {$best eq "" || $score < $best_score} {
                set best [list $inst $chain $index $detour]
                set best_score $score
            }
        }
    }
}
lassign $best flag_flop flag_chain flag_index flag_detour
set flag_cluster [lindex [dict get $spares [$flag_flop getName]] 0]
puts "eco2: flag in [$flag_flop getName] ($flag_cluster), chain $flag_chain before\
    [plain_name [lindex $chains $flag_chain $flag_index]], [microns $flag_detour] um of detour"

# Lift the cells that change connections off dont_touch
# The spares, the revision group and the chain neighbour are dont_touch against repair,
# which this stage does not run.
set lifted {}
proc lift {inst} {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend ::lifted $inst
    }
}

# Join the flag flop
# D takes the next flag, SE the scan enable of its chain neighbour, and the chain runs
# through SI and QN. QN is the flag's inverse.
set used {}
set functions {}
lift $flag_flop
foreach pin {CLK D SE SI} {
    [$flag_flop findITerm $pin] disconnect
}
set flag_n [odb::dbNet_create $block eco2_count_ready_n]
[$flag_flop findITerm QN] connect $flag_n
set after [lindex $chains $flag_chain $flag_index]
lift $after
set scan_input [$after findITerm SI]
set previous [$scan_input getNet]
$scan_input disconnect
[$flag_flop findITerm SI] connect $previous
$scan_input connect $flag_n
[$flag_flop findITerm SE] connect [pin_net $after SE]
set chains [lreplace $chains $flag_chain $flag_chain \
    [linsert [lindex $chains $flag_chain] $flag_index $flag_flop]]
dict set used [$flag_flop getName] "count-ready flag register: D eco2_flag_next and QN eco2_count_ready_n"

# Nets of the change
set nets [dict create \
    address_high $address_high state_high $state_high port_reset $port_reset state_0_n $state_0_n \
    address_0_n $address_n(0) address_1_n $address_n(1) address_2_n $address_n(2) \
    address_3_n $address_n(3) address_4_n $address_n(4) \
    flag_n $flag_n load_enable $load_enable readback_release $readback_release \
    flag_reset [tree_tap $reset_root 0 [centre $flag_flop]]]
puts "eco2: flag reset from [[dict get $nets flag_reset] getName]"

# Logic of the change, one spare gate a line
# Each line gives the output net, the function, its inputs, where the gate belongs and
# what it gives. An ao21 of a, b and c is (a & b) | c. The read of word 0x003 (STATUS) or 0x01B (DEFOCUS_COUNT) in
# READ_EXECUTE shares the decode of every address bit but 4:3, and the reset term in it
# keeps bit 3 at 0 in a read that executes under reset.
set logic {
    high_state_n    nand2 {address_high state_high}        port
        "not (address bits 9:5 clear and state bits 2:1 set)"
    execute_n       nand2 {state_0_n port_reset}           port
        "not (state bit 0 clear and out of reset)"
    window_n        or2   {high_state_n execute_n}         port
        "no read executing at address bits 9:5 clear"
    address_01      nor2  {address_0_n address_1_n}        port
        "address bits 1:0 set"
    address_low_n   nand2 {address_01 address_2_n}         port
        "not address bits 2:0 = 011"
    read_common     nor2  {window_n address_low_n}         port
        "read of word 0x003 or 0x01B executing out of reset"
    address_34_n    nand2 {address_3_n address_4_n}        port
        "not address bits 4:3 clear"
    address_34      nor2  {address_3_n address_4_n}        port
        "address bits 4:3 set"
    status_flag     nor2  {address_34_n flag_n}            readback
        "address bits 4:3 clear and flag set"
    readback_next   ao21  {read_common status_flag readback_release} readback
        "read data bit 3 with the flag in a read of STATUS"
    flag_kept       aoi21 {read_common address_34 flag_n}  flag
        "flag kept unless a read of DEFOCUS_COUNT executes"
    flag_next       ao21  {flag_reset flag_kept load_enable} flag
        "next flag: set by the count's load and kept out of reset"
}
set anchors [dict create port $port_point readback $readback_point flag [centre $flag_flop]]

# Pin use of each function on each master
proc function_pins {function master inputs output} {
    lassign $inputs a b c
    switch -- $function,$master {
        nand2,NAND2x1_ASAP7_75t_R - nor2,NOR2x1_ASAP7_75t_R {
            return [list A $a B $b Y $output]
        }
        nand2,OAI21x1_ASAP7_75t_R - nor2,AOI21x1_ASAP7_75t_R {
            return [list A1 $a A2 $a B $b Y $output]
        }
        aoi21,AOI21x1_ASAP7_75t_R {
            return [list A1 $a A2 $b B $c Y $output]
        }
        ao21,AO22x1_ASAP7_75t_R {
            return [list A1 $a A2 $b B1 $c B2 $c Y $output]
        }
        or2,AO22x1_ASAP7_75t_R {
            return [list A1 $a A2 $a B1 $b B2 $b Y $output]
        }
        buf,BUFx2_ASAP7_75t_R - buf,BUFx4_ASAP7_75t_R {
            return [list A $a Y $output]
        }
    }
    error "eco2: no pin use of $master for $function"
}

# Pick the unused spare for a function nearest a point
# The planned master wins over another one nearby, and a choice that takes the last
# loads of a cluster tie cell costs more, so that every tie keeps a load where it can.
proc pick_spare {function point} {
    set masters [dict get $::eco2_function_masters $function]
    set best ""
    dict for {name fields} $::spares {
        lassign $fields cluster - master
        set rank [lsearch -exact $masters $master]
        if {$cluster eq "revision" || $rank < 0 || [dict exists $::used $name]} {
            continue
        }
        set inst [cell $name]
        set cost [expr {[distance [centre $inst] $point] + round($rank * $::eco2_alternate_cost * $::dbu)}]
        set tied {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                dict incr tied [[$iterm getNet] getName]
            }
        }
        dict for {tie count} $tied {
            if {[net_loads [$::block findNet $tie]] <= $count} {
                set cost [expr {$cost + round($::eco2_empty_tie_cost * $::dbu)}]
            }
        }
        if {$best eq "" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "eco2: no unused spare left for $function"
    }
    return $best
}

# Build the logic from spares
# The scarcest functions pick first. Each gate's inputs are lifted off their tie and
# joined; inputs that the function leaves unused stay on the tie.
set order {}
foreach function {aoi21 ao21 or2 nor2 nand2} {
    foreach {output kind inputs anchor purpose} $logic {
        if {$kind eq $function} {
            lappend order $output
        }
    }
}
foreach {output kind inputs anchor purpose} $logic {
    if {![dict exists $nets $output]} {
        dict set nets $output [odb::dbNet_create $block "eco2_$output"]
    }
}
set readback_next [dict get $nets readback_next]
foreach output $order {
    set entry [lsearch -inline -exact -index 0 [lmap {o k i a p} $logic {list $o $k $i $a $p}] $output]
    lassign $entry output kind inputs anchor purpose
    set inst [pick_spare $kind [dict get $anchors $anchor]]
    set master [[$inst getMaster] getName]
    lift $inst
    set input_nets [lmap input $inputs {dict get $nets $input}]
    foreach {pin net} [function_pins $kind $master $input_nets [dict get $nets $output]] {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
    dict set used [$inst getName] "[string toupper $kind] into eco2_$output: $purpose"
    puts "eco2: [$inst getName] ($master, [lindex [dict get $spares [$inst getName]] 0]) is $kind of\
        [join $inputs {, }] into eco2_$output"
}
set data_pin [$readback_gate findITerm A1]
lift $readback_gate
$data_pin disconnect
$data_pin connect $readback_next
[$flag_flop findITerm D] connect [dict get $nets flag_next]

# Set ID[7:0] to the release's revision value
# Each bit's gate reads the net of its tie cells; the bit moves from one tie cell to the
# other.
for {set bit 0} {$bit < 8} {incr bit} {
    set tie_net [$block findNet revision_bit$bit]
    set low [cell revision_tielo$bit]
    set high [cell revision_tiehi$bit]
    set value [expr {($revision_value >> $bit) & 1}]
    set want [expr {$value ? $high : $low}]
    set other [expr {$value ? $low : $high}]
    set want_pin [$want findITerm [expr {$value ? "H" : "L"}]]
    set other_pin [$other findITerm [expr {$value ? "L" : "H"}]]
    if {[$want_pin getNet] eq "NULL"} {
        lift $want
        lift $other
        $other_pin disconnect
        $want_pin connect $tie_net
        puts "eco2: revision bit $bit moves from [$other getName] to [$want getName]"
    }
}

# Clock the flag from an ungated clk leaf with hold to spare
# A new sink delays every register of its leaf, so each nearby leaf is timed with the
# flag on it, on estimated wires, and the nearest one whose endpoints all keep the
# floor in both modes at FF takes it.
proc hold_slack {pins} {
    set worst 1e30
    set worst_pin ""
    foreach pin $pins {
        foreach scene {func_FF shift_FF} {
            set path [find_timing_paths -to $pin -path_delay min -scenes $scene]
            if {$path eq ""} {
                continue
            }
            set slack [get_property $path slack]
            if {$slack < $worst} {
                set worst $slack
                set worst_pin [list $pin $scene]
            }
        }
    }
    return [list $worst $worst_pin]
}
proc pin_label {entry} {
    lassign $entry pin scene
    return "[get_full_name $pin] ($scene)"
}
proc sta_pin {inst pin} {
    return [sta::find_pin "[$inst getName]/$pin"]
}
proc leaf_endpoints {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match SDFH* [[$inst getMaster] getName]] || $inst eq $::flag_flop} {
            continue
        }
        foreach pin {D SI} {
            lappend pins [sta_pin $inst $pin]
        }
    }
    return $pins
}
set leaves {}
foreach entry [tree_nets [[$block findBTerm clk] getNet]] {
    lassign $entry net parity
    if {$parity != 0} {
        continue
    }
    set nearest -1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set span [distance [centre $flag_flop] [centre [$iterm getInst]]]
            if {$nearest < 0 || $span < $nearest} {
                set nearest $span
            }
        }
    }
    if {$nearest >= 0} {
        lappend leaves [list $nearest $net]
    }
}
set leaves [lrange [lsort -integer -index 0 $leaves] 0 [expr {$eco2_leaf_candidates - 1}]]
set clock_pin [$flag_flop findITerm CLK]
set flag_leaf ""
set handle [open $report_dir/eco2_leaves.txt w]
puts $handle "# clk leaves timed for the flag: leaf, distance um, worst FF hold of its endpoints before and with the flag, ps"
foreach entry $leaves {
    lassign $entry span net
    set endpoints [leaf_endpoints $net]
    lassign [hold_slack $endpoints] before before_pin
    $clock_pin connect $net
    lassign [hold_slack $endpoints] with with_pin
    set line [format "%s %s %.1f %.1f %s" [$net getName] [microns $span] $before $with [pin_label $with_pin]]
    puts $handle $line
    puts "eco2: leaf $line"
    if {$flag_leaf eq "" && $with >= $eco2_leaf_hold_floor} {
        set flag_leaf $net
        set flag_leaf_hold [list $before $with]
    }
    $clock_pin disconnect
}
close $handle
if {$flag_leaf eq ""} {
    error "eco2: no ungated clk leaf near the flag keeps $eco2_leaf_hold_floor ps of hold"
}
$clock_pin connect $flag_leaf
puts [format "eco2: flag clocked from %s, endpoint hold %.1f ps before and %.1f ps with it" \
    [$flag_leaf getName] {*}[lrange $flag_leaf_hold 0 1]]
report_scene_timing eco2_connected

# Repair hold with spare buffers
# Endpoints of the change's nets and of the flag's leaf under the floor get a spare
# buffer in front of them, joined in metal; the worst is repaired first.
proc change_endpoints {} {
    set pins [leaf_endpoints $::flag_leaf]
    foreach name {D SI} {
        lappend pins [sta_pin $::flag_flop $name]
    }
    lappend pins [sta_pin $::after SI]
    lappend pins [sta_pin [register "u_regs.axi_rdata\[3\]"] D]
    return $pins
}
set repairs 0
while {1} {
    lassign [hold_slack [change_endpoints]] worst worst_pin
    if {$worst >= $eco2_repair_hold_floor} {
        break
    }
    if {$repairs >= 4} {
        error "eco2: hold at [pin_label $worst_pin] is still [format %.1f $worst] ps after $repairs spare buffers"
    }
    set iterm [sta::sta_to_db_pin [lindex $worst_pin 0]]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set buffer [pick_spare buf [centre $inst]]
    lift $buffer
    incr repairs
    set delayed [odb::dbNet_create $block "eco2_hold$repairs"]
    lift $inst
    $iterm disconnect
    $iterm connect $delayed
    foreach {pin pin_net} [function_pins buf [[$buffer getMaster] getName] [list $net] $delayed] {
        [$buffer findITerm $pin] disconnect
        [$buffer findITerm $pin] connect $pin_net
    }
    dict set used [$buffer getName] "hold buffer in front of [plain_name $inst]/[[$iterm getMTerm] getName]"
    puts [format "eco2: %s delays %s, hold %.1f ps before" [$buffer getName] [pin_label $worst_pin] $worst]
}
lassign [hold_slack [change_endpoints]] worst worst_pin
puts [format "eco2: %d spare buffers for hold, worst endpoint of the change %.1f ps at %s" $repairs $worst [pin_label $worst_pin]]

# Restore dont_touch
foreach inst $lifted {
    $inst setDoNotTouch 1
}

# Route the new and changed nets on the signal layers
# No cell moves, so only nets whose pins changed lose their wires.
set touched [touched_nets $state]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco2: [llength $touched] nets to route"
set handle [open $report_dir/eco2_nets.txt w]
foreach net $touched {
    puts $handle [$net getName]
}
close $handle
global_route -end_incremental -congestion_report_file $report_dir/eco2_congestion.rpt
detailed_route -output_drc $report_dir/eco2_drc.rpt -verbose 1
set violations [count_router_violations $report_dir/eco2_drc.rpt]
puts "routing: $violations violations left by the router after ECO 2"

# Write the layout and time each mode and corner on its extracted wires
global_connect
check_placement -verbose
file copy -force $start_dir/$design.pin_order $layout_dir/$design.pin_order
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $physical_masters $layout_dir/final.v
extract_scenes $layout_dir/final
report_scene_timing eco2_after
lassign [hold_slack [change_endpoints]] worst worst_pin
puts [format "eco2: worst FF hold of the change's endpoints and the flag's leaf %.1f ps at %s, after the route" $worst [pin_label $worst_pin]]
foreach pin [lrange [change_endpoints] end-3 end] {
    lassign [hold_slack [list $pin]] hold
    set path [find_timing_paths -to $pin -path_delay max -scenes func_SS]
    puts [format "eco2: endpoint %s hold %.1f ps at FF, setup %.1f ps at SS (func)" [get_full_name $pin] $hold [get_property $path slack]]
}

# Write the chain list from the layout
# Each chain is followed from its scan input through the SI pins that each QN reaches.
set handle [open $layout_dir/scan_chains.txt w]
puts $handle "# Scan chains of $design after ECO 2, written by flow/eco2.tcl from the layout"
puts $handle "# chain INDEX SCAN_IN SCAN_OUT FLOPS POLARITY, then the flops from scan_in to scan_out"
puts $handle "# Each flop inverts, so scan_out is scan_in delayed by FLOPS cycles, inverted if FLOPS is odd."
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members {}
    set net [[$block findBTerm [format $scan_in_pattern $chain]] getNet]
    set out_port [format $scan_out_pattern $chain]
    while {1} {
        set next [buffered_loads $net SI]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            error "eco2: chain $chain forks after [llength $members] flops"
        }
        lappend members [lindex $next 0]
        set net [[lindex $next 0] findITerm QN]
        set net [$net getNet]
    }
    set polarity [expr {[llength $members] % 2 ? "inverted" : "true"}]
    puts $handle "chain $chain [format $scan_in_pattern $chain] $out_port [llength $members] $polarity"
    foreach inst $members {
        puts $handle "  [plain_name $inst]"
    }
    if {[lrange $members 0 end] ne [lindex $chains $chain]} {
        error "eco2: chain $chain in the layout differs from the chain that the stage built"
    }
    puts "eco2: chain $chain holds [llength $members] flops, $polarity"
}
close $handle

# Write the spare map of release 1.3 and the list of used spares
# Rows whose connections changed are written again from the layout: a used spare gives
# the tie net still on one of its inputs, or -, and a revision tie cell its net or open.
proc tie_column {inst} {
    set name [$inst getName]
    if {[string match revision_tie* $name]} {
        set net [[output_iterm $inst] getNet]
        return [expr {$net eq "NULL" ? "open" : [$net getName]}]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $::spare_tie_master} {
                return [$net getName]
            }
        }
    }
    return -
}
set handle [open $layout_dir/spare_map.csv w]
puts $handle "# Spare map of $design release 1.3, written by flow/eco2.tcl"
set rewritten 0
foreach line $map_lines {
    if {[string match "# Spare map*" $line]} {
        continue
    }
    if {[string match #* $line] || $line eq $map_header} {
        puts $handle $line
        continue
    }
    set fields [split $line ,]
    set name [lindex $fields 1]
    set tie [lindex $fields 7]
    if {[dict exists $used $name] || ([lindex $fields 3] eq "revision_tie" && [tie_column [cell $name]] ne $tie)} {
        set fields [lreplace $fields 7 7 [tie_column [cell $name]]]
        incr rewritten
    }
    puts $handle [join $fields ,]
}
close $handle
set handle [open $layout_dir/used_spares.csv w]
puts $handle "# Spares used by ECO 2 of $design (release 1.3), written by flow/eco2.tcl"
puts $handle "cluster,instance,master,kind,function"
dict for {name function} $used {
    lassign [dict get $spares $name] cluster - master kind
    puts $handle [join [list $cluster $name $master $kind $function] ,]
}
close $handle
puts "eco2: [dict size $used] spares used, $rewritten map rows written again"

# Report the cells added, removed, moved and resized, and the tie cells that gained or lost their loads
set added {}
set changed {}
set current {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set current $name 1
    if {![dict exists $release_cells $name]} {
        lappend added $name
        continue
    }
    set box [$inst getBBox]
    if {[dict get $release_cells $name] ne [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]} {
        lappend changed $name
    }
}
set removed {}
foreach name [dict keys $release_cells] {
    if {![dict exists $current $name]} {
        lappend removed $name
    }
}
set ties_after [tie_loads]
set handle [open $report_dir/eco2_cells.txt w]
puts $handle "# cells added, removed and moved or resized by ECO 2, fill included"
foreach kind {added removed changed} {
    puts $handle "$kind [llength [set $kind]]"
    foreach item [set $kind] {
        puts $handle "  $item"
    }
}
puts $handle "# tie cells whose load appeared or went: cell, loads before, loads after"
set tie_changes 0
dict for {tie before} $ties_before {
    set after_count [dict get $ties_after $tie]
    if {($before == 0) != ($after_count == 0)} {
        puts $handle "  $tie $before $after_count"
        puts "eco2: tie cell $tie had $before loads and has $after_count"
        incr tie_changes
    }
}
close $handle
puts "eco2: [llength $added] cells added, [llength $removed] removed, [llength $changed] moved or resized,\
    $tie_changes tie cells gained or lost their loads, [llength $touched] nets routed, $violations router violations"
if {$violations > 0} {
    error "eco2: $violations violations left by the router, see $report_dir/eco2_drc.rpt"
}
if {[llength $added] > 0 || [llength $removed] > 0 || [llength $changed] > 0} {
    error "eco2: cells were added, removed, moved or resized"
}
report_design_area
