# ============================================================================
# mxu_partition_r256.toml : sign-off configuration of the derivative partition
# ============================================================================

include = "signoff/mxu_partition_r256.limits.toml"
design = "designs/mxu_partition_r256.json"

[files]
synth = "build/mxu_partition_r256/1_synth.v"
def   = "build/mxu_partition_r256/final.def"
gds   = "build/mxu_partition_r256/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/mxu_partition_r256.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/mxu_partition_r256.shift.sdc"]

# Port budgets: 55 % of the period belongs to the top, in each direction
[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# Macros
[[macro]]
name  = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

# The tile's FIFO macro, only for the bench, which runs the whole tile
[[macro]]
name  = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

# Bench of the partition alone, which sees res_data between drained rows.
# MXU_R256 selects the derivative's partition, as in the tile's bench.
[[extra_bench]]
top      = "mxu_partition_tb"
files    = ["model/mxu_ref_pkg.sv", "tb/mxu_partition_tb.sv"]
inc      = ["rtl"]
defines  = ["MXU_R256"]
plusargs = ["+seed=1 +period_ns=1.000", "+seed=2 +period_ns=1.000"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# Energy of the logic on the derivative's workload at TT, recorded beside the
# base's figure. The base's goal belongs to the base's workload, so this one
# has no bound.
[[goal]]
figure = "logic_energy_nj"
value  = "(power_mw - macro_power_mw) * workload_ns / 1000"
