# Cottbus-DPR 900 MHz grade sign-off limits: the block's limits with the core clock at 900 MHz

kind = "block"
kit = "asap7"

# planned size ceiling, twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 2.0

# signals on M1 to M7, supply on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the drop analysis, at full activity: the specification's 3 and 5 mW
# at 800 MHz, scaled by 900/800
[power]
mode = "func"
macro_mw.fakeram_256x64 = 3.375
macro_mw.fakeram_256x128 = 5.625

# core clock, 900 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# register clock, core divided by two, 450 MHz
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.035]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# pixel input
[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# pixel output
[[timing.port]]
name = "pix_out_*"
modes = ["func"]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# register port
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# reset, scan and register clock phase in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# two pixels per cycle
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 1995

# two stripe lines plus at most 40 cycles
[[goal]]
figure = "bench_latency_excess_cycles"
max = 40

# outline fixed at RTL freeze: 216.81 x 108.27 um, 2:1 at 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 23470
max = 23478
