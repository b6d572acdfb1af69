# Spare clusters and revision group on the routed layout

source [file join [file dirname [info script]] config.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def [setting_from_env PICTURE_DEF $layout_dir/final.def]
set block [ord::get_db_block]

# Keep the macros, the spare and revision cells and the wires of the nets that the stage routed
# The picture is drawn from this trimmed copy in memory; nothing is written back.
set routed {}
set handle [open [setting_from_env PICTURE_NETS $layout_dir/reports/spares_nets.txt]]
foreach name [split [read $handle] "\n"] {
    if {$name ne ""} {
        dict set routed $name 1
    }
}
close $handle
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
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [setting_from_env PICTURE_FILE $layout_dir/spares.png]
