{
 "top": "kwle_engine",
 "files": [
  "rtl/kwle_tables_pkg.sv",
  "rtl/kwle_sram_256x64.sv",
  "rtl/kwle_rf_128x64.sv",
  "rtl/kwle_rf_64x64.sv",
  "rtl/kwle_clock_gate.sv",
  "rtl/kwle_sync.sv",
  "rtl/kwle_inbuf.sv",
  "rtl/release_1_2/kwle_hash.sv",
  "rtl/release_1_2/kwle_history.sv",
  "rtl/release_1_2/kwle_match.sv",
  "rtl/kwle_cache.sv",
  "rtl/kwle_symbol.sv",
  "rtl/kwle_stats.sv",
  "rtl/kwle_pack.sv",
  "rtl/kwle_ctrl.sv",
  "rtl/release_1_2/kwle_engine.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.943,
   "target_ns": 0.943
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "kwle_engine_tb",
  "files": [
   "tb/kwle_engine_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases",
   "tests/cases_1_2"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=bands +case=workload_1440x24 +expected=tests/cases_1_2",
   "+test=wide +seed=2 +expected=tests/cases_1_2",
   "+test=bands +case=dr3_long_copies +seed=3 +expected=tests/cases_1_2",
   "+test=screens +seed=4 +expected=tests/cases_1_2",
   "+test=dr1 +seed=5 +expected=tests/cases_1_2",
   "+test=dr5 +seed=6 +expected=tests/cases_1_2",
   "+test=small +seed=7 +expected=tests/cases_1_2",
   "+test=stalls +seed=8 +expected=tests/cases_1_2",
   "+test=tables +seed=9 +expected=tests/cases_1_2",
   "+test=reset +seed=10 +expected=tests/cases_1_2",
   "+test=conflicts +seed=11 +classes=short +expected=tests/cases_1_2",
   "+test=count +seed=12 +expected=tests/cases_1_2"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/main.cpp",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/kwle_engine.sdc"
  ]
 },
 "goal": {
  "figure": "bench_pixels_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
