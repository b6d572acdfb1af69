# Block abstract

source [file join [file dirname [info script]] config.tcl]
set handoff_dir [setting_from_env HANDOFF_DIR $root_dir/build/handoff]
file mkdir $handoff_dir
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $layout_dir/final.odb

# Give the supply pins on the supply pin layer alone
# The M8 straps end in narrow pin shapes on the east and west die edges, which the
# plan does not make pins. They stay metal under the M8 obstruction.
set block [ord::get_db_block]
foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                odb::dbBox_destroy $box
            }
        }
    }
}

# Block every used layer over the die, keeping the pins
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
puts "handoff: wrote $handoff_dir/$design.lef"
