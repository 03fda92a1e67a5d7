{
 "top": "kwle_top",
 "files": [
  "rtl/kwle_tables_pkg.sv",
  "rtl/kwle_sram_256x64.sv",
  "rtl/kwle_rf_128x64.sv",
  "rtl/kwle_rf_64x64.sv",
  "rtl/kwle_clock_gate.sv",
  "rtl/kwle_sync.sv",
  "rtl/kwle_inbuf.sv",
  "rtl/kwle_hash.sv",
  "rtl/kwle_history.sv",
  "rtl/kwle_match.sv",
  "rtl/kwle_cache.sv",
  "rtl/kwle_symbol.sv",
  "rtl/kwle_stats.sv",
  "rtl/kwle_pack.sv",
  "rtl/kwle_ctrl.sv",
  "rtl/kwle_engine.sv",
  "rtl/kwle_reset_sync.sv",
  "rtl/kwle_rst.sv",
  "build/mends/rtl/kwle_regs.sv",
  "rtl/kwle_ingress.sv",
  "rtl/kwle_sequencer.sv",
  "rtl/kwle_codes_table.sv",
  "rtl/kwle_codes_build.sv",
  "rtl/kwle_codes_header.sv",
  "rtl/kwle_codes.sv",
  "build/mends/rtl/kwle_writer.sv",
  "rtl/kwle_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.943,
   "target_ns": 0.943
  },
  {
   "port": "pclk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "kwle_top_tb",
  "files": [
   "tb/kwle_apb_requester.sv",
   "tb/kwle_stream_source.sv",
   "tb/kwle_noc_memory.sv",
   "tb/kwle_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=dr1 +seed=11",
   "+test=dr3 +seed=12 +then=response_hold +then_seed=31",
   "+test=dr4 +seed=13",
   "+test=dr5 +seed=14",
   "+test=regs +seed=15",
   "+test=reset_core +seed=16 +then=core_reset_abort +then_seed=33",
   "+test=reset_apb +seed=17 +then=apb_reset_status +then_seed=32",
   "+test=reset_both +seed=18 +verilator+rand+reset+2 +verilator+seed+18",
   "+test=reset_cdc +seed=19",
   "+test=abort +seed=20 +then=abort_slow_port +then_seed=34",
   "+test=stream_errors +seed=21"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/main.cpp",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_128x64",
  "fakeregfile_64x64",
  "kwle_engine"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/kwle_top.sdc"
  ]
 },
 "goal": {
  "figure": "bench_pixels_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ]
}
