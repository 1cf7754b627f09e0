// Testbench helpers

`timescale 1ns/1ps

package rosehip_tb_pkg;

  // Register offsets
  localparam logic [11:0] ADDRESS_IDENTITY = 12'h000;
  localparam logic [11:0] ADDRESS_TILE_ENABLE = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_GEOMETRY0 = 12'h010;
  localparam logic [11:0] ADDRESS_GEOMETRY1 = 12'h014;

  // Register values
  localparam logic [31:0] IDENTITY_VALUE = 32'h5052_4F46;
  localparam logic [31:0] TILE_ENABLE_RESET = 32'h0000_00FF;
  localparam logic [31:0] GEOMETRY_RESET = 32'h0020_200A;
  localparam logic [31:0] GEOMETRY_MASK = 32'h007F_7F0F;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0015;

  bit bench_failed = 1'b0;

  // Stop the run on the first error. The caller runs on to the end of the
  // time step, so later errors are not printed and the run cannot pass.
  function automatic void fail(string message);
    if (bench_failed)
      return;
    bench_failed = 1'b1;
    $display("[%0.3f ns] ERROR %s", $realtime, message);
    $display("BENCH FAIL");
    $finish(0);
  endfunction

  function automatic logic [11:0] geometry_address(int buffer);
    return (buffer == 0) ? ADDRESS_GEOMETRY0 : ADDRESS_GEOMETRY1;
  endfunction

  // Decode a GEOMETRY value
  function automatic int geometry_width(logic [31:0] value);
    return 8 << ((value[1:0] == 2'd3) ? 2 : value[1:0]);
  endfunction

  function automatic int geometry_height(logic [31:0] value);
    return 8 << ((value[3:2] == 2'd3) ? 2 : value[3:2]);
  endfunction

  function automatic int geometry_subblocks(logic [31:0] value);
    return (geometry_width(value) / 4) * (geometry_height(value) / 4);
  endfunction

endpackage
