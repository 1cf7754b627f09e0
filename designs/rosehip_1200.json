{
 "top": "rosehip",
 "files": [
  "rtl/rosehip_pkg.sv",
  "rtl/rosehip_clock_gate.sv",
  "rtl/rosehip_reset_sync.sv",
  "rtl/rosehip_tile_filter_taps.sv",
  "rtl/rosehip_tile_setup.sv",
  "rtl/rosehip_tile_capture.sv",
  "rtl/rosehip_tile_horizontal.sv",
  "rtl/rosehip_tile_vertical.sv",
  "rtl/rosehip_tile_correction.sv",
  "rtl/rosehip_tile_satd.sv",
  "rtl/rosehip_tile.sv",
  "rtl/rosehip_window_bank.sv",
  "rtl/rosehip_original_bank.sv",
  "rtl/rosehip_fetch_buffer.sv",
  "rtl/rosehip_fetch_writer.sv",
  "rtl/rosehip_buffer_state.sv",
  "rtl/rosehip_command_queue.sv",
  "rtl/rosehip_corner_vectors.sv",
  "rtl/rosehip_dispatcher.sv",
  "rtl/rosehip_vector_stepper.sv",
  "rtl/rosehip_feeder.sv",
  "rtl/rosehip_result_collector.sv",
  "rtl/rosehip_register_file.sv",
  "rtl/rosehip_config_copy.sv",
  "rtl/rosehip_status_sync.sv",
  "rtl/rosehip.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.833,
   "target_ns": 0.833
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
   "tb/rosehip_tb_pkg.sv",
   "tb/rosehip_tb_ahb.sv",
   "tb/rosehip_tb.sv"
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
