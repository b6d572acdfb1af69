# Scan flop insertion

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

# Replace each flop by its scan twin
# The twin has more pins than the flop, so the instance is made anew under its own name.
set swapped 0
set remaining {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_[RL])$} $master_name -> drive suffix]} {
        if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
            lappend remaining "[$inst getName] ($master_name)"
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    incr swapped
}
puts "scan: $swapped flops replaced by scan flops"
if {[llength $remaining] > 0} {
    error "scan: [llength $remaining] registers have no scan twin: [lrange $remaining 0 9]"
}

# Put the clock gates' test enable on scan_en
set gates 0
set released {}
foreach inst [$block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net ne "NULL" && [$net getId] == [$scan_enable_net getId]} {
        incr gates
        continue
    }
    if {$net ne "NULL"} {
        $enable disconnect
        lappend released $net
    }
    $enable connect $scan_enable_net
    incr gates
}
puts "scan: $gates clock gates enabled by $scan_enable_port"

# Remove tie cells left without loads
foreach net [lsort -unique $released] {
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach driver $drivers {
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        odb::dbNet_destroy $net
    }
}
