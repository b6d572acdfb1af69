# Taps and power grid

source [file join [file dirname [info script]] config.tcl]
source $root_dir/flow/libraries.tcl
read_db $layout_dir/1_floorplan.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Cut the rows around the macros and place taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Check that every row got a tap
# Short rows in the macro channels are the ones at risk.
set taps_by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set box [$inst getBBox]
        dict lappend taps_by_row [$box yMin] [$box xMin]
    }
}
set untapped {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set tapped 0
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach x [dict get $taps_by_row [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set tapped 1
                break
            }
        }
    }
    if {!$tapped} {
        lappend untapped [$row getName]
    }
}
puts "taps: [llength [$block getRows]] rows, [llength $untapped] without a tap"
if {[llength $untapped] > 0} {
    error "rows without a tap: [lrange $untapped 0 9]"
}

# Connect the supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The rails run on M1 and again on M2, which carries the via stack up to the M5 straps.
# M6 and M8 both run east-west, so narrow M7 straps under the M9 straps join them. A via
# stack from M6 straight to M9 would leave M7 pads as wide as the M9 strap, where the
# rule deck allows M7 640 nm at most.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
lassign $supply_layers supply_horizontal supply_vertical
add_pdn_stripe -grid core -layer $supply_horizontal -width $supply_strap_width -pitch $supply_strap_pitch \
    -offset [expr {$supply_strap_pitch / 4.0}] -extend_to_boundary
add_pdn_stripe -grid core -layer $supply_vertical -width $supply_strap_width -pitch $supply_strap_pitch \
    -offset [expr {$supply_strap_pitch / 4.0}] -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $supply_strap_pitch \
    -offset [expr {$supply_strap_pitch / 4.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper vias as the rule deck asks
# Stock via arrays stand 34 nm apart on V6, where 45 nm are needed, and crowd V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers [list M7 $supply_horizontal] -cut_pitch 0.114
add_pdn_connect -grid core -layers $supply_layers -cut_pitch 0.114

# Join the macro supply pins
# The SRAMs carry VDD and VSS as M4 bars across their width, which the M5 straps cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check the grid
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $layout_dir/2_pdn.odb
write_def $layout_dir/2_pdn.def
