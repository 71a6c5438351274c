{
 "top": "fold_engine",
 "files": [
  "rtl/fold_pkg.sv",
  "rtl/cdc_ram_128x64.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/decode_lane.sv",
  "rtl/egress.sv",
  "rtl/fold_engine.sv",
  "rtl/fold_scoreboard.sv",
  "rtl/host_ingress.sv",
  "rtl/host_parser.sv",
  "rtl/host_write.sv",
  "rtl/lane_syndrome.sv",
  "rtl/reorder_buffer.sv",
  "rtl/reset_sync.sv",
  "rtl/return_dispatch.sv",
  "rtl/return_ingress.sv",
  "rtl/return_write.sv",
  "rtl/sram_128x64.sv",
  "rtl/sram_256x128.sv",
  "rtl/sync_cell.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.709,
   "target_ns": 0.709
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
   "+test=workload +channels +request_window=72",
   "+test=throughput",
   "+test=throughput_mixed",
   "+test=reset_core +request_window=72",
   "+test=reset_chan +request_window=72",
   "+test=reset_host +request_window=72",
   "+test=reset_all +request_window=72",
   "+test=errors +request_window=72",
   "+test=returns +request_window=72",
   "+test=window +request_window=72",
   "+test=host +spacing +request_window=72",
   "+test=test_mode +request_window=72"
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
