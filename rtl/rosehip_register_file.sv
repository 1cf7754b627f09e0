// AHB-Lite register file

module rosehip_register_file (
  input  logic        hclk,
  input  logic        hreset_n,
  input  logic        scan_en,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // Registers
  input  logic [4:0]  status,
  output logic [7:0]  tile_enable,
  output logic [17:0] geometry [2]
);

  localparam logic [31:0] IDENTITY = 32'h5052_4F46;

  localparam int SELECT_IDENTITY  = 0;
  localparam int SELECT_ENABLE    = 1;
  localparam int SELECT_STATUS    = 2;
  localparam int SELECT_GEOMETRY0 = 3;
  localparam int SELECT_GEOMETRY1 = 4;

  // Decode the word address
  logic [4:0] address_select;

  always_comb begin
    address_select = '0;
    unique case (haddr[11:2])
      10'h000: address_select[SELECT_IDENTITY]  = 1'b1;
      10'h001: address_select[SELECT_ENABLE]    = 1'b1;
      10'h002: address_select[SELECT_STATUS]    = 1'b1;
      10'h004: address_select[SELECT_GEOMETRY0] = 1'b1;
      10'h005: address_select[SELECT_GEOMETRY1] = 1'b1;
      default: address_select = '0;
    endcase
  end

  // Capture the address phase
  // These registers are not held in reset, so that a transfer whose address
  // phase completes while the logic is in reset is performed afterwards. A
  // phase captured after the release waits at most three cycles with the
  // logic in reset, so one that has waited four is stale from before the
  // reset: the age's third bit is set after three cycles waited, the edge
  // that ends the fourth drops the phase, and hreadyout rises in the fifth
  // cycle in reset. The age is a shift register rather than a count, so
  // that it settles from any start state within three cycles of reset.
  // Only the delayed reset is read here, because the synchronizer's own
  // output falls asynchronously.
  logic       phase_active;
  logic       phase_write;
  logic [4:0] phase_select;
  logic [2:0] phase_age;
  logic       stale;

  assign stale = ~hreset_n & phase_age[2];

  always_ff @(posedge hclk) begin
    if (hready) begin
      phase_active <= hsel & htrans[1];
      phase_write  <= hwrite;
      phase_select <= address_select;
      phase_age    <= 3'd0;
    end else begin
      phase_active <= phase_active & ~stale;
      phase_age    <= {phase_age[1:0], ~hreset_n};
    end
  end

  // Answer ERROR to an unmapped word or a write to a read-only register
  // The first cycle holds the phase registers, because hready is low, so the
  // error term stays high in the second. The second-cycle register has no
  // reset: it loads zero on every edge of the reset.
  logic bad_access;
  logic error_response;
  logic response_second;

  assign bad_access = ~|phase_select
                    | (phase_write & (phase_select[SELECT_IDENTITY] | phase_select[SELECT_STATUS]));
  assign error_response = phase_active & hreset_n & bad_access;

  always_ff @(posedge hclk) begin
    response_second <= error_response & ~response_second;
  end

  assign hresp = error_response | response_second;

  // Hold the data phase until the logic leaves reset, and for the first ERROR cycle
  assign hreadyout = (~(phase_active & ~hreset_n) & ~error_response) | response_second;

  // Write in the data phase
  logic write_strobe;

  assign write_strobe = phase_active & phase_write & hreset_n;

  logic enable_clock;

  rosehip_clock_gate u_enable_gate (
    .clk         (hclk),
    .enable      ((write_strobe & phase_select[SELECT_ENABLE]) | ~hreset_n),
    .test_enable (scan_en),
    .gated_clk   (enable_clock)
  );

  always_ff @(posedge enable_clock) begin
    if (!hreset_n) begin
      tile_enable <= 8'hFF;
    end else begin
      tile_enable <= hwdata[7:0];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_geometry
    logic        geometry_clock;
    logic [17:0] fields;

    rosehip_clock_gate u_geometry_gate (
      .clk         (hclk),
      .enable      ((write_strobe & phase_select[SELECT_GEOMETRY0 + b]) | ~hreset_n),
      .test_enable (scan_en),
      .gated_clk   (geometry_clock)
    );

    // Fields: origin_y, origin_x, height_code, width_code
    always_ff @(posedge geometry_clock) begin
      if (!hreset_n) begin
        fields <= {7'd32, 7'd32, 2'd2, 2'd2};
      end else begin
        fields <= {hwdata[22:16], hwdata[14:8], hwdata[3:0]};
      end
    end

    assign geometry[b] = fields;
  end

  // Read in the data phase
  always_comb begin
    hrdata = '0;
    if (phase_select[SELECT_IDENTITY]) begin
      hrdata = IDENTITY;
    end
    if (phase_select[SELECT_ENABLE]) begin
      hrdata[7:0] = tile_enable;
    end
    if (phase_select[SELECT_STATUS]) begin
      hrdata[4:0] = status;
    end
    for (int b = 0; b < 2; b++) begin
      if (phase_select[SELECT_GEOMETRY0 + b]) begin
        hrdata[3:0]   = geometry[b][3:0];
        hrdata[14:8]  = geometry[b][10:4];
        hrdata[22:16] = geometry[b][17:11];
      end
    end
  end

endmodule
