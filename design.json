{
 "top": "vesoul_ltssm",
 "files": [
  "rtl/vesoul_pkg.sv",
  "rtl/vesoul_axi_slave.sv",
  "rtl/vesoul_calendar.sv",
  "rtl/vesoul_clock_gate.sv",
  "rtl/vesoul_clock_mux.sv",
  "rtl/vesoul_consensus.sv",
  "rtl/vesoul_core.sv",
  "rtl/vesoul_csr.sv",
  "rtl/vesoul_eval_equalization.sv",
  "rtl/vesoul_evaluator.sv",
  "rtl/vesoul_generator.sv",
  "rtl/vesoul_gray_sync.sv",
  "rtl/vesoul_issue.sv",
  "rtl/vesoul_lane_rules.sv",
  "rtl/vesoul_ltssm.sv",
  "rtl/vesoul_parser.sv",
  "rtl/vesoul_port_rules.sv",
  "rtl/vesoul_ram_calendar.sv",
  "rtl/vesoul_ram_eqlog.sv",
  "rtl/vesoul_ram_lane.sv",
  "rtl/vesoul_ram_port.sv",
  "rtl/vesoul_regfile_rx.sv",
  "rtl/vesoul_regfile_tx.sv",
  "rtl/vesoul_reset_sync.sv",
  "rtl/vesoul_rx_fifo.sv",
  "rtl/vesoul_rx_port.sv",
  "rtl/vesoul_status.sv",
  "rtl/vesoul_sweep.sv",
  "rtl/vesoul_sync.sv",
  "rtl/vesoul_tx_fifo.sv",
  "rtl/vesoul_tx_port.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "clk_cfg",
   "period_ns": 2.222,
   "target_ns": 2.222
  },
  {
   "port": "clk_pcs",
   "period_ns": 2.0,
   "target_ns": 2.0
  },
  {
   "port": "clk_scan",
   "period_ns": null,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_cfg_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_pcs_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "vesoul_ltssm_tb",
  "files": [
   "tb/vesoul_ref_model.sv",
   "tb/vesoul_ltssm_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=training",
   "+test=malformed",
   "+test=resets",
   "+test=collisions",
   "+test=storm",
   "+test=backpressure",
   "+test=registers +then=counters",
   "+test=random",
   "+test=timers",
   "+test=handshake"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/vesoul_ref_model.sv",
 "macros": [
  "fakeram7_64x256",
  "fakeram_32x46",
  "fakeram7_256x32",
  "fakeram_256x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_records_per_kcycle",
  "claimed": 497
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}