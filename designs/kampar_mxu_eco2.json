{
 "top": "kampar_mxu",
 "files": [
  "build/kampar_mxu_eco2/src/rtl/mxu_pkg.sv",
  "build/kampar_mxu_eco2/src/rtl/mxu_clock_gate.sv",
  "build/kampar_mxu_eco2/src/rtl/mxu_sram_256x64.sv",
  "build/kampar_mxu_eco2/src/rtl/mxu_regfile_128x64.sv",
  "build/kampar_mxu_eco2/src/rtl/mxu_carry_save_adder.sv",
  "build/kampar_mxu_eco2/src/rtl/mxu_carry_save_tree.sv",
  "build/kampar_mxu_eco2/src/rtl/mxu_operand_decoder.sv",
  "build/kampar_mxu_eco2/src/rtl/mxu_lane_multiplier.sv",
  "build/kampar_mxu_eco2/src/rtl/mxu_exponent_maximum.sv",
  "build/kampar_mxu_eco2/src/rtl/mxu_aligner.sv",
  "build/kampar_mxu_eco2/src/rtl/mxu_leading_zeros.sv",
  "build/kampar_mxu_eco2/src/rtl/mxu_accumulator_adder.sv",
  "build/kampar_mxu_eco2/src/rtl/mxu_rounder.sv",
  "build/kampar_mxu_eco2/src/rtl/mxu_column.sv",
  "build/kampar_mxu_eco2/src/rtl/mxu_b_sequencer.sv",
  "build/kampar_mxu_eco2/src/rtl/mxu_accumulator_memory.sv",
  "build/kampar_mxu_eco2/src/rtl/mxu_partition.sv",
  "build/kampar_mxu_eco2/src/rtl/mxu_regfile_64x64.sv",
  "build/kampar_mxu_eco2/src/rtl/mxu_result_collector.sv",
  "build/kampar_mxu_eco2/src/rtl/mxu_result_fifo.sv",
  "build/kampar_mxu_eco2/src/rtl/mxu_output_stage.sv",
  "build/kampar_mxu_eco2/src/rtl/mxu_revision.sv",
  "build/kampar_mxu_eco2/src/rtl/mxu_egress.sv",
  "build/kampar_mxu_eco2/src/rtl/mxu_ingress.sv",
  "build/kampar_mxu_eco2/src/rtl/mxu_decoder.sv",
  "build/kampar_mxu_eco2/src/rtl/mxu_a_staging.sv",
  "build/kampar_mxu_eco2/src/rtl/mxu_b_loader.sv",
  "build/kampar_mxu_eco2/src/rtl/mxu_issue.sv",
  "build/kampar_mxu_eco2/src/rtl/kampar_mxu.sv"
 ],
 "inc": [],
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
   "build/kampar_mxu_eco2/src/model/mxu_ref_pkg.sv",
   "build/kampar_mxu_eco2/src/tb/mxu_tb_model_pkg.sv",
   "build/kampar_mxu_eco2/src/tb/mxu_tb_host.sv",
   "build/kampar_mxu_eco2/src/tb/kampar_mxu_tb.sv"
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
