# Cottbus-DPR release 1.7 sign-off configuration: the wide-stripe part, the low-power part's
# function for stripes of up to 1,024 columns on an outline of its own

include = "signoff/cottbus_dpr_wide.limits.toml"
design = "wide/design.json"

[vars]
layout = "build/wide/final"

[files]
synth = "build/wide/synth/cottbus_dpr.v"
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
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# bench with the line-buffer probe, which compares every stored disparity field with the
# model; the probe is bound into the macro model, so the design's own bench stays at the ports
[[extra_bench]]
top = "cottbus_dpr_tb"
files = ["build/wide/src/tb/dpr_tb_pkg.sv", "build/wide/src/tb/cottbus_dpr_tb.sv",
         "build/wide/src/tb/dpr_store_probe.sv"]
plusargs = ["+test=frames", "+test=gaps +seed=1"]
timescale = "1ns/1ps"

# the tall frame whose DEFOCUS_COUNT sets the upper count bits, too long for the runs that
# gate simulation repeats
[[extra_bench]]
top = "cottbus_dpr_tb"
files = ["build/wide/src/tb/dpr_tb_pkg.sv", "build/wide/src/tb/cottbus_dpr_tb.sv"]
plusargs = ["+test=defocus_long"]
timescale = "1ns/1ps"

[power]
workload = "test=workload"

# word-aligned register port
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the register port decodes 32-bit words; bits 1:0 of a byte address are ignored, as the interface specifies"

# the compact part's ports and pin order
[frozen]
start = "build/compact/final/final.def"
keep = ["ports", "pin_order"]
reason = "the wide-stripe part keeps the compact part's ports and pin order on the same edges, while its outline is its own and every cell is placed and routed anew"

# demosaic aligns to a latency excess of 31 cycles by a fixed delay
[[goal]]
figure = "bench_latency_excess_cycles"
min = 31
max = 31
