// Configuration copy

module rosehip_config_copy (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        hclk,
  input  logic        hreset_n,
  input  logic        scan_en,

  // Fabric registers
  input  logic [7:0]  tile_enable,
  input  logic [17:0] geometry [2],

  // Compute copies
  input  logic [1:0]  buffer_loaded,
  output logic [1:0]  copy_done,
  output logic [7:0]  enable_copy,
  output logic [1:0]  width_code [2],
  output logic [1:0]  height_code [2],
  output logic [6:0]  origin_x [2],
  output logic [6:0]  origin_y [2]
);

  logic        request;
  logic [1:0]  acknowledge_sync;
  logic        acknowledge;
  logic [1:0]  request_sync;
  logic [43:0] holding;

  // Fabric side: capture the registers while the request is high
  // The holding register changes only while the request is high and the
  // acknowledge low, so it is stable whenever the compute side copies it.
  // It has no reset, and it is not loaded while the fabric logic is in reset.
  always_ff @(posedge hclk) begin
    request_sync <= {request_sync[0], request};
  end

  logic capture;
  logic holding_clock;

  assign capture = request_sync[1] & ~acknowledge & hreset_n;

  rosehip_clock_gate u_holding_gate (
    .clk         (hclk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    holding <= {tile_enable, geometry[1], geometry[0]};
  end

  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= 1'b1;
    end else if (!request_sync[1]) begin
      acknowledge <= 1'b0;
    end
  end

  // Compute side: raise the request, copy on the acknowledge, then wait for
  // the acknowledge to fall
  // The acknowledge synchronizer has no reset, so after a reset of either
  // side the request waits for the true acknowledge to be low.
  logic       complete;
  logic [1:0] pending;

  always_ff @(posedge clk) begin
    acknowledge_sync <= {acknowledge_sync[0], acknowledge};
  end

  assign complete = request & acknowledge_sync[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request <= 1'b0;
      pending <= '0;
    end else if (!request && !acknowledge_sync[1]) begin
      request <= 1'b1;
      pending <= buffer_loaded;
    end else if (complete) begin
      request <= 1'b0;
      pending <= '0;
    end
  end

  assign copy_done = complete ? pending : 2'b00;

  // Renew the enables every round
  logic enable_clock;

  rosehip_clock_gate u_enable_gate (
    .clk         (clk),
    .enable      (complete | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (enable_clock)
  );

  always_ff @(posedge enable_clock) begin
    if (!reset_n) begin
      enable_copy <= '0;
    end else begin
      enable_copy <= holding[43:36];
    end
  end

  // Copy a buffer's geometry after its load has ended
  // Width and height codes of 3 are stored as 2.
  for (genvar b = 0; b < 2; b++) begin : g_geometry
    logic        geometry_clock;
    logic [17:0] held;
    logic [1:0]  width;
    logic [1:0]  height;
    logic [6:0]  column;
    logic [6:0]  line;

    assign held = holding[18*b +: 18];

    rosehip_clock_gate u_geometry_gate (
      .clk         (clk),
      .enable      (complete & pending[b]),
      .test_enable (scan_en),
      .gated_clk   (geometry_clock)
    );

    always_ff @(posedge geometry_clock) begin
      width  <= held[1:0] == 2'd3 ? 2'd2 : held[1:0];
      height <= held[3:2] == 2'd3 ? 2'd2 : held[3:2];
      column <= held[10:4];
      line   <= held[17:11];
    end

    assign width_code[b]  = width;
    assign height_code[b] = height;
    assign origin_x[b]    = column;
    assign origin_y[b]    = line;
  end

endmodule
