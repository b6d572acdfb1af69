# ECO 2 spares and wires on the routed layout

source [file join [file dirname [info script]] config.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def [setting_from_env PICTURE_DEF $layout_dir/final.def]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Read the routed nets and the used spares
set routed {}
set handle [open $layout_dir/reports/eco2_nets.txt]
foreach name [split [read $handle] "\n"] {
    if {$name ne ""} {
        dict set routed $name 1
    }
}
close $handle
set used {}
set handle [open $layout_dir/used_spares.csv]
foreach line [split [read $handle] "\n"] {
    set fields [split $line ,]
    if {[llength $fields] >= 5 && ![string match #* $line] && [lindex $fields 1] ne "instance"} {
        dict set used [lindex $fields 1] 1
    }
}
close $handle

# Keep the macros, the spare and revision cells and the wires of the routed nets
# The picture is drawn from this trimmed copy in memory; nothing is written back.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [string match spare_* $name] || [string match revision_* $name]} {
        continue
    }
    odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $routed [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Frame the used spares and the wires of the change
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach name [dict keys $used] {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {15 * $dbu}]
set die [$block getDieArea]
set area [list [expr {max([$die xMin], $x0 - $margin) / double($dbu)}] [expr {max([$die yMin], $y0 - $margin) / double($dbu)}] \
    [expr {min([$die xMax], $x1 + $margin) / double($dbu)}] [expr {min([$die yMax], $y1 + $margin) / double($dbu)}]]
puts "picture: area $area um"
save_image -area $area -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [setting_from_env PICTURE_FILE $layout_dir/eco2.png]
