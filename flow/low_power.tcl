# Low-power part settings

# The low-power part is the compact part with the low-power patch in the RTL, so every
# setting of the compact part stands unless it is changed here.
source $root_dir/flow/compact.tcl

# Clock tree
# Each SRAM clock comes from a clock gate in the RTL. The gate and the macro buffer after
# it stand by the macro's clock pin, and the schedule moves the gate's clock input.
set macro_clock_gates 1

# The gates' clock pins come a gate's delay ahead of the macro pins, and on the routed
# wires the skew over registers, gates and macro pins at SS came out 19 ps over the
# placement's figure (89.3 ps against 70), so the placement holds it to 55 ps.
set macro_clock_skew_limit 55.0

# Scan
# Consecutive flops of a chain share a clock leaf where they can, so that a scan
# connection meets hold without a buffer.
set scan_order_by_leaf 1

# Spare cells
set part_spare_settings $root_dir/flow/low_power_spares.tcl
