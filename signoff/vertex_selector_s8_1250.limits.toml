# Sign-off limits of the eight-slot derivative of the vertex selector (SEED_SLOTS = 8, 28 macros)
# at its 1.25 GHz speed grade, from the vertex selector's requirements. Every figure but the clock
# periods is the 1.15 GHz part's: port budgets stay in ns, latency and throughput in core cycles.
kind = "block"
kit = "asap7"

# ceiling: twice the estimate of about 116,000 placed cells (the clock-gated derivative's 111,129 and
# about 4% more for repair at the shorter period)
cells = 232000

[limits]
ir_drop_pct = 2.5

# signals on M1 to M7, power straps on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static drop is judged at SS, with each SRAM at its full-access power
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 1.4
macro_mw.fakeram7_256x32 = 0.9
macro_mw.fakeregfile_128x64 = 0.9
macro_mw.fakeregfile_32x46 = 0.3

# clocks in functional mode: the core at 1.25 GHz, AXI4-Lite at half of it from the chip's divider,
# the seed link unchanged
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = ["clk_seed"]
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.026]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.026]

# port budgets: external delay from the mean clock arrival at the registers
[[timing.port]]
name = ["trk_*"]
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 0.39]

[[timing.port]]
name = ["seed_*"]
modes = ["func"]
input_ns = [0.0, 0.64]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.955]
output_ns = [0.0, 0.955]

# ports with no stated figure, and every port in scan shift: half the period
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained workload: one event per 112 cycles, no decision later than 192 cycles
[[goal]]
figure = "bench_cycles_per_event"
max = 112

[[goal]]
figure = "bench_max_latency_cycles"
max = 192

# outline at the frozen netlist: cells, scan growth and macros at 63% starting utilization, 4:1
[[goal]]
figure = "die_area_um2"
max = 40590
