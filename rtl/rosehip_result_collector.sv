// Result collector

module rosehip_result_collector
  import rosehip_pkg::*;
(
  input  logic                  clk,
  input  logic                  port_reset_n,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // Tile costs
  input  logic [TILES-1:0]      cost_valid,
  input  logic [TILES-1:0][3:0] cost_tag,
  input  logic [TILES-1:0][23:0] cost_value,
  output logic [TILES-1:0]      cost_taken,

  // Allocation by the dispatcher
  input  logic                  reserve,
  input  logic [3:0]            reserve_size,
  input  logic                  allocate,
  input  logic [7:0]            allocate_id,
  output logic [3:0]            allocate_tag,
  output logic [4:0]            free_count,
  output logic                  collector_empty,

  // Result port
  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [7:0]            res_id,
  output logic [23:0]           res_cost
);

  // Capture the tile costs after their flight
  logic [TILES-1:0]       capture_valid;
  logic [TILES-1:0][3:0]  capture_tag;
  logic [TILES-1:0][23:0] capture_value;
  logic [TILES-1:0]       acknowledged;

  always_ff @(posedge clk) begin
    capture_valid <= cost_valid;
    capture_tag   <= cost_tag;
    capture_value <= cost_value;
  end

  // Take one new cost a cycle, lowest tile first
  // The members of a group sit on tiles in command order, so costs that
  // arrive together leave in the order in which they are written.
  logic [TILES-1:0] waiting;
  logic [TILES-1:0] selected;
  logic             write_valid;
  logic [3:0]       write_tag;
  logic [23:0]      write_value;

  assign waiting = capture_valid & ~acknowledged;

  always_comb begin
    selected    = '0;
    write_tag   = '0;
    write_value = '0;
    for (int t = TILES - 1; t >= 0; t--) begin
      if (waiting[t]) begin
        selected    = TILES'(1) << t;
        write_tag   = capture_tag[t];
        write_value = capture_value[t];
      end
    end
  end

  assign write_valid = waiting != '0;

  // Acknowledge each cost once
  // The tile drops cost_valid after it sees the pulse, and the cost is not
  // taken again until its valid has been seen low.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledged <= '0;
      cost_taken   <= '0;
    end else begin
      acknowledged <= (acknowledged | selected) & capture_valid;
      cost_taken   <= selected;
    end
  end

  // Entries in command order
  logic [7:0]  entry_id [RESULT_DEPTH];
  logic [23:0] entry_cost [RESULT_DEPTH];
  logic [RESULT_DEPTH-1:0] arrived;
  logic [3:0]  allocate_pointer;
  logic [3:0]  offer_pointer;

  assign allocate_tag = allocate_pointer;

  for (genvar i = 0; i < RESULT_DEPTH; i++) begin : g_entry
    logic        id_clock;
    logic        cost_clock;
    logic [7:0]  id;
    logic [23:0] cost;

    rosehip_clock_gate u_id_gate (
      .clk         (clk),
      .enable      (allocate && allocate_pointer == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (id_clock)
    );

    rosehip_clock_gate u_cost_gate (
      .clk         (clk),
      .enable      (write_valid && write_tag == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (cost_clock)
    );

    always_ff @(posedge id_clock) begin
      id <= allocate_id;
    end

    always_ff @(posedge cost_clock) begin
      cost <= write_value;
    end

    assign entry_id[i]   = id;
    assign entry_cost[i] = cost;
  end

  // Offer the head entry
  // A cost for the head goes straight to the result register, so that the
  // port sees it two cycles after cost_valid at the tile. res_ready moves
  // the result register and the head directly, because a registered ready
  // would offer a taken cost twice.
  logic        head_bypass;
  logic        head_available;
  logic [23:0] head_cost;
  logic        load_result;

  assign head_bypass    = write_valid && write_tag == offer_pointer;
  assign head_available = arrived[offer_pointer] | head_bypass;
  assign head_cost      = arrived[offer_pointer] ? entry_cost[offer_pointer] : write_value;
  assign load_result    = head_available & (~res_valid | res_ready);

  logic result_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid     <= 1'b0;
      arrived          <= '0;
      offer_pointer    <= '0;
      allocate_pointer <= '0;
    end else begin
      if (load_result) begin
        result_valid <= 1'b1;
      end else if (res_ready) begin
        result_valid <= 1'b0;
      end
      for (int i = 0; i < RESULT_DEPTH; i++) begin
        if (load_result && offer_pointer == 4'(i)) begin
          arrived[i] <= 1'b0;
        end else if (write_valid && write_tag == 4'(i)) begin
          arrived[i] <= 1'b1;
        end
      end
      offer_pointer    <= offer_pointer + 4'(load_result);
      allocate_pointer <= allocate_pointer + 4'(allocate);
    end
  end

  assign res_valid = result_valid & port_reset_n;

  logic result_clock;

  rosehip_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (load_result),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    res_id   <= entry_id[offer_pointer];
    res_cost <= head_cost;
  end

  // Count entries from the group start until the cost leaves the port
  // The port transfer is counted from registered copies, one cycle late.
  logic       sample_valid;
  logic       sample_ready;
  logic [4:0] used;

  always_ff @(posedge clk) begin
    sample_valid <= res_valid;
    sample_ready <= res_ready;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      used <= '0;
    end else begin
      used <= used + (reserve ? 5'(reserve_size) : 5'd0) - 5'(sample_valid & sample_ready);
    end
  end

  assign free_count      = 5'(RESULT_DEPTH) - used;
  assign collector_empty = used == 5'd0;

endmodule
