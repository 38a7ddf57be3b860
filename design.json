{
 "top": "hoya_bfn",
 "files": [
  "rtl/bfn_pkg.sv",
  "rtl/bfn_clock_gate.sv",
  "rtl/bfn_switch.sv",
  "rtl/bfn_park.sv",
  "rtl/bfn_tile_west.sv",
  "rtl/bfn_tile_east.sv",
  "rtl/bfn_lane_select.sv",
  "rtl/bfn_tile_decode.sv",
  "rtl/bfn_tile.sv",
  "rtl/bfn_sync.sv",
  "rtl/bfn_edge_in.sv",
  "rtl/bfn_edge_out.sv",
  "rtl/bfn_ctrl_bus.sv",
  "rtl/bfn_stage_ctrl.sv",
  "rtl/bfn_stage_ram.sv",
  "rtl/bfn_err_flags.sv",
  "rtl/bfn_config_ring.sv",
  "rtl/hoya_bfn.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.8888,
   "target_ns": 0.8888
  },
  {
   "port": "ring_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "hoya_bfn_tb",
  "files": [
   "tb/bfn_tb_pkg.sv",
   "tb/hoya_bfn_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=idle",
   "+test=quarter",
   "+test=park",
   "+test=staging",
   "+test=errors",
   "+test=ring",
   "+test=reset_core",
   "+test=reset_ring",
   "+test=reset_both",
   "+test=random +seed=1",
   "+test=first_error"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/bfn_model.py",
 "macros": [
  "fakeregfile_64x64",
  "bfn_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/hoya_bfn/setup.tcl",
  "sdc": [
   "constraints/hoya_bfn_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_bits_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
