# ============================================================================
# kampar_mxu_r256.toml : sign-off configuration of the derivative tile
# ============================================================================

include = ["signoff/kampar_mxu_r256.limits.toml", "signoff/kampar_mxu_r256.sources.toml"]
design = "designs/kampar_mxu_r256.json"
patience = 3

[files]
synth = "build/kampar_mxu_r256/1_synth.v"
def   = "build/kampar_mxu_r256/final.def"
gds   = "build/kampar_mxu_r256/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/kampar_mxu_r256.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/kampar_mxu_r256.shift.sdc"]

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
name = "mxu_partition_r256"
lef  = "build/mxu_partition_r256/views/mxu_partition_r256.lef"
gds  = "build/mxu_partition_r256/final.gds"
lib  = { slow = "build/mxu_partition_r256/views/mxu_partition_r256_SS.lib", typical = "build/mxu_partition_r256/views/mxu_partition_r256_TT.lib", fast = "build/mxu_partition_r256/views/mxu_partition_r256_FF.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# Planted faults. Every patched module (decoder, issue, A staging, B loader,
# rounder) is shared by both tiles, and the bench runs that catch them are
# the base's.
[[fault]]
patch = "tests/faults/rows_reset.patch"
fails = "bench:run/test=errors,seed=1,period_ns=1.000"

[[fault]]
patch = "tests/faults/pacing_jobs.patch"
fails = "bench:run/test=order,seed=1,period_ns=1.000"

[[fault]]
patch = "tests/faults/pacing_status.patch"
fails = "bench:run/test=order,seed=1,period_ns=1.000"

[[fault]]
patch = "tests/faults/a_row_major.patch"
fails = "bench:run/test=formats,seed=1,period_ns=1.000"

[[fault]]
patch = "tests/faults/a_halves.patch"
fails = "bench:run/test=formats,seed=1,period_ns=1.000"

[[fault]]
patch = "tests/faults/b_halves.patch"
fails = "bench:run/test=formats,seed=1,period_ns=1.000"

[[fault]]
patch = "tests/faults/rounder_underflow.patch"
fails = "bench:run/test=specials,seed=1,period_ns=1.000"

# Energy of the top's own logic on the derivative's workload at TT, recorded
# beside the base's figure. The base's goal belongs to the base's workload,
# so this one has no bound.
[[goal]]
figure = "logic_energy_nj"
value  = "(power_mw - macro_power_mw) * workload_ns / 1000"
