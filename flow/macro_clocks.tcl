# Macro clock schedule

# An SRAM input needs more hold than a register, which release 1.3 bought with buffers in
# the channels. Each macro buffer, or the macro's clock gate where the RTL gates its
# clock, is moved to the tree net that brings its macro clock pin closest to the
# registers' mean arrival less the offset at FF, while its arrival at SS keeps the skew
# over registers, macro clock pins and, where the part holds them in it, macro clock
# gates within the limit. Arrivals are
# read on the placement's wire estimates, where the earliest arrival is the fast
# corner's and the latest the slow corner's. Wire delay does not scale with the corner,
# so nearby taps are tried first.
set tap_search 16
set distance_cost 0.3

proc pin_arrival {pin side} {
    set value [get_property $pin arrival_${side}_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        error "clock: no arrival at [get_full_name $pin]"
    }
    return $value
}

proc iterm_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Find the registers' mean arrival on clk at both corners
set fast_sum 0.0
set slow_sum 0.0
set slow_latest 0.0
set register_count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property [get_property $cell liberty_cell] is_memory]} {
        continue
    }
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] < 0} {
        continue
    }
    set fast_sum [expr {$fast_sum + [pin_arrival $pin min]}]
    set slow_sum [expr {$slow_sum + [pin_arrival $pin max]}]
    set slow_latest [expr {max($slow_latest, [pin_arrival $pin max])}]
    incr register_count
}
if {$register_count == 0} {
    error "clock: no register on clk"
}
set register_fast [expr {$fast_sum / $register_count}]
set register_slow [expr {$slow_sum / $register_count}]
set target [expr {$register_fast - $macro_clock_offset}]
set slow_earliest [expr {$slow_latest - $macro_clock_skew_limit}]
puts [format "clock: %d registers on clk, mean arrival %.1f ps FF, %.1f ps SS, latest %.1f ps SS" \
    $register_count $register_fast $register_slow $slow_latest]
puts [format "clock: macro target %.1f ps FF, not before %.1f ps SS" $target $slow_earliest]

# Collect the free-running tree nets with their fast arrival
# The walk stops at clock gates, whose input nets still run free.
set tree_nets {}
set pending [list [[$block findBTerm clk] getNet]]
set seen {}
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]] || [string match clock_macro_net_* [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set arrivals {}
    set places {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend places [centre $inst]
        if {[$iterm isOutputSignal]} {
            continue
        }
        lappend arrivals [pin_arrival [iterm_pin $iterm] min]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![string match clock_macro_* [$inst getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    if {[llength $arrivals] > 0} {
        lappend tree_nets [list $net [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $places]
    }
}
puts "clock: [llength $tree_nets] free-running tree nets on clk"

# Try the nets whose arrival comes nearest and keep the best tap of each macro
foreach entry $macro_clocks {
    set inst [lindex $entry 0]
    set macro_pin [get_pins [$inst getName]/clk]
    set buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    set input [$buffer findITerm [expr {$macro_clock_gates ? "CLK" : "A"}]]
    set tap_pin [iterm_pin $input]
    set first_net [$input getNet]
    set own_delay ""
    foreach tree_entry $tree_nets {
        if {[[lindex $tree_entry 0] getName] eq [$first_net getName]} {
            set own_delay [expr {[pin_arrival $macro_pin min] - [lindex $tree_entry 1]}]
        }
    }
    if {$own_delay eq ""} {
        error "clock: [$buffer getName] taps [$first_net getName], which is not on the free-running tree"
    }
    lassign [centre $buffer] buffer_x buffer_y
    set ranked {}
    foreach tree_entry $tree_nets {
        lassign $tree_entry net arrival places
        set distance [tcl::mathfunc::min {*}[lmap place $places {
            expr {double(abs([lindex $place 0] - $buffer_x) + abs([lindex $place 1] - $buffer_y)) / $dbu}
        }]]
        lappend ranked [list [expr {abs($arrival + $own_delay - $target) + $distance_cost * $distance}] $net]
    }
    set ranked [lsort -real -index 0 $ranked]

    set best ""
    foreach choice [lrange $ranked 0 [expr {$tap_search - 1}]] {
        set net [lindex $choice 1]
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set fast_offset [expr {$register_fast - [pin_arrival $macro_pin min]}]
        set slow_offset [expr {$register_slow - [pin_arrival $macro_pin max]}]
        set slow_first [pin_arrival $macro_pin max]
        if {$macro_clock_gates && $macro_clock_gate_skew} {
            set slow_first [expr {min($slow_first, [pin_arrival $tap_pin max])}]
        }
        set cost [expr {abs($fast_offset - $macro_clock_offset) + 2.0 * max(0.0, $slow_earliest - $slow_first)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net $fast_offset $slow_offset]
        }
    }
    lassign $best cost net fast_offset slow_offset
    $input disconnect
    $input connect $net
    puts [format "clock: macro %s tapped from %s, offset %.1f ps FF, %.1f ps SS, tap pin %.1f ps SS" \
        [$inst getName] [$net getName] $fast_offset $slow_offset [pin_arrival $tap_pin max]]
}
estimate_parasitics -placement
