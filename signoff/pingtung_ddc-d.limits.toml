# Pingtung-DDC derivative D: derivative C's design at 1.25 GHz (800 ps) in a smaller 5:1 die, an area recovery.
# A whole limits file of its own, like C's: every period, port budget and macro charge is C's.
# Only the outline differs: the 5:1 die that 60% starting utilization gives, at 220 rows 20,301 um2.

kind = "block"
kit = "asap7"
cells = 100000                      # ceiling on synthesized logic cells: twice the planned 50,000

[limits]
size_ratio = 1.0                    # the ceiling above, with no further allowance
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry the chip's supply

[power]
macro_mw.fakeregfile_128x64 = 2.23  # each delay-line bank, 2.0 mW at 1.125 GHz
macro_mw.fakeram_256x64 = 1.39      # each coefficient and record memory, 1.25 mW at 1.125 GHz

# Crossings, resets and the scan ports in functional mode are bounded to one core clock period
[timing]
max_delay_ns = 0.800

# Clocks: functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Clocks: scan shift mode
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Port drivers and loads, every mode
[[timing.port]]
name = ["clk", "pclk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Port budgets: functional mode, the neighbors' figures, which do not scale with the period
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "trig_out"
modes = ["func"]
output_ns = [0.0, 0.490]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Port budgets: scan shift mode, 30% of the shift period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# Throughput and trigger position, from the workload run: 4 samples a cycle is 5.0 GS/s at 1.25 GHz
[[goal]]
figure = "bench_adc_samples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_trigger_latency_cycles"
max = 9

# Outline: the 5:1 die that 60% starting utilization gives at an even row count, 220 rows, 318.6 x 63.72 um
[[goal]]
figure = "die_area_um2"
max = 20400
