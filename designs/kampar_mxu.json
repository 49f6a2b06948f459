{
 "top": "kampar_mxu",
 "files": [
  "rtl/mxu_pkg.sv",
  "rtl/mxu_clock_gate.sv",
  "rtl/mxu_sram_256x64.sv",
  "rtl/mxu_regfile_128x64.sv",
  "rtl/mxu_carry_save_adder.sv",
  "rtl/mxu_carry_save_tree.sv",
  "rtl/mxu_operand_decoder.sv",
  "rtl/mxu_lane_multiplier.sv",
  "rtl/mxu_exponent_maximum.sv",
  "rtl/mxu_aligner.sv",
  "rtl/mxu_leading_zeros.sv",
  "rtl/mxu_accumulator_adder.sv",
  "rtl/mxu_rounder.sv",
  "rtl/mxu_column.sv",
  "rtl/mxu_b_sequencer.sv",
  "rtl/mxu_accumulator_memory.sv",
  "rtl/mxu_partition.sv",
  "rtl/mxu_regfile_64x64.sv",
  "rtl/mxu_result_collector.sv",
  "rtl/mxu_result_fifo.sv",
  "rtl/mxu_output_stage.sv",
  "rtl/mxu_revision.sv",
  "rtl/mxu_egress.sv",
  "rtl/mxu_ingress.sv",
  "rtl/mxu_decoder.sv",
  "rtl/mxu_a_staging.sv",
  "rtl/mxu_b_loader.sv",
  "rtl/mxu_issue.sv",
  "rtl/kampar_mxu.sv"
 ],
 "inc": [
  "rtl"
 ],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.000,
   "target_ns": 1.000
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "kampar_mxu_tb",
  "files": [
   "model/mxu_ref_pkg.sv",
   "tb/mxu_tb_model_pkg.sv",
   "tb/mxu_tb_host.sv",
   "tb/kampar_mxu_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=formats +seed=1 +period_ns=1.000",
   "+test=specials +seed=1 +period_ns=1.000",
   "+test=back_to_back +seed=1 +period_ns=1.000",
   "+test=overlap +seed=1 +period_ns=1.000",
   "+test=order +seed=1 +period_ns=1.000",
   "+test=stalls +seed=1 +period_ns=1.000",
   "+test=errors +seed=1 +period_ns=1.000",
   "+test=reset +seed=1 +period_ns=1.000",
   "+test=reserved +seed=1 +period_ns=1.000",
   "+test=workload +seed=1 +period_ns=1.000",
   "+test=random +seed=1 +period_ns=1.000",
   "+test=refused +seed=1 +period_ns=1.000"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/mxu_ref_pkg.sv",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_128x64",
  "fakeregfile_64x64",
  "mxu_partition"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "flow/constraints/kampar_mxu.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
