{
 "top": "fold_engine",
 "files": [
  "build/eco2/src/rtl/fold_pkg.sv",
  "build/eco2/src/rtl/cdc_ram_128x64.sv",
  "build/eco2/src/rtl/clock_gate.sv",
  "build/eco2/src/rtl/clock_mux.sv",
  "build/eco2/src/rtl/decode_lane.sv",
  "build/eco2/src/rtl/egress.sv",
  "build/eco2/src/rtl/fold_engine.sv",
  "build/eco2/src/rtl/fold_scoreboard.sv",
  "build/eco2/src/rtl/host_ingress.sv",
  "build/eco2/src/rtl/host_parser.sv",
  "build/eco2/src/rtl/host_write.sv",
  "build/eco2/src/rtl/lane_syndrome.sv",
  "build/eco2/src/rtl/reorder_buffer.sv",
  "build/eco2/src/rtl/reset_sync.sv",
  "build/eco2/src/rtl/return_dispatch.sv",
  "build/eco2/src/rtl/return_ingress.sv",
  "build/eco2/src/rtl/return_write.sv",
  "build/eco2/src/rtl/sram_128x64.sv",
  "build/eco2/src/rtl/sram_256x128.sv",
  "build/eco2/src/rtl/sync_cell.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.667,
   "target_ns": 0.667
  },
  {
   "port": "chan_clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "host_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "chan_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "host_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "fold_engine_tb",
  "files": [
   "tb/fold_tb_pkg.sv",
   "tb/fold_tb_read_path.sv",
   "tb/fold_tb_host.sv",
   "tb/fold_tb_east.sv",
   "tb/fold_engine_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/error_patterns.txt"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=throughput",
   "+test=throughput_mixed",
   "+test=reset_core",
   "+test=reset_chan",
   "+test=reset_host",
   "+test=reset_all",
   "+test=errors",
   "+test=returns",
   "+test=window",
   "+test=host +spacing",
   "+test=test_mode"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/fold_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_128x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_codeword_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
