# ============================================================================
# mxu_partition.toml : sign-off configuration of the partition
# ============================================================================

include = "signoff/mxu_partition.limits.toml"
design = "designs/mxu_partition.json"

[files]
synth = "build/mxu_partition/1_synth.v"
def   = "build/mxu_partition/final.def"
gds   = "build/mxu_partition/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/mxu_partition.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/mxu_partition.shift.sdc"]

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

# Bench of the partition alone, which sees res_data between drained rows
[[extra_bench]]
top      = "mxu_partition_tb"
files    = ["model/mxu_ref_pkg.sv", "tb/mxu_partition_tb.sv"]
plusargs = ["+seed=1 +period_ns=1.000", "+seed=2 +period_ns=1.000"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# Energy of the logic on the workload at TT: release 1.2's power goal (85 %
# of the folded baseline's 10.164 mW, 8.639 mW over 12,265.36 ns) carried
# over as energy, so that it holds at any grade
[[goal]]
figure = "logic_energy_nj"
value  = "(power_mw - macro_power_mw) * workload_ns / 1000"
max    = 105.96
