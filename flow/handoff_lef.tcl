# Block abstract

source [file join [file dirname [info script]] config.tcl]
set handoff_dir [setting_from_env HANDOFF_DIR $root_dir/build/handoff]
file mkdir $handoff_dir
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $layout_dir/final.odb

# Block every used layer over the die, keeping the pins
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
puts "handoff: wrote $handoff_dir/$design.lef"
