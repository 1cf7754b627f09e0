// Reset unknown check

`timescale 1ps/1ps

module reset_unknown;

  localparam int CLK_HIGH = 444;
  localparam int CLK_LOW = 445;
  localparam int HCLK_HALF = 1000;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;
  localparam int CONTROLS = 13;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;

  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [7:0]   cmd_id = '0;
  logic         cmd_buffer = 1'b0;
  logic         cmd_last = 1'b0;
  logic         cmd_release = 1'b0;
  logic         cmd_six_parameter = 1'b0;
  logic [17:0]  cmd_mv [6] = '{default: '0};
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [7:0]   res_id;
  logic [31:0]  res_cost;
  logic         fetch_valid = 1'b0;
  logic         fetch_ready;
  logic [127:0] fetch_data = '0;
  logic         fetch_buffer = 1'b0;
  logic         fetch_last = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic [35:0]  scan_out;

  // A bus with one slave returns that slave's ready
`ifdef RESET_NETLIST
  // The bus holds hready high while hresetn is asserted. An unknown hreadyout would
  // otherwise stay unknown round the loop through hready in the netlist's cells, where the
  // RTL's if statement takes it as false and leaves the loop.
  assign hready = hresetn ? hreadyout : 1'b1;
`else
  assign hready = hreadyout;
`endif

  always #(clk ? CLK_HIGH : CLK_LOW) clk = ~clk;
  always #HCLK_HALF hclk = ~hclk;

  rosehip dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_id            (cmd_id),
    .cmd_buffer        (cmd_buffer),
    .cmd_last          (cmd_last),
    .cmd_release       (cmd_release),
    .cmd_six_parameter (cmd_six_parameter),
    .cmd_mv0_x         (cmd_mv[0]),
    .cmd_mv0_y         (cmd_mv[1]),
    .cmd_mv1_x         (cmd_mv[2]),
    .cmd_mv1_y         (cmd_mv[3]),
    .cmd_mv2_x         (cmd_mv[4]),
    .cmd_mv2_y         (cmd_mv[5]),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_id            (res_id),
    .res_cost          (res_cost),
    .fetch_valid       (fetch_valid),
    .fetch_ready       (fetch_ready),
    .fetch_data        (fetch_data),
    .fetch_buffer      (fetch_buffer),
    .fetch_last        (fetch_last),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (3'b010),
    .hburst            (3'b000),
    .hprot             (4'b0011),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hrdata            (hrdata),
    .hresp             (hresp),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  // Name the control outputs and the tile cost flags behind res_valid
  logic [CONTROLS-1:0] controls;
  string names [CONTROLS];

  assign controls[0] = cmd_ready;
  assign controls[1] = res_valid;
  assign controls[2] = fetch_ready;
  assign controls[3] = hreadyout;
  assign controls[4] = hresp;
`ifdef RESET_NETLIST
  // The netlist keeps each tile instance under its generate name as one escaped identifier
  assign controls[5] = dut.\g_tile[0].u_tile .cost_valid;
  assign controls[6] = dut.\g_tile[1].u_tile .cost_valid;
  assign controls[7] = dut.\g_tile[2].u_tile .cost_valid;
  assign controls[8] = dut.\g_tile[3].u_tile .cost_valid;
  assign controls[9] = dut.\g_tile[4].u_tile .cost_valid;
  assign controls[10] = dut.\g_tile[5].u_tile .cost_valid;
  assign controls[11] = dut.\g_tile[6].u_tile .cost_valid;
  assign controls[12] = dut.\g_tile[7].u_tile .cost_valid;
`else
  for (genvar t = 0; t < 8; t++) begin : g_cost
    assign controls[5 + t] = dut.g_tile[t].u_tile.cost_valid;
  end
`endif

  initial begin
    names[0] = "cmd_ready";
    names[1] = "res_valid";
    names[2] = "fetch_ready";
    names[3] = "hreadyout";
    names[4] = "hresp";
    for (int t = 0; t < 8; t++) begin
      names[5 + t] = $sformatf("g_tile[%0d].u_tile.cost_valid", t);
    end
  end

  // Watch each control from the end of its own domain's reset on
  // Only hreadyout and hresp belong to hclk.
  localparam logic [CONTROLS-1:0] FABRIC = (1 << 3) | (1 << 4);
  logic [CONTROLS-1:0] watching = '0;
  logic [CONTROLS-1:0] reported = '0;
  int unknowns = 0;

  function automatic void judge(string when);
    for (int i = 0; i < CONTROLS; i++) begin
      if (watching[i] && $isunknown(controls[i]) && !reported[i]) begin
        reported[i] = 1'b1;
        unknowns++;
        $display("reset: FAIL %s is %b at %0t ps (%s)", names[i], controls[i], $time, when);
      end
    end
  endfunction

  always @(controls) begin
    judge("on a change");
  end

  always @(posedge clk) begin
    judge("at a clk edge");
  end

  always @(posedge hclk) begin
    judge("at an hclk edge");
  end

  // Drive inputs half a period after their clock's edge
  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
    #(CLK_HIGH);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
    #(HCLK_HALF);
  endtask

  // Run one AHB-Lite transfer with no wait states expected
  task automatic ahb_transfer(input logic write, input logic [11:0] address,
                              input logic [31:0] data, output logic [31:0] read_data);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hclk_cycles(1);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    @(posedge hclk);
    while (hreadyout !== 1'b1) begin
      @(posedge hclk);
    end
    read_data = hrdata;
    #(HCLK_HALF);
  endtask

  logic [31:0] identity;
  logic [31:0] ignored;
  logic seen_cmd_ready = 1'b0;
  logic seen_fetch_ready = 1'b0;

  initial begin
    // Run the clocks from an unknown state, then hold both resets for their minimum length
    // hresetn is released just after an hclk edge, as AHB requires.
    clk_cycles(3);
    fork
      begin
        rst_n = 1'b0;
        clk_cycles(RESET_CYCLES);
        $display("reset: rst_n held for %0d clk cycles, watching from %0t ps", RESET_CYCLES, $time);
        watching = watching | ~FABRIC;
        judge("at the end of rst_n");
        rst_n = 1'b1;
      end
      begin
        @(posedge hclk);
        #(HCLK_HALF);
        hresetn = 1'b0;
        hclk_cycles(RESET_CYCLES);
        $display("reset: hresetn held for %0d hclk cycles, watching from %0t ps", RESET_CYCLES, $time);
        watching = watching | FABRIC;
        judge("at the end of hresetn");
        @(posedge hclk);
        #100;
        hresetn = 1'b1;
      end
    join

    // Idle
    clk_cycles(IDLE_CYCLES);
    seen_cmd_ready = cmd_ready === 1'b1;
    seen_fetch_ready = fetch_ready === 1'b1;
    $display("reset: %0d idle cycles done at %0t ps", IDLE_CYCLES, $time);

    // One short transfer on each port
    ahb_transfer(1'b1, 12'h004, 32'h0000_00ff, ignored);
    ahb_transfer(1'b0, 12'h000, 32'h0, identity);
    clk_cycles(1);
    fetch_valid = 1'b1;
    fetch_data = 128'h1;
    clk_cycles(1);
    while (fetch_ready !== 1'b1) begin
      clk_cycles(1);
    end
    fetch_valid = 1'b0;
    cmd_valid = 1'b1;
    cmd_id = 8'h5a;
    clk_cycles(1);
    while (cmd_ready !== 1'b1) begin
      clk_cycles(1);
    end
    cmd_valid = 1'b0;
    $display("reset: transfers done at %0t ps, IDENTITY reads %h", $time, identity);

    // Idle again
    clk_cycles(IDLE_CYCLES / 2);
    judge("at the end");

    if (!seen_cmd_ready || !seen_fetch_ready) begin
      $display("reset: FAIL cmd_ready or fetch_ready was not high after the idle cycles");
      unknowns++;
    end
    if (identity !== 32'h5052_4F46) begin
      $display("reset: FAIL IDENTITY read %h", identity);
      unknowns++;
    end
    if (unknowns != 0) begin
      $display("RESET FAIL (%0d)", unknowns);
      $fatal(1, "reset: %0d controls unknown", unknowns);
    end
    $display("RESET PASS");
    $finish;
  end

endmodule
