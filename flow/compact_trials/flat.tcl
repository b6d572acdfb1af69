# Compact trial: flat outline, tables in their own channels

source $root_dir/flow/compact.tcl

# Floorplan
# The shading tables keep a channel each, as in release 1.3, and only the line buffers
# share theirs in pairs. The row needs 181.4 um, so the core is wider and flatter:
# 3,370 sites by 357 rows, about 1.85 to 1.
set core_sites 3370
set core_rows 357
set die_area {0 0 186.300 100.710}
set core_area {2.16 2.16 184.140 98.550}
set macro_orientations {MY MY MY R0 MY R0 MY}
set macro_gaps {12.0 12.0 12.0 2.16 12.0 2.16 10.0}
