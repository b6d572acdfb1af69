# 900 MHz grade settings

# Clock
source $root_dir/constraints/cottbus_dpr_900_clock.sdc

# Placement judgement
# The grade closes first by threshold swaps and sizing of the failing cones, which keep
# the cell area within the utilization band, and routes only a placement that meets
# setup at SS.
set place_setup_moves {vt_swap size swap}
set place_setup_floor 0.0

# Clock tree
# A leaf buffer at the end of a row segment in a macro channel, beyond the last M5
# strap, made the grade's deepest VDD drop. One M5 strap pitch from either end leaves a
# strap on each side of it.
set clock_buffer_row_end_keepout 5.4

# Routing
set route_start_share 0.0

# Spare cells
set part_spare_settings $root_dir/flow/grade900_spares.tcl

# Routed repair
# Extraction left a scan input at FF 5 ps above hold, against the 10 ps that the
# global-route repair aimed at, so the routed repair tops hold up to the flow's margin.
set eco_hold_floor $hold_margin

# Leakage recovery
# LVT cells go back to RVT of the same footprint while every path through them keeps
# this setup margin at SS, in rounds from the cells with the most slack above it.
set recovery_setup_margin 25.0
set recovery_guards {200 100 50 25 10 0}
