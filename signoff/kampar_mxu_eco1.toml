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

# Planted faults of the tile, on the patched design
[[fault]]
patch = "tests/faults/rows_reset.patch"
fails = "bench:run/test=errors,seed=1"

[[fault]]
patch = "tests/faults/pacing_jobs.patch"
fails = "bench:run/test=order,seed=1"

[[fault]]
patch = "tests/faults/pacing_status.patch"
fails = "bench:run/test=order,seed=1"

[[fault]]
patch = "tests/faults/a_row_major.patch"
fails = "bench:run/test=formats,seed=1"

[[fault]]
patch = "tests/faults/a_halves.patch"
fails = "bench:run/test=formats,seed=1"

[[fault]]
patch = "tests/faults/b_halves.patch"
fails = "bench:run/test=formats,seed=1"
