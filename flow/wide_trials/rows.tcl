# Wide-stripe trial: two rows of line buffers in slot order

source $root_dir/flow/wide.tcl

# Floorplan
# The ten line buffers stand in two rows of five under the tables' depth, in slot order
# along the north row and on along the south row, so that the two halves of a slot stand
# side by side about a shared channel where they can, and slot 2 is split between the
# east end of the north row and the west end of the south row.
set macro_columns {
    {*table_even*}
    {*table_odd*}
    {*row_0_low* *row_2_high*}
    {*row_0_high* *row_3_low*}
    {*row_1_low* *row_3_high*}
    {*row_1_high* *row_4_low*}
    {*row_2_low* *row_4_high*}
}
