# Keeneye-LDET loop detector, three-engine derivative for the 2.7 GS/s drive: limits from the specification
kind = "block"
kit = "asap7"

# three engines: about 40,000 placed cells; the ceiling is twice that
cells = 80000

# core clock, 900 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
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

# samples from the front-end DSP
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

# each 64x64 SRAM counts 2 mW in the drop analysis
[power]
macro_mw.fakeregfile_64x64 = 2.0

# one sample per engine per cycle, from the sustained workload's
# 'FIGURE samples_per_engine_cycle' line
[[goal]]
figure = "bench_samples_per_engine_cycle"
min = 1.0

# input register to output register, from 'FIGURE latency_cycles'
[[goal]]
figure = "bench_latency_cycles"
max = 92

# outline: a 5:1 die whose core holds the three-engine netlist at 52% starting
# utilization, at most 259.74 x 51.84 um
[[goal]]
figure = "die_area_um2"
max = 13465
