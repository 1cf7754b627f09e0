// Fetch input buffer

module rosehip_fetch_buffer (
  input  logic         clk,
  input  logic         port_reset_n,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [121:0] fetch_word,
  output logic         head_valid,
  output logic [121:0] head_word,
  input  logic         head_take
);

  logic         port_valid;
  logic         port_ready;
  logic         arrival;
  logic         last_slot;
  logic         capture_slot;
  logic         read_slot;
  logic [1:0]   held;
  logic [1:0]   count;
  logic [1:0]   held_next;
  logic         ready_register;
  logic [121:0] slot_word [2];

  // Sample the port handshake
  always_ff @(posedge clk) begin
    port_valid <= fetch_valid;
    port_ready <= fetch_ready;
  end

  assign arrival = port_valid & port_ready;

  // Pick the slot for the next capture
  // The last capture holds a beat only if the port was valid, so the slot
  // moves on only after an arrival.
  assign capture_slot = arrival ? ~last_slot : last_slot;

  // Capture beats straight from the port
  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic         slot_clock;
    logic [121:0] word;

    rosehip_clock_gate u_gate (
      .clk         (clk),
      .enable      (fetch_ready && capture_slot == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      word <= fetch_word;
    end

    assign slot_word[i] = word;
  end

  // Count the held beats
  assign count      = held + 2'(arrival);
  assign held_next  = count - 2'(head_take);
  assign head_valid = count != 2'd0;
  assign head_word  = slot_word[read_slot];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held      <= 2'd0;
      last_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      held      <= held_next;
      last_slot <= capture_slot;
      read_slot <= read_slot ^ head_take;
    end
  end

  // Assume a beat arrives whenever ready is high
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= (held_next + 2'(fetch_ready)) <= 2'd1;
    end
  end

  assign fetch_ready = ready_register & port_reset_n;

endmodule
