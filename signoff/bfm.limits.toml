# Dalhousie-BFM block limits, from the requirements (Requirements 1 to 7 and the exit criteria).
kind = "block"
kit = "asap7"

# Planned size 50,000 cells; the ceiling is twice that, because synthesis settings alone move the count by half.
cells = 100000

[limits]
# Static IR drop per rail (Requirements 7)
ir_drop_pct = 3.0

[routing]
# Signals on M1 to M7, power straps on M8 and M9 (Requirements 6)
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Each SRAM macro is taken at 4 mW for power and IR drop (Requirements 7)
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeregfile_128x64 = 4.0

# Core clock 1.0625 GHz at SS 0.63 V 100 C; 941 ps is the longest period that meets it
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.028]

# Register port clock 250 MHz, asynchronous to the core clock
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.028]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# MAC receive stream and descriptor ports, north edge
[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

# Precoder request and data ports, east edge
[[timing.port]]
name = "pc_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# Register port, south edge, 2.0 ns of its 4 ns period
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Sustained throughput: four back-to-back 64-tone two-column reports stored within 2,400 cycles
# of the first beat at two engines, scaled by the engine count (Requirements 3).
# The workload run prints 'FIGURE burst_cycles N' and 'FIGURE engines N'.
[[goal]]
figure = "burst_cycles_at_two_engines"
value = "bench_burst_cycles * bench_engines / 2"
max = 2400

# Outline fixed at RTL freeze: a 3:2 die at 53% starting utilization of the frozen RTL's
# 7,236.8 um2 of cells and 6,601.1 um2 of macros, with the core margins (Requirements 6)
[[goal]]
figure = "die_area_um2"
max = 29810.1
