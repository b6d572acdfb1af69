# Layout settings

# Paths
set design cottbus_dpr
set root_dir [file normalize [file join [file dirname [info script]] ..]]
proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return [file normalize $::env($name)]
    }
    return $default
}
set platform_dir [setting_from_env PLATFORM_DIR $root_dir/build/platform]
set netlist_file [setting_from_env NETLIST_FILE $root_dir/build/synth/$design.v]
set sdc_file [setting_from_env SDC_FILE $root_dir/constraints/${design}_flow.sdc]
set layout_dir [setting_from_env LAYOUT_DIR $root_dir/build/layout]
file mkdir $layout_dir

# Session
set thread_count 8
set_thread_count $thread_count

# Technology and cells
# The platform set-up names the files. Track and wire values come from the installed flow
# when the set-up carries none.
source $platform_dir/platform.tcl
proc platform_file {name} {
    foreach folder [list $::platform_dir $::platform_dir/openRoad $::env(FLOW_HOME)/platforms/asap7 \
        $::env(FLOW_HOME)/platforms/asap7/openRoad] {
        if {[file exists $folder/$name]} {
            return $folder/$name
        }
    }
    error "platform file $name not found"
}
set site_name asap7sc7p5t
set macro_masters {fakeram_256x128 fakeram_256x64}
set tech_lef [lindex $platform_tech_lef 0]
set cell_lefs $platform_sc_lefs
set macro_lefs $platform_macro_lefs
set slow_libs $platform_libs_ss
set macro_libs $platform_macro_libs
set tracks_script [platform_file make_tracks.tcl]
set rc_script [platform_file setRC.tcl]
set tap_master TAPCELL_ASAP7_75t_R
set dont_use_cells $platform_dont_use

# Floorplan
# The outline was frozen at RTL freeze, where the SoC floorplan reserves it. The plan
# derives it from the scan netlist's area at 54% starting utilization and a 2:1 aspect.
set die_area {0 0 216.81 108.27}
set core_area {2.16 2.16 214.65 106.11}
set macro_halo 1.08
set macro_channel 12.0
set macro_channel_min 10.0

# Orientation of each macro in data-flow order and the space east of it, um. Left empty,
# every macro is mirrored with an equal channel east of it.
set macro_orientations {}
set macro_gaps {}

# Macros stacked in columns, each column a list of instance patterns from north to south,
# in data-flow order, or none for one macro to a column by data-flow rank
set macro_columns {}

# Space between the macros of a column, um
set macro_column_gap 0.0

# Starting utilization of the scan netlist in the core, % and band, and the most that the
# routed layout may fill with macros, %
set start_utilization {54.0 1.0}
set routed_utilization_limit 60
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_pitch 0.864
# Least centre-to-centre pin pitch of each edge that the Integration notes state, um
set pin_pitch_stated {south 0.864 west 0.336 east 0.864}

# Power grid
set supply_layers {M8 M9}
set supply_pin_layer M9
set supply_strap_width 1.6
set supply_strap_pitch 20.0
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set tap_distance 25

# Scan
set scan_chain_count 8
set scan_enable_port scan_en
set scan_in_pattern {scan_in[%d]}
set scan_out_pattern {scan_out[%d]}

# Placement
set place_density 0.62
set place_seed 1

# Judgement of a placement
# A part may repair setup on the placement, with the listed kinds of move, and stop
# there unless func SS keeps the least setup slack given, in ps. The 800 MHz part
# repairs from the clock tree on and sets no floor.
set place_setup_moves {}
set place_setup_floor {}

# Routing
# M1 holds the cell pins and rails, so signal routing starts on M2.
set signal_bottom_layer M2
set signal_top_layer M7
set clock_bottom_layer M5
set clock_top_layer M6

# Clock tree
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 60
set hold_margin 10

# Least distance of a clock buffer from the end of its row segment, um, or none
set clock_buffer_row_end_keepout {}

# Early clock of the SRAM clock pins against the registers' mean arrival at FF, ps, or
# none, and the skew over registers and macro clock pins that it may make at SS
set macro_clock_offset {}
set macro_clock_skew_limit {}

# SRAM clock pins driven by a clock gate of their own in the RTL, which takes the macro
# buffer's place, 1, or by the macro buffer, 0
set macro_clock_gates 0

# Clock pins of the macro clock gates held in the skew with the registers and macro clock
# pins, 1, or only reported beside them, 0
set macro_clock_gate_skew 1

# Scan chains ordered again after the tree by clock leaf, 1, or kept in placement order, 0
set scan_order_by_leaf 0

# Timing repair
# Setup is repaired to a margin, so that the slack left after the tree does not hang on
# where a repair that only mends misses happens to stop.
set setup_margin 40

# The routed repair runs on any miss, and where hold falls under this floor, in ps
set eco_hold_floor 0.0

# Detailed routing starts only if setup at SS on the repaired global routes misses by
# no more than this share of the core period.
set route_start_share 0.02

# A speed grade's own settings
# A grade names its settings file in PART_SETTINGS; it reads the grade's clock file and
# changes the settings above that the grade needs. Without it the settings above stand.
set part_settings [setting_from_env PART_SETTINGS ""]
if {$part_settings ne ""} {
    source $part_settings
}
