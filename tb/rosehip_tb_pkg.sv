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

  // Units with clock gates: the eight tiles, then the top's units by instance
  localparam int TILES = 8;
  localparam int UNIT_COMMAND_QUEUE = 8;
  localparam int UNIT_CORNER_VECTORS = 9;
  localparam int UNIT_DISPATCHER = 10;
  localparam int UNIT_VECTOR_STEPPER = 11;
  localparam int UNIT_FEEDER = 12;
  localparam int UNIT_RESULT_COLLECTOR = 13;
  localparam int UNIT_FETCH_WRITER = 14;
  localparam int UNIT_FETCH_BUFFER = 15;
  localparam int UNIT_CONFIG_COPY = 16;
  localparam int UNIT_REGISTER_FILE = 17;
  localparam int UNIT_OTHER = 18;
  localparam int UNITS = 19;

  // Gated clock edges and clock gates of each unit, counted by the bound probes
  int unsigned gate_edges [UNITS];
  int          gate_count [UNITS];
  int          tile_checkers = 0;
  bit          gate_checks_bound = 1'b0;
  bit          gates_armed = 1'b0;

  // Idle cycles of each unit, and the cycles judged
  int          idle_run [UNITS];
  int unsigned seen_edges [UNITS];
  longint      idle_checked [UNITS];
  int          latest_edge [UNITS];

  function automatic string unit_name(int unit);
    case (unit)
      UNIT_COMMAND_QUEUE: return "command queue";
      UNIT_CORNER_VECTORS: return "corner vectors";
      UNIT_DISPATCHER: return "dispatcher";
      UNIT_VECTOR_STEPPER: return "vector stepper";
      UNIT_FEEDER: return "feeder";
      UNIT_RESULT_COLLECTOR: return "result collector";
      UNIT_FETCH_WRITER: return "fetch writer";
      UNIT_FETCH_BUFFER: return "fetch input buffer";
      UNIT_CONFIG_COPY: return "configuration copy";
      UNIT_REGISTER_FILE: return "register file";
      UNIT_OTHER: return "no known unit";
      default: return $sformatf("tile %0d", unit);
    endcase
  endfunction

  // Find the unit of an instance from its path. Netlists keep the RTL's
  // instance names, flattened ones as escaped names, so the same search
  // serves RTL and gates.
  function automatic int gate_unit(string path);
    int start;
    string name;
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "g_tile[")
        return path.getc(i + 7) - 8'h30;
    start = -1;
    for (int i = 0; i + 4 < path.len(); i++)
      if (path.substr(i, i + 4) == ".dut.") begin
        start = i + 5;
        break;
      end
    if (start < 0)
      return UNIT_OTHER;
    if (path.getc(start) == 8'h5C)
      start++;
    name = "";
    for (int i = start; i < path.len() && path.getc(i) != 8'h2E && path.getc(i) != 8'h20; i++)
      name = {name, path.substr(i, i)};
    case (name)
      "u_command_queue": return UNIT_COMMAND_QUEUE;
      "u_corner_vectors": return UNIT_CORNER_VECTORS;
      "u_dispatcher": return UNIT_DISPATCHER;
      "u_vector_stepper": return UNIT_VECTOR_STEPPER;
      "u_feeder": return UNIT_FEEDER;
      "u_result_collector": return UNIT_RESULT_COLLECTOR;
      "u_fetch_writer": return UNIT_FETCH_WRITER;
      "u_fetch_buffer": return UNIT_FETCH_BUFFER;
      "u_config_copy": return UNIT_CONFIG_COPY;
      "u_register_file": return UNIT_REGISTER_FILE;
      default: return UNIT_OTHER;
    endcase
  endfunction

  // Cycles after a unit's last busy cycle in which its gated clocks may still
  // run: one for the registered enable and one for the gate's latch. The
  // register file leaves hresetn four hclk edges after its release.
  function automatic int gate_grace(int unit);
    case (unit)
      UNIT_REGISTER_FILE: return 5;
      default: return 2;
    endcase
  endfunction

  // Units whose gates run continuously, so that they are not judged against
  // idle stretches
  function automatic string gate_exempt(int unit);
    case (unit)
      UNIT_CONFIG_COPY: return "the copy handshake runs continuously";
      default: return "";
    endcase
  endfunction

  // Judge the gated clock edges of a unit since the last call, then note
  // whether the unit was busy in the cycle that is ending
  function automatic void observe_unit(int unit, bit busy);
    int unsigned edges;
    edges = gate_edges[unit];
    if (gates_armed && gate_exempt(unit) == "") begin
      if (edges != seen_edges[unit]) begin
        if (idle_run[unit] > latest_edge[unit])
          latest_edge[unit] = idle_run[unit];
        if (idle_run[unit] >= gate_grace(unit))
          fail($sformatf("%s: %0d gated clock edges %0d cycles after it was last busy", unit_name(unit),
                         edges - seen_edges[unit], idle_run[unit]));
      end else if (idle_run[unit] >= gate_grace(unit)) begin
        idle_checked[unit]++;
      end
    end
    seen_edges[unit] = edges;
    if (busy)
      idle_run[unit] = 0;
    else if (idle_run[unit] < 1000000)
      idle_run[unit]++;
  endfunction

  // Print what the gate checks judged, and fail where a probe is missing.
  // The sign-off bench has no gate checks, because they bind into the design.
  function automatic void report_gates(bit required);
    int     tile_gates;
    longint tiles_idle;
    if (!gate_checks_bound && !required) begin
      $display("clock gate checks are not compiled into this build");
      return;
    end
    if (!gate_checks_bound)
      fail("+gate_checks given, but the clock gate checks are not compiled in");
    tile_gates = 0;
    tiles_idle = 0;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (unit < TILES) begin
        tile_gates += gate_count[unit];
        tiles_idle += idle_checked[unit];
      end else if (unit != UNIT_OTHER && gate_exempt(unit) != "")
        $display("clock gates of the %s: %0d, not judged because %s", unit_name(unit), gate_count[unit],
                 gate_exempt(unit));
      else if (unit != UNIT_OTHER)
        $display("clock gates of the %s: %0d, %0d idle cycles judged, last edge %0d cycles after busy",
                 unit_name(unit), gate_count[unit], idle_checked[unit], latest_edge[unit]);
    end
    $display("clock gates of the tiles: %0d, %0d idle tile cycles judged", tile_gates, tiles_idle);
    for (int unit = 0; unit < UNIT_OTHER; unit++)
      if (gate_count[unit] == 0)
        fail($sformatf("no clock gate probe in the %s", unit_name(unit)));
    if (gate_count[UNIT_OTHER] != 0)
      fail($sformatf("%0d clock gates outside every known unit", gate_count[UNIT_OTHER]));
    if (tile_checkers != TILES)
      fail($sformatf("%0d tile gate checkers bound, expected %0d", tile_checkers, TILES));
  endfunction

endpackage
