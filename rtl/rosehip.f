rtl/rosehip_pkg.sv
rtl/rosehip_clock_gate.sv
rtl/rosehip_reset_sync.sv
rtl/rosehip_tile_filter_taps.sv
rtl/rosehip_tile_setup.sv
rtl/rosehip_tile_capture.sv
rtl/rosehip_tile_horizontal.sv
rtl/rosehip_tile_vertical.sv
rtl/rosehip_tile_correction.sv
rtl/rosehip_tile_satd.sv
rtl/rosehip_tile.sv
rtl/rosehip_window_bank.sv
rtl/rosehip_original_bank.sv
rtl/rosehip_fetch_buffer.sv
rtl/rosehip_fetch_writer.sv
rtl/rosehip_buffer_state.sv
rtl/rosehip_command_queue.sv
rtl/rosehip_corner_vectors.sv
rtl/rosehip_dispatcher.sv
rtl/rosehip_vector_stepper.sv
rtl/rosehip_feeder.sv
rtl/rosehip_result_collector.sv
rtl/rosehip_register_file.sv
rtl/rosehip_config_copy.sv
rtl/rosehip_status_sync.sv
rtl/rosehip.sv
