// Affine filter taps

module rosehip_tile_filter_taps (
  input  logic [3:0] phase,
  output logic [1:0] tap0,
  output logic [3:0] tap1,
  output logic [6:0] tap2,
  output logic [5:0] tap3,
  output logic [3:0] tap4,
  output logic [1:0] tap5
);

  // Look up magnitudes
  // Taps 1 and 4 are negative in every phase and the others never are, so
  // the filters store magnitudes and subtract the two negative products.
  always_comb begin
    case (phase)
      4'd0:    {tap0, tap1, tap2, tap3, tap4, tap5} = {2'd0, 4'd0, 7'd64, 6'd0, 4'd0, 2'd0};
      4'd1:    {tap0, tap1, tap2, tap3, tap4, tap5} = {2'd1, 4'd3, 7'd63, 6'd4, 4'd2, 2'd1};
      4'd2:    {tap0, tap1, tap2, tap3, tap4, tap5} = {2'd1, 4'd5, 7'd62, 6'd8, 4'd3, 2'd1};
      4'd3:    {tap0, tap1, tap2, tap3, tap4, tap5} = {2'd2, 4'd8, 7'd60, 6'd13, 4'd4, 2'd1};
      4'd4:    {tap0, tap1, tap2, tap3, tap4, tap5} = {2'd3, 4'd10, 7'd58, 6'd17, 4'd5, 2'd1};
      4'd5:    {tap0, tap1, tap2, tap3, tap4, tap5} = {2'd3, 4'd11, 7'd52, 6'd26, 4'd8, 2'd2};
      4'd6:    {tap0, tap1, tap2, tap3, tap4, tap5} = {2'd2, 4'd9, 7'd47, 6'd31, 4'd10, 2'd3};
      4'd7:    {tap0, tap1, tap2, tap3, tap4, tap5} = {2'd3, 4'd11, 7'd45, 6'd34, 4'd10, 2'd3};
      4'd8:    {tap0, tap1, tap2, tap3, tap4, tap5} = {2'd3, 4'd11, 7'd40, 6'd40, 4'd11, 2'd3};
      4'd9:    {tap0, tap1, tap2, tap3, tap4, tap5} = {2'd3, 4'd10, 7'd34, 6'd45, 4'd11, 2'd3};
      4'd10:   {tap0, tap1, tap2, tap3, tap4, tap5} = {2'd3, 4'd10, 7'd31, 6'd47, 4'd9, 2'd2};
      4'd11:   {tap0, tap1, tap2, tap3, tap4, tap5} = {2'd2, 4'd8, 7'd26, 6'd52, 4'd11, 2'd3};
      4'd12:   {tap0, tap1, tap2, tap3, tap4, tap5} = {2'd1, 4'd5, 7'd17, 6'd58, 4'd10, 2'd3};
      4'd13:   {tap0, tap1, tap2, tap3, tap4, tap5} = {2'd1, 4'd4, 7'd13, 6'd60, 4'd8, 2'd2};
      4'd14:   {tap0, tap1, tap2, tap3, tap4, tap5} = {2'd1, 4'd3, 7'd8, 6'd62, 4'd5, 2'd1};
      default: {tap0, tap1, tap2, tap3, tap4, tap5} = {2'd1, 4'd2, 7'd4, 6'd63, 4'd3, 2'd1};
    endcase
  end

endmodule
