// Rosehip-PROF testbench

`timescale 1ns/1ps

module rosehip_tb;

  import rosehip_tb_pkg::*;

  // Case storage
  localparam int MAX_CUS = 128;
  localparam int MAX_BEATS = MAX_CUS * 896;
  localparam int MAX_COMMANDS = 8192;
  localparam int MAX_GROUPS = 8192;
  localparam int WINDOW_BEATS = 768;

  // Block sizes and limits
  localparam int QUEUE_DEPTH = 16;
  localparam int RESULT_DEPTH = 16;
  localparam int INPUT_BUFFER_DEPTH = 2;
  localparam int LATENCY_LIMIT = 30;
  localparam int RATE_LIMIT = 7100;
  localparam int GROUP_SPREAD_LIMIT = 8;

  localparam string RUNS = {"test=workload; test=random seed=1; test=random seed=2; test=review; ",
                            "test=backpressure seed=3; test=enables seed=4; test=resets seed=5; ",
                            "test=ahb seed=6; test=waiting; test=errors seed=7; test=error_bursts seed=8; ",
                            "test=error_bursts seed=10; test=error_resets seed=9; test=error_resets seed=11"};

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  // Command port
  logic        cmd_valid;
  logic        cmd_ready;
  logic [7:0]  cmd_id;
  logic        cmd_buffer;
  logic        cmd_last;
  logic        cmd_release;
  logic        cmd_six_parameter;
  logic [17:0] cmd_mv0_x;
  logic [17:0] cmd_mv0_y;
  logic [17:0] cmd_mv1_x;
  logic [17:0] cmd_mv1_y;
  logic [17:0] cmd_mv2_x;
  logic [17:0] cmd_mv2_y;

  // Result port
  logic        res_valid;
  logic        res_ready;
  logic [7:0]  res_id;
  logic [31:0] res_cost;

  // Fetch port
  logic         fetch_valid;
  logic         fetch_ready;
  logic [127:0] fetch_data;
  logic         fetch_buffer;
  logic         fetch_last;

  // AHB-Lite
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  // Test ports
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  rosehip dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_id(cmd_id),
    .cmd_buffer(cmd_buffer),
    .cmd_last(cmd_last),
    .cmd_release(cmd_release),
    .cmd_six_parameter(cmd_six_parameter),
    .cmd_mv0_x(cmd_mv0_x),
    .cmd_mv0_y(cmd_mv0_y),
    .cmd_mv1_x(cmd_mv1_x),
    .cmd_mv1_y(cmd_mv1_y),
    .cmd_mv2_x(cmd_mv2_x),
    .cmd_mv2_y(cmd_mv2_y),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_id(res_id),
    .res_cost(res_cost),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_data(fetch_data),
    .fetch_buffer(fetch_buffer),
    .fetch_last(fetch_last),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rosehip_tb_ahb ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp)
  );

  // Run settings
  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         hclk_phase_ns;
  longint      watchdog_cycles = 0;

  // Case files
  logic [31:0]  case_counts [0:2];
  logic [31:0]  case_geometry [0:MAX_CUS-1];
  logic [128:0] case_fetch [0:MAX_BEATS-1];
  logic [119:0] case_command [0:MAX_COMMANDS-1];
  logic [39:0]  case_expected [0:MAX_COMMANDS-1];
  logic [31:0]  case_group [0:MAX_GROUPS-1];

  int case_cus;
  int case_commands;
  int case_groups;
  int case_first_beat [MAX_CUS];
  int case_first_command [MAX_CUS];
  int case_command_cu [MAX_COMMANDS];
  int case_group_first [MAX_GROUPS];
  int case_group_members [MAX_GROUPS];
  int case_group_rows [MAX_GROUPS];

  // The sequence: the first unit_cus CUs of the case, repeated
  int unit_cus;
  int unit_commands;
  int unit_groups;
  int seq_cus;
  int seq_commands;
  int seq_groups;
  int seq_command_cu [];
  int command_group [];
  int group_first [];
  int group_members [];
  longint rows_end [];
  int cu_first_command [];
  int cu_release_group [];

  // Traffic state, cleared by every rst_n
  int     epoch = 0;
  int     loads_ended = 0;
  int     commands_accepted = 0;
  int     results_taken = 0;
  int     row_group = 0;
  bit     geometry_written [];
  int     cu_beats_accepted [];
  longint cu_first_offer_cycle [];
  longint accept_edge [];
  longint take_edge [];
  longint offer_cycle [];
  bit     offer_empty [];
  longint group_end_cycle [];

  // Driver controls
  int  fetch_gap_percent = 0;
  int  command_gap_percent = 0;
  int  ready_percent = 100;
  bit  ready_low = 1'b0;
  int  command_limit = 0;
  int  command_gap [];
  bit  fetch_pause = 1'b0;
  int  fetch_pause_cu = -1;
  int  fetch_pause_beat = 0;
  bit  fetch_paused = 1'b0;
  bit  auto_geometry = 1'b1;
  bit  track_walks = 1'b0;
  bit  check_spread = 1'b0;
  bit  check_queued_latency = 1'b0;

  // Monitors
  longint cycle = 0;
  bit     started = 1'b0;
  bit     monitoring = 1'b0;
  bit     walks_ready = 1'b0;
  longint reads_base = 0;
  longint previous_reads = 0;
  longint last_read_cycle = 0;
  longint last_take_cycle = 0;
  longint last_accept_cycle = 0;
  longint release_cycle = 0;
  bit     offer_active = 1'b0;
  bit     previous_res_valid = 1'b0;
  longint latency_max = -1;
  int     latency_command = -1;
  int     latency_count = 0;
  int     refills_waited = 0;
  int     clk_edges_low = 0;
  int     clk_edges_high = 0;
  bit     clk_reset_acted = 1'b0;
  int     grace_handshakes = 0;
  longint idle_walk_cycles = 0;
  bit     result_held = 1'b0;
  logic [7:0]  held_id = '0;
  logic [31:0] held_cost = '0;
  int     hclk_edges_low = 0;
  int     hreset_pulses = 0;

  // Values the bench last wrote, which a hresetn must not lose
  logic [31:0] enable_shadow = TILE_ENABLE_RESET;
  logic [31:0] geometry_shadow [2] = '{GEOMETRY_RESET, GEOMETRY_RESET};

  always @(posedge clk)
    cycle <= cycle + 1;

  // Case and sequence

  function automatic void require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("case file %s is missing", path));
    $fclose(handle);
  endfunction

  function automatic logic [119:0] seq_command(int index);
    logic [119:0] word;
    word = case_command[index % unit_commands];
    word[117] = 1'(seq_command_cu[index] % 2);
    return word;
  endfunction

  function automatic logic [39:0] seq_expected(int index);
    return case_expected[index % unit_commands];
  endfunction

  function automatic logic [31:0] seq_geometry(int cu);
    return case_geometry[cu % unit_cus];
  endfunction

  function automatic int seq_samples(int index);
    logic [31:0] geometry;
    geometry = seq_geometry(seq_command_cu[index]);
    return geometry_width(geometry) * geometry_height(geometry);
  endfunction

  function automatic bit step_end(int index);
    logic [119:0] word;
    word = seq_command(index);
    return word[118] || word[119];
  endfunction

  // Read a case and build a sequence of its first cu_count CUs (0: all), repeated
  task automatic load_case(string name, int cu_count, int repeats);
    string folder;
    int beat;
    int beats;
    int cu;
    int first;
    int count;
    int next_cu [2];
    logic [119:0] word;
    logic [31:0] group_word;
    longint rows;

    folder = {"tests/cases/", name, "/"};
    require_file({folder, "counts.hex"});
    require_file({folder, "geometry.hex"});
    require_file({folder, "fetch.hex"});
    require_file({folder, "commands.hex"});
    require_file({folder, "expected.hex"});
    require_file({folder, "groups.hex"});
    $readmemh({folder, "counts.hex"}, case_counts);
    case_cus = case_counts[0];
    case_commands = case_counts[1];
    case_groups = case_counts[2];
    if (case_cus < 1 || case_cus > MAX_CUS || case_commands < 1 || case_commands > MAX_COMMANDS ||
        case_groups < 1 || case_groups > MAX_GROUPS)
      fail($sformatf("case %s: counts %0d %0d %0d out of range", name, case_cus, case_commands, case_groups));
    $readmemh({folder, "geometry.hex"}, case_geometry, 0, case_cus - 1);
    $readmemh({folder, "commands.hex"}, case_command, 0, case_commands - 1);
    $readmemh({folder, "expected.hex"}, case_expected, 0, case_commands - 1);
    $readmemh({folder, "groups.hex"}, case_group, 0, case_groups - 1);
    $readmemh({folder, "fetch.hex"}, case_fetch);

    // Locate each CU's beats and check its last flag
    beat = 0;
    for (int k = 0; k < case_cus; k++) begin
      case_first_beat[k] = beat;
      beats = WINDOW_BEATS + 2 * geometry_subblocks(case_geometry[k]);
      if (beat + beats > MAX_BEATS)
        fail($sformatf("case %s: fetch beats beyond the bench's storage", name));
      for (int n = 0; n < beats; n++)
        if (case_fetch[beat + n][128] !== 1'(n == beats - 1))
          fail($sformatf("case %s: CU %0d beat %0d has last flag %b", name, k, n, case_fetch[beat + n][128]));
      beat += beats;
    end

    // Assign commands to CUs. Steps of two CUs can interleave, so a command
    // belongs to the oldest unreleased CU of the buffer that it names.
    next_cu[0] = 0;
    next_cu[1] = 1;
    for (int k = 0; k < case_cus; k++)
      case_first_command[k] = -1;
    for (int j = 0; j < case_commands; j++) begin
      word = case_command[j];
      if ($isunknown(word) || $isunknown(case_expected[j]))
        fail($sformatf("case %s: command %0d or its expected cost is unknown", name, j));
      cu = next_cu[word[117]];
      if (cu >= case_cus)
        fail($sformatf("case %s: command %0d names buffer %0d after its last CU's release", name, j, word[117]));
      case_command_cu[j] = cu;
      if (case_first_command[cu] < 0)
        case_first_command[cu] = j;
      if (case_expected[j][39:32] != word[115:108])
        fail($sformatf("case %s: expected.hex line %0d has ID 0x%02h, command has 0x%02h", name, j, case_expected[j][39:32], word[115:108]));
      if (word[119])
        next_cu[word[117]] += 2;
    end
    for (int k = 0; k < case_cus; k++)
      if (case_first_command[k] < 0 || next_cu[k % 2] <= k)
        fail($sformatf("case %s: CU %0d has no commands or no release", name, k));

    // Check the groups against the commands
    first = 0;
    for (int g = 0; g < case_groups; g++) begin
      group_word = case_group[g];
      count = group_word[31:24];
      if ($isunknown(group_word) || count < 1 || count > 8 || first + count > case_commands)
        fail($sformatf("case %s: group %0d reads 0x%08h", name, g, group_word));
      if (group_word[7:0] != 8'(first))
        fail($sformatf("case %s: group %0d starts at command %0d, groups.hex says %0d", name, g, first, group_word[7:0]));
      cu = case_command_cu[first];
      if (group_word[23:16] != 8'(geometry_subblocks(case_geometry[cu])) || group_word[8] != 1'(cu % 2))
        fail($sformatf("case %s: group %0d does not match its CU %0d", name, g, cu));
      if (case_command_cu[first + count - 1] != cu)
        fail($sformatf("case %s: group %0d spans two CUs", name, g));
      case_group_first[g] = first;
      case_group_members[g] = count;
      case_group_rows[g] = 16 * group_word[23:16];
      first += count;
    end
    if (first != case_commands)
      fail($sformatf("case %s: groups cover %0d of %0d commands", name, first, case_commands));

    // Build the sequence from a prefix of whole CUs
    unit_cus = (cu_count > 0 && cu_count < case_cus) ? cu_count : case_cus;
    unit_commands = 0;
    for (int j = 0; j < case_commands; j++)
      if (case_command_cu[j] < unit_cus)
        unit_commands = j + 1;
    for (int j = 0; j < unit_commands; j++)
      if (case_command_cu[j] >= unit_cus)
        fail($sformatf("case %s: its first %0d CUs are not a prefix of the commands", name, unit_cus));
    unit_groups = 0;
    while (unit_groups < case_groups && case_group_first[unit_groups] < unit_commands)
      unit_groups++;
    seq_cus = unit_cus * repeats;
    seq_commands = unit_commands * repeats;
    seq_groups = unit_groups * repeats;

    seq_command_cu = new[seq_commands];
    command_group = new[seq_commands];
    command_gap = new[seq_commands];
    accept_edge = new[seq_commands];
    take_edge = new[seq_commands];
    offer_cycle = new[seq_commands];
    offer_empty = new[seq_commands];
    group_first = new[seq_groups];
    group_members = new[seq_groups];
    rows_end = new[seq_groups];
    group_end_cycle = new[seq_groups];
    cu_first_command = new[seq_cus];
    cu_release_group = new[seq_cus];
    geometry_written = new[seq_cus];
    cu_beats_accepted = new[seq_cus];
    cu_first_offer_cycle = new[seq_cus];

    for (int j = 0; j < seq_commands; j++) begin
      seq_command_cu[j] = (j / unit_commands) * unit_cus + case_command_cu[j % unit_commands];
      command_gap[j] = 0;
    end
    for (int k = 0; k < seq_cus; k++) begin
      cu_first_command[k] = (k / unit_cus) * unit_commands + case_first_command[k % unit_cus];
      cu_release_group[k] = -1;
    end
    rows = 0;
    for (int g = 0; g < seq_groups; g++) begin
      group_first[g] = (g / unit_groups) * unit_commands + case_group_first[g % unit_groups];
      group_members[g] = case_group_members[g % unit_groups];
      rows += case_group_rows[g % unit_groups];
      rows_end[g] = rows;
      for (int m = 0; m < group_members[g]; m++)
        command_group[group_first[g] + m] = g;
      word = seq_command(group_first[g] + group_members[g] - 1);
      if (word[119])
        cu_release_group[seq_command_cu[group_first[g]]] = g;
    end

    command_limit = seq_commands;
    watchdog_cycles = 20000 + 4 * (rows + 1000 * seq_cus);
    $display("case %s: %0d CUs, %0d commands, %0d groups, %0d region rows (%0d CUs of the case, %0d times)",
             name, seq_cus, seq_commands, seq_groups, rows, unit_cus, repeats);
  endtask

  // Drop every expectation, as a rst_n does
  function automatic void begin_epoch();
    epoch++;
    loads_ended = 0;
    commands_accepted = 0;
    results_taken = 0;
    row_group = 0;
    walks_ready = 1'b0;
    offer_active = 1'b0;
    for (int k = 0; k < seq_cus; k++) begin
      geometry_written[k] = 1'b0;
      cu_beats_accepted[k] = 0;
      cu_first_offer_cycle[k] = -1;
    end
    for (int j = 0; j < seq_commands; j++) begin
      accept_edge[j] = -1;
      take_edge[j] = -1;
      offer_cycle[j] = -1;
      offer_empty[j] = 1'b0;
    end
    for (int g = 0; g < seq_groups; g++)
      group_end_cycle[g] = -1;
  endfunction

  // Clocks

  task automatic drive_clk();
    int period_ps;
    real high_ns;
    real low_ns;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  endtask

  task automatic drive_hclk();
    #(hclk_phase_ns);
    forever begin
      #1.0 hclk = 1'b1;
      #1.0 hclk = 1'b0;
    end
  endtask

  // Drivers

  // Fetch: load CUs in order, each once its geometry is written
  task automatic drive_fetch();
    int my_epoch;
    int cu;
    int beat;
    bit offered;
    logic [128:0] word;
    my_epoch = -1;
    cu = 0;
    beat = 0;
    offered = 1'b0;
    fetch_valid = 1'b0;
    fetch_data = '0;
    fetch_buffer = 1'b0;
    fetch_last = 1'b0;
    wait (epoch > 0);
    forever begin
      @(posedge clk);
      if (my_epoch == epoch && rst_n && fetch_valid && fetch_ready) begin
        cu_beats_accepted[cu]++;
        offered = 1'b0;
        if (fetch_last) begin
          loads_ended = cu + 1;
          $display("[%0.3f ns] CU %0d loaded into buffer %0d", $realtime, cu, cu % 2);
          cu++;
          beat = 0;
        end else begin
          beat++;
        end
      end

      @(negedge clk);
      if (my_epoch != epoch) begin
        my_epoch = epoch;
        cu = 0;
        beat = 0;
        offered = 1'b0;
      end
      fetch_paused = !offered && fetch_pause && cu >= fetch_pause_cu && beat >= fetch_pause_beat;
      if (!offered && cu < seq_cus && !fetch_paused && geometry_written[cu] &&
          $urandom_range(99, 0) >= fetch_gap_percent) begin
        word = case_fetch[case_first_beat[cu % unit_cus] + beat];
        fetch_data = word[127:0];
        fetch_last = word[128];
        fetch_buffer = 1'(cu % 2);
        if (cu_first_offer_cycle[cu] < 0)
          cu_first_offer_cycle[cu] = cycle;
        offered = 1'b1;
      end else if (!offered) begin
        fetch_data = {$urandom, $urandom, $urandom, $urandom};
        fetch_last = 1'($urandom);
        fetch_buffer = 1'($urandom);
      end
      fetch_valid = offered;
    end
  endtask

  // Commands: in order, up to command_limit, with random and forced gaps
  task automatic drive_commands();
    int my_epoch;
    int index;
    int gap;
    bit gap_taken;
    bit offered;
    logic [119:0] word;
    my_epoch = -1;
    index = 0;
    gap = 0;
    gap_taken = 1'b0;
    offered = 1'b0;
    cmd_valid = 1'b0;
    wait (epoch > 0);
    forever begin
      @(posedge clk);
      if (my_epoch == epoch && rst_n && cmd_valid && cmd_ready) begin
        accept_edge[index] = cycle + 1;
        last_accept_cycle = cycle + 1;
        commands_accepted = index + 1;
        index++;
        offered = 1'b0;
        gap_taken = 1'b0;
      end

      @(negedge clk);
      if (my_epoch != epoch) begin
        my_epoch = epoch;
        index = 0;
        offered = 1'b0;
        gap_taken = 1'b0;
      end
      if (!offered && index < seq_commands && index < command_limit) begin
        if (!gap_taken) begin
          gap = command_gap[index];
          gap_taken = 1'b1;
        end
        if (gap > 0)
          gap--;
        else if ($urandom_range(99, 0) >= command_gap_percent)
          offered = 1'b1;
      end
      word = offered ? seq_command(index) : {$urandom, $urandom, $urandom, $urandom};
      cmd_release = word[119];
      cmd_last = word[118];
      cmd_buffer = word[117];
      cmd_six_parameter = word[116];
      cmd_id = word[115:108];
      cmd_mv0_x = word[107:90];
      cmd_mv0_y = word[89:72];
      cmd_mv1_x = word[71:54];
      cmd_mv1_y = word[53:36];
      cmd_mv2_x = word[35:18];
      cmd_mv2_y = word[17:0];
      cmd_valid = offered;
    end
  endtask

  // Results: take costs and compare them in command order
  task automatic drive_results();
    int my_epoch;
    int index;
    logic [39:0] expected;
    my_epoch = -1;
    res_ready = 1'b0;
    wait (epoch > 0);
    forever begin
      @(posedge clk);
      if (my_epoch == epoch && rst_n && res_valid && res_ready) begin
        index = results_taken;
        if (index >= commands_accepted)
          fail($sformatf("cost taken (ID 0x%02h, cost %0d) with no command outstanding", res_id, res_cost));
        expected = seq_expected(index);
        if (res_id !== expected[39:32] || res_cost !== expected[31:0])
          fail($sformatf("result %0d (CU %0d, case command %0d): expected ID 0x%02h cost %0d, got ID 0x%02h cost %0d",
                         index, seq_command_cu[index], index % unit_commands, expected[39:32], expected[31:0],
                         res_id, res_cost));
        take_edge[index] = cycle + 1;
        last_take_cycle = cycle + 1;
        results_taken = index + 1;
        offer_active = 1'b0;
        if (results_taken % 64 == 0 || results_taken == seq_commands)
          $display("[%0.3f ns] %0d of %0d costs checked", $realtime, results_taken, seq_commands);
      end

      @(negedge clk);
      my_epoch = epoch;
      res_ready = !ready_low && ($urandom_range(99, 0) < ready_percent);
    end
  endtask

  // Monitors

  // A group's walk ends on the read edge that brings the count of region
  // rows to its end. The SRAM outputs carry that row in the cycle after the
  // edge, which is the cycle this negedge belongs to.
  function automatic void observe_walks();
    longint reads;
    int cu;
    if (!walks_ready || !rst_n)
      return;
    reads = longint'(rosehip_sram_trace::window_reads) - reads_base;
    if (reads != previous_reads)
      last_read_cycle = cycle;
    else if (reads > 0 && row_group < seq_groups)
      idle_walk_cycles++;
    if (track_walks) begin
      if (reads - previous_reads > 4 || reads % 4 != 0)
        fail($sformatf("window reads went from %0d to %0d in one cycle", previous_reads, reads));
      while (row_group < seq_groups && reads >= 4 * rows_end[row_group]) begin
        group_end_cycle[row_group] = cycle;
        cu = seq_command_cu[group_first[row_group]];
        if (cu_release_group[cu] == row_group && cu + 2 < seq_cus) begin
          if (cu_beats_accepted[cu + 2] > INPUT_BUFFER_DEPTH)
            fail($sformatf("CU %0d: %0d beats for buffer %0d taken before CU %0d's last region row",
                           cu + 2, cu_beats_accepted[cu + 2], cu % 2, cu));
          if (cu_first_offer_cycle[cu + 2] >= 0)
            refills_waited++;
        end
        row_group++;
      end
      if (seq_groups > 0 && row_group == seq_groups && reads > 4 * rows_end[seq_groups - 1])
        fail($sformatf("%0d window reads, beyond the %0d of every group's walk", reads, 4 * rows_end[seq_groups - 1]));
    end
    previous_reads = reads;
  endfunction

  // Note the cycle in which each cost is first offered
  function automatic void observe_offers();
    int index;
    int group;
    longint latency;
    if (!rst_n) begin
      offer_active = 1'b0;
      previous_res_valid = 1'b0;
      return;
    end
    if (res_valid && !offer_active) begin
      index = results_taken;
      offer_active = 1'b1;
      if (index >= commands_accepted)
        fail($sformatf("res_valid (ID 0x%02h) with no command outstanding", res_id));
      offer_cycle[index] = cycle;
      offer_empty[index] = !previous_res_valid;
      if (track_walks && walks_ready) begin
        group = command_group[index];
        if (group >= row_group)
          fail($sformatf("cost of command %0d offered before group %0d read its last region row", index, group));
        latency = cycle - group_end_cycle[group];
        if (check_queued_latency && latency > LATENCY_LIMIT + index - group_first[group])
          fail($sformatf("cost of command %0d offered %0d cycles after its group's last region row, behind %0d costs",
                         index, latency, index - group_first[group]));
        if (offer_empty[index]) begin
          latency_count++;
          if (latency > latency_max) begin
            latency_max = latency;
            latency_command = index;
          end
        end
      end
    end
    previous_res_valid = res_valid;
  endfunction

  always @(negedge clk) begin
    if (monitoring) begin
      observe_walks();
      observe_offers();
    end
  end

  // Port rules around rst_n, result stability and unknown outputs
  always @(posedge clk) begin
    int edges;
    if (!rst_n) begin
      edges = clk_edges_low + 1;
      clk_edges_low = edges;
      clk_edges_high = 0;
      result_held = 1'b0;
      if (edges >= 4) begin
        clk_reset_acted = 1'b1;
        if (cmd_ready || fetch_ready)
          fail($sformatf("cmd_ready %b fetch_ready %b at edge %0d of rst_n", cmd_ready, fetch_ready, edges));
        if (res_valid)
          fail($sformatf("res_valid high at edge %0d of rst_n", edges));
      end else if (cmd_valid && cmd_ready) begin
        grace_handshakes++;
      end
    end else begin
      edges = (clk_edges_high < 1000) ? clk_edges_high + 1 : clk_edges_high;
      clk_edges_high = edges;
      clk_edges_low = 0;
      // The synchronizer's two edges are bypassed in test mode
      if (clk_reset_acted && edges <= (test_mode ? 3 : 5) && (cmd_ready || fetch_ready || res_valid))
        fail($sformatf("cmd_ready %b fetch_ready %b res_valid %b at edge %0d after rst_n rose",
                       cmd_ready, fetch_ready, res_valid, edges));
      if (clk_reset_acted && edges == (test_mode ? 4 : 6) && !(cmd_ready && fetch_ready))
        fail($sformatf("cmd_ready %b fetch_ready %b still low %0d edges after rst_n rose", cmd_ready, fetch_ready, edges));
      if (result_held && (!res_valid || res_id !== held_id || res_cost !== held_cost))
        fail($sformatf("result changed before it was taken: ID 0x%02h cost %0d became valid %b ID 0x%02h cost %0d",
                       held_id, held_cost, res_valid, res_id, res_cost));
      result_held = res_valid && !res_ready;
      held_id = res_id;
      held_cost = res_cost;
      if (commands_accepted - results_taken > QUEUE_DEPTH + RESULT_DEPTH)
        fail($sformatf("%0d commands outstanding", commands_accepted - results_taken));
    end
    if (clk_reset_acted) begin
      if ($isunknown({cmd_ready, fetch_ready, res_valid}))
        fail("cmd_ready, fetch_ready or res_valid is unknown");
      if (res_valid && $isunknown({res_id, res_cost}))
        fail("res_id or res_cost is unknown while res_valid is high");
    end
  end

  // Judge the AHB responses once hresetn has acted
  always @(posedge hclk) begin
    if (!hresetn) begin
      hclk_edges_low++;
      // The capture flag settles by the eighth edge of reset from any state
      if (hclk_edges_low >= 8)
        ahb.checking = 1'b1;
    end else begin
      hclk_edges_low = 0;
    end
  end

  task automatic watchdog();
    wait (watchdog_cycles > 0);
    while (cycle < watchdog_cycles)
      repeat (1000) @(posedge clk);
    fail($sformatf("watchdog after %0d cycles: %0d of %0d CUs loaded, %0d of %0d commands accepted, %0d costs taken, %0d walks ended",
                   cycle, loads_ended, seq_cus, commands_accepted, seq_commands, results_taken, row_group));
  endtask

  // Registers

  function automatic void note_write(logic [11:0] address, logic [31:0] value);
    case (address & 12'hFFC)
      ADDRESS_TILE_ENABLE: enable_shadow = value & 32'hFF;
      ADDRESS_GEOMETRY0: geometry_shadow[0] = value & GEOMETRY_MASK;
      ADDRESS_GEOMETRY1: geometry_shadow[1] = value & GEOMETRY_MASK;
      default: ;
    endcase
  endfunction

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    ahb.lock();
    ahb.access(1'b1, address, value, unused);
    note_write(address, value);
    ahb.unlock();
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    ahb.lock();
    ahb.access(1'b0, address, '0, value);
    ahb.unlock();
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  task automatic wait_buffer_ready(int buffer);
    logic [31:0] status;
    do begin
      read_register(ADDRESS_STATUS, status);
      if (!status[2 * buffer + 1])
        repeat (2) @(posedge hclk);
    end while (!status[2 * buffer + 1]);
  endtask

  // Wait until CU cu's geometry copy has been taken. STATUS shows ready, or
  // shows the buffer busy and then free again; ready alone can be too short
  // to see when its release command is admitted at once. A cost of one of the
  // CU's commands also shows it, because a command waits for its buffer to be
  // ready, and covers a poll that waited for the bus through the whole search.
  task automatic wait_copy_taken(int cu, int my_epoch);
    logic [31:0] status;
    int buffer;
    bit busy_seen;
    buffer = cu % 2;
    busy_seen = 1'b0;
    wait (loads_ended > cu || epoch != my_epoch);
    while (epoch == my_epoch) begin
      read_register(ADDRESS_STATUS, status);
      if (status[2 * buffer + 1] || (busy_seen && status[2 * buffer]) || results_taken > cu_first_command[cu])
        return;
      if (!status[2 * buffer])
        busy_seen = 1'b1;
      repeat (2) @(posedge hclk);
    end
  endtask

  // Write each CU's geometry before its load, once the buffer's previous CU
  // has taken its own
  task automatic write_geometry_loop();
    int my_epoch;
    int cu;
    wait (started);
    forever begin
      wait (auto_geometry && epoch > 0);
      my_epoch = epoch;
      cu = 0;
      while (cu < seq_cus && my_epoch == epoch) begin
        if (cu >= 2)
          wait_copy_taken(cu - 2, my_epoch);
        if (my_epoch != epoch)
          break;
        write_register(geometry_address(cu % 2), seq_geometry(cu));
        if (my_epoch == epoch)
          geometry_written[cu] = 1'b1;
        cu++;
      end
      wait (my_epoch != epoch);
    end
  endtask

  // Resets

  function automatic void release_rst_n();
    rst_n = 1'b1;
    release_cycle = cycle;
    reads_base = longint'(rosehip_sram_trace::window_reads);
    previous_reads = 0;
    walks_ready = 1'b1;
  endfunction

  // Start from power-up: each reset held for the given edges of its own clock
  task automatic start_block(int clk_cycles, int hclk_cycles);
    fork
      begin
        @(posedge clk);
        #0.2;
        rst_n = 1'b0;
        begin_epoch();
        monitoring = 1'b1;
        repeat (clk_cycles) @(posedge clk);
        #0.2;
        release_rst_n();
      end
      begin
        @(posedge hclk);
        #0.5;
        hresetn = 1'b0;
        repeat (hclk_cycles) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    started = 1'b1;
  endtask

  // Assert rst_n offset_ns after an edge and release it cycles edges later
  task automatic pulse_rst_n(int cycles, real offset_ns);
    @(posedge clk);
    #(offset_ns);
    rst_n = 1'b0;
    begin_epoch();
    grace_handshakes = 0;
    repeat (cycles) @(posedge clk);
    #(offset_ns);
    release_rst_n();
  endtask

  // Pulse hresetn with the bus held, write address in the first hclk cycle
  // after release, and put back what the reset cleared
  task automatic pulse_hresetn(int cycles, int delay_cycles, logic [11:0] address, logic [31:0] value);
    logic [31:0] enables;
    logic [31:0] geometry [2];
    logic [31:0] data;
    enables = enable_shadow;
    geometry = geometry_shadow;
    ahb.lock();
    repeat (delay_cycles) @(posedge hclk);
    #($urandom_range(900, 100) / 1000.0);
    hresetn = 1'b0;
    hreset_pulses++;
    enable_shadow = TILE_ENABLE_RESET;
    geometry_shadow = '{GEOMETRY_RESET, GEOMETRY_RESET};
    repeat (cycles) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    ahb.access(1'b1, address, value, data, 1'b1);
    note_write(address, value);
    ahb.access(1'b0, address, '0, data);
    if (data !== (value & ((address == ADDRESS_TILE_ENABLE) ? 32'hFF : GEOMETRY_MASK)))
      fail($sformatf("write to 0x%03h in the first cycle after hresetn: reads 0x%08h, wrote 0x%08h", address, data, value));
    if (address != ADDRESS_TILE_ENABLE) begin
      ahb.access(1'b0, ADDRESS_TILE_ENABLE, '0, data);
      if (data !== TILE_ENABLE_RESET)
        fail($sformatf("TILE_ENABLE reads 0x%08h after hresetn", data));
    end
    for (int b = 0; b < 2; b++) begin
      if (geometry_address(b) != address) begin
        ahb.access(1'b0, geometry_address(b), '0, data);
        if (data !== GEOMETRY_RESET)
          fail($sformatf("GEOMETRY%0d reads 0x%08h after hresetn", b, data));
        ahb.access(1'b1, geometry_address(b), geometry[b], data);
        note_write(geometry_address(b), geometry[b]);
      end
    end
    if (address != ADDRESS_TILE_ENABLE && enables != TILE_ENABLE_RESET) begin
      ahb.access(1'b1, ADDRESS_TILE_ENABLE, enables, data);
      note_write(ADDRESS_TILE_ENABLE, enables);
    end
    ahb.unlock();
  endtask

  // Pulse both resets for 8 cycles of their own clock, hresetn starting
  // delay_cycles hclk cycles after the rst_n assertion, and write
  // TILE_ENABLE in the first hclk cycle after hresetn
  task automatic pulse_both(int delay_cycles);
    logic [31:0] data;
    ahb.lock();
    fork
      pulse_rst_n(8, $urandom_range(350, 100) / 1000.0);
      begin
        repeat (delay_cycles) @(posedge hclk);
        #($urandom_range(900, 100) / 1000.0);
        hresetn = 1'b0;
        hreset_pulses++;
        enable_shadow = TILE_ENABLE_RESET;
        geometry_shadow = '{GEOMETRY_RESET, GEOMETRY_RESET};
        repeat (8) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
        ahb.access(1'b1, ADDRESS_TILE_ENABLE, 32'hFF, data, 1'b1);
        ahb.access(1'b0, ADDRESS_TILE_ENABLE, '0, data);
        if (data !== 32'hFF)
          fail($sformatf("TILE_ENABLE reads 0x%08h after a write in the first cycle after hresetn", data));
      end
    join
    ahb.unlock();
  endtask

  // Run helpers

  task automatic wait_mid_walk();
    do
      @(posedge clk);
    while (cycle - last_read_cycle > 1);
    repeat ($urandom_range(40, 0)) @(posedge clk);
  endtask

  // Send the commands a search step at a time, each once the step before
  // it has returned every cost. With wait_ready set, a step also waits until
  // every buffer that it names is ready, so that it meets an idle block.
  task automatic send_steps(bit wait_ready, int idle_cycles);
    int start;
    int stop;
    bit names [2];
    start = 0;
    command_limit = 0;
    while (start < seq_commands) begin
      stop = start;
      while (!step_end(stop))
        stop++;
      wait (results_taken == start);
      if (wait_ready) begin
        names = '{1'b0, 1'b0};
        for (int j = start; j <= stop; j++)
          names[seq_command_cu[j] % 2] = 1'b1;
        for (int b = 0; b < 2; b++)
          if (names[b])
            wait_buffer_ready(b);
      end
      repeat (idle_cycles) @(posedge clk);
      command_limit = stop + 1;
      start = stop + 1;
    end
  endtask

  // Finish the sequence and make the closing checks
  task automatic wait_complete();
    logic [31:0] status;
    longint first_offer;
    longint last_offer;
    wait (results_taken == seq_commands);
    repeat (200) @(posedge clk);
    if (loads_ended != seq_cus)
      fail($sformatf("%0d of %0d loads ended", loads_ended, seq_cus));
    if (track_walks) begin
      if (row_group != seq_groups || previous_reads != 4 * rows_end[seq_groups - 1])
        fail($sformatf("%0d window reads for %0d groups, expected %0d", previous_reads, seq_groups,
                       4 * rows_end[seq_groups - 1]));
      if (latency_max > LATENCY_LIMIT)
        fail($sformatf("cost latency %0d cycles (command %0d) over the limit of %0d",
                       latency_max, latency_command, LATENCY_LIMIT));
      $display("cost latency: at most %0d cycles over %0d costs that found the result port empty",
               latency_max, latency_count);
    end
    if (check_spread) begin
      for (int g = 0; g < seq_groups; g++) begin
        first_offer = offer_cycle[group_first[g]];
        last_offer = offer_cycle[group_first[g] + group_members[g] - 1];
        if (last_offer - first_offer > GROUP_SPREAD_LIMIT)
          fail($sformatf("group %0d (%0d members from command %0d): costs offered %0d cycles apart",
                         g, group_members[g], group_first[g], last_offer - first_offer));
      end
      $display("every group's costs offered within %0d cycles", GROUP_SPREAD_LIMIT);
    end
    repeat (8) @(posedge hclk);
    read_register(ADDRESS_STATUS, status);
    if (status !== STATUS_IDLE)
      fail($sformatf("STATUS reads 0x%08h at the end, expected 0x%08h", status, STATUS_IDLE));
  endtask

  function automatic longint sequence_samples();
    longint samples;
    samples = 0;
    for (int j = 0; j < seq_commands; j++)
      samples += seq_samples(j);
    return samples;
  endfunction

  // Runs

  task automatic run_workload();
    longint samples;
    longint cycles;
    longint rate;
    load_case("workload", 0, 1);
    track_walks = 1'b1;
    check_spread = 1'b1;
    check_queued_latency = 1'b1;
    command_limit = 0;
    start_block(10, 10);

    // Send commands once the first CU is loaded, as fast as the block takes them
    wait_buffer_ready(0);
    command_limit = seq_commands;
    wait_complete();

    samples = sequence_samples();
    cycles = take_edge[seq_commands - 1] - accept_edge[0];
    rate = samples * 1000 / cycles;
    $display("%0d luma samples scored in %0d cycles", samples, cycles);
    $display("FIGURE luma_samples_per_kcycle %0d", rate);
    $display("FIGURE cost_latency_cycles %0d", latency_max);
    if (rate < RATE_LIMIT)
      fail($sformatf("%0d luma samples per 1000 cycles, below the limit of %0d", rate, RATE_LIMIT));
    if (latency_count == 0)
      fail("no cost latency was measured");

    // Check that the walks followed each other with no gap
    $display("%0d cycles without a region row between the first and the last walk", idle_walk_cycles);
    if (idle_walk_cycles != 0)
      fail($sformatf("%0d idle broadcast cycles between walks with the command queue never empty", idle_walk_cycles));
  endtask

  task automatic run_random();
    bit heavy;
    load_case("random", 0, 1);
    track_walks = 1'b1;
    heavy = (seed % 2) == 0;
    fetch_gap_percent = heavy ? 40 : 10;
    command_gap_percent = heavy ? 40 : 15;
    ready_percent = heavy ? 50 : 85;
    $display("timing: fetch gaps %0d%%, command gaps %0d%%, res_ready %0d%%, %0s", fetch_gap_percent,
             command_gap_percent, ready_percent, heavy ? "long stalls" : "no stalls");
    start_block(10 + $urandom_range(8, 0), 10 + $urandom_range(8, 0));
    if (heavy) begin
      watchdog_cycles *= 2;
      fork
        forever begin
          repeat ($urandom_range(3000, 500)) @(posedge clk);
          ready_low = 1'b1;
          repeat ($urandom_range(1500, 200)) @(posedge clk);
          ready_low = 1'b0;
        end
      join_none
    end
    wait_complete();
  endtask

  task automatic run_review();
    load_case("review", 0, 1);
    track_walks = 1'b1;
    check_spread = 1'b1;
    check_queued_latency = 1'b1;
    start_block(10, 10);
    // The step of eight from command 17 gets a gap of two cycles after its
    // fourth command
    if (seq_commands != 48 || !step_end(16) || !step_end(24) || step_end(20))
      fail("review case: the step of eight from command 17 is not where the bench expects it");
    command_gap[21] = 2;
    send_steps(1'b1, 20);
    wait_complete();
    $display("command 38 (footprint from region row 6): cost offered %0d cycles after its group's last region row",
             offer_cycle[38] - group_end_cycle[command_group[38]]);
    $display("%0d loads offered while their buffer was still in use", refills_waited);
  endtask

  task automatic run_waiting();
    int start;
    int stop;
    longint step_cycles [string];
    longint step_samples [string];
    longint step_walks [string];
    int step_count [string];
    longint begin_edge;
    string shape;
    logic [31:0] geometry;
    load_case("workload", 0, 1);
    track_walks = 1'b1;
    check_spread = 1'b1;
    command_limit = 0;
    start_block(10, 10);
    wait_buffer_ready(0);
    send_steps(1'b0, 0);
    wait_complete();

    // Rate a step from the previous step's last cost to its own
    start = 0;
    begin_edge = accept_edge[0];
    while (start < seq_commands) begin
      stop = start;
      while (!step_end(stop))
        stop++;
      geometry = seq_geometry(seq_command_cu[start]);
      shape = $sformatf("%0dx%0d", geometry_width(geometry), geometry_height(geometry));
      if (!step_cycles.exists(shape)) begin
        step_cycles[shape] = 0;
        step_samples[shape] = 0;
        step_walks[shape] = 0;
        step_count[shape] = 0;
      end
      step_cycles[shape] += take_edge[stop] - begin_edge;
      step_count[shape]++;
      for (int j = start; j <= stop; j++)
        step_samples[shape] += seq_samples(j);
      for (int g = command_group[start]; g <= command_group[stop]; g++)
        step_walks[shape] += rows_end[g] - ((g > 0) ? rows_end[g - 1] : 0);
      begin_edge = take_edge[stop];
      start = stop + 1;
    end
    foreach (step_cycles[name])
      $display("waiting controller on %s: %0d luma samples per 1000 cycles, %0d cycles a step besides the walks",
               name, step_samples[name] * 1000 / step_cycles[name],
               (step_cycles[name] - step_walks[name]) / step_count[name]);
  endtask

  task automatic run_backpressure();
    longint span_start;
    load_case("small", 0, 6);
    track_walks = 1'b1;
    start_block(10, 10);
    watchdog_cycles += 10000;

    // Hold res_ready low from the first cost on, with commands still offered
    wait (res_valid);
    ready_low = 1'b1;
    span_start = cycle;
    $display("[%0.3f ns] res_ready held low for 5000 cycles", $realtime);
    repeat (5000) @(posedge clk);
    $display("held: %0d commands outstanding, last accepted %0d cycles ago, last region row %0d cycles ago",
             commands_accepted - results_taken, cycle - last_accept_cycle, cycle - last_read_cycle);
    if (results_taken != 0)
      fail("a cost was taken while res_ready was low");
    if (commands_accepted < seq_commands && cycle - last_accept_cycle < 1000)
      fail("commands still accepted 4000 cycles into the stall: the command queue did not fill");
    if (cycle - last_read_cycle < 1000)
      fail("groups still walking 4000 cycles into the stall");
    if (commands_accepted - results_taken < QUEUE_DEPTH)
      fail($sformatf("only %0d commands outstanding at the end of the stall", commands_accepted - results_taken));

    // Release into random backpressure
    ready_low = 1'b0;
    ready_percent = 50;
    command_gap_percent = 20;
    wait_complete();
  endtask

  task automatic run_enables();
    logic [31:0] enables;
    longint clear_cycle;
    load_case("review", 0, 2);
    command_gap_percent = 10;
    start_block(10, 10);
    watchdog_cycles += 20000;

    // Clear one enable at a time, each at a random point of a walk
    for (int t = 0; t < 8; t++) begin
      wait_mid_walk();
      enables = 32'hFF & ~(32'h1 << t);
      $display("[%0.3f ns] TILE_ENABLE 0x%02h", $realtime, enables);
      write_register(ADDRESS_TILE_ENABLE, enables);
      expect_register(ADDRESS_TILE_ENABLE, enables, "TILE_ENABLE");
      repeat ($urandom_range(300, 100)) @(posedge clk);
    end

    // Clear them all. Groups opened before the clear still run, then no
    // group starts and the queue fills.
    wait_mid_walk();
    $display("[%0.3f ns] TILE_ENABLE 0x00", $realtime);
    write_register(ADDRESS_TILE_ENABLE, 32'h00);
    expect_register(ADDRESS_TILE_ENABLE, 32'h00, "TILE_ENABLE");
    clear_cycle = cycle;
    do
      @(posedge clk);
    while ((cycle - last_read_cycle < 3000 || cycle - last_take_cycle < 3000) && cycle - clear_cycle < 20000);
    $display("all clear for %0d cycles: %0d commands outstanding, last accepted %0d, last cost %0d, last region row %0d cycles ago",
             cycle - clear_cycle, commands_accepted - results_taken, cycle - last_accept_cycle,
             cycle - last_take_cycle, cycle - last_read_cycle);
    if (cycle - last_read_cycle < 3000 || cycle - last_take_cycle < 3000)
      fail("groups still run 20000 cycles after every enable was cleared");
    if (commands_accepted == seq_commands)
      fail("enables: every command was taken before the clear, so the queue cannot fill");
    if (cycle - last_accept_cycle < 2000 || cmd_ready)
      fail("the command queue did not fill with every enable clear");
    if (commands_accepted - results_taken < QUEUE_DEPTH)
      fail($sformatf("only %0d commands outstanding with every enable clear", commands_accepted - results_taken));
    write_register(ADDRESS_TILE_ENABLE, 32'hFF);
    $display("[%0.3f ns] TILE_ENABLE 0xff", $realtime);

    // Clear enables between a group's closing and its start: stall the
    // results so that closed groups wait for collector room
    wait (results_taken > 0);
    ready_low = 1'b1;
    do
      @(posedge clk);
    while (cycle - last_accept_cycle < 300 || cycle - last_read_cycle < 300);
    $display("[%0.3f ns] TILE_ENABLE 0x0f with groups waiting to start", $realtime);
    write_register(ADDRESS_TILE_ENABLE, 32'h0F);
    repeat (100) @(posedge clk);
    ready_low = 1'b0;
    repeat ($urandom_range(2000, 500)) @(posedge clk);
    wait_mid_walk();
    write_register(ADDRESS_TILE_ENABLE, 32'hFF);
    wait_complete();
  endtask

  task automatic run_resets();
    int cu;
    int buffer;
    load_case("small", 0, 4);
    track_walks = 1'b1;
    fetch_gap_percent = 5;
    command_gap_percent = 10;
    ready_percent = 90;
    start_block(8, 8);
    watchdog_cycles *= 4;

    // rst_n alone in mid-traffic, a command waiting across its release
    wait (loads_ended >= 1 && results_taken >= 1);
    wait_mid_walk();
    $display("[%0.3f ns] rst_n alone", $realtime);
    pulse_rst_n(8 + $urandom_range(16, 0), $urandom_range(350, 100) / 1000.0);
    expect_register(ADDRESS_TILE_ENABLE, enable_shadow, "TILE_ENABLE after rst_n");
    expect_register(ADDRESS_GEOMETRY0, geometry_shadow[0], "GEOMETRY0 after rst_n");
    expect_register(ADDRESS_GEOMETRY1, geometry_shadow[1], "GEOMETRY1 after rst_n");
    wait (commands_accepted > 0);
    $display("first command after rst_n taken at edge %0d after its release", accept_edge[0] - release_cycle);

    // hresetn alone while CU 2 loads, then at each cycle offset of a copy
    cu = 2;
    buffer = cu % 2;
    fetch_pause_cu = cu;
    fetch_pause_beat = $urandom_range(80, 40);
    fetch_pause = 1'b1;
    wait (fetch_paused);
    wait (results_taken > cu_first_command[cu - 1]);
    $display("[%0.3f ns] hresetn alone, CU %0d paused at beat %0d, %0d costs outstanding, last region row %0d cycles ago",
             $realtime, cu, fetch_pause_beat, commands_accepted - results_taken, cycle - last_read_cycle);
    pulse_hresetn(8 + $urandom_range(12, 0), 0, geometry_address(buffer), seq_geometry(cu));
    for (int offset = 0; offset < 8; offset++)
      pulse_hresetn(8, 12 + offset, geometry_address(buffer), seq_geometry(cu));
    fetch_pause = 1'b0;
    $display("[%0.3f ns] %0d hresetn pulses", $realtime, hreset_pulses);

    // GEOMETRY writes to the other buffer in every cycle of a pending copy
    for (int k = 2; k < 4; k++) begin
      wait (loads_ended >= k + 1);
      buffer = 1 - k % 2;
      $display("[%0.3f ns] GEOMETRY%0d written every cycle while CU %0d's copy is pending", $realtime, buffer, k);
      ahb.lock();
      for (int i = 0; i < 24; i++) begin
        ahb.pipe_write[i] = 1'b1;
        ahb.pipe_address[i] = geometry_address(buffer);
        ahb.pipe_trans[i] = 2'b10;
        ahb.pipe_wdata[i] = $urandom;
      end
      ahb.pipe_write[24] = 1'b1;
      ahb.pipe_address[24] = geometry_address(buffer);
      ahb.pipe_trans[24] = 2'b10;
      ahb.pipe_wdata[24] = geometry_shadow[buffer];
      ahb.run_pipeline(25);
      ahb.unlock();
    end

    // rst_n 0.2 ns after an edge in which a command is offered and taken
    if (commands_accepted + 1 >= seq_commands)
      fail("resets: no command left to offer across rst_n");
    do begin
      @(negedge clk);
      #0.05;
    end while (!(cmd_valid && cmd_ready));
    $display("[%0.3f ns] rst_n 0.2 ns after an edge with cmd_valid high, 8 cycles", $realtime);
    pulse_rst_n(8, 0.2);
    $display("%0d handshakes in the edges before the reset took hold", grace_handshakes);

    // Both resets at their minimum length, in mid-traffic and then at
    // successive hclk offsets
    wait (loads_ended >= 1 && results_taken >= 1);
    wait_mid_walk();
    for (int offset = 0; offset < 4; offset++) begin
      $display("[%0.3f ns] rst_n and hresetn together, 8 cycles each", $realtime);
      pulse_both(offset);
      repeat (20) @(posedge clk);
    end

    // rst_n alone at each clk offset of a configuration copy
    for (int offset = 0; offset < 8; offset++) begin
      repeat (12 + offset) @(posedge clk);
      pulse_rst_n(8, $urandom_range(350, 100) / 1000.0);
    end
    $display("[%0.3f ns] 8 more rst_n pulses, one a cycle later each time", $realtime);

    // Finish with the synchronizers bypassed by test_mode
    repeat (40) @(posedge clk);
    test_mode = 1'b1;
    $display("[%0.3f ns] test_mode set, rst_n and hresetn pulsed through the bypass", $realtime);
    pulse_rst_n(8, 0.25);
    pulse_hresetn(8, 0, geometry_address(0), geometry_shadow[0]);

    wait_complete();
    test_mode = 1'b0;
  endtask

  task automatic run_ahb();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] geometry;
    logic [11:0] address;
    logic [11:0] unmapped [7];
    unmapped = '{12'h00C, 12'h018, 12'h01C, 12'h020, 12'h100, 12'h800, 12'hFFC};
    load_case("workload", 1, 1);
    auto_geometry = 1'b0;
    track_walks = 1'b1;
    command_limit = 0;
    start_block(10, 10);
    repeat (20) @(posedge hclk);

    // Reset values, with the byte offset ignored
    $display("[%0.3f ns] reset values", $realtime);
    expect_register(ADDRESS_IDENTITY, IDENTITY_VALUE, "IDENTITY");
    expect_register(ADDRESS_TILE_ENABLE, TILE_ENABLE_RESET, "TILE_ENABLE reset");
    expect_register(ADDRESS_STATUS, STATUS_IDLE, "STATUS after reset");
    expect_register(ADDRESS_GEOMETRY0, GEOMETRY_RESET, "GEOMETRY0 reset");
    expect_register(ADDRESS_GEOMETRY1, GEOMETRY_RESET, "GEOMETRY1 reset");
    expect_register(ADDRESS_IDENTITY | 12'h3, IDENTITY_VALUE, "IDENTITY at byte 3");
    expect_register(ADDRESS_TILE_ENABLE | 12'h2, TILE_ENABLE_RESET, "TILE_ENABLE at byte 2");
    expect_register(ADDRESS_GEOMETRY1 | 12'h1, GEOMETRY_RESET, "GEOMETRY1 at byte 1");

    // Unmapped reads
    foreach (unmapped[i])
      expect_register(unmapped[i], '0, "unmapped");
    repeat (8) begin
      do
        address = 12'($urandom) & 12'hFFC;
      while (address <= 12'h008 || address == 12'h010 || address == 12'h014);
      expect_register(address, '0, "unmapped");
    end

    // Read and write
    $display("[%0.3f ns] read-write registers", $realtime);
    repeat (8) begin
      pattern = $urandom;
      write_register(ADDRESS_TILE_ENABLE, pattern);
      expect_register(ADDRESS_TILE_ENABLE, pattern & 32'hFF, "TILE_ENABLE");
      pattern = $urandom;
      write_register(ADDRESS_GEOMETRY0, pattern);
      expect_register(ADDRESS_GEOMETRY0, pattern & GEOMETRY_MASK, "GEOMETRY0");
      pattern = $urandom;
      write_register(ADDRESS_GEOMETRY1, pattern);
      expect_register(ADDRESS_GEOMETRY1, pattern & GEOMETRY_MASK, "GEOMETRY1");
    end

    // Writes that must be ignored
    $display("[%0.3f ns] read-only, unmapped and idle writes", $realtime);
    write_register(ADDRESS_TILE_ENABLE, 32'h5A);
    write_register(ADDRESS_GEOMETRY0, 32'h0011_2205);
    write_register(ADDRESS_GEOMETRY1, 32'h0033_4409);
    write_register(ADDRESS_IDENTITY, $urandom);
    write_register(ADDRESS_STATUS, $urandom);
    repeat (8) begin
      do
        address = 12'($urandom);
      while ((address & 12'hFFC) <= 12'h008 || (address & 12'hFFC) == 12'h010 || (address & 12'hFFC) == 12'h014);
      write_register(address, $urandom);
    end
    ahb.lock();
    ahb.write_ignored(ADDRESS_TILE_ENABLE, 32'hA5, 1'b0);
    ahb.write_ignored(ADDRESS_GEOMETRY0, 32'h0007_0707, 1'b1);
    ahb.unlock();
    expect_register(ADDRESS_IDENTITY, IDENTITY_VALUE, "IDENTITY after a write");
    expect_register(ADDRESS_STATUS, STATUS_IDLE, "STATUS after a write");
    expect_register(ADDRESS_TILE_ENABLE, 32'h5A, "TILE_ENABLE after ignored writes");
    expect_register(ADDRESS_GEOMETRY0, 32'h0011_2205, "GEOMETRY0 after ignored writes");
    expect_register(ADDRESS_GEOMETRY1, 32'h0033_4409, "GEOMETRY1 after ignored writes");
    expect_register(12'h00C, '0, "unmapped after writes");

    // An address phase stretched by another slave's wait states
    ahb.lock();
    ahb.write_extended(ADDRESS_GEOMETRY1, 32'h0012_3406, 3);
    ahb.unlock();
    expect_register(ADDRESS_GEOMETRY1, 32'h0012_3406, "GEOMETRY1 after a stretched address phase");

    // Pipelined transfers, including an INCR burst of NONSEQ and SEQ
    $display("[%0.3f ns] pipelined transfers", $realtime);
    ahb.lock();
    for (int i = 0; i < 11; i++) begin
      ahb.pipe_write[i] = 1'b0;
      ahb.pipe_trans[i] = 2'b10;
    end
    ahb.pipe_write[0] = 1'b1;
    ahb.pipe_address[0] = ADDRESS_GEOMETRY0;
    ahb.pipe_wdata[0] = 32'h0044_5501;
    ahb.pipe_address[1] = ADDRESS_GEOMETRY0;
    ahb.pipe_write[2] = 1'b1;
    ahb.pipe_address[2] = ADDRESS_TILE_ENABLE;
    ahb.pipe_wdata[2] = 32'h0000_00C3;
    ahb.pipe_write[3] = 1'b1;
    ahb.pipe_address[3] = ADDRESS_GEOMETRY1;
    ahb.pipe_wdata[3] = 32'h0066_7704;
    ahb.pipe_address[4] = ADDRESS_TILE_ENABLE;
    ahb.pipe_address[5] = ADDRESS_GEOMETRY1;
    ahb.pipe_write[6] = 1'b1;
    ahb.pipe_address[6] = ADDRESS_GEOMETRY0;
    ahb.pipe_wdata[6] = 32'h0001_0200;
    ahb.pipe_write[7] = 1'b1;
    ahb.pipe_address[7] = ADDRESS_GEOMETRY1;
    ahb.pipe_trans[7] = 2'b11;
    ahb.pipe_wdata[7] = 32'h0003_0405;
    ahb.pipe_address[8] = ADDRESS_GEOMETRY0;
    ahb.pipe_address[9] = ADDRESS_GEOMETRY1;
    ahb.pipe_trans[9] = 2'b11;
    ahb.pipe_address[10] = ADDRESS_IDENTITY;
    ahb.run_pipeline(11);
    ahb.unlock();
    if (ahb.pipe_rdata[1] !== 32'h0044_5501 || ahb.pipe_rdata[4] !== 32'h0000_00C3 ||
        ahb.pipe_rdata[5] !== 32'h0066_7704 || ahb.pipe_rdata[8] !== 32'h0001_0200 ||
        ahb.pipe_rdata[9] !== 32'h0003_0405 || ahb.pipe_rdata[10] !== IDENTITY_VALUE)
      fail($sformatf("pipelined reads 0x%08h 0x%08h 0x%08h 0x%08h 0x%08h 0x%08h", ahb.pipe_rdata[1],
                     ahb.pipe_rdata[4], ahb.pipe_rdata[5], ahb.pipe_rdata[8], ahb.pipe_rdata[9], ahb.pipe_rdata[10]));
    note_write(ADDRESS_TILE_ENABLE, 32'hC3);

    // Score the first workload CU with both size codes at 3, which act as 2
    geometry = seq_geometry(0);
    if (geometry_width(geometry) != 32 || geometry_height(geometry) != 32)
      fail("the workload's first CU is not 32 x 32");
    geometry[3:0] = 4'hF;
    $display("[%0.3f ns] GEOMETRY0 0x%08h, codes 3", $realtime, geometry);
    write_register(ADDRESS_TILE_ENABLE, 32'hFF);
    write_register(ADDRESS_GEOMETRY0, geometry);
    expect_register(ADDRESS_GEOMETRY0, geometry & GEOMETRY_MASK, "GEOMETRY0 with codes 3");
    geometry_written[0] = 1'b1;
    wait_buffer_ready(0);
    repeat (8) @(posedge hclk);
    expect_register(ADDRESS_STATUS, 32'h0000_0016, "STATUS with buffer 0 loaded");
    command_limit = seq_commands;
    wait_complete();
  endtask

  // Release 1.3 ERROR runs

  // Registers as the error runs leave them while the loads are held
  logic [31:0] held_enable;
  logic [31:0] held_geometry [2];

  // Run the resets run's traffic under the error cases
  task automatic start_error_traffic(int repeats);
    load_case("small", 0, repeats);
    track_walks = 1'b1;
    fetch_gap_percent = 5;
    command_gap_percent = 10;
    ready_percent = 90;
    start_block(8, 8);
    watchdog_cycles *= 4;
    ahb.random_size = 1'b1;
  endtask

  // Hold the loads at a beat boundary and let a load that has just ended take
  // its geometry copy, so that no copy sees the values that a run writes or
  // that a reset leaves
  task automatic hold_loads();
    fetch_pause_cu = loads_ended;
    fetch_pause_beat = 0;
    fetch_pause = 1'b1;
    wait (fetch_paused || loads_ended >= seq_cus);
    repeat (64) @(posedge hclk);
    held_enable = enable_shadow;
    held_geometry = geometry_shadow;
  endtask

  // Put back the values that the traffic needs, then let the loads go on
  task automatic release_loads();
    write_register(ADDRESS_TILE_ENABLE, enable_shadow);
    write_register(ADDRESS_GEOMETRY0, geometry_shadow[0]);
    write_register(ADDRESS_GEOMETRY1, geometry_shadow[1]);
    fetch_pause = 1'b0;
  endtask

  function automatic logic [11:0] with_byte(logic [11:0] address);
    return {address[11:2], 2'($urandom)};
  endfunction

  function automatic logic [11:0] unmapped_address();
    logic [11:0] address;
    if ($urandom_range(3, 0) == 0)
      return with_byte(12'h00C);
    do
      address = 12'($urandom);
    while (ahb.register_word(address));
    return address;
  endfunction

  function automatic logic [11:0] erroneous_address(bit write);
    case (write ? $urandom_range(3, 0) : 0)
      1: return with_byte(ADDRESS_IDENTITY);
      2: return with_byte(ADDRESS_STATUS);
      default: return unmapped_address();
    endcase
  endfunction

  function automatic logic [11:0] register_address();
    case ($urandom_range(4, 0))
      0: return with_byte(ADDRESS_IDENTITY);
      1: return with_byte(ADDRESS_TILE_ENABLE);
      2: return with_byte(ADDRESS_STATUS);
      3: return with_byte(ADDRESS_GEOMETRY0);
      default: return with_byte(ADDRESS_GEOMETRY1);
    endcase
  endfunction

  // Data for a write to a read-write register. TILE_ENABLE keeps every tile enabled,
  // because the walk checks expect the model's groups.
  function automatic logic [31:0] register_data(logic [11:0] address);
    return (address[11:2] == 10'd1) ? ($urandom | 32'hFF) : $urandom;
  endfunction

  function automatic logic [11:0] read_write_address();
    case ($urandom_range(2, 0))
      0: return with_byte(ADDRESS_TILE_ENABLE);
      1: return with_byte(ADDRESS_GEOMETRY0);
      default: return with_byte(ADDRESS_GEOMETRY1);
    endcase
  endfunction

  // Follow a performed write in the held register values
  function automatic void hold_write(logic [11:0] address, logic [31:0] value);
    case (address[11:2])
      10'd1: held_enable = value & 32'hFF;
      10'd4: held_geometry[0] = value & GEOMETRY_MASK;
      10'd5: held_geometry[1] = value & GEOMETRY_MASK;
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] held_value(logic [11:0] address);
    case (address[11:2])
      10'd0: return IDENTITY_VALUE;
      10'd1: return held_enable;
      10'd4: return held_geometry[0];
      10'd5: return held_geometry[1];
      default: return '0;
    endcase
  endfunction

  function automatic void hold_reset_values();
    held_enable = TILE_ENABLE_RESET;
    held_geometry = '{GEOMETRY_RESET, GEOMETRY_RESET};
  endfunction

  // Run one transfer with the bus held, and hold its response to the rule
  task automatic checked_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                                input bit now = 1'b0);
    ahb.access(write, address, wdata, rdata, now);
    if (ahb.response_error != ahb.erroneous(write, address))
      fail($sformatf("%s 0x%03h answered %s", ahb.choice(write, "write to", "read of"), address,
                     ahb.choice(ahb.response_error, "ERROR", "OKAY")));
  endtask

  // Read every register back with the bus held
  task automatic check_registers(logic [31:0] enable, logic [31:0] geometry [2], string what);
    logic [31:0] value;
    logic [31:0] expected [5];
    logic [11:0] address [5];
    address = '{ADDRESS_IDENTITY, ADDRESS_TILE_ENABLE, ADDRESS_STATUS, ADDRESS_GEOMETRY0, ADDRESS_GEOMETRY1};
    expected = '{IDENTITY_VALUE, enable, '0, geometry[0], geometry[1]};
    foreach (address[i]) begin
      checked_access(1'b0, with_byte(address[i]), '0, value);
      if (address[i] != ADDRESS_STATUS && value !== expected[i])
        fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address[i], value, expected[i]));
    end
  endtask

  // Every unmapped word and the read-only registers, with traffic running
  task automatic run_errors();
    logic [31:0] value;
    logic [11:0] address;
    int count;
    bit write_first;
    start_error_traffic(12);
    wait (loads_ended >= 1);

    // The hole and the read-only registers, then every register read back
    $display("[%0.3f ns] the hole at 0x00C, writes to IDENTITY and STATUS", $realtime);
    repeat (6) begin
      ahb.lock();
      checked_access(1'b0, with_byte(12'h00C), '0, value);
      checked_access(1'b1, with_byte(12'h00C), $urandom, value);
      checked_access(1'b1, with_byte(ADDRESS_IDENTITY), $urandom, value);
      checked_access(1'b1, with_byte(ADDRESS_STATUS), $urandom, value);
      check_registers(enable_shadow, geometry_shadow, "after the hole and the read-only registers");
      ahb.unlock();
      repeat ($urandom_range(200, 20)) @(posedge hclk);
    end

    // Each word from 0x018 up, read and written back to back, sixteen words
    // a sequence
    $display("[%0.3f ns] every word from 0x018 to 0xFFC, read and written", $realtime);
    for (int first = 6; first < 1024; first += 16) begin
      count = (1024 - first < 16) ? 1024 - first : 16;
      ahb.lock();
      for (int i = 0; i < 2 * count; i++) begin
        if (i % 2 == 0)
          write_first = 1'($urandom);
        ahb.pipe_write[i] = (i % 2 == 0) ? write_first : !write_first;
        ahb.pipe_address[i] = {10'(first + i / 2), 2'($urandom)};
        ahb.pipe_trans[i] = (i > 0 && $urandom_range(1, 0) == 1) ? 2'b11 : 2'b10;
        ahb.pipe_wdata[i] = $urandom;
      end
      ahb.run_pipeline(2 * count);
      for (int i = 0; i < 2 * count; i++)
        if (!ahb.pipe_error[i])
          fail($sformatf("%s 0x%03h answered OKAY", ahb.choice(ahb.pipe_write[i], "write to", "read of"),
                         ahb.pipe_address[i]));
      check_registers(enable_shadow, geometry_shadow, "after writes to unmapped words");
      ahb.unlock();
      repeat ($urandom_range(40, 0)) @(posedge hclk);
    end

    // Erroneous address phases stretched by another slave, and erroneous
    // addresses in transfers that are not selected or IDLE
    $display("[%0.3f ns] stretched and ignored transfers to unmapped words", $realtime);
    repeat (8) begin
      ahb.lock();
      address = erroneous_address(1'b1);
      ahb.write_extended(address, $urandom, $urandom_range(4, 1));
      if (!ahb.response_error)
        fail($sformatf("stretched write to 0x%03h answered OKAY", address));
      ahb.write_ignored(unmapped_address(), $urandom, 1'b0);
      ahb.write_ignored(erroneous_address(1'b1), $urandom, 1'b1);
      check_registers(enable_shadow, geometry_shadow, "after stretched and ignored transfers");
      ahb.unlock();
    end

    // Random words, each between writes of the read-write registers with the
    // values that the traffic needs
    $display("[%0.3f ns] random unmapped words", $realtime);
    repeat (64) begin
      ahb.lock();
      checked_access(1'($urandom), unmapped_address(), $urandom, value);
      checked_access(1'b1, with_byte(ADDRESS_TILE_ENABLE), enable_shadow | ($urandom & 32'hFFFF_FF00), value);
      address = with_byte(geometry_address($urandom_range(1, 0)));
      checked_access(1'b1, address, geometry_shadow[address[2]] | ($urandom & ~GEOMETRY_MASK), value);
      checked_access(1'($urandom), unmapped_address(), $urandom, value);
      check_registers(enable_shadow, geometry_shadow, "after random unmapped words");
      ahb.unlock();
      repeat ($urandom_range(20, 0)) @(posedge hclk);
    end
    wait_complete();

    for (int word = 3; word < 1024; word++)
      if (!ahb.register_word({10'(word), 2'b00}) && !(ahb.error_word[0][word] && ahb.error_word[1][word]))
        fail($sformatf("word 0x%03h was not answered with ERROR in both directions", word * 4));
    ahb.require_seen('{"ERROR to a read of the hole at 0x00C", "ERROR to a write to the hole at 0x00C",
                       "ERROR to a read of a word from 0x018", "ERROR to a write to a word from 0x018",
                       "ERROR to a write to IDENTITY", "ERROR to a write to STATUS",
                       "OKAY to a read of IDENTITY", "OKAY to a read of STATUS",
                       "OKAY to a read of a read-write register", "OKAY to a write to a read-write register"});
  endtask

  // Build and run one back-to-back sequence of register, erroneous, IDLE and
  // BUSY transfers, and check each response and read against the held values
  task automatic run_burst(int length);
    int kind;
    bit transfer;
    bit after_busy;
    logic [1:0] previous;
    previous = 2'b00;
    after_busy = 1'b0;
    for (int i = 0; i < length; i++) begin
      // BUSY only inside a burst and never last; a transfer follows it as SEQ
      do
        kind = $urandom_range(9, 0);
      while ((kind == 9 && (!previous[1] && previous != 2'b01 || i == length - 1)) || (kind == 8 && after_busy));
      transfer = kind < 8;
      case (kind)
        0, 1: begin
          ahb.pipe_write[i] = 1'b0;
          ahb.pipe_address[i] = register_address();
        end
        2, 3: begin
          ahb.pipe_write[i] = 1'b1;
          ahb.pipe_address[i] = read_write_address();
        end
        4, 5: begin
          ahb.pipe_write[i] = 1'b0;
          ahb.pipe_address[i] = erroneous_address(1'b0);
        end
        6, 7: begin
          ahb.pipe_write[i] = 1'b1;
          ahb.pipe_address[i] = erroneous_address(1'b1);
        end
        default: begin
          ahb.pipe_write[i] = 1'($urandom);
          ahb.pipe_address[i] = 12'($urandom);
        end
      endcase
      ahb.pipe_wdata[i] = register_data(ahb.pipe_address[i]);
      if (kind == 9)
        ahb.pipe_trans[i] = 2'b01;
      else if (kind == 8)
        ahb.pipe_trans[i] = 2'b00;
      else if (after_busy || (previous[1] && $urandom_range(1, 0) == 1))
        ahb.pipe_trans[i] = 2'b11;
      else
        ahb.pipe_trans[i] = 2'b10;
      after_busy = kind == 9;
      previous = ahb.pipe_trans[i];
    end
    ahb.run_pipeline(length);

    for (int i = 0; i < length; i++) begin
      if (!ahb.pipe_trans[i][1])
        continue;
      if (ahb.pipe_error[i] != ahb.erroneous(ahb.pipe_write[i], ahb.pipe_address[i]))
        fail($sformatf("entry %0d of a sequence: %s 0x%03h answered %s", i,
                       ahb.choice(ahb.pipe_write[i], "write to", "read of"), ahb.pipe_address[i],
                       ahb.choice(ahb.pipe_error[i], "ERROR", "OKAY")));
      if (ahb.pipe_error[i])
        continue;
      if (ahb.pipe_write[i])
        hold_write(ahb.pipe_address[i], ahb.pipe_wdata[i]);
      else if (ahb.pipe_address[i][11:2] != 10'd2 && ahb.pipe_rdata[i] !== held_value(ahb.pipe_address[i]))
        fail($sformatf("entry %0d of a sequence: 0x%03h reads 0x%08h, expected 0x%08h", i, ahb.pipe_address[i],
                       ahb.pipe_rdata[i], held_value(ahb.pipe_address[i])));
    end
  endtask

  // Back-to-back sequences through both ERROR cycles, with traffic running
  task automatic run_error_bursts();
    start_error_traffic(6);
    for (int window = 0; window < 8; window++) begin
      repeat ($urandom_range(1200, 200)) @(posedge clk);
      hold_loads();
      $display("[%0.3f ns] back-to-back sequences, %0d of %0d CUs loaded", $realtime, loads_ended, seq_cus);
      ahb.lock();
      repeat (16)
        run_burst($urandom_range(32, 4));
      check_registers(held_enable, held_geometry, "after back-to-back sequences");
      ahb.unlock();
      release_loads();
    end
    wait_complete();

    ahb.require_seen('{"erroneous read completed in the data phase of an OKAY read",
                       "erroneous write completed in the data phase of an OKAY write",
                       "erroneous read completed in the second ERROR cycle",
                       "erroneous write completed in the second ERROR cycle",
                       "OKAY read completed in the second ERROR cycle",
                       "OKAY write completed in the second ERROR cycle",
                       "IDLE completed in the second ERROR cycle", "BUSY completed in the second ERROR cycle",
                       "ERROR to a write to IDENTITY", "ERROR to a write to STATUS"});
  endtask

  // Assert hresetn for its minimum length at a random point of the next cycle
  task automatic fabric_reset(int cycles);
    @(posedge hclk);
    #($urandom_range(1600, 100) / 1000.0);
    hresetn = 1'b0;
    hreset_pulses++;
    repeat (cycles) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // An erroneous access whose address phase completes at the given edge
  // after hresetn rises, while the logic is still in reset
  task automatic error_after_release(int edge_number);
    logic [31:0] value;
    bit write;
    write = 1'($urandom);
    fabric_reset(8);
    hold_reset_values();
    if (edge_number > 1)
      repeat (edge_number - 1) @(posedge hclk);
    checked_access(write, erroneous_address(write), $urandom, value, edge_number == 1);
    check_registers(held_enable, held_geometry, $sformatf("after an erroneous access at edge %0d of the release",
                                                           edge_number));
  endtask

  // Transfers whose address phase completes deep in the reset: each waits
  // and is dropped as stale with OKAY
  task automatic stale_in_reset();
    logic [31:0] value;
    bit write;
    logic [11:0] address;
    write = 1'($urandom);
    address = $urandom_range(1, 0) ? erroneous_address(write) : read_write_address();
    fork
      fabric_reset(12);
      begin
        @(negedge hresetn);
        repeat ($urandom_range(4, 2)) @(posedge hclk);
        ahb.access(write, address, register_data(address), value);
        if (ahb.response_error)
          fail($sformatf("%s 0x%03h in reset answered ERROR", ahb.choice(write, "write to", "read of"), address));
      end
    join
    hold_reset_values();
    check_registers(held_enable, held_geometry, "after transfers dropped in reset");
  endtask

  // hresetn at its minimum length from the first or second cycle of an ERROR
  // response, or from its address phase (cycle 0), with the next address phase
  // in the second cycle, and an access in the first cycle after the release
  task automatic reset_in_error(int error_cycle, int follower);
    logic [31:0] value;
    logic [31:0] data;
    bit write;
    logic [11:0] address;
    ahb.pipe_write[0] = 1'($urandom);
    ahb.pipe_address[0] = erroneous_address(ahb.pipe_write[0]);
    ahb.pipe_trans[0] = 2'b10;
    ahb.pipe_wdata[0] = $urandom;
    case (follower)
      0: begin
        ahb.pipe_write[1] = 1'($urandom);
        ahb.pipe_address[1] = 12'($urandom);
        ahb.pipe_trans[1] = 2'b00;
      end
      1: begin
        ahb.pipe_write[1] = 1'b0;
        ahb.pipe_address[1] = register_address();
        ahb.pipe_trans[1] = 2'b10;
      end
      2: begin
        ahb.pipe_write[1] = 1'b1;
        ahb.pipe_address[1] = read_write_address();
        ahb.pipe_trans[1] = 2'b10;
      end
      default: begin
        ahb.pipe_write[1] = 1'($urandom);
        ahb.pipe_address[1] = erroneous_address(ahb.pipe_write[1]);
        ahb.pipe_trans[1] = 2'b11;
      end
    endcase
    ahb.pipe_wdata[1] = register_data(ahb.pipe_address[1]);
    write = 1'($urandom);
    address = $urandom_range(1, 0) ? erroneous_address(write) : read_write_address();
    data = register_data(address);

    fork
      ahb.run_pipeline(2);
      begin
        if (error_cycle == 0) begin
          @(negedge hclk);
          #($urandom_range(800, 100) / 1000.0);
        end else begin
          for (int cycles = 0; !(hresp === 1'b1 && hreadyout === (error_cycle == 2)); cycles++) begin
            if (cycles == 8)
              fail($sformatf("no ERROR cycle %0d within 8 cycles of the erroneous entry", error_cycle));
            @(posedge hclk);
            #0.1;
          end
          #($urandom_range(1600, 0) / 1000.0);
        end
        hresetn = 1'b0;
        hreset_pulses++;
        repeat (8) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
        checked_access(write, address, data, value, 1'b1);
      end
    join

    // The first entry always ends with ERROR. From its address phase or first
    // cycle the reset catches the next one in its data phase and drops it;
    // from the second the next one is answered before the logic enters reset.
    if (!ahb.pipe_error[0])
      fail($sformatf("erroneous entry before a reset in ERROR cycle %0d answered OKAY", error_cycle));
    if (ahb.pipe_trans[1][1] && ahb.pipe_error[1] !=
        (error_cycle == 2 && ahb.erroneous(ahb.pipe_write[1], ahb.pipe_address[1])))
      fail($sformatf("%s 0x%03h after a reset in ERROR cycle %0d answered %s",
                     ahb.choice(ahb.pipe_write[1], "write to", "read of"), ahb.pipe_address[1], error_cycle,
                     ahb.choice(ahb.pipe_error[1], "ERROR", "OKAY")));
    if (error_cycle == 2 && ahb.pipe_trans[1][1] && !ahb.pipe_write[1] && !ahb.pipe_error[1] &&
        ahb.pipe_address[1][11:2] != 10'd2 && ahb.pipe_rdata[1] !== held_value(ahb.pipe_address[1]))
      fail($sformatf("0x%03h reads 0x%08h in the second ERROR cycle's data phase, expected 0x%08h",
                     ahb.pipe_address[1], ahb.pipe_rdata[1], held_value(ahb.pipe_address[1])));
    hold_reset_values();
    if (write && !ahb.erroneous(write, address))
      hold_write(address, data);
    check_registers(held_enable, held_geometry, $sformatf("after a reset from ERROR cycle %0d", error_cycle));
  endtask

  // The resets that meet an ERROR response, with traffic running between them
  task automatic run_error_resets();
    start_error_traffic(4);
    watchdog_cycles *= 2;
    for (int round = 0; round < 4; round++) begin
      repeat ($urandom_range(1500, 300)) @(posedge clk);
      hold_loads();
      $display("[%0.3f ns] round %0d of resets against ERROR responses, %0d of %0d CUs loaded", $realtime, round,
               loads_ended, seq_cus);
      ahb.lock();
      for (int edge_number = 1; edge_number <= 4; edge_number++)
        error_after_release(edge_number);
      stale_in_reset();
      for (int error_cycle = 0; error_cycle <= 2; error_cycle++)
        reset_in_error(error_cycle, round);
      stale_in_reset();
      ahb.unlock();
      release_loads();
    end
    $display("[%0.3f ns] %0d hresetn pulses", $realtime, hreset_pulses);
    wait_complete();

    ahb.require_seen('{"ERROR after completing in the first cycle after hresetn rose",
                       "ERROR after completing in reset",
                       "dropped after completing in reset",
                       "dropped after completing in the second ERROR cycle",
                       "hresetn asserted in the first ERROR cycle", "hresetn asserted in the second ERROR cycle",
                       "second ERROR cycle with the logic in reset",
                       "ERROR after completing in the second ERROR cycle",
                       "OKAY after completing in the second ERROR cycle",
                       "IDLE completed in the second ERROR cycle"});
  endtask

  // Main

  // Hold the design's assertions until both resets have acted
  // The registers start from an arbitrary state, and the first edges come before
  // the resets reach them, so an assertion there would judge that state.
  initial begin
    $assertoff;
    wait (clk_reset_acted && ahb.checking);
    repeat (8) @(posedge clk);
    $asserton;
    gates_armed = 1'b1;
  end

  initial begin
    int unsigned mix;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    // Seed from the test name too, so that runs without a seed differ in hclk phase
    mix = seed;
    foreach (test_name[i])
      mix = mix * 31 + test_name[i];
    void'($urandom(mix));
    hclk_phase_ns = $urandom_range(1999, 0) / 1000.0;
    $display("runs: %s", RUNS);
    $display("run: test=%s seed=%0d, clk %0.3f ns, hclk 2.000 ns at phase %0.3f ns", test_name, seed, period_ns,
             hclk_phase_ns);

    fork
      drive_clk();
      drive_hclk();
      drive_fetch();
      drive_commands();
      drive_results();
      write_geometry_loop();
      watchdog();
    join_none

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "review": run_review();
      "waiting": run_waiting();
      "backpressure": run_backpressure();
      "enables": run_enables();
      "resets": run_resets();
      "ahb": run_ahb();
      "errors": run_errors();
      "error_bursts": run_error_bursts();
      "error_resets": run_error_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("[%0.3f ns] %0d cycles, %0d costs checked, %0d AHB transfers", $realtime, cycle, results_taken,
             ahb.accesses);
    $display("FIGURE cycles %0d", cycle);
    ahb.report_seen();
    report_gates($test$plusargs("gate_checks"));
    if (!bench_failed) begin
      $display("BENCH PASS");
      $finish(0);
    end
  end

endmodule
