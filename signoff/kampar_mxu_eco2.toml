# ============================================================================
# kampar_mxu_eco2.toml : sign-off of the tile with ECO 2, revision 1
# ============================================================================
#
# Revision 1 is the base tile of release 1.4 with ECO 2: a CONFIG value that
# sets a reserved bit is dropped with code 13. The RTL, model and bench are
# main's with eco/eco2.patch applied to a copy (make kampar_mxu_eco2-src),
# and the layout is the routed base tile with spare cells reconnected in
# metal only. The limits are the tile's.

include = ["signoff/kampar_mxu_eco2.limits.toml", "signoff/kampar_mxu.sources.toml"]
design = "designs/kampar_mxu_eco2.json"
patience = 3

[files]
synth = "build/kampar_mxu_eco2/1_synth.v"
def   = "build/kampar_mxu_eco2/final.def"
gds   = "build/kampar_mxu_eco2/final.gds"

# Modes: the tile's constraints, unchanged
[[mode]]
name = "func"
sdc  = ["flow/constraints/kampar_mxu.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/kampar_mxu.shift.sdc"]

# Macros
[[macro]]
name  = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "mxu_partition"
lef  = "build/mxu_partition/views/mxu_partition.lef"
gds  = "build/mxu_partition/final.gds"
lib  = { slow = "build/mxu_partition/views/mxu_partition_SS.lib", typical = "build/mxu_partition/views/mxu_partition_TT.lib", fast = "build/mxu_partition/views/mxu_partition_FF.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# Planted faults of the tile, on the patched design. Each patch plants its
# fault in main's RTL, and the build applies ECO 2 on top of it in the
# patched copy that the design reads.
[[fault]]
patch = "tests/faults/rows_reset.patch"
build = "make kampar_mxu_eco2-src"
fails = "bench:run/test=errors,seed=1,period_ns=1.000"

[[fault]]
patch = "tests/faults/pacing_jobs.patch"
build = "make kampar_mxu_eco2-src"
fails = "bench:run/test=order,seed=1,period_ns=1.000"

[[fault]]
patch = "tests/faults/pacing_status.patch"
build = "make kampar_mxu_eco2-src"
fails = "bench:run/test=order,seed=1,period_ns=1.000"

[[fault]]
patch = "tests/faults/a_row_major.patch"
build = "make kampar_mxu_eco2-src"
fails = "bench:run/test=formats,seed=1,period_ns=1.000"

[[fault]]
patch = "tests/faults/a_halves.patch"
build = "make kampar_mxu_eco2-src"
fails = "bench:run/test=formats,seed=1,period_ns=1.000"

[[fault]]
patch = "tests/faults/b_halves.patch"
build = "make kampar_mxu_eco2-src"
fails = "bench:run/test=formats,seed=1,period_ns=1.000"

# The routed base tile is the start. The ECO reconnects spare cells and the
# revision's bit 0 in metal: the cells, their places and the fill stay, and
# so do ports, pins, outline and the clock tree.
[frozen]
start  = "build/kampar_mxu/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "ECO 2 is made in metal and via layers only, on spare cells of the base"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets routed again: exactly those that the mapping stage lists for routing
# (reports/eco2_mapping.rpt, nets_routed). The route stage holds every other
# wire, so a neighbour that moved would show here.
[[goal]]
figure = "nets_rerouted"
min = 62
max = 62

[[goal]]
figure = "logic_energy_nj"
value  = "(power_mw - macro_power_mw) * workload_ns / 1000"
max    = 35.25
