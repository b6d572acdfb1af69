# Cottbus-DPR column part sign-off limits: the wide-stripe part's limits on the outline of a
# tall slot of fixed width, with the pixel stream entering north and leaving south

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

# macro power for the drop analysis, at full activity
[power]
mode = "func"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

# register clock, core divided by two
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 2.5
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

# the slot is 124.2 um wide; the die is at most 213.4 um tall, estimated at 24,400 um2 at the
# wide-stripe part's density and taller for the two macro bands
[[goal]]
figure = "die_area_um2"
max = 26500

# power on the workload at TT, as the wide-stripe part (66.29 mW there)
[[goal]]
figure = "power_mw"
max = 68.0
