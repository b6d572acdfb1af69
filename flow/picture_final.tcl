# Routed layout picture

source [file join [file dirname [info script]] config.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def [setting_from_env PICTURE_DEF $layout_dir/final.def]

# Draw cells and signal wires without the supply grid, which would cover the die
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [setting_from_env PICTURE_FILE $layout_dir/final.png]
