# Cottbus-DPR release 1.3 sign-off configuration: ECO 2, the count-ready flag in metal

include = "signoff/cottbus_dpr_eco2.limits.toml"
design = "eco/eco2/design.json"

[vars]
layout = "build/eco2/layout"

[files]
synth = "build/eco2/synth/cottbus_dpr.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/cottbus_dpr_func.sdc"]

# scan shift
[[mode]]
name = "shift"
sdc = ["constraints/cottbus_dpr_shift.sdc"]

# line buffers, with the project's model in which a write replaces the word
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# shading tables
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement; ECO 1 added its registers to the chains, and ECO 2 cut the flag's spare flop into chain 7"

# The flag keeps its spare name in metal, so no register of the layout has the RTL's name
[[retimed]]
registers = ["u_eco1_defocus.count_ready"]
reason = "the count-ready flag is stored in the spare flop spare_c04_sdfhx1_1, which keeps its spare name in the metal-only change (the stage stores it true, D the next flag and QN its inverse), so the check pairs it with the RTL's register by function"

# bench with the line-buffer probe, which compares every stored disparity field with the
# model; the probe is bound into the macro model, so the design's own bench stays at the ports
[[extra_bench]]
top = "cottbus_dpr_tb"
files = ["build/eco2/src/tb/dpr_tb_pkg.sv", "build/eco2/src/tb/cottbus_dpr_tb.sv",
         "build/eco2/src/tb/dpr_store_probe.sv"]
plusargs = ["+test=frames", "+test=gaps +seed=1"]
timescale = "1ns/1ps"

# the 512 x 32,766 frame whose DEFOCUS_COUNT sets bits 8 to 21, too long for the runs
# that gate simulation repeats
[[extra_bench]]
top = "cottbus_dpr_tb"
files = ["build/eco2/src/tb/dpr_tb_pkg.sv", "build/eco2/src/tb/cottbus_dpr_tb.sv"]
plusargs = ["+test=defocus_long"]
timescale = "1ns/1ps"

[power]
workload = "test=workload"

# word-aligned register port
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the register port decodes 32-bit words; bits 1:0 of a byte address are ignored, as the interface specifies"

# release 1.2's ports, pins, outline, cells and clock tree stay, and so do the supply layers
[frozen]
start = "build/spares/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M8", "M9"]
except = ["spare_c04_sdfhx1_1"]
reason = "the count-ready flag is the spare flop spare_c04_sdfhx1_1, whose clock pin moves from its tie cell to the clk leaf clknet_leaf_65_clk, a new sink of the release's clock tree"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The two bit-0 revision tie cells: moving the bit gives revision_tiehi0 its first load and
# takes the last one from revision_tielo0, and the frozen check counts a cell only while a
# signal pin is connected. No cluster tie cell loses its last load.
[[goal]]
figure = "cells_added"
min = 1
max = 1

[[goal]]
figure = "cells_removed"
min = 1
max = 1
