--- a/tb/rosehip_tb.sv
+++ b/tb/rosehip_tb.sv
@@ -23,7 +23,8 @@
 
   localparam string RUNS = {"test=workload; test=random seed=1; test=random seed=2; test=review; ",
                             "test=backpressure seed=3; test=enables seed=4; test=resets seed=5; ",
-                            "test=ahb seed=6; test=waiting"};
+                            "test=ahb seed=6; test=waiting; test=errors seed=7; test=error_bursts seed=8; ",
+                            "test=error_bursts seed=10; test=error_resets seed=9; test=error_resets seed=11"};
 
   // Clocks and resets
   logic clk = 1'b0;
@@ -127,6 +128,7 @@
   rosehip_tb_ahb ahb (
     .hclk(hclk),
     .hresetn(hresetn),
+    .test_mode(test_mode),
     .hsel(hsel),
     .haddr(haddr),
     .htrans(htrans),
@@ -524,7 +526,7 @@
         beat = 0;
         offered = 1'b0;
       end
-      fetch_paused = !offered && fetch_pause && cu == fetch_pause_cu && beat >= fetch_pause_beat;
+      fetch_paused = !offered && fetch_pause && cu >= fetch_pause_cu && beat >= fetch_pause_beat;
       if (!offered && cu < seq_cus && !fetch_paused && geometry_written[cu] &&
           $urandom_range(99, 0) >= fetch_gap_percent) begin
         word = case_fetch[case_first_beat[cu % unit_cus] + beat];
@@ -822,7 +824,9 @@
 
   // Wait until CU cu's geometry copy has been taken. STATUS shows ready, or
   // shows the buffer busy and then free again; ready alone can be too short
-  // to see when its release command is admitted at once.
+  // to see when its release command is admitted at once. A cost of one of the
+  // CU's commands also shows it, because a command waits for its buffer to be
+  // ready, and covers a poll that waited for the bus through the whole search.
   task automatic wait_copy_taken(int cu, int my_epoch);
     logic [31:0] status;
     int buffer;
@@ -832,7 +836,7 @@
     wait (loads_ended > cu || epoch != my_epoch);
     while (epoch == my_epoch) begin
       read_register(ADDRESS_STATUS, status);
-      if (status[2 * buffer + 1] || (busy_seen && status[2 * buffer]))
+      if (status[2 * buffer + 1] || (busy_seen && status[2 * buffer]) || results_taken > cu_first_command[cu])
         return;
       if (!status[2 * buffer])
         busy_seen = 1'b1;
@@ -1511,6 +1515,484 @@
     wait_complete();
   endtask
 
+  // Release 1.3 ERROR runs
+
+  // Registers as the error runs leave them while the loads are held
+  logic [31:0] held_enable;
+  logic [31:0] held_geometry [2];
+
+  // Run the resets run's traffic under the error cases
+  task automatic start_error_traffic(int repeats);
+    load_case("small", 0, repeats);
+    track_walks = 1'b1;
+    fetch_gap_percent = 5;
+    command_gap_percent = 10;
+    ready_percent = 90;
+    start_block(8, 8);
+    watchdog_cycles *= 4;
+    ahb.random_size = 1'b1;
+  endtask
+
+  // Hold the loads at a beat boundary and let a load that has just ended take
+  // its geometry copy, so that no copy sees the values that a run writes or
+  // that a reset leaves
+  task automatic hold_loads();
+    fetch_pause_cu = loads_ended;
+    fetch_pause_beat = 0;
+    fetch_pause = 1'b1;
+    wait (fetch_paused || loads_ended >= seq_cus);
+    repeat (64) @(posedge hclk);
+    held_enable = enable_shadow;
+    held_geometry = geometry_shadow;
+  endtask
+
+  // Put back the values that the traffic needs, then let the loads go on
+  task automatic release_loads();
+    write_register(ADDRESS_TILE_ENABLE, enable_shadow);
+    write_register(ADDRESS_GEOMETRY0, geometry_shadow[0]);
+    write_register(ADDRESS_GEOMETRY1, geometry_shadow[1]);
+    fetch_pause = 1'b0;
+  endtask
+
+  function automatic logic [11:0] with_byte(logic [11:0] address);
+    return {address[11:2], 2'($urandom)};
+  endfunction
+
+  function automatic logic [11:0] unmapped_address();
+    logic [11:0] address;
+    if ($urandom_range(3, 0) == 0)
+      return with_byte(12'h00C);
+    do
+      address = 12'($urandom);
+    while (ahb.register_word(address));
+    return address;
+  endfunction
+
+  function automatic logic [11:0] erroneous_address(bit write);
+    case (write ? $urandom_range(3, 0) : 0)
+      1: return with_byte(ADDRESS_IDENTITY);
+      2: return with_byte(ADDRESS_STATUS);
+      default: return unmapped_address();
+    endcase
+  endfunction
+
+  function automatic logic [11:0] register_address();
+    case ($urandom_range(4, 0))
+      0: return with_byte(ADDRESS_IDENTITY);
+      1: return with_byte(ADDRESS_TILE_ENABLE);
+      2: return with_byte(ADDRESS_STATUS);
+      3: return with_byte(ADDRESS_GEOMETRY0);
+      default: return with_byte(ADDRESS_GEOMETRY1);
+    endcase
+  endfunction
+
+  // Data for a write to a read-write register. TILE_ENABLE keeps every tile enabled,
+  // because the walk checks expect the model's groups.
+  function automatic logic [31:0] register_data(logic [11:0] address);
+    return (address[11:2] == 10'd1) ? ($urandom | 32'hFF) : $urandom;
+  endfunction
+
+  function automatic logic [11:0] read_write_address();
+    case ($urandom_range(2, 0))
+      0: return with_byte(ADDRESS_TILE_ENABLE);
+      1: return with_byte(ADDRESS_GEOMETRY0);
+      default: return with_byte(ADDRESS_GEOMETRY1);
+    endcase
+  endfunction
+
+  // Follow a performed write in the held register values
+  function automatic void hold_write(logic [11:0] address, logic [31:0] value);
+    case (address[11:2])
+      10'd1: held_enable = value & 32'hFF;
+      10'd4: held_geometry[0] = value & GEOMETRY_MASK;
+      10'd5: held_geometry[1] = value & GEOMETRY_MASK;
+      default: ;
+    endcase
+  endfunction
+
+  function automatic logic [31:0] held_value(logic [11:0] address);
+    case (address[11:2])
+      10'd0: return IDENTITY_VALUE;
+      10'd1: return held_enable;
+      10'd4: return held_geometry[0];
+      10'd5: return held_geometry[1];
+      default: return '0;
+    endcase
+  endfunction
+
+  function automatic void hold_reset_values();
+    held_enable = TILE_ENABLE_RESET;
+    held_geometry = '{GEOMETRY_RESET, GEOMETRY_RESET};
+  endfunction
+
+  // Run one transfer with the bus held, and hold its response to the rule
+  task automatic checked_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
+                                input bit now = 1'b0);
+    ahb.access(write, address, wdata, rdata, now);
+    if (ahb.response_error != ahb.erroneous(write, address))
+      fail($sformatf("%s 0x%03h answered %s", ahb.choice(write, "write to", "read of"), address,
+                     ahb.choice(ahb.response_error, "ERROR", "OKAY")));
+  endtask
+
+  // Read every register back with the bus held
+  task automatic check_registers(logic [31:0] enable, logic [31:0] geometry [2], string what);
+    logic [31:0] value;
+    logic [31:0] expected [5];
+    logic [11:0] address [5];
+    address = '{ADDRESS_IDENTITY, ADDRESS_TILE_ENABLE, ADDRESS_STATUS, ADDRESS_GEOMETRY0, ADDRESS_GEOMETRY1};
+    expected = '{IDENTITY_VALUE, enable, '0, geometry[0], geometry[1]};
+    foreach (address[i]) begin
+      checked_access(1'b0, with_byte(address[i]), '0, value);
+      if (address[i] != ADDRESS_STATUS && value !== expected[i])
+        fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address[i], value, expected[i]));
+    end
+  endtask
+
+  // Every unmapped word and the read-only registers, with traffic running
+  task automatic run_errors();
+    logic [31:0] value;
+    logic [11:0] address;
+    int count;
+    bit write_first;
+    start_error_traffic(12);
+    wait (loads_ended >= 1);
+
+    // The hole and the read-only registers, then every register read back
+    $display("[%0.3f ns] the hole at 0x00C, writes to IDENTITY and STATUS", $realtime);
+    repeat (6) begin
+      ahb.lock();
+      checked_access(1'b0, with_byte(12'h00C), '0, value);
+      checked_access(1'b1, with_byte(12'h00C), $urandom, value);
+      checked_access(1'b1, with_byte(ADDRESS_IDENTITY), $urandom, value);
+      checked_access(1'b1, with_byte(ADDRESS_STATUS), $urandom, value);
+      check_registers(enable_shadow, geometry_shadow, "after the hole and the read-only registers");
+      ahb.unlock();
+      repeat ($urandom_range(200, 20)) @(posedge hclk);
+    end
+
+    // Each word from 0x018 up, read and written back to back, sixteen words
+    // a sequence
+    $display("[%0.3f ns] every word from 0x018 to 0xFFC, read and written", $realtime);
+    for (int first = 6; first < 1024; first += 16) begin
+      count = (1024 - first < 16) ? 1024 - first : 16;
+      ahb.lock();
+      for (int i = 0; i < 2 * count; i++) begin
+        if (i % 2 == 0)
+          write_first = 1'($urandom);
+        ahb.pipe_write[i] = (i % 2 == 0) ? write_first : !write_first;
+        ahb.pipe_address[i] = {10'(first + i / 2), 2'($urandom)};
+        ahb.pipe_trans[i] = (i > 0 && $urandom_range(1, 0) == 1) ? 2'b11 : 2'b10;
+        ahb.pipe_wdata[i] = $urandom;
+      end
+      ahb.run_pipeline(2 * count);
+      for (int i = 0; i < 2 * count; i++)
+        if (!ahb.pipe_error[i])
+          fail($sformatf("%s 0x%03h answered OKAY", ahb.choice(ahb.pipe_write[i], "write to", "read of"),
+                         ahb.pipe_address[i]));
+      check_registers(enable_shadow, geometry_shadow, "after writes to unmapped words");
+      ahb.unlock();
+      repeat ($urandom_range(40, 0)) @(posedge hclk);
+    end
+
+    // Erroneous address phases stretched by another slave, and erroneous
+    // addresses in transfers that are not selected or IDLE
+    $display("[%0.3f ns] stretched and ignored transfers to unmapped words", $realtime);
+    repeat (8) begin
+      ahb.lock();
+      address = erroneous_address(1'b1);
+      ahb.write_extended(address, $urandom, $urandom_range(4, 1));
+      if (!ahb.response_error)
+        fail($sformatf("stretched write to 0x%03h answered OKAY", address));
+      ahb.write_ignored(unmapped_address(), $urandom, 1'b0);
+      ahb.write_ignored(erroneous_address(1'b1), $urandom, 1'b1);
+      check_registers(enable_shadow, geometry_shadow, "after stretched and ignored transfers");
+      ahb.unlock();
+    end
+
+    // Random words, each between writes of the read-write registers with the
+    // values that the traffic needs
+    $display("[%0.3f ns] random unmapped words", $realtime);
+    repeat (64) begin
+      ahb.lock();
+      checked_access(1'($urandom), unmapped_address(), $urandom, value);
+      checked_access(1'b1, with_byte(ADDRESS_TILE_ENABLE), enable_shadow | ($urandom & 32'hFFFF_FF00), value);
+      address = with_byte(geometry_address($urandom_range(1, 0)));
+      checked_access(1'b1, address, geometry_shadow[address[2]] | ($urandom & ~GEOMETRY_MASK), value);
+      checked_access(1'($urandom), unmapped_address(), $urandom, value);
+      check_registers(enable_shadow, geometry_shadow, "after random unmapped words");
+      ahb.unlock();
+      repeat ($urandom_range(20, 0)) @(posedge hclk);
+    end
+    wait_complete();
+
+    for (int word = 3; word < 1024; word++)
+      if (!ahb.register_word({10'(word), 2'b00}) && !(ahb.error_word[0][word] && ahb.error_word[1][word]))
+        fail($sformatf("word 0x%03h was not answered with ERROR in both directions", word * 4));
+    ahb.require_seen('{"ERROR to a read of the hole at 0x00C", "ERROR to a write to the hole at 0x00C",
+                       "ERROR to a read of a word from 0x018", "ERROR to a write to a word from 0x018",
+                       "ERROR to a write to IDENTITY", "ERROR to a write to STATUS",
+                       "OKAY to a read of IDENTITY", "OKAY to a read of STATUS",
+                       "OKAY to a read of a read-write register", "OKAY to a write to a read-write register"});
+  endtask
+
+  // Build and run one back-to-back sequence of register, erroneous, IDLE and
+  // BUSY transfers, and check each response and read against the held values
+  task automatic run_burst(int length);
+    int kind;
+    bit transfer;
+    bit after_busy;
+    logic [1:0] previous;
+    previous = 2'b00;
+    after_busy = 1'b0;
+    for (int i = 0; i < length; i++) begin
+      // BUSY only inside a burst and never last; a transfer follows it as SEQ
+      do
+        kind = $urandom_range(9, 0);
+      while ((kind == 9 && (!previous[1] && previous != 2'b01 || i == length - 1)) || (kind == 8 && after_busy));
+      transfer = kind < 8;
+      case (kind)
+        0, 1: begin
+          ahb.pipe_write[i] = 1'b0;
+          ahb.pipe_address[i] = register_address();
+        end
+        2, 3: begin
+          ahb.pipe_write[i] = 1'b1;
+          ahb.pipe_address[i] = read_write_address();
+        end
+        4, 5: begin
+          ahb.pipe_write[i] = 1'b0;
+          ahb.pipe_address[i] = erroneous_address(1'b0);
+        end
+        6, 7: begin
+          ahb.pipe_write[i] = 1'b1;
+          ahb.pipe_address[i] = erroneous_address(1'b1);
+        end
+        default: begin
+          ahb.pipe_write[i] = 1'($urandom);
+          ahb.pipe_address[i] = 12'($urandom);
+        end
+      endcase
+      ahb.pipe_wdata[i] = register_data(ahb.pipe_address[i]);
+      if (kind == 9)
+        ahb.pipe_trans[i] = 2'b01;
+      else if (kind == 8)
+        ahb.pipe_trans[i] = 2'b00;
+      else if (after_busy || (previous[1] && $urandom_range(1, 0) == 1))
+        ahb.pipe_trans[i] = 2'b11;
+      else
+        ahb.pipe_trans[i] = 2'b10;
+      after_busy = kind == 9;
+      previous = ahb.pipe_trans[i];
+    end
+    ahb.run_pipeline(length);
+
+    for (int i = 0; i < length; i++) begin
+      if (!ahb.pipe_trans[i][1])
+        continue;
+      if (ahb.pipe_error[i] != ahb.erroneous(ahb.pipe_write[i], ahb.pipe_address[i]))
+        fail($sformatf("entry %0d of a sequence: %s 0x%03h answered %s", i,
+                       ahb.choice(ahb.pipe_write[i], "write to", "read of"), ahb.pipe_address[i],
+                       ahb.choice(ahb.pipe_error[i], "ERROR", "OKAY")));
+      if (ahb.pipe_error[i])
+        continue;
+      if (ahb.pipe_write[i])
+        hold_write(ahb.pipe_address[i], ahb.pipe_wdata[i]);
+      else if (ahb.pipe_address[i][11:2] != 10'd2 && ahb.pipe_rdata[i] !== held_value(ahb.pipe_address[i]))
+        fail($sformatf("entry %0d of a sequence: 0x%03h reads 0x%08h, expected 0x%08h", i, ahb.pipe_address[i],
+                       ahb.pipe_rdata[i], held_value(ahb.pipe_address[i])));
+    end
+  endtask
+
+  // Back-to-back sequences through both ERROR cycles, with traffic running
+  task automatic run_error_bursts();
+    start_error_traffic(6);
+    for (int window = 0; window < 8; window++) begin
+      repeat ($urandom_range(1200, 200)) @(posedge clk);
+      hold_loads();
+      $display("[%0.3f ns] back-to-back sequences, %0d of %0d CUs loaded", $realtime, loads_ended, seq_cus);
+      ahb.lock();
+      repeat (16)
+        run_burst($urandom_range(32, 4));
+      check_registers(held_enable, held_geometry, "after back-to-back sequences");
+      ahb.unlock();
+      release_loads();
+    end
+    wait_complete();
+
+    ahb.require_seen('{"erroneous read completed in the data phase of an OKAY read",
+                       "erroneous write completed in the data phase of an OKAY write",
+                       "erroneous read completed in the second ERROR cycle",
+                       "erroneous write completed in the second ERROR cycle",
+                       "OKAY read completed in the second ERROR cycle",
+                       "OKAY write completed in the second ERROR cycle",
+                       "IDLE completed in the second ERROR cycle", "BUSY completed in the second ERROR cycle",
+                       "ERROR to a write to IDENTITY", "ERROR to a write to STATUS"});
+  endtask
+
+  // Assert hresetn for its minimum length at a random point of the next cycle
+  task automatic fabric_reset(int cycles);
+    @(posedge hclk);
+    #($urandom_range(1600, 100) / 1000.0);
+    hresetn = 1'b0;
+    hreset_pulses++;
+    repeat (cycles) @(posedge hclk);
+    @(negedge hclk);
+    hresetn = 1'b1;
+  endtask
+
+  // An erroneous access whose address phase completes at the given edge
+  // after hresetn rises, while the logic is still in reset
+  task automatic error_after_release(int edge_number);
+    logic [31:0] value;
+    bit write;
+    write = 1'($urandom);
+    fabric_reset(8);
+    hold_reset_values();
+    if (edge_number > 1)
+      repeat (edge_number - 1) @(posedge hclk);
+    checked_access(write, erroneous_address(write), $urandom, value, edge_number == 1);
+    check_registers(held_enable, held_geometry, $sformatf("after an erroneous access at edge %0d of the release",
+                                                           edge_number));
+  endtask
+
+  // Transfers whose address phase completes deep in the reset: each waits
+  // and is dropped as stale with OKAY
+  task automatic stale_in_reset();
+    logic [31:0] value;
+    bit write;
+    logic [11:0] address;
+    write = 1'($urandom);
+    address = $urandom_range(1, 0) ? erroneous_address(write) : read_write_address();
+    fork
+      fabric_reset(12);
+      begin
+        @(negedge hresetn);
+        repeat ($urandom_range(4, 2)) @(posedge hclk);
+        ahb.access(write, address, register_data(address), value);
+        if (ahb.response_error)
+          fail($sformatf("%s 0x%03h in reset answered ERROR", ahb.choice(write, "write to", "read of"), address));
+      end
+    join
+    hold_reset_values();
+    check_registers(held_enable, held_geometry, "after transfers dropped in reset");
+  endtask
+
+  // hresetn at its minimum length from the first or second cycle of an ERROR
+  // response, or from its address phase (cycle 0), with the next address phase
+  // in the second cycle, and an access in the first cycle after the release
+  task automatic reset_in_error(int error_cycle, int follower);
+    logic [31:0] value;
+    logic [31:0] data;
+    bit write;
+    logic [11:0] address;
+    ahb.pipe_write[0] = 1'($urandom);
+    ahb.pipe_address[0] = erroneous_address(ahb.pipe_write[0]);
+    ahb.pipe_trans[0] = 2'b10;
+    ahb.pipe_wdata[0] = $urandom;
+    case (follower)
+      0: begin
+        ahb.pipe_write[1] = 1'($urandom);
+        ahb.pipe_address[1] = 12'($urandom);
+        ahb.pipe_trans[1] = 2'b00;
+      end
+      1: begin
+        ahb.pipe_write[1] = 1'b0;
+        ahb.pipe_address[1] = register_address();
+        ahb.pipe_trans[1] = 2'b10;
+      end
+      2: begin
+        ahb.pipe_write[1] = 1'b1;
+        ahb.pipe_address[1] = read_write_address();
+        ahb.pipe_trans[1] = 2'b10;
+      end
+      default: begin
+        ahb.pipe_write[1] = 1'($urandom);
+        ahb.pipe_address[1] = erroneous_address(ahb.pipe_write[1]);
+        ahb.pipe_trans[1] = 2'b11;
+      end
+    endcase
+    ahb.pipe_wdata[1] = register_data(ahb.pipe_address[1]);
+    write = 1'($urandom);
+    address = $urandom_range(1, 0) ? erroneous_address(write) : read_write_address();
+    data = register_data(address);
+
+    fork
+      ahb.run_pipeline(2);
+      begin
+        if (error_cycle == 0) begin
+          @(negedge hclk);
+          #($urandom_range(800, 100) / 1000.0);
+        end else begin
+          for (int cycles = 0; !(hresp === 1'b1 && hreadyout === (error_cycle == 2)); cycles++) begin
+            if (cycles == 8)
+              fail($sformatf("no ERROR cycle %0d within 8 cycles of the erroneous entry", error_cycle));
+            @(posedge hclk);
+            #0.1;
+          end
+          #($urandom_range(1600, 0) / 1000.0);
+        end
+        hresetn = 1'b0;
+        hreset_pulses++;
+        repeat (8) @(posedge hclk);
+        @(negedge hclk);
+        hresetn = 1'b1;
+        checked_access(write, address, data, value, 1'b1);
+      end
+    join
+
+    // The first entry always ends with ERROR. From its address phase or first
+    // cycle the reset catches the next one in its data phase and drops it;
+    // from the second the next one is answered before the logic enters reset.
+    if (!ahb.pipe_error[0])
+      fail($sformatf("erroneous entry before a reset in ERROR cycle %0d answered OKAY", error_cycle));
+    if (ahb.pipe_trans[1][1] && ahb.pipe_error[1] !=
+        (error_cycle == 2 && ahb.erroneous(ahb.pipe_write[1], ahb.pipe_address[1])))
+      fail($sformatf("%s 0x%03h after a reset in ERROR cycle %0d answered %s",
+                     ahb.choice(ahb.pipe_write[1], "write to", "read of"), ahb.pipe_address[1], error_cycle,
+                     ahb.choice(ahb.pipe_error[1], "ERROR", "OKAY")));
+    if (error_cycle == 2 && ahb.pipe_trans[1][1] && !ahb.pipe_write[1] && !ahb.pipe_error[1] &&
+        ahb.pipe_address[1][11:2] != 10'd2 && ahb.pipe_rdata[1] !== held_value(ahb.pipe_address[1]))
+      fail($sformatf("0x%03h reads 0x%08h in the second ERROR cycle's data phase, expected 0x%08h",
+                     ahb.pipe_address[1], ahb.pipe_rdata[1], held_value(ahb.pipe_address[1])));
+    hold_reset_values();
+    if (write && !ahb.erroneous(write, address))
+      hold_write(address, data);
+    check_registers(held_enable, held_geometry, $sformatf("after a reset from ERROR cycle %0d", error_cycle));
+  endtask
+
+  // The resets that meet an ERROR response, with traffic running between them
+  task automatic run_error_resets();
+    start_error_traffic(4);
+    watchdog_cycles *= 2;
+    for (int round = 0; round < 4; round++) begin
+      repeat ($urandom_range(1500, 300)) @(posedge clk);
+      hold_loads();
+      $display("[%0.3f ns] round %0d of resets against ERROR responses, %0d of %0d CUs loaded", $realtime, round,
+               loads_ended, seq_cus);
+      ahb.lock();
+      for (int edge_number = 1; edge_number <= 4; edge_number++)
+        error_after_release(edge_number);
+      stale_in_reset();
+      for (int error_cycle = 0; error_cycle <= 2; error_cycle++)
+        reset_in_error(error_cycle, round);
+      stale_in_reset();
+      ahb.unlock();
+      release_loads();
+    end
+    $display("[%0.3f ns] %0d hresetn pulses", $realtime, hreset_pulses);
+    wait_complete();
+
+    ahb.require_seen('{"ERROR after completing in the first cycle after hresetn rose",
+                       "ERROR after completing in reset",
+                       "dropped after completing in reset",
+                       "dropped after completing in the second ERROR cycle",
+                       "hresetn asserted in the first ERROR cycle", "hresetn asserted in the second ERROR cycle",
+                       "second ERROR cycle with the logic in reset",
+                       "ERROR after completing in the second ERROR cycle",
+                       "OKAY after completing in the second ERROR cycle",
+                       "IDLE completed in the second ERROR cycle"});
+  endtask
+
   // Main
 
   // Hold the design's assertions until both resets have acted
@@ -1561,12 +2043,16 @@
       "enables": run_enables();
       "resets": run_resets();
       "ahb": run_ahb();
+      "errors": run_errors();
+      "error_bursts": run_error_bursts();
+      "error_resets": run_error_resets();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
     $display("[%0.3f ns] %0d cycles, %0d costs checked, %0d AHB transfers", $realtime, cycle, results_taken,
              ahb.accesses);
     $display("FIGURE cycles %0d", cycle);
+    ahb.report_seen();
     report_gates($test$plusargs("gate_checks"));
     if (!bench_failed) begin
       $display("BENCH PASS");
--- a/tb/rosehip_tb_ahb.sv
+++ b/tb/rosehip_tb_ahb.sv
@@ -5,6 +5,7 @@
 module rosehip_tb_ahb (
   input  logic        hclk,
   input  logic        hresetn,
+  input  logic        test_mode,
   output logic        hsel,
   output logic [11:0] haddr,
   output logic [1:0]  htrans,
@@ -22,19 +23,22 @@
   import rosehip_tb_pkg::*;
 
   localparam logic [1:0] IDLE = 2'b00;
+  localparam logic [1:0] BUSY = 2'b01;
   localparam logic [1:0] NONSEQ = 2'b10;
   localparam logic [1:0] SEQ = 2'b11;
 
-  // The fabric logic leaves reset this many edges after hresetn rises
-  localparam int RESET_EDGES = 4;
+  // A data phase that has waited this many cycles in reset is stale. Its drop
+  // may show in the next cycle or one later, which the documents leave open.
+  localparam int STALE_WAITS = 4;
   localparam int CAPTURED_WAIT_LIMIT = 8;
 
+  typedef enum {PHASE_NONE, PHASE_WAIT, PHASE_SECOND} phase_state_t;
+
   bit checking = 1'b0;
   bit locked = 1'b0;
   bit extend_address = 1'b0;
-  bit data_phase = 1'b0;
-  bit data_phase_captured = 1'b0;
-  int unsigned edges_since_release = 0;
+  bit random_size = 1'b0;
+  bit response_error = 1'b0;
   int unsigned accesses = 0;
 
   // Pipelined sequences, filled by the caller of run_pipeline
@@ -43,6 +47,34 @@
   logic [1:0]  pipe_trans [32];
   logic [31:0] pipe_wdata [32];
   logic [31:0] pipe_rdata [32];
+  bit          pipe_error [32];
+
+  // Model of the fabric reset: two synchronizer flops cleared by hresetn,
+  // then two delay flops whose output is high once the logic is out of reset
+  logic sync_first;
+  logic sync_second;
+  logic delay_first;
+  logic delayed_reset_n;
+  bit   previous_hresetn = 1'b1;
+
+  // Model of the register file
+  bit          registers_known = 1'b0;
+  logic [31:0] model_enable;
+  logic [31:0] model_geometry [2];
+
+  // The transfer in its data phase, as the documents predict it
+  phase_state_t phase_state = PHASE_NONE;
+  logic [11:0]  phase_address;
+  bit           phase_write;
+  bit           phase_bad;
+  int           phase_reset_waits;
+  string        phase_origin;
+  bit           previous_first_error = 1'b0;
+
+  // Cases seen by the checks, by name, and the unmapped words answered with
+  // ERROR in each direction
+  int unsigned seen [string];
+  bit          error_word [2][1024];
 
   // Let another slave extend the address phase when asked
   assign hready = extend_address ? 1'b0 : hreadyout;
@@ -58,24 +90,230 @@
     hwdata = '0;
   end
 
-  // Count edges since the fabric reset was released
-  always @(posedge hclk) begin
-    if (!hresetn)
-      edges_since_release <= 0;
-    else if (edges_since_release < 1000)
-      edges_since_release <= edges_since_release + 1;
+  // Register decode
+
+  function automatic bit register_word(logic [11:0] address);
+    case (address[11:2])
+      10'd0, 10'd1, 10'd2, 10'd4, 10'd5: return 1'b1;
+      default: return 1'b0;
+    endcase
+  endfunction
+
+  function automatic bit read_only_word(logic [11:0] address);
+    return address[11:2] == 10'd0 || address[11:2] == 10'd2;
+  endfunction
+
+  function automatic bit erroneous(bit write, logic [11:0] address);
+    return !register_word(address) || (write && read_only_word(address));
+  endfunction
+
+  function automatic string word_kind(logic [11:0] address);
+    if (address[11:2] == 10'd3)
+      return "the hole at 0x00C";
+    if (!register_word(address))
+      return "a word from 0x018";
+    if (address[11:2] == 10'd0)
+      return "IDENTITY";
+    if (address[11:2] == 10'd2)
+      return "STATUS";
+    return "a read-write register";
+  endfunction
+
+  // Pick between two texts; a conditional between literals of different
+  // lengths would pad the shorter one
+  function automatic string choice(bit condition, string chosen, string other);
+    return condition ? chosen : other;
+  endfunction
+
+  function automatic void note(string name);
+    if (seen.exists(name))
+      seen[name]++;
+    else
+      seen[name] = 1;
+  endfunction
+
+  function automatic int unsigned seen_count(string name);
+    return seen.exists(name) ? seen[name] : 0;
+  endfunction
+
+  // Fail unless every named case has been seen
+  function automatic void require_seen(string names [$]);
+    foreach (names[i])
+      if (seen_count(names[i]) == 0)
+        fail($sformatf("bus case never seen: %s", names[i]));
+  endfunction
+
+  function automatic void report_seen();
+    foreach (seen[name])
+      $display("bus case: %s: %0d", name, seen[name]);
+  endfunction
+
+  function automatic logic [31:0] model_value(logic [11:0] address);
+    case (address[11:2])
+      10'd0: return IDENTITY_VALUE;
+      10'd1: return model_enable;
+      10'd4: return model_geometry[0];
+      10'd5: return model_geometry[1];
+      default: return '0;
+    endcase
+  endfunction
+
+  // Judge the cycle that ends at this edge against the prediction, then
+  // take the address phase that completes here
+  function automatic void observe_cycle();
+    bit running;
+    bit expect_ready;
+    bit expect_error;
+    bit ends;
+    bit performed;
+    bit dropped;
+    string ending;
+    string transfer;
+    running = delayed_reset_n;
+    expect_ready = 1'b1;
+    expect_error = 1'b0;
+    ends = 1'b0;
+    performed = 1'b0;
+    dropped = 1'b0;
+
+    // Predict the data phase
+    case (phase_state)
+      PHASE_SECOND: begin
+        expect_error = 1'b1;
+        ends = 1'b1;
+      end
+      PHASE_WAIT: begin
+        if (running && phase_bad) begin
+          expect_ready = 1'b0;
+          expect_error = 1'b1;
+        end else if (running) begin
+          ends = 1'b1;
+          performed = 1'b1;
+        end else if (phase_reset_waits > STALE_WAITS ||
+                     (phase_reset_waits == STALE_WAITS && hreadyout === 1'b1 && hresp === 1'b0)) begin
+          ends = 1'b1;
+          dropped = 1'b1;
+        end else begin
+          expect_ready = 1'b0;
+          phase_reset_waits++;
+        end
+      end
+      default: ;
+    endcase
+
+    if ($isunknown({hreadyout, hresp}))
+      fail("hreadyout or hresp is unknown");
+    if (hresp && !hreadyout && !expect_error)
+      fail("hresp high with hreadyout low outside the first cycle of an ERROR response");
+    if (hresp && hreadyout && !previous_first_error)
+      fail("hresp high with hreadyout high without a first ERROR cycle before it");
+    if (previous_first_error && !(hresp && hreadyout))
+      fail($sformatf("first ERROR cycle followed by hresp %b hreadyout %b", hresp, hreadyout));
+    if (hreadyout !== expect_ready || hresp !== expect_error)
+      fail($sformatf("hreadyout %b hresp %b, expected %b %b (%s)", hreadyout, hresp, expect_ready, expect_error,
+                     phase_state == PHASE_NONE ? string'("no transfer in its data phase") :
+                     $sformatf("%s of 0x%03h, address phase completed %s, %0d cycles waited in reset",
+                               choice(phase_write, "write", "read"), phase_address,
+                               choice(phase_origin == "", "on an idle bus", phase_origin), phase_reset_waits)));
+    previous_first_error = hresp && !hreadyout;
+
+    // Check the data of a transfer that ends here
+    if (ends && !dropped) begin
+      if (!register_word(phase_address) || phase_address[11:2] == 10'd0) begin
+        if (hrdata !== model_value(phase_address))
+          fail($sformatf("%s of 0x%03h ends with hrdata 0x%08h, expected 0x%08h", choice(phase_write, "write", "read"),
+                         phase_address, hrdata, model_value(phase_address)));
+      end else if (!phase_write && registers_known && phase_address[11:2] != 10'd2) begin
+        if (hrdata !== model_value(phase_address))
+          fail($sformatf("read of 0x%03h returned 0x%08h, the register holds 0x%08h", phase_address, hrdata,
+                         model_value(phase_address)));
+      end
+    end
+
+    // Note the cases
+    if (ends) begin
+      transfer = {choice(phase_write, "write to ", "read of "), word_kind(phase_address)};
+      if (dropped)
+        note($sformatf("%s phase dropped as stale in its cycle %0d in reset", choice(phase_bad, "erroneous", "OKAY"),
+                       phase_reset_waits + 1));
+      else
+        note({choice(phase_bad, "ERROR to a ", "OKAY to a "), transfer});
+      if (phase_origin != "")
+        note({choice(dropped, "dropped", choice(phase_bad, "ERROR", "OKAY")), " after completing ", phase_origin});
+      if (phase_bad && !dropped && !register_word(phase_address))
+        error_word[phase_write][phase_address[11:2]] = 1'b1;
+    end
+    if (phase_state == PHASE_SECOND && !running)
+      note("second ERROR cycle with the logic in reset");
+    if (!hresetn && previous_hresetn && phase_state == PHASE_SECOND)
+      note("hresetn asserted in the second ERROR cycle");
+    if (!hresetn && previous_hresetn && phase_state == PHASE_WAIT && expect_error)
+      note("hresetn asserted in the first ERROR cycle");
+
+    // Update the register model
+    if (!running) begin
+      registers_known = 1'b1;
+      model_enable = TILE_ENABLE_RESET;
+      model_geometry = '{GEOMETRY_RESET, GEOMETRY_RESET};
+    end else if (performed && phase_write) begin
+      case (phase_address[11:2])
+        10'd1: model_enable = hwdata & 32'hFF;
+        10'd4: model_geometry[0] = hwdata & GEOMETRY_MASK;
+        10'd5: model_geometry[1] = hwdata & GEOMETRY_MASK;
+        default: ;
+      endcase
+    end
+
+    // Name the cycle in which the next address phase completes
+    if (!running)
+      ending = choice(hresetn && !previous_hresetn, "in the first cycle after hresetn rose", "in reset");
+    else if (ends && expect_error)
+      ending = "in the second ERROR cycle";
+    else if (ends && !dropped)
+      ending = choice(phase_write, "in the data phase of an OKAY write", "in the data phase of an OKAY read");
+    else
+      ending = "";
+
+    // Move the predicted phase on
+    if (ends)
+      phase_state = PHASE_NONE;
+    else if (phase_state == PHASE_WAIT && expect_error)
+      phase_state = PHASE_SECOND;
+
+    // Take the next address phase
+    if (hready && phase_state != PHASE_NONE)
+      fail("hready high while a transfer is still in its data phase");
+    if (hready && hsel && htrans[1]) begin
+      phase_state = PHASE_WAIT;
+      phase_address = haddr;
+      phase_write = hwrite;
+      phase_bad = erroneous(hwrite, haddr);
+      phase_reset_waits = 0;
+      phase_origin = ending;
+      if (ending != "")
+        note({choice(phase_bad, "erroneous ", "OKAY "), choice(hwrite, "write", "read"), " completed ", ending});
+    end else if (hready && hsel && ending != "") begin
+      note({choice(htrans == BUSY, "BUSY", "IDLE"), " completed ", ending});
+    end
+  endfunction
+
+  always @(negedge hresetn) begin
+    sync_first = 1'b0;
+    sync_second = 1'b0;
   end
 
-  // Check the slave's responses
   always @(posedge hclk) begin
-    if (checking) begin
-      if ($isunknown({hreadyout, hresp}))
-        fail("hreadyout or hresp is unknown");
-      if (hresp !== 1'b0)
-        fail("hresp is not OKAY");
-      if (!hreadyout && !(data_phase && data_phase_captured))
-        fail("hreadyout low outside the data phase of a transfer taken during reset");
-    end
+    if (checking && !$isunknown(delayed_reset_n))
+      observe_cycle();
+    else
+      phase_state = PHASE_NONE;
+
+    // Advance the reset model; test_mode bypasses the synchronizer
+    delayed_reset_n = delay_first;
+    delay_first = test_mode ? hresetn : sync_second;
+    sync_second = hresetn ? sync_first : 1'b0;
+    sync_first = hresetn;
+    previous_hresetn = hresetn;
   end
 
   task automatic lock();
@@ -103,15 +341,15 @@
     haddr = address;
     htrans = trans;
     hwrite = write;
-    hsize = 3'd2;
+    hsize = random_size ? 3'($urandom_range(2, 0)) : 3'd2;
     hburst = 3'($urandom);
     hprot = 4'($urandom);
   endtask
 
   // Run one transfer. With now set the caller is at a falling edge already.
+  // The bus checks above judge its response and data.
   task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                         output logic [31:0] rdata, input bit now = 1'b0);
-    bit captured;
     int waits;
     if (!now)
       @(negedge hclk);
@@ -119,9 +357,6 @@
     do
       @(posedge hclk);
     while (!hready);
-    captured = !hresetn || (edges_since_release < RESET_EDGES);
-    data_phase = 1'b1;
-    data_phase_captured = captured;
 
     @(negedge hclk);
     drive_idle();
@@ -136,31 +371,34 @@
         fail($sformatf("data phase at 0x%03h held for more than %0d cycles", address, CAPTURED_WAIT_LIMIT));
     end
     rdata = hrdata;
-    data_phase = 1'b0;
+    response_error = hresp;
     accesses++;
-    if (!captured && waits != 0)
-      fail($sformatf("wait state on a transfer to 0x%03h outside reset", address));
     if (!write && $isunknown(rdata))
       fail($sformatf("read of 0x%03h returned unknown bits", address));
   endtask
 
   // Run pipe entries 0 to count-1 back to back, each address phase in the
-  // previous transfer's data phase
+  // previous transfer's data phase and held through its wait states
   task automatic run_pipeline(input int count);
+    int waits;
     @(negedge hclk);
     drive_address(pipe_write[0], pipe_address[0], pipe_trans[0]);
     for (int i = 0; i <= count; i++) begin
-      @(posedge hclk);
-      if (!hready)
-        fail("wait state inside a pipelined sequence");
+      waits = 0;
+      forever begin
+        @(posedge hclk);
+        if (hready)
+          break;
+        waits++;
+        if (waits > CAPTURED_WAIT_LIMIT)
+          fail($sformatf("pipelined entry %0d held for more than %0d cycles", i, CAPTURED_WAIT_LIMIT));
+      end
       if (i > 0) begin
         pipe_rdata[i - 1] = hrdata;
-        data_phase = 1'b0;
+        pipe_error[i - 1] = hresp;
       end
       if (i == count)
         break;
-      data_phase = 1'b1;
-      data_phase_captured = 1'b0;
       @(negedge hclk);
       hwdata = pipe_write[i] ? pipe_wdata[i] : $urandom;
       if (i + 1 < count)
@@ -168,12 +406,15 @@
       else
         drive_idle();
     end
-    accesses += count;
+    for (int i = 0; i < count; i++)
+      if (pipe_trans[i][1])
+        accesses++;
   endtask
 
   // Hold hready low for some cycles of a write's address phase, as another
   // slave's wait states would. Garbage on hwdata meanwhile must not be taken.
   task automatic write_extended(input logic [11:0] address, input logic [31:0] wdata, input int cycles);
+    int waits;
     @(negedge hclk);
     drive_address(1'b1, address, NONSEQ);
     extend_address = 1'b1;
@@ -184,15 +425,19 @@
     end
     extend_address = 1'b0;
     @(posedge hclk);
-    data_phase = 1'b1;
-    data_phase_captured = 1'b0;
     @(negedge hclk);
     drive_idle();
     hwdata = wdata;
-    @(posedge hclk);
-    if (!hreadyout)
-      fail("wait state after an extended address phase");
-    data_phase = 1'b0;
+    waits = 0;
+    forever begin
+      @(posedge hclk);
+      if (hreadyout)
+        break;
+      waits++;
+      if (waits > CAPTURED_WAIT_LIMIT)
+        fail($sformatf("data phase at 0x%03h held for more than %0d cycles", address, CAPTURED_WAIT_LIMIT));
+    end
+    response_error = hresp;
     accesses++;
   endtask
 
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -8,3 +8,6 @@
 +test=resets +seed=5
 +test=ahb +seed=6
 +test=waiting
++test=errors +seed=7
++test=error_bursts +seed=8
++test=error_resets +seed=9
