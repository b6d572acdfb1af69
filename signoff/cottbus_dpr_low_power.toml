# Cottbus-DPR release 1.6 sign-off configuration: the low-power part, release 1.3's function
# with the low-power patch on the compact part's outline

include = "signoff/cottbus_dpr_low_power.limits.toml"
design = "low_power/design.json"

[vars]
layout = "build/low_power/final"

[files]
synth = "build/low_power/synth/cottbus_dpr.v"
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

# the compact part's ports, pins, pin order and outline
[frozen]
start = "build/compact/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the low-power part keeps the compact part's outline, ports, pin places and pin order, while the patched RTL is synthesized again and every cell is placed and routed anew"

# demosaic aligns to a latency excess of 31 cycles by a fixed delay
[[goal]]
figure = "bench_latency_excess_cycles"
min = 31
max = 31
