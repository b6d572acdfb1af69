# Compact reading at 75% of release 1.3's die area

source $root_dir/flow/compact.tcl

# Floorplan
# The chosen row of macros on a core of 3,177 sites by 354 rows, 17,570 um2 of die, 74.9% of release 1.3's.
set core_rows 354
set die_area {0 0 175.878 99.900}
set core_area {2.16 2.16 173.718 97.740}
