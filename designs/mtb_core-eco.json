{
 "top": "mtb_core",
 "files": [
  "build/revision/rtl/goldilocks_pkg.sv",
  "build/revision/rtl/carry_save_tree.sv",
  "build/revision/rtl/compress_unit.sv",
  "build/revision/rtl/external_layer.sv",
  "build/revision/rtl/fold_reduce.sv",
  "build/revision/rtl/internal_layer.sv",
  "build/revision/rtl/internal_layer_late.sv",
  "build/revision/rtl/issue_select.sv",
  "build/revision/rtl/leaf_sponge.sv",
  "build/revision/rtl/linear_layer.sv",
  "build/revision/rtl/mtb_core.sv",
  "build/revision/rtl/mulred_lane.sv",
  "build/revision/rtl/node_out.sv",
  "build/revision/rtl/perm_engine.sv",
  "build/revision/rtl/rc_store.sv",
  "build/revision/rtl/residue_select.sv",
  "build/revision/rtl/round_ctrl.sv",
  "build/revision/rtl/row_tile.sv",
  "build/revision/rtl/sbox_operands.sv",
  "build/revision/rtl/sram_128x64.sv",
  "build/revision/rtl/sram_256x64.sv",
  "build/revision/rtl/sram_64x256.sv",
  "build/revision/rtl/state_rf.sv"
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
   "build/revision/rtl/corowa_mtb.sv",
   "build/revision/rtl/node_arbiter.sv",
   "build/revision/rtl/node_buffer.sv",
   "build/revision/rtl/node_merge_stage.sv",
   "build/revision/rtl/reg_port.sv",
   "build/revision/rtl/reset_sync.sv",
   "build/revision/rtl/row_distributor.sv",
   "build/revision/rtl/spine_stage.sv",
   "build/revision/rtl/sync_2ff.sv",
   "build/revision/rtl/tree_merger.sv",
   "build/revision/tb/poseidon2_ref_pkg.sv",
   "build/revision/tb/corowa_mtb_tb.sv"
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
   "+test=leaf_wait",
   "+test=issue_order"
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
