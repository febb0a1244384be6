# Locked limits of the render_engine block, 1.1 GHz speed grade, with the
# drain interrupt ECO (flat, ASAP7): every bar of the 1.1 GHz grade, unchanged

kind = "block"
kit  = "asap7"

# Planned size is about 50,000 cells; the setting is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
# Crossings and resets keep their 1.0 ns bound: it is set by the
# synchronizers, whose qualifier takes two core periods or more
max_delay_ns = 1.0

# Clocks by mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
# 1.1 GHz
period_ns      = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# Port budgets by interface
[[timing.port]]
name      = "voxel_*"
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "acc_*"
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name    = "*"
modes   = ["func", "shift"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10

[power]
macro_mw.fakeregfile_128x64 = 2.0

# Sustained rate over the 64-cube workload, in percent of one sample per lane
# per clock
[[goal]]
figure = "bench_throughput_pct"
min    = 85

# Beam acceptance to ray RAM write, in core cycles: at most 24, frozen at
# the RTL freeze at 23 (LATENCY 22 for a beam's first step, 23 for its second)
[[goal]]
figure = "bench_latency_cycles"
min    = 23
max    = 23

# Outline frozen at the RTL freeze: die 163.728 x 103.950 um, width 1.6 times
# height at the core, 54% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 17019.50
max    = 17019.55
