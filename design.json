{
 "top": "tunny_aead",
 "files": [
  "rtl/tunny_sync.sv",
  "rtl/tunny_reset_sync.sv",
  "rtl/tunny_clock_gate.sv",
  "rtl/tunny_clock_mux.sv",
  "rtl/tunny_skid.sv",
  "rtl/tunny_queue.sv",
  "rtl/tunny_aes_ring.sv",
  "rtl/tunny_aes_round.sv",
  "rtl/tunny_aes_sbox.sv",
  "rtl/tunny_apb.sv",
  "rtl/tunny_combiner.sv",
  "rtl/tunny_ghash.sv",
  "rtl/tunny_key_expand.sv",
  "rtl/tunny_keystream.sv",
  "rtl/tunny_orderer.sv",
  "rtl/tunny_output.sv",
  "rtl/tunny_parser.sv",
  "rtl/tunny_realign.sv",
  "rtl/tunny_release.sv",
  "rtl/tunny_session_table.sv",
  "rtl/tunny_sram_256x128.sv",
  "rtl/tunny_sram_256x64.sv",
  "rtl/tunny_sram_64x64.sv",
  "rtl/tunny_tag.sv",
  "rtl/tunny_aead.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.64,
   "target_ns": 0.64
  },
  {
   "port": "pclk",
   "period_ns": 4.0,
   "target_ns": 4.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tunny_tb",
  "files": [
   "model/tunny_model_pkg.sv",
   "tests/cases/tunny_vectors_pkg.sv",
   "tb/tunny_tb_pkg.sv",
   "tb/tunny_gather.sv",
   "tb/tunny_scatter.sv",
   "tb/tunny_ring_manager.sv",
   "tb/tunny_scoreboard.sv",
   "tb/tunny_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=vectors",
   "+test=random +seed=1",
   "+test=faults",
   "+test=held",
   "+test=keyload",
   "+test=mix",
   "+test=resets",
   "+test=throughput",
   "+test=workload",
   "+test=latency",
   "+test=apb",
   "+test=saturate"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/tunny_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/tunny_aead.func.sdc"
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
