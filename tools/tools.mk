# ============================================================================
# tools.mk : command lines of the synthesis, layout and equivalence tools
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis (gatesyn)
# ----------------------------------------------------------------------------

SYNTHESIS       = gatesyn tools/synth.tcl
SYNTH_TIMING    = gatesyn tools/synth_timing.tcl

# ----------------------------------------------------------------------------
# Place and route (laypnr), which takes OpenROAD's commands
# ----------------------------------------------------------------------------

LAYOUT          = laypnr -threads $(THREADS) -no_splash -exit

# ----------------------------------------------------------------------------
# Equivalence (eqcheck)
# ----------------------------------------------------------------------------

# The reference is the RTL as gatesyn reads it, without the scan outputs,
# which exist only once the chains are stitched in layout.
REFERENCE       = gatesyn ref --remove-port scan_out
EQUIVALENCE     = eqcheck --config

# Job: top, libraries. It runs in the real build folder with its inputs in
# in/, since eqcheck refuses links and inputs beside the job. Registers are
# free, because repair may copy or move logic, and scan_en is held at 0.
define equivalence_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(2),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
budget_wall_s: 1800
threads: $(THREADS)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

# Netlist against netlist: top, libraries. The inputs are in/golden.v and
# in/candidate.v, both written by gatesyn, which keeps register names, so
# registers are paired one to one and compared from the first frame with no
# input held. Up to 1,000 differing points are reported instead of 16.
define netlist_equivalence_job
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(2),'$(lib)'))]
registers: paired
clock: ['clk']
max_reported_differences: 1000
budget_wall_s: 1800
threads: $(THREADS)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

# Verdict, claim, differing points and suspect cells of a job's report
EQUIVALENCE_SUMMARY = $(PYTHON) tools/equivalence_summary.py

# ----------------------------------------------------------------------------
# Open tools: pictures in OpenROAD, GDS merge in KLayout's Python module
# ----------------------------------------------------------------------------

PICTURE         = env QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
STREAM          = $(or $(PYTHON_EXE),python3)

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------

tool-versions:
	@gatesyn --version
	@laypnr --version
	@eqcheck --version
	@poppy --version

# ----------------------------------------------------------------------------
# Simulation (poppy), in four states
# ----------------------------------------------------------------------------

# Testbench top, sources with plusargs, defines. Netlists run on the kit's
# cell models with their timing blocks off.
simulation      = poppy sim --threads $(THREADS) --seed 1 --top $(1) $(addprefix -D,$(3)) $(2)
gate_simulation = poppy sim --threads $(THREADS) --seed 1 -nospecify --top $(1) $(addprefix -D,$(3)) $(2)
