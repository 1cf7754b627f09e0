rtl/rosehip_pkg.sv
rtl/rosehip_clock_gate.sv
rtl/rosehip_tile_filter_taps.sv
rtl/rosehip_tile_setup.sv
rtl/rosehip_tile_capture.sv
rtl/rosehip_tile_horizontal.sv
rtl/rosehip_tile_vertical.sv
rtl/rosehip_tile_correction.sv
rtl/rosehip_tile_satd.sv
rtl/rosehip_tile.sv
