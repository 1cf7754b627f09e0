{
 "top": "rosehip",
 "files": [
  "build/release_1_3/rtl/rosehip_pkg.sv",
  "build/release_1_3/rtl/rosehip_clock_gate.sv",
  "build/release_1_3/rtl/rosehip_reset_sync.sv",
  "build/release_1_3/rtl/rosehip_tile_filter_taps.sv",
  "build/release_1_3/rtl/rosehip_tile_setup.sv",
  "build/release_1_3/rtl/rosehip_tile_capture.sv",
  "build/release_1_3/rtl/rosehip_tile_horizontal.sv",
  "build/release_1_3/rtl/rosehip_tile_vertical.sv",
  "build/release_1_3/rtl/rosehip_tile_correction.sv",
  "build/release_1_3/rtl/rosehip_tile_satd.sv",
  "build/release_1_3/rtl/rosehip_tile.sv",
  "build/release_1_3/rtl/rosehip_window_bank.sv",
  "build/release_1_3/rtl/rosehip_original_bank.sv",
  "build/release_1_3/rtl/rosehip_fetch_buffer.sv",
  "build/release_1_3/rtl/rosehip_fetch_writer.sv",
  "build/release_1_3/rtl/rosehip_buffer_state.sv",
  "build/release_1_3/rtl/rosehip_command_queue.sv",
  "build/release_1_3/rtl/rosehip_corner_vectors.sv",
  "build/release_1_3/rtl/rosehip_dispatcher.sv",
  "build/release_1_3/rtl/rosehip_vector_stepper.sv",
  "build/release_1_3/rtl/rosehip_feeder.sv",
  "build/release_1_3/rtl/rosehip_result_collector.sv",
  "build/release_1_3/rtl/rosehip_register_file.sv",
  "build/release_1_3/rtl/rosehip_config_copy.sv",
  "build/release_1_3/rtl/rosehip_status_sync.sv",
  "build/release_1_3/rtl/rosehip.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.889,
   "target_ns": 0.889
  },
  {
   "port": "hclk",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "rosehip_tb",
  "files": [
   "build/release_1_3/tb/rosehip_tb_pkg.sv",
   "build/release_1_3/tb/rosehip_tb_ahb.sv",
   "build/release_1_3/tb/rosehip_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=review",
   "+test=backpressure +seed=3",
   "+test=enables +seed=4",
   "+test=resets +seed=5",
   "+test=ahb +seed=6",
   "+test=waiting",
   "+test=errors +seed=7",
   "+test=error_bursts +seed=8",
   "+test=error_resets +seed=9"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/rosehip_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x256",
  "rosehip_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/rosehip.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ]
}
