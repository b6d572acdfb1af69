# Constraints and parasitics

# Read the flow constraints, noting every query that matches nothing
# A query without a match is only a warning in read_sdc, so the queries are wrapped while the
# file is read and any miss stops the stage.
set sdc_misses {}
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $sdc_queries {
    rename $query sdc_$query
    proc $query {args} [format {
        set result [sdc_%1$s {*}$args]
        if {[llength $result] == 0 && "-quiet" ni $args} {
            lappend ::sdc_misses "%1$s $args"
        }
        return $result
    } $query]
}
read_sdc $sdc_file
foreach query $sdc_queries {
    rename $query {}
    rename sdc_$query $query
}
if {[llength $sdc_misses] > 0} {
    error "constraints: [llength $sdc_misses] queries match nothing: [join $sdc_misses {; }]"
}

# Set wire values for estimates
# The platform gives M8 and M9 no resistance, which stops the supply analysis.
source $rc_script
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$clock_top_layer
set_dont_use $dont_use_cells
