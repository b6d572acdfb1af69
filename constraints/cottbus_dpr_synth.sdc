# Cottbus-DPR synthesis constraints

source [file join [file dirname [info script]] cottbus_dpr_flow.sdc]

# Size each stage for 750 ps of logic. The setup uncertainty grows from 35 ps by the
# 80 ps skew bound and by 190 ps that wires and repair may take in layout.
set_clock_uncertainty -setup 305 [all_clocks]

# Size the paths into the SRAMs for 650 ps, leaving room for the buffers that the
# macro's 55 ps hold time needs on every input. The limit, 100 ps under the period,
# takes the place of the period, and the uncertainty and the macro's setup time still
# come off it.
set sram_inputs [get_pins -hierarchical {*/addr_in* */wd_in* */we_in */ce_in}]
set_max_delay [expr {$::dpr_clk_period - 100}] -to $sram_inputs
