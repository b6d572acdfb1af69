# Cottbus-DPR ECO 1 sign-off configuration

include = "signoff/cottbus_dpr_eco1.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco1/synth/cottbus_dpr.v"
def = "build/eco1/layout/final.def"
gds = "build/eco1/layout/final.gds"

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
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement; the ECO adds its registers to the chains"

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

# the ECO keeps the routed release's ports, pins, outline and placement
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# the ECO's own figures: no release cell moves or goes, and the cells added are the
# patch's 240 and at most 60 buffers of its repair
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
min = 240
max = 300

[[goal]]
figure = "cells_removed"
max = 0
