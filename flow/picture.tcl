# Layout picture

source [file join [file dirname [info script]] config.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set picture_def [setting_from_env PICTURE_DEF $layout_dir/3_place.def]
set picture_file [setting_from_env PICTURE_FILE $layout_dir/placed.png]
read_def $picture_def

# Draw cells and macros without the grid
save_image -width 2400 -display_option {Layers/* false} $picture_file
