# Keeneye-LDET loop detector, 1,000 MHz grade: limits from the specification
kind = "block"
kit = "asap7"

# planned about 53,000 placed cells, as release 1.1; the ceiling is twice 50,000
cells = 100000

# core clock, 1,000 MHz for the 4.0 GS/s channel
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

# APB clock, asynchronous to the core
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# samples from the front-end DSP; the wires across the edge are as at 900 MHz
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.45]

# soft decisions to the timing and gain loops
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.5]

# APB from the peripheral fabric
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[limits]
ir_drop_pct = 3

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each 64x64 SRAM counts 2 mW at 900 MHz in the drop analysis, scaled to 1,000 MHz
[power]
macro_mw.fakeregfile_64x64 = 2.22

# one sample per engine per cycle, from the sustained workload's
# 'FIGURE samples_per_engine_cycle' line
[[goal]]
figure = "bench_samples_per_engine_cycle"
min = 1.0

# input register to output register, from 'FIGURE latency_cycles'
[[goal]]
figure = "bench_latency_cycles"
max = 92

# the 900 MHz grade's outline: die 279.99 x 59.67 um
[[goal]]
figure = "die_area_um2"
max = 16708
