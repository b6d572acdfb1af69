# Compact part settings

# Floorplan
# The outline is fixed in whole sites and rows: 3,177 sites by 379 rows of core inside
# the 2.16 um margin that every part keeps. The macros stand in one row along the north
# edge in data-flow order, in pairs whose pin edges face one shared channel, with the
# last line buffer alone in the channel at the east end, at least 10 um up to the core edge.
set core_sites 3177
set core_rows 379
set die_area {0 0 175.878 106.650}
set core_area {2.16 2.16 173.718 104.490}
set macro_orientations {MY R0 MY R0 MY R0 MY}
set macro_gaps {12.0 2.16 12.0 2.16 12.0 2.16 10.0}
set pin_pitch_stated {south 0.864 west 0.288 east 0.864}

# Utilization
# The part's target is its die area, so the starting utilization is the outline's own
# figure. Routed cells fill about 60% of the rows that the macros and halos leave.
set start_utilization {68.1 1.0}
set routed_utilization_limit 74

# Placement
set place_density 0.70

# Clock tree
set clock_buffer_row_end_keepout 5.4

# The SRAM inputs hold 50 ps in the typical view, 55 ps with its derate as an estimate,
# where a register holds about 10. The macro clock pins therefore aim 30 ps ahead of the
# registers' mean arrival at FF, where hold binds. At SS the same tap comes about twice
# as early, and the skew over registers and macro clock pins is held to 70 ps on the
# placement, 10 ps under the target, for the routed wires.
set macro_clock_offset 30.0
set macro_clock_skew_limit 70.0

# Routing
# Detailed routing starts only on global routes that meet setup.
set route_start_share 0.0

# Spare cells
set part_spare_settings $root_dir/flow/compact_spares.tcl

# Routed repair
# The routed repair runs only on a miss, as in releases 1.0 to 1.3. Topping hold up to
# the flow's whole margin, as the grade does, would put a buffer on almost every scan
# connection of the denser rows, since they leave global routing with hold just at the
# margin; the 8 ps hold uncertainty stays in every check.
set eco_hold_floor 0.0

# Leakage recovery
# As the grade: LVT cells go back to RVT of the same footprint while every path through
# them keeps this setup margin at SS.
set recovery_setup_margin 25.0
set recovery_guards {200 100 50 25 10 0}
