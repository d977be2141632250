# Muskrat-TF sign-off limits, from the block specification
kind = "block"
kit = "asap7"
cells = 104000                  # ceiling: twice the planned 52,000 cells

[timing]
max_delay_ns = 1.0              # bound on every clk/pclk crossing and asynchronous input

# Clocks: core at 962 MHz, APB at 100 MHz, both at 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0395
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets in functional mode
[[timing.port]]
name = "trk_in_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "trk_out_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_2048x39 = 3.0
macro_mw.fakeram_256x64 = 1.5

# Sustained rate: one track per 34 cycles with the 8 fit lanes chosen at the
# first synthesis (the specification accepts 8 to 16 lanes, 34 to 17 cycles)
[[goal]]
figure = "bench_cycles_per_track"
max = 34.0

# Outline fixed at RTL freeze: 291.33 um square die, 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 84874.0
