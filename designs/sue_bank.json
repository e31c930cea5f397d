{
 "top": "sue_bank",
 "files": [
  "rtl/sue_pkg.sv",
  "rtl/sue_clock_gate.sv",
  "rtl/sue_table_ram.sv",
  "rtl/sue_queue_ram.sv",
  "rtl/sue_int32_add.sv",
  "rtl/sue_fp32_add.sv",
  "rtl/sue_bank_adder.sv",
  "rtl/sue_bank_queue.sv",
  "rtl/sue_bank_combiner.sv",
  "rtl/sue_bank_table.sv",
  "rtl/sue_bank.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "sue_tb",
  "files": [
   "rtl/sue_sync.sv",
   "rtl/sue_reset_sync.sv",
   "rtl/sue_reset_tree.sv",
   "rtl/sue_ingress.sv",
   "rtl/sue_crossbar.sv",
   "rtl/sue_drain.sv",
   "rtl/sue_column_control.sv",
   "rtl/sue_reg_block.sv",
   "rtl/sue_reg_file.sv",
   "rtl/sue_sequencer.sv",
   "rtl/sue_bist.sv",
   "rtl/sue_engine.sv",
   "tb/sue_fault_pkg.sv",
   "tb/sue_check_pkg.sv",
   "tb/sue_ref_pkg.sv",
   "tb/sue_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_bank0",
  "plusargs": [
   "+test=workload",
   "+test=pipeline",
   "+test=random +seed=1",
   "+test=random +fp32 +seed=2",
   "+test=fp32",
   "+test=commands",
   "+test=core_reset",
   "+test=reg_reset",
   "+test=registers",
   "+test=idle",
   "+test=bist",
   "+test=bist_fault"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "tb/sue_ref_pkg.sv",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/sue_bank/setup.tcl",
  "sdc": [
   "constraints/sue_bank/func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
