# ============================================================================
# kampar_mxu_eco1.toml : sign-off configuration of the tile with ECO 1
# ============================================================================
#
# Release 1.1 is release 1.0 with ECO 1: a LAUNCH is refused while an error
# is held. The RTL, model and bench are the released ones with eco/eco1.patch
# applied to a copy (make kampar_mxu_eco1-src), and the layout is the routed
# tile of release 1.0 changed by flow/scripts/eco1.tcl. The limits are the
# tile's.

include = ["signoff/kampar_mxu_eco1.limits.toml", "signoff/kampar_mxu.sources.toml"]
design = "designs/kampar_mxu_eco1.json"
patience = 3

[files]
synth = "build/kampar_mxu_eco1/1_synth.v"
def   = "build/kampar_mxu_eco1/final.def"
gds   = "build/kampar_mxu_eco1/final.gds"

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
# fault in the released RTL, and the build applies ECO 1 on top of it in
# the patched copy that the design reads.
[[fault]]
patch = "tests/faults/rows_reset.patch"
build = "make kampar_mxu_eco1-src"
fails = "bench:run/test=errors,seed=1"

[[fault]]
patch = "tests/faults/pacing_jobs.patch"
build = "make kampar_mxu_eco1-src"
fails = "bench:run/test=order,seed=1"

[[fault]]
patch = "tests/faults/pacing_status.patch"
build = "make kampar_mxu_eco1-src"
fails = "bench:run/test=order,seed=1"

[[fault]]
patch = "tests/faults/a_row_major.patch"
build = "make kampar_mxu_eco1-src"
fails = "bench:run/test=formats,seed=1"

[[fault]]
patch = "tests/faults/a_halves.patch"
build = "make kampar_mxu_eco1-src"
fails = "bench:run/test=formats,seed=1"

[[fault]]
patch = "tests/faults/b_halves.patch"
build = "make kampar_mxu_eco1-src"
fails = "bench:run/test=formats,seed=1"

# The routed tile of release 1.0 is the start. The ECO adds cells on fill
# sites and routes its nets again; ports, pins, outline, clock tree and the
# place of every released cell stay. The logic changes by design, and wires
# of the changed nets and of neighbours that the router moves change too.
[frozen]
start  = "build/kampar_mxu/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Targets of the ECO. Cells: three for the refusal (pending code NONE, its
# AO211 with the span check, ~push and the STATUS bit, and an inverter), and
# one gate for each polarity in which the two queue slots read each of the
# five entry bits that change (status and the four code bits), at most two a
# bit: 3 + 2 x 5 = 13.
[[goal]]
figure = "cells_added"
max = 13

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets routed again: those that the script changes, at most one output for
# each added cell (13), the eight nets that the refusal reads (four error
# code bits, packet_open_q, the span check, ~push and opcode bit 0), one
# source net for each polarity of an entry bit (10) and the opcode term that
# push now reads (1): 32. A neighbour whose wires the router moves counts
# too, and is held to the same bound.
[[goal]]
figure = "nets_rerouted"
max = 32
