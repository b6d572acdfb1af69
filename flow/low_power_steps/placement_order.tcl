# Low-power part with the scan chains in placement order

# The steps before the scan order keep the chains as stitching left them, so that each
# change is judged alone.
source $root_dir/flow/low_power.tcl
set scan_order_by_leaf 0
