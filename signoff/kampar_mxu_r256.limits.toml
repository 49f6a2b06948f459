# Kampar-MXU-R256 top: limits from the specification

kind = "block"
kit = "asap7"
cells = 28000                        # twice the top's own estimate of 14,000

# Core clock, 1.0 GHz grade at SS 0.63 V 100 C, hold also at FF
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.030]

# Scan shift clock, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ports against the abutting NoC routers
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Ports in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Static drop: 2 % of the tile's 3 % at this level
[limits]
ir_drop_pct = 2.0

# Signals up to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the drop analysis (the partitions count with their own runs)
[power]
macro_mw = { fakeram_256x64 = 4.0, fakeregfile_64x64 = 1.5 }

# Sustained throughput at the peak: per column 4 BF16 or 8 FP8 multiply-adds a cycle, in each of 4 partitions
[[goal]]
figure = "bf16_peak_fraction"
value = "bench_bf16_macs_per_cycle / (16 * bench_columns)"
min = 1.0

[[goal]]
figure = "fp8_peak_fraction"
value = "bench_fp8_macs_per_cycle / (32 * bench_columns)"
min = 1.0

# Outline fixed at the derivative's RTL freeze: 356.78 x 195.48 um
[[goal]]
figure = "die_area_um2"
max = 69743
