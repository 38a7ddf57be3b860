{
 "top": "hoya_bfn",
 "files": [
  "build/eco/src/rtl/bfn_pkg.sv",
  "build/eco/src/rtl/bfn_clock_gate.sv",
  "build/eco/src/rtl/bfn_switch.sv",
  "build/eco/src/rtl/bfn_park.sv",
  "build/eco/src/rtl/bfn_tile_west.sv",
  "build/eco/src/rtl/bfn_tile_east.sv",
  "build/eco/src/rtl/bfn_lane_select.sv",
  "build/eco/src/rtl/bfn_tile_decode.sv",
  "build/eco/src/rtl/bfn_tile.sv",
  "build/eco/src/rtl/bfn_sync.sv",
  "build/eco/src/rtl/bfn_edge_in.sv",
  "build/eco/src/rtl/bfn_edge_out.sv",
  "build/eco/src/rtl/bfn_ctrl_bus.sv",
  "build/eco/src/rtl/bfn_stage_ctrl.sv",
  "build/eco/src/rtl/bfn_stage_ram.sv",
  "build/eco/src/rtl/bfn_err_flags.sv",
  "build/eco/src/rtl/bfn_config_ring.sv",
  "build/eco/src/rtl/hoya_bfn.sv"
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
   "build/eco/src/tb/bfn_tb_pkg.sv",
   "build/eco/src/tb/hoya_bfn_tb.sv"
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
 "model": "build/eco/src/model/bfn_model.py",
 "macros": [
  "fakeregfile_64x64",
  "bfn_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/hoya_bfn_eco/setup.tcl",
  "sdc": [
   "build/eco/src/constraints/hoya_bfn_func.sdc"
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
