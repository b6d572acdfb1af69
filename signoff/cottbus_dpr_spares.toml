# Cottbus-DPR release 1.2 sign-off configuration: spare cells and the revision group

include = "signoff/cottbus_dpr_spares.limits.toml"
design = "eco/design.json"

[vars]
layout = "build/spares/layout"

# the function is release 1.1's, so its synthesis is the reference
[files]
synth = "build/eco1/synth/cottbus_dpr.v"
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
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement; ECO 1 added its registers to the chains"

# bench with the line-buffer probe, which compares every stored disparity field with the
# model; the probe is bound into the macro model, so the design's own bench stays at the ports
[[extra_bench]]
top = "cottbus_dpr_tb"
files = ["build/eco1/src/tb/dpr_tb_pkg.sv", "build/eco1/src/tb/cottbus_dpr_tb.sv",
         "build/eco1/src/tb/dpr_store_probe.sv"]
plusargs = ["+test=frames", "+test=gaps +seed=1"]
timescale = "1ns/1ps"

# the 512 x 32,766 frame whose DEFOCUS_COUNT sets bits 8 to 21, too long for the runs
# that gate simulation repeats
[[extra_bench]]
top = "cottbus_dpr_tb"
files = ["build/eco1/src/tb/dpr_tb_pkg.sv", "build/eco1/src/tb/cottbus_dpr_tb.sv"]
plusargs = ["+test=defocus_long"]
timescale = "1ns/1ps"

[power]
workload = "test=workload"

# word-aligned register port
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the register port decodes 32-bit words; bits 1:0 of a byte address are ignored, as the interface specifies"

# release 1.1's ports, pins, outline, placement and clock tree stay, and so do the supply
# layers; the spare flops are added sinks whose clock pin is tied low
[frozen]
start = "build/eco1/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = ["spare_c*_sdfhx1_*"]
reason = "the spare flops are on no clock: their CLK, D, SE and SI are tied low until a metal-only fix joins one to a clk leaf"

# no release 1.1 cell moves, changes size or goes
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# the spare map's 576 cells and the revision group's 29, less the eight revision tie cells
# whose output is open, which the frozen check does not count
[[goal]]
figure = "cells_added"
min = 597
max = 597
