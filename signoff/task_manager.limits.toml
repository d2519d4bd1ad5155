# Cluster task manager limits

kind = "block"
kit = "asap7"

# Twice the planned size of about 91,000 cells, which the frozen RTL's synthesis set in place of the
# first estimate of 50,000 (91,182 cells at six banks), since synthesis settings alone move the count by half
cells = 182000

[limits]
ir_drop_pct = 2

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Ring clock
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

# Scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Core ports
[[timing.port]]
name = ["core*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
load_ff = 4.0

# Management network
[[timing.port]]
name = ["mgmt_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
load_ff = 12.0

# Register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
load_ff = 8.0

# Scan ports in functional mode, a quarter of the period each side
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Every port in scan shift, a quarter of the period each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drivers and loads of every other port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Signals on M1 to M7, M8 and M9 left to the chip's grid
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Macro power at full rate
[power]
macro_mw = { fakeram_256x64 = 5.0, fakeregfile_128x64 = 4.0, fakeregfile_64x64 = 2.0 }

# Sustained decrements, half the bank count per cycle
[[goal]]
figure = "decrement_rate_per_target"
value = "bench_decrements_per_cycle / (bench_banks / 2)"
min = 1.0

# Sustained dispatches, one per cycle at 8 banks
[[goal]]
figure = "dispatch_rate_per_target"
value = "bench_dispatches_per_cycle / (bench_banks / 8)"
min = 1.0

# Decrement from a core port to a bank and back, without contention
[[goal]]
figure = "bench_decrement_latency_cycles"
max = 7

# Outline fixed at RTL freeze, 328.32 um by 164.16 um (53,897.0112 um2), the L filled to 47% by the
# frozen netlist; the bar admits that box and no larger one
[[goal]]
figure = "die_area_um2"
max = 53897.02
