// Dispatcher

module rosehip_dispatcher
  import rosehip_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // Command queue
  output logic [3:0]       read_index,
  input  logic [7:0]       read_id,
  input  logic             read_buffer,
  input  logic             read_six_parameter,
  input  logic [107:0]     read_vectors,
  output logic             pop,
  input  logic [3:0]       head,
  input  logic [4:0]       tail,

  // Corner vectors
  output logic             advance,
  output logic             flush,
  output logic             issue,
  output logic [4:0]       issue_pointer,
  input  logic             corner_valid,
  input  logic [4:0]       corner_pointer,
  input  logic             corner_buffer,
  input  logic             corner_last,
  input  logic             corner_release,
  input  logic             corner_geometry_valid,
  input  logic [7:0][22:0] corner_whole,
  input  logic [7:0]       corner_half,

  // Buffers and configuration
  input  logic [1:0]       buffer_ready,
  output logic [1:0]       release_admitted,
  input  logic [7:0]       enable_copy,
  input  logic [1:0]       width_code [2],
  input  logic [1:0]       height_code [2],

  // Result collector
  input  logic [4:0]       free_count,
  output logic             reserve,
  output logic [3:0]       reserve_size,
  output logic             allocate,
  output logic [7:0]       allocate_id,
  input  logic [3:0]       allocate_tag,

  // Candidate bus
  output logic [TILES-1:0] cand_load,
  output logic [3:0]       cand_tag,
  output logic             cand_six_parameter,
  output logic [1:0]       cand_width_code,
  output logic [1:0]       cand_height_code,
  output logic [17:0]      cand_mv0_x,
  output logic [17:0]      cand_mv0_y,
  output logic [17:0]      cand_mv1_x,
  output logic [17:0]      cand_mv1_y,
  output logic [17:0]      cand_mv2_x,
  output logic [17:0]      cand_mv2_y,

  // Walks
  output logic             walk_load,
  output logic             walk_buffer,
  output logic             walk_release,
  output logic             walk_permit,
  input  logic             walk_started,
  output logic             dispatch_idle
);

  // Cycles from the feeder's walk decision to bcast_walk_start at the
  // broadcast register output
  localparam int START_TO_BROADCAST = 4;
  localparam int PERMIT_COUNT = SETUP_CYCLES - START_TO_BROADCAST;

  // Decision stage and first candidate
  logic             decision_valid;
  logic [4:0]       decision_pointer;
  logic             decision_buffer;
  logic             decision_last;
  logic             decision_release;
  logic             decision_geometry_valid;
  logic             decision_pass;
  logic [7:0][22:0] decision_whole;
  logic [7:0]       decision_carry;
  logic [7:0][22:0] first_whole;
  logic [7:0]       first_carry;

  // Open group
  logic             group_open;
  logic             group_buffer;
  logic [7:0]       remaining;
  logic [2:0]       group_size;
  logic [3:0]       group_first;
  logic [3:0]       group_newest;

  // Group marks per queue entry
  logic [2:0]       entry_tile [QUEUE_DEPTH];
  logic             entry_end [QUEUE_DEPTH];
  logic [2:0]       entry_size [QUEUE_DEPTH];
  logic             entry_release [QUEUE_DEPTH];

  // Starts and loads
  logic [4:0]       closed_groups;
  logic             loading;
  logic             load_first;
  logic             walk_pending;
  logic [2:0]       setup_count;
  logic [4:0]       look;

  // Compare against the first candidate
  // The rounded vector is whole - carry, with carry set where the sum was an
  // exact positive half. Each bound is tested as the sign of one sum, so
  // that no subtraction precedes a comparison.
  logic [7:0] corner_carry;
  logic [7:0] in_range;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic signed [24:0] candidate;
      logic signed [24:0] first;
      logic signed [24:0] candidate_carry;
      logic signed [24:0] first_carry_wide;

      corner_carry[i]  = corner_half[i] && $signed(corner_whole[i]) > 23'sd0;
      candidate        = 25'($signed(corner_whole[i]));
      first            = 25'($signed(first_whole[i]));
      candidate_carry  = $signed({24'd0, corner_carry[i]});
      first_carry_wide = $signed({24'd0, first_carry[i]});
      in_range[i]      = candidate - first + 25'sd46 - candidate_carry + first_carry_wide >= 25'sd0
                         && first - candidate + 25'sd46 + candidate_carry - first_carry_wide >= 25'sd0;
    end
  end

  // Decide on the waiting command
  logic       decision_ready;
  logic       same_buffer;
  logic [7:0] offered;
  logic [7:0] chosen;
  logic [2:0] chosen_tile;
  logic [7:0] remaining_after;
  logic       close_with;
  logic       admit_first;
  logic       admit_member;
  logic       admit;
  logic       close_before;
  logic       close_after;
  logic       replay;

  assign decision_ready = buffer_ready[decision_buffer];
  assign same_buffer    = decision_buffer == group_buffer;
  assign offered        = group_open ? remaining : enable_copy;

  // Take the lowest enabled tile left
  always_comb begin
    chosen      = '0;
    chosen_tile = '0;
    for (int t = TILES - 1; t >= 0; t--) begin
      if (offered[t]) begin
        chosen      = 8'(1) << t;
        chosen_tile = 3'(t);
      end
    end
  end

  assign remaining_after = offered & ~chosen;
  assign close_with      = decision_last | decision_release | (remaining_after == 8'd0);

  assign admit_first  = decision_valid && !group_open && decision_ready && decision_geometry_valid
                        && enable_copy != 8'd0;
  assign admit_member = decision_valid && group_open && same_buffer && decision_geometry_valid
                        && decision_pass;
  assign close_before = decision_valid && group_open
                        && (!same_buffer || (decision_geometry_valid && !decision_pass));
  assign replay       = decision_valid && !decision_geometry_valid && decision_ready
                        && (!group_open || same_buffer);
  assign admit        = admit_first | admit_member;
  assign close_after  = admit & close_with;

  // Restart the corner pipeline
  // A replay recomputes a command whose buffer became ready after its
  // corners were taken. An admitted release also restarts, because the
  // commands behind it must wait for the buffer's next geometry.
  assign flush   = replay | (admit & decision_release);
  assign advance = (!decision_valid | admit_member) & ~flush;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decision_valid <= 1'b0;
    end else if (flush || admit_first) begin
      decision_valid <= 1'b0;
    end else if (advance) begin
      decision_valid <= corner_valid;
    end
  end

  // Hold the command under decision
  logic decision_clock;

  rosehip_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (advance & corner_valid),
    .test_enable (scan_en),
    .gated_clk   (decision_clock)
  );

  always_ff @(posedge decision_clock) begin
    decision_pointer        <= corner_pointer;
    decision_buffer         <= corner_buffer;
    decision_last           <= corner_last;
    decision_release        <= corner_release;
    decision_geometry_valid <= corner_geometry_valid;
    decision_pass           <= &in_range;
    decision_whole          <= corner_whole;
    decision_carry          <= corner_carry;
  end

  // Keep the first candidate's corners
  logic first_clock;

  rosehip_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (admit_first),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_whole <= decision_whole;
    first_carry <= decision_carry;
  end

  // Track the open group
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_open <= 1'b0;
    end else if (admit) begin
      group_open <= ~close_with;
    end else if (close_before) begin
      group_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (admit_first) begin
      group_buffer <= decision_buffer;
      group_first  <= decision_pointer[3:0];
      group_size   <= 3'd0;
    end else if (admit_member) begin
      group_size   <= group_size + 3'd1;
    end
    if (admit) begin
      remaining    <= remaining_after;
      group_newest <= decision_pointer[3:0];
    end
  end

  // Mark members and group ends in the queue
  logic [3:0] size_index;
  logic [2:0] size_value;

  assign size_index = admit_first ? decision_pointer[3:0] : group_first;
  assign size_value = admit_first ? 3'd0 : (admit_member ? group_size + 3'd1 : group_size);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_mark
    always_ff @(posedge clk) begin
      if (admit && decision_pointer[3:0] == 4'(i)) begin
        entry_tile[i] <= chosen_tile;
        entry_end[i]  <= close_with;
      end else if (close_before && group_newest == 4'(i)) begin
        entry_end[i]  <= 1'b1;
      end
      if ((close_after || close_before) && size_index == 4'(i)) begin
        entry_size[i]    <= size_value;
        entry_release[i] <= close_after & decision_release;
      end
    end
  end

  always_comb begin
    release_admitted = '0;
    release_admitted[decision_buffer] = admit & decision_release;
  end

  // Issue commands into the corner pipeline
  // Candidate loads share the queue's read port and go first.
  assign issue         = advance && !loading && look != tail;
  assign issue_pointer = look;
  assign read_index    = loading ? head : look[3:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      look <= '0;
    end else if (replay) begin
      look <= decision_pointer;
    end else if (flush) begin
      look <= decision_pointer + 5'd1;
    end else if (issue) begin
      look <= look + 5'd1;
    end
  end

  // Start the oldest closed group
  // It needs the previous walk to have begun and a collector entry for
  // every member.
  logic       start;
  logic [2:0] head_size;
  logic       head_end;
  logic [2:0] head_tile;

  assign head_size = entry_size[head];
  assign head_end  = entry_end[head];
  assign head_tile = entry_tile[head];

  assign start        = !loading && !walk_pending && closed_groups != 5'd0
                        && free_count > 5'(head_size);
  assign reserve      = start;
  assign reserve_size = 4'(head_size) + 4'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      closed_groups <= '0;
    end else begin
      closed_groups <= closed_groups + 5'(close_after | close_before) - 5'(start);
    end
  end

  // Load one member a cycle
  assign pop         = loading;
  assign allocate    = loading;
  assign allocate_id = read_id;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loading      <= 1'b0;
      load_first   <= 1'b0;
      walk_pending <= 1'b0;
      walk_load    <= 1'b0;
      cand_load    <= '0;
      setup_count  <= '0;
    end else begin
      if (start) begin
        loading <= 1'b1;
      end else if (loading && head_end) begin
        loading <= 1'b0;
      end
      load_first <= start;
      walk_load  <= loading & load_first;
      if (start) begin
        walk_pending <= 1'b1;
      end else if (walk_started) begin
        walk_pending <= 1'b0;
      end
      cand_load <= loading ? TILES'(1) << head_tile : '0;
      if (loading) begin
        setup_count <= '0;
      end else if (setup_count != 3'(PERMIT_COUNT)) begin
        setup_count <= setup_count + 3'd1;
      end
    end
  end

  assign walk_permit = walk_pending && !loading && setup_count == 3'(PERMIT_COUNT);

  // Drive the candidate bus
  logic candidate_clock;
  logic member_buffer;

  assign member_buffer = read_buffer;

  rosehip_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (loading),
    .test_enable (scan_en),
    .gated_clk   (candidate_clock)
  );

  always_ff @(posedge candidate_clock) begin
    cand_tag           <= allocate_tag;
    cand_six_parameter <= read_six_parameter;
    cand_width_code    <= width_code[member_buffer];
    cand_height_code   <= height_code[member_buffer];
    {cand_mv0_x, cand_mv0_y, cand_mv1_x, cand_mv1_y, cand_mv2_x, cand_mv2_y} <= read_vectors;
  end

  // Note the walk's buffer and release with its first member
  logic walk_clock;

  rosehip_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (loading & load_first),
    .test_enable (scan_en),
    .gated_clk   (walk_clock)
  );

  always_ff @(posedge walk_clock) begin
    walk_buffer  <= member_buffer;
    walk_release <= entry_release[head];
  end

  assign dispatch_idle = !group_open && closed_groups == 5'd0 && !loading && !walk_pending;

endmodule
