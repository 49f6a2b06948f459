# Kampar-MXU-R256 partition: limits from the specification

kind = "block"
kit = "asap7"
cells = 52500                        # twice the estimate of 26,250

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

# Static drop: 1 % of the tile's 3 % at this level
[limits]
ir_drop_pct = 1.0

# Signal and supply layers M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro power for the drop analysis
[power]
macro_mw = { fakeram_256x64 = 4.0, fakeregfile_128x64 = 3.0 }

# Outline fixed at the derivative's RTL freeze: 170.37 x 72.38 um, from the 53 % utilization
[[goal]]
figure = "die_area_um2"
max = 12332.1
