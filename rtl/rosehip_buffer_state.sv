// Buffer states

module rosehip_buffer_state (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [1:0] load_end,
  input  logic [1:0] copy_done,
  input  logic [1:0] release_admitted,
  input  logic [1:0] walk_freed,
  output logic [1:0] buffer_free,
  output logic [1:0] buffer_loaded,
  output logic [1:0] buffer_ready
);

  typedef enum logic [1:0] {
    FREE,
    LOADED,
    READY,
    RELEASED
  } buffer_state_t;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    buffer_state_t state;

    // Step through free, loaded, ready and released
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        state <= FREE;
      end else begin
        case (state)
          FREE:     if (load_end[b])         state <= LOADED;
          LOADED:   if (copy_done[b])        state <= READY;
          READY:    if (release_admitted[b]) state <= RELEASED;
          RELEASED: if (walk_freed[b])       state <= FREE;
        endcase
      end
    end

    assign buffer_free[b]   = state == FREE;
    assign buffer_loaded[b] = state == LOADED;
    assign buffer_ready[b]  = state == READY;
  end

endmodule
