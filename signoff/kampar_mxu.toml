# ============================================================================
# kampar_mxu.toml : sign-off configuration of the tile
# ============================================================================

include = ["signoff/kampar_mxu.limits.toml", "signoff/kampar_mxu.sources.toml"]
design = "designs/kampar_mxu.json"
patience = 3

[files]
synth = "build/kampar_mxu/1_synth.v"
def   = "build/kampar_mxu/final.def"
gds   = "build/kampar_mxu/final.gds"

# Modes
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

# Planted faults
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

# Energy of the top's own logic on the workload at TT: release 1.2's power
# goal (85 % of the folded baseline's 3.381 mW, 2.874 mW over 12,265.36 ns)
# carried over as energy, so that it holds at any grade
[[goal]]
figure = "logic_energy_nj"
value  = "(power_mw - macro_power_mw) * workload_ns / 1000"
max    = 35.25
