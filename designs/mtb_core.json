{
 "top": "mtb_core",
 "files": [
  "rtl/goldilocks_pkg.sv",
  "rtl/carry_save_tree.sv",
  "rtl/compress_unit.sv",
  "rtl/external_layer.sv",
  "rtl/fold_reduce.sv",
  "rtl/internal_layer.sv",
  "rtl/internal_layer_late.sv",
  "rtl/issue_select.sv",
  "rtl/leaf_sponge.sv",
  "rtl/linear_layer.sv",
  "rtl/mtb_core.sv",
  "rtl/mulred_lane.sv",
  "rtl/node_out.sv",
  "rtl/perm_engine.sv",
  "rtl/rc_store.sv",
  "rtl/residue_select.sv",
  "rtl/round_ctrl.sv",
  "rtl/row_tile.sv",
  "rtl/sbox_operands.sv",
  "rtl/sram_128x64.sv",
  "rtl/sram_256x64.sv",
  "rtl/sram_64x256.sv",
  "rtl/state_rf.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.909,
   "target_ns": 0.909
  }
 ],
 "reset": {
  "port": "rst_core_sync",
  "active": "high",
  "sync": true
 },
 "bench": {
  "top": "corowa_mtb_tb",
  "files": [
   "rtl/corowa_mtb.sv",
   "rtl/node_arbiter.sv",
   "rtl/node_buffer.sv",
   "rtl/node_merge_stage.sv",
   "rtl/reg_port.sv",
   "rtl/reset_sync.sv",
   "rtl/row_distributor.sv",
   "rtl/spine_stage.sv",
   "rtl/sync_2ff.sv",
   "rtl/tree_merger.sv",
   "tb/poseidon2_ref_pkg.sv",
   "tb/corowa_mtb_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=throughput_s2",
   "+test=backpressure +seed=1",
   "+test=reset_core +seed=3",
   "+test=reset_reg +seed=4",
   "+test=reset_sweep +seed=5",
   "+test=errors",
   "+test=limits",
   "+test=deep",
   "+test=pending_wait",
   "+test=pending_pulses"
  ],
  "instance": "dut.u_core0"
 },
 "spec": "doc/specification.rst",
 "model": "model/poseidon2.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_64x256",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/mtb_core.func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
