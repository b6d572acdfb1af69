# Wide-stripe part settings

# The wide-stripe part is the low-power part with two line-buffer macros to a row slot, so
# every setting of the low-power part stands unless it is changed here.
source $root_dir/flow/low_power.tcl

# Floorplan
# The core keeps the compact part's 3,177 sites and grows to 498 rows, so that the macro
# row keeps its length and takes the tables' depth of 84 um along its whole length. Each
# slot stacks its high macro over its low one, and the columns stand in data-flow order,
# paired about shared channels as in the compact part.
set core_sites 3177
set core_rows 498
set die_area {0 0 175.878 138.780}
set core_area {2.16 2.16 173.718 136.620}
set macro_columns {
    {*table_even*}
    {*table_odd*}
    {*row_0_high* *row_0_low*}
    {*row_1_high* *row_1_low*}
    {*row_2_high* *row_2_low*}
    {*row_3_high* *row_3_low*}
    {*row_4_high* *row_4_low*}
}

# Abutted, the two macros of a slot left the router 7 shorts and spacing faults on M4 at
# the seam, where the pins at the low macro's top edge meet the high macro's obstruction
# and supply bars. A gap of one halo gives those pins room.
set macro_column_gap 1.08
set pin_pitch_stated {south 0.864 west 0.864 east 0.864}

# Utilization
set start_utilization {68.0 1.0}

# Clock tree
# A macro clock gate's clock pin is a node of the tree, not a sink, so only the registers
# and the macro clock pins are held in the skew, and the macro pins can be clocked early.
# A layout held to 70 ps on the placement came out at 96.1 ps over registers and macro
# pins at SS on the routed wires, so the placement holds it to 50 ps.
set macro_clock_gate_skew 0
set macro_clock_skew_limit 50.0

# Spare cells
set part_spare_settings $root_dir/flow/wide_spares.tcl
