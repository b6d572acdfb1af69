# 900 MHz grade settings

# Clock
source $root_dir/constraints/cottbus_dpr_900_clock.sdc

# Placement judgement
# The grade closes first by threshold swaps and sizing of the failing cones, which keep
# the cell area within the utilization band, and routes only a placement that meets
# setup at SS.
set place_setup_moves {vt_swap size swap}
set place_setup_floor 0.0

# Routing
set route_start_share 0.0

# Spare cells
set part_spare_settings $root_dir/flow/grade900_spares.tcl

# Leakage recovery
# LVT cells go back to RVT of the same footprint while every path through them keeps
# this setup margin at SS, in rounds from the cells with the most slack above it.
set recovery_setup_margin 25.0
set recovery_guards {200 100 50 25 10 0}
