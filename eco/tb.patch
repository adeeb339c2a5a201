--- a/tb/rfc_model_pkg.sv
+++ b/tb/rfc_model_pkg.sv
@@ -306,6 +306,67 @@
     return (address % PAGE_BYTES) + longint'(beats) * BEAT_BYTES > PAGE_BYTES;
   endfunction
 
+  // registers whose writes STATUS.idle guards
+  localparam int REGISTER_STATUS = 'h02;
+  localparam int REGISTER_TILE_BASE = 'h04;
+  localparam int REGISTER_HDR_BASE = 'h08;
+  localparam int STATUS_BASE_REFUSED = 3;
+
+  function automatic bit base_register(int address);
+    /* verilator no_inline_task */
+    return address >= REGISTER_TILE_BASE && address < REGISTER_HDR_BASE + PICTURES;
+  endfunction
+
+  // STATUS.base_refused
+  // A base write while STATUS.idle is 0 leaves the register as it was and sets the flag. Writing
+  // STATUS with bit 3 set clears it, a core reset clears it and a ring reset leaves it. Where the
+  // bench cannot tell idle at the access, or whether a cut-off access was made, the flag may be
+  // either value until the next STATUS read shows it.
+  class base_refused_model;
+    bit value;
+    bit known;
+
+    function new();
+      value = 1'b0;
+      known = 1'b1;
+    endfunction
+
+    function void core_reset();
+      value = 1'b0;
+      known = 1'b1;
+    endfunction
+
+    // idle and made are 1, 0, or -1 where the bench cannot tell
+    function void write(int address, logic [31:0] data, int idle, int made);
+      if (made == 0)
+        return;
+      if (base_register(address) && idle != 1) begin
+        if (idle == 0 && made == 1) begin
+          value = 1'b1;
+          known = 1'b1;
+        end else if (!value) begin
+          known = 1'b0;
+        end
+      end else if (address == REGISTER_STATUS && data[STATUS_BASE_REFUSED]) begin
+        if (made == 1) begin
+          value = 1'b0;
+          known = 1'b1;
+        end else if (value) begin
+          known = 1'b0;
+        end
+      end
+    endfunction
+
+    // a STATUS read against the flag, which it settles where the flag was open
+    function bit agrees(logic [31:0] status);
+      if (!known) begin
+        value = status[STATUS_BASE_REFUSED];
+        known = 1'b1;
+      end
+      return status[STATUS_BASE_REFUSED] == value;
+    endfunction
+  endclass
+
   // one AXI burst as the memory saw it
   class axi_burst;
     address_t address;
--- a/tb/rfc_tb.sv
+++ b/tb/rfc_tb.sv
@@ -216,6 +216,24 @@
     .command_read_data(command_read_data)
   );
 
+  // STATUS.base_refused
+  // A test that knows STATUS.idle at a base write sets base_write_idle to 1 or 0 around it. Any
+  // other base write counts as made while busy when an accepted fetch request waited for its
+  // response from the start of the ring access to its end, and as made while idle when the bench
+  // had no work in the core over that time.
+  base_refused_model status_model = new;
+  int base_write_idle /* verilator public_flat_rw */ = -1;
+  longint last_busy_cycle /* verilator public_flat_rw */ = 0;
+  longint last_answered_cycle /* verilator public_flat_rw */ = 0;
+  longint last_core_reset_cycle /* verilator public_flat_rw */ = -1;
+
+  always @(negedge core_rst_n)
+    status_model.core_reset();
+
+  always @(posedge core_clk)
+    if (!core_rst_n)
+      last_core_reset_cycle <= cycle;
+
   // failures
   string test_name /* verilator public_flat_rw */ = "workload";
   int error_count /* verilator public_flat_rw */ = 0;
@@ -1371,6 +1389,8 @@
     static task ring_access(bit write, int address, logic [REG_DATA_BITS-1:0] data, output logic [2:0] status,
                                output logic [REG_DATA_BITS-1:0] read_data, input int node = 0,
                                input bit response = 1'b0);
+      longint issue_cycle;
+      issue_cycle = cycle;
       command_write = write;
       command_response = response;
       command_node = 2'(node);
@@ -1382,8 +1402,38 @@
       read_data = command_read_data;
       command_valid = 1'b0;
       wait (!command_done);
+      if (node == 0 && !response)
+        follow_status(write, address, data, status, read_data, issue_cycle);
     endtask
 
+    // An access that a core reset met may have been made before or after it, so its effect on the
+    // flag is open and a STATUS read is not compared.
+    static function void follow_status(bit write, int address, logic [REG_DATA_BITS-1:0] data, logic [2:0] status,
+                                       logic [REG_DATA_BITS-1:0] read_data, longint issue_cycle);
+      int idle;
+      int made;
+      bit reset_met;
+      bit response_owed;
+      reset_met = last_core_reset_cycle >= issue_cycle;
+      response_owed = last_answered_cycle < issue_cycle;
+      if (write) begin
+        made = (status == 3'd7 || (status == 3'd0 && reset_met)) ? -1 : (status == 3'd0) ? 1 : 0;
+        idle = base_write_idle;
+        if (idle < 0 && response_owed)
+          idle = 0;
+        else if (idle < 0 && last_busy_cycle < issue_cycle)
+          idle = 1;
+        status_model.write(address, data, idle, made);
+      end else if (address == REG_STATUS && status == 3'd0 && !reset_met) begin
+        if (response_owed && read_data[0])
+          fail($sformatf("STATUS %h: idle while a fetch request waited for its response over the whole access",
+                         read_data));
+        if (!status_model.agrees(read_data))
+          fail($sformatf("STATUS %h: base_refused %0d, expected %0d", read_data, read_data[STATUS_BASE_REFUSED],
+                         status_model.value));
+      end
+    endfunction
+
     static task ring_write(int address, logic [REG_DATA_BITS-1:0] data, int expected_status = 0);
       logic [2:0] status;
       logic [REG_DATA_BITS-1:0] read_data;
@@ -1402,11 +1452,16 @@
     static task ring_expect(int address, logic [REG_DATA_BITS-1:0] expected, input int expected_status = 0);
       logic [REG_DATA_BITS-1:0] data;
       ring_read(address, data, expected_status);
+      if (address == REG_STATUS)
+        expected[STATUS_BASE_REFUSED] = status_model.value;
       if (data != expected)
         fail($sformatf("register %h: expected %h, got %h", address, expected, data));
     endtask
 
+    // Bases are taken only while the core is idle, so the bench lets its own work end first.
     static task program_bases();
+      if (!quiet())
+        wait_quiet();
       choose_bases();
       for (int p = 0; p < PICTURES; p++) begin
         ring_write(REG_TILE_BASE + p, 32'(tile_base[p]));
@@ -4159,8 +4214,651 @@
       if (cases == 0)
         fail("no core reset came while a failed fill was still running");
     endtask
+
+    // base writes and STATUS.base_refused
+    // A tile write whose B responses the memory holds keeps STATUS.idle at 0 for twice the latency,
+    // since the header write waits for the data write's B, and the bench adds no work meanwhile.
+    // Each STATUS read that shows idle at 0 confirms the hold.
+    static task hold_busy(int key, int cycles);
+      quick_memory();
+      u_memory.write_latency_min = cycles;
+      u_memory.write_latency_max = cycles;
+      wait_first_pair(queue_tile(key, PATTERN_SMOOTH));
+    endtask
+
+    static function logic [REG_DATA_BITS-1:0] base_value(int address);
+      return 32'((address < REG_HDR_BASE) ? tile_base[address & 3] : hdr_base[address & 3]);
+    endfunction
+
+    static function logic [REG_DATA_BITS-1:0] other_value(int address);
+      return base_value(address) ^ 32'(random_range(1, 32'h0fff_ffff));
+    endfunction
+
+    static task expect_status(logic [REG_DATA_BITS-1:0] expected, string step);
+      logic [REG_DATA_BITS-1:0] status;
+      ring_read(REG_STATUS, status);
+      if (status != expected)
+        fail($sformatf("%s: STATUS %h, expected %h", step, status, expected));
+    endtask
+
+    static task refused_write(int address, logic [REG_DATA_BITS-1:0] value, string step);
+      logic [REG_DATA_BITS-1:0] data;
+      base_write_idle = 0;
+      ring_write(address, value);
+      base_write_idle = -1;
+      ring_read(address, data);
+      if (data != base_value(address))
+        fail($sformatf("%s: register %h written with %h while busy reads %h, expected %h as before", step, address,
+                       value, data, base_value(address)));
+    endtask
+
+    static task taken_write(int address, logic [REG_DATA_BITS-1:0] value, string step);
+      logic [REG_DATA_BITS-1:0] data;
+      base_write_idle = 1;
+      ring_write(address, value);
+      base_write_idle = -1;
+      ring_read(address, data);
+      if (data != (value & 32'h0fff_ffff))
+        fail($sformatf("%s: register %h written with %h while idle reads %h", step, address, value, data));
+      if (address < REG_HDR_BASE)
+        tile_base[address & 3] = BASE_BITS'(value);
+      else
+        hdr_base[address & 3] = BASE_BITS'(value);
+    endtask
+
+    // every base register refused while busy, and no other access sets the flag
+    static task test_base_refused();
+      logic [2:0] status;
+      logic [REG_DATA_BITS-1:0] data;
+      int unmapped [4] = '{8'h03, 8'h0c, 8'h0f, 8'h14};
+      watchdog_cycles = cycle + 300000;
+      program_bases();
+      expect_status(32'h1, "idle at the start");
+      for (int r = 0; r < 2 * PICTURES; r++) begin
+        hold_busy(tile_key(0, 60, 4 * r + 1), 2000);
+        refused_write(REG_TILE_BASE + r, other_value(REG_TILE_BASE + r), "refused");
+        expect_status(32'h8, $sformatf("after a write to %h while busy", REG_TILE_BASE + r));
+        ring_write(REG_STATUS, 32'h8);
+        expect_status(32'h0, $sformatf("after the refusal at %h was cleared", REG_TILE_BASE + r));
+        wait_quiet();
+        expect_status(32'h1, $sformatf("idle after the refusal at %h", REG_TILE_BASE + r));
+      end
+
+      // reads, other registers, unmapped neighbours and other nodes' packets while busy
+      hold_busy(tile_key(0, 61, 1), 3000);
+      for (int r = 0; r < 2 * PICTURES; r++)
+        ring_expect(REG_TILE_BASE + r, base_value(REG_TILE_BASE + r));
+      ring_write(REG_CTRL, 32'h0);
+      ring_write(REG_STATUS, 32'h0);
+      ring_write(REG_ID, 32'hffff_ffff);
+      ring_write(REG_HIT_COUNT, 32'hffff_ffff);
+      ring_write(REG_TILE_COUNT, 32'hffff_ffff);
+      foreach (unmapped[i])
+        ring_write(unmapped[i], 32'hffff_ffff, 2);
+      for (int node = 0; node < 4; node++) begin
+        ring_access(1'b1, REG_TILE_BASE, 32'h0123_4567, status, data, node, 1'b1);
+        if (node != 0)
+          ring_access(1'b1, REG_HDR_BASE + node, 32'h0123_4567, status, data, node);
+      end
+      expect_status(32'h0, "other accesses while busy");
+      wait_quiet();
+      for (int r = 0; r < 2 * PICTURES; r++)
+        ring_expect(REG_TILE_BASE + r, base_value(REG_TILE_BASE + r));
+      expect_status(32'h1, "idle after other accesses");
+      idle_edge();
+    endtask
+
+    // The hold's B responses come a set number of cycles after their bursts, and its header write
+    // waits for the data write's B, so the cycle in which idle rises moves by two with each cycle of
+    // latency and by one with each cycle that the hold tile is presented later. A base write and a
+    // flush, each issued at a fixed ring edge right after a drain write, take idle in the cycle of
+    // their access, so at every such point either both see it or neither.
+    static task idle_edge();
+      row_t rows [TILE_ROWS];
+      int resident;
+      int hold;
+      int low;
+      int high;
+      int middle;
+      bit taken;
+      bit flushed;
+      int seen [2];
+      resident = tile_key(0, 62, 1);
+      hold = tile_key(0, 63, 2);
+      write_tile(resident, PATTERN_SMOOTH);
+      make_tile(PATTERN_NOISY, rows);
+      wait_quiet();
+
+      // smallest latency at which the base write is refused
+      low = 1;
+      high = 1500;
+      edge_probe(rows, resident, hold, low, 0, 1'b0, taken);
+      if (!taken)
+        fail($sformatf("base write refused with the B latency at %0d", low));
+      edge_probe(rows, resident, hold, high, 0, 1'b0, taken);
+      if (taken) begin
+        fail($sformatf("base write taken with the B latency at %0d", high));
+        return;
+      end
+      while (high - low > 1) begin
+        middle = (low + high) / 2;
+        edge_probe(rows, resident, hold, middle, 0, 1'b0, taken);
+        if (taken)
+          low = middle;
+        else
+          high = middle;
+      end
+      note($sformatf("base writes after a drain write refused from a B latency of %0d cycles", high));
+
+      // every cycle of the idle edge
+      seen = '{0, 0};
+      for (int latency = high - 1; latency <= high; latency++) begin
+        for (int shift = 0; shift < 5; shift++) begin
+          edge_probe(rows, resident, hold, latency, shift, 1'b0, taken);
+          edge_probe(rows, resident, hold, latency, shift, 1'b1, flushed);
+          seen[taken]++;
+          if (shift == 0 && taken != (latency < high))
+            fail($sformatf("base write %s with the B latency at %0d, where the search put refusals from %0d",
+                           taken ? "taken" : "refused", latency, high));
+          if (taken != flushed)
+            fail($sformatf("B latency %0d, hold tile %0d cycles later: base write %s, flush %s", latency, shift,
+                           taken ? "taken" : "refused", flushed ? "done" : "ignored"));
+        end
+      end
+      note($sformatf("around the idle edge: %0d base writes taken and %0d refused, each as the flush at that point",
+                     seen[1], seen[0]));
+    endtask
+
+    static task edge_probe(row_t rows [TILE_ROWS], int resident, int hold, int latency, int shift, bit flush,
+                           output bit idle_seen);
+      tile_write tile;
+      realtime start;
+      int hits;
+      int misses;
+      int hits_after;
+      int misses_after;
+      logic [REG_DATA_BITS-1:0] value;
+      logic [REG_DATA_BITS-1:0] data;
+      if (flush) begin
+        fetch(resident, 0, 1'b0);
+        wait_quiet();
+        read_counts(hits, misses);
+      end
+      quick_memory();
+      u_memory.write_latency_min = latency;
+      u_memory.write_latency_max = latency;
+      value = other_value(REG_TILE_BASE + 3);
+
+      // the same tile, shift core cycles after a ring edge, and the drain write two ring cycles later
+      @(posedge ring_clk);
+      #0.2;
+      start = $realtime;
+      #(shift * period_ns);
+      tile = new_write(hold, rows);
+      recon_queue.push_back(tile);
+      #(start + 10.3 - $realtime);
+      if (tile.first_cycle < 0)
+        fail($sformatf("first pair of %s not taken before the drain write", tile_name(hold)));
+      ring_write(REG_CTRL, 32'h1);
+      drain_cycle = cycle;
+      if (flush)
+        ring_write(REG_CTRL, 32'h3);
+      else
+        ring_write(REG_TILE_BASE + 3, value);
+      drain_cycle = -1;
+      ring_write(REG_CTRL, 32'h0);
+      wait_quiet();
+
+      // A flushed line misses.
+      if (flush) begin
+        fetch(resident, 0, 1'b0);
+        wait_quiet();
+        read_counts(hits_after, misses_after);
+        if (hits_after + misses_after != hits + misses + 1)
+          fail($sformatf("B latency %0d: one fetch after a flush moved the counts by %0d", latency,
+                         hits_after + misses_after - hits - misses));
+        idle_seen = misses_after != misses;
+        return;
+      end
+      ring_read(REG_TILE_BASE + 3, data);
+      idle_seen = data == (value & 32'h0fff_ffff);
+      if (!idle_seen && data != base_value(REG_TILE_BASE + 3))
+        fail($sformatf("B latency %0d: TILE_BASE3 written with %h reads %h, neither the old nor the new value",
+                       latency, value, data));
+      expect_status(idle_seen ? 32'h1 : 32'h9, $sformatf("B latency %0d, hold tile %0d cycles later, base write %s",
+                                                        latency, shift, idle_seen ? "taken" : "refused"));
+      if (idle_seen)
+        taken_write(REG_TILE_BASE + 3, base_value(REG_TILE_BASE + 3), "TILE_BASE3 put back");
+      else
+        ring_write(REG_STATUS, 32'h8);
+    endtask
+
+    // base writes while idle, which release 1.3 takes alike
+    static task test_base_idle();
+      int key;
+      watchdog_cycles = cycle + 150000;
+      program_bases();
+      quick_memory();
+      expect_status(32'h1, "idle at the start");
+      for (int r = 0; r < 2 * PICTURES; r++) begin
+        taken_write(REG_TILE_BASE + r, random32(), "idle");
+        expect_status(32'h1, $sformatf("after a write to %h while idle", REG_TILE_BASE + r));
+      end
+      program_bases();
+
+      // just after a busy spell, and with drain set
+      hold_busy(tile_key(0, 60, 1), 300);
+      wait_quiet();
+      taken_write(REG_TILE_BASE + 1, other_value(REG_TILE_BASE + 1), "idle after a busy spell");
+      ring_write(REG_CTRL, 32'h1);
+      drain_cycle = cycle;
+      taken_write(REG_HDR_BASE + 2, other_value(REG_HDR_BASE + 2), "drained and idle");
+      drain_cycle = -1;
+      ring_write(REG_CTRL, 32'h0);
+      expect_status(32'h1, "after writes while idle");
+      program_bases();
+
+      // with STATUS.read_error set
+      key = tile_key(2, 72, 33);
+      write_tile(key, PATTERN_SMOOTH);
+      wait_quiet();
+      u_memory.read_error_address = slot_of(key);
+      u_memory.read_error_count = 1;
+      fetch(key, 0, 1'b0);
+      wait_quiet();
+      expect_status(32'h3, "read error");
+      taken_write(REG_TILE_BASE + 3, other_value(REG_TILE_BASE + 3), "idle with a read error");
+      expect_status(32'h3, "read error and a base write");
+      ring_write(REG_STATUS, 32'h2);
+      expect_status(32'h1, "read error cleared");
+      program_bases();
+
+      // New bases of picture 2, outside every planned area, carry its next tile.
+      taken_write(REG_TILE_BASE + 2, 32'h0000_8000, "new tile base");
+      taken_write(REG_HDR_BASE + 2, 32'h0000_7000, "new header base");
+      key = tile_key(2, 80, 5);
+      write_tile(key, PATTERN_NOISY);
+      wait_quiet();
+      fetch(key, 3, 1'b0);
+      wait_quiet();
+      if (u_memory.peek(slot_of(key)) == '0)
+        fail($sformatf("%s: nothing at slot %h under the new tile base", tile_name(key), slot_of(key)));
+      check_counts();
+      program_bases();
+      expect_status(32'h1, "idle at the end");
+    endtask
+
+    // clear of STATUS.base_refused by writing 1, and writes that leave it
+    static task test_base_clear();
+      int key;
+      watchdog_cycles = cycle + 150000;
+      program_bases();
+      quick_memory();
+      hold_busy(tile_key(0, 60, 1), 2500);
+      refused_write(REG_TILE_BASE + 1, other_value(REG_TILE_BASE + 1), "first refusal");
+      expect_status(32'h8, "after a refusal");
+      ring_write(REG_STATUS, 32'h0);
+      expect_status(32'h8, "STATUS written with 0");
+      ring_write(REG_STATUS, 32'h6);
+      expect_status(32'h8, "STATUS written with bits 1 and 2");
+      ring_write(REG_STATUS, 32'hffff_fff7);
+      expect_status(32'h8, "STATUS written with every bit but bit 3");
+      ring_write(REG_CTRL, 32'h8);
+      expect_status(32'h8, "CTRL written with bit 3");
+      ring_write(8'h03, 32'h8, 2);
+      expect_status(32'h8, "unmapped 0x03 written with bit 3");
+      refused_write(REG_HDR_BASE + 3, other_value(REG_HDR_BASE + 3), "second refusal");
+      expect_status(32'h8, "after a second refusal");
+
+      // clear while busy, then again
+      ring_write(REG_STATUS, 32'h8);
+      expect_status(32'h0, "cleared while busy");
+      ring_write(REG_STATUS, 32'h8);
+      expect_status(32'h0, "cleared twice");
+
+      // A refusal and a clear are separate accesses, so the later one decides.
+      refused_write(REG_TILE_BASE + 2, other_value(REG_TILE_BASE + 2), "refusal before a clear");
+      ring_write(REG_STATUS, 32'h8);
+      expect_status(32'h0, "refusal, then clear");
+      ring_write(REG_STATUS, 32'h8);
+      refused_write(REG_HDR_BASE, other_value(REG_HDR_BASE), "refusal after a clear");
+      expect_status(32'h8, "clear, then refusal");
+
+      // clear while idle
+      wait_quiet();
+      expect_status(32'h9, "refusal kept once idle");
+      ring_write(REG_STATUS, 32'h8);
+      expect_status(32'h1, "cleared while idle");
+
+      // beside the error flags
+      key = tile_key(2, 72, 33);
+      write_tile(key, PATTERN_SMOOTH);
+      wait_quiet();
+      u_memory.read_error_address = slot_of(key);
+      u_memory.read_error_count = 1;
+      fetch(key, 0, 1'b0);
+      wait_quiet();
+      expect_status(32'h3, "read error");
+      hold_busy(tile_key(2, 73, 34), 2500);
+      refused_write(REG_TILE_BASE + 3, other_value(REG_TILE_BASE + 3), "refusal with a read error");
+      expect_status(32'ha, "read error and refusal");
+      ring_write(REG_STATUS, 32'h8);
+      expect_status(32'h2, "refusal cleared beside a read error");
+      refused_write(REG_HDR_BASE + 1, other_value(REG_HDR_BASE + 1), "refusal again");
+      ring_write(REG_STATUS, 32'h2);
+      expect_status(32'h8, "read error cleared beside a refusal");
+      wait_quiet();
+      quick_memory();
+      key = tile_key(2, 74, 35);
+      u_memory.write_error_address = slot_of(key);
+      u_memory.write_error_count = 1;
+      write_tile(key, PATTERN_SMOOTH);
+      wait_quiet();
+      expect_status(32'hd, "write error and refusal");
+      ring_write(REG_STATUS, 32'h4);
+      expect_status(32'h9, "write error cleared beside a refusal");
+      ring_write(REG_STATUS, 32'he);
+      expect_status(32'h1, "every flag cleared");
+    endtask
+
+    // Core reset in traffic with the flag set, and an access whose last byte the node takes at the
+    // 4th ring edge after the release, the first at which the core must make it. The access starts
+    // before the reset falls. Rounds 0 and 2 read STATUS first, round 1 writes a base while the tile
+    // presented at the release keeps the core busy, and round 3 writes one with nothing presented.
+    static task test_base_core_reset();
+      logic [2:0] first_status;
+      logic [REG_DATA_BITS-1:0] first_data;
+      logic [REG_DATA_BITS-1:0] value;
+      int low_cycles;
+      int edges;
+      bit done;
+      watchdog_cycles = cycle + 200000;
+      program_bases();
+      pool_sets(1, 24, 16, 16, 4);
+      pool_sets(2, 28, 16, 16, 4);
+      traffic_fetch_percent = 50;
+      traffic_write_percent = 15;
+      low_cycles = int'($ceil(16.0 / period_ns));
+      for (int round = 0; round < 4; round++) begin
+        hold_busy(tile_key(0, 60, 4 * round + 1), 2000);
+        refused_write(REG_TILE_BASE + 1, other_value(REG_TILE_BASE + 1), "before the core reset");
+        expect_status(32'h8, $sformatf("round %0d: refusal before the core reset", round));
+        wait_quiet();
+        if (round < 3) begin
+          request_gap_percent = 0;
+          recon_gap_percent = 0;
+          random_memory(30);
+          traffic_on = 1'b1;
+          wait_cycles(random_range(150, 600));
+          traffic_on = 1'b0;
+        end
+        if (round == 1) begin
+          u_memory.write_latency_min = 1500;
+          u_memory.write_latency_max = 1500;
+        end
+
+        // The master starts at the next ring edge and the node takes byte 5 six edges later.
+        @(posedge ring_clk);
+        #0.5;
+        value = 32'(random32() & 32'h0fff_ffff) | 32'h1;
+        done = 1'b0;
+        edges = -1;
+        fork
+          begin
+            if (round == 0 || round == 2)
+              ring_access(1'b0, REG_STATUS, '0, first_status, first_data);
+            else
+              ring_access(1'b1, REG_TILE_BASE + 2, value, first_status, first_data);
+            done = 1'b1;
+          end
+          begin
+            #35.0;
+            edges = ring_edges_released;
+          end
+        join_none
+        @(posedge core_clk);
+        core_reset(low_cycles, 1'b1, round < 3);
+        while (!done)
+          @(posedge core_clk);
+        if (edges != 4)
+          fail($sformatf("round %0d: last byte of the first access at ring edge %0d after the release, expected 4",
+                         round, edges));
+        if (first_status != 3'd0)
+          fail($sformatf("round %0d: first access after the core reset ended with status %0d", round, first_status));
+        if ((round == 0 || round == 2) && first_data[3:1] != 3'b000)
+          fail($sformatf("round %0d: STATUS %h at the first access after a core reset, flags not cleared", round,
+                         first_data));
+        if (round == 1) begin
+          ring_expect(REG_TILE_BASE + 2, '0);
+          expect_status(32'h8, "base write refused at the first access after a core reset");
+        end
+        if (round == 3) begin
+          ring_expect(REG_TILE_BASE + 2, value);
+          expect_status(32'h1, "base write taken at the first access after a core reset");
+        end
+        ring_expect(REG_TILE_BASE + 1, '0);
+        ring_expect(REG_HDR_BASE + 3, '0);
+        wait_quiet();
+        check_counts();
+        if (round == 1)
+          ring_write(REG_STATUS, 32'h8);
+        program_bases();
+        expect_status(32'h1, $sformatf("round %0d: idle and cleared", round));
+      end
+      run_traffic(1500, 30);
+      check_counts();
+    endtask
+
+    // Ring reset alone during a refused write, then STATUS at the first access the node allows.
+    // A reset after the response has begun finds the write made, since a write takes effect before
+    // its response leaves the node, so the flag must be set. An earlier one may come before the
+    // access, and only the register is checked. Step 14 cuts off a clear, and step 15 resets an idle
+    // ring with the flag set.
+    static task test_base_ring_reset();
+      logic [2:0] status;
+      logic [REG_DATA_BITS-1:0] data;
+      logic [REG_DATA_BITS-1:0] value;
+      realtime issue_time;
+      realtime fall_time;
+      realtime response_time;
+      int address;
+      int edges;
+      bit busy;
+      bit made;
+      int outcomes [3];
+      outcomes = '{0, 0, 0};
+      watchdog_cycles = cycle + 200000;
+      program_bases();
+
+      // Run after ring_reset, whose base writes in traffic may have set the flag, so it starts clear.
+      ring_write(REG_STATUS, 32'h8);
+      for (int step = 0; step < 16; step++) begin
+        hold_busy(tile_key(0, 60, 4 * step + 1), 2500);
+        address = REG_TILE_BASE + (step * 3) % (2 * PICTURES);
+        value = other_value(address);
+        if (step >= 14) begin
+          refused_write(address, value, "before the ring reset");
+          expect_status(32'h8, "refusal before the ring reset");
+        end
+        busy = 1'b0;
+        if (step < 15) begin
+          busy = 1'b1;
+          issue_time = $realtime;
+          base_write_idle = 0;
+          fork
+            begin
+              logic [2:0] forked_status;
+              logic [REG_DATA_BITS-1:0] forked_data;
+              if (step < 14)
+                ring_access(1'b1, address, value, forked_status, forked_data);
+              else
+                ring_access(1'b1, REG_STATUS, 32'h8, forked_status, forked_data);
+              busy = 1'b0;
+            end
+          join_none
+          if (step < 8 || step == 14) begin
+            edges = 0;
+            while (u_ring.response_start_time < issue_time && edges < 40) begin
+              @(posedge ring_clk);
+              #1.2;
+              edges++;
+            end
+            if (u_ring.response_start_time < issue_time)
+              fail($sformatf("step %0d: no response within %0d ring edges", step, edges));
+            repeat (step % 6) @(posedge ring_clk);
+            #0.1;
+          end else begin
+            repeat (1 + 3 * (step - 8)) @(posedge ring_clk);
+            #1.1;
+          end
+        end
+        fall_time = $realtime;
+        response_time = u_ring.response_start_time;
+        made = step < 15 && response_time > issue_time;
+        ring_rst_n = 1'b0;
+        repeat (random_range(4, 7)) @(posedge ring_clk);
+        #1.3;
+        ring_rst_n = 1'b1;
+        while (busy)
+          @(posedge ring_clk);
+        base_write_idle = -1;
+
+        // first byte taken at the 6th edge after release
+        @(posedge ring_clk);
+        @(posedge ring_clk);
+        @(posedge ring_clk);
+        @(posedge ring_clk);
+        #0.5;
+        ring_access(1'b0, REG_STATUS, '0, status, data);
+        if (status != 3'd0 || data[2:0] != 3'b000)
+          fail($sformatf("step %0d: STATUS at the first access after a ring reset: status %0d, data %h, expected status 0 and idle at 0",
+                         step, status, data));
+        if (step < 14 && made && !data[3])
+          fail($sformatf("step %0d: ring reset %0.1f ns into the response of a refused write, then base_refused 0",
+                         step, fall_time - response_time));
+        if (step == 14 && made && data[3])
+          fail($sformatf("step 14: ring reset %0.1f ns into the response of a clear, then base_refused 1",
+                         fall_time - response_time));
+        if (step == 14 && !made)
+          fail("step 14: ring reset before the response of the clear had started");
+        if (step == 15 && !data[3])
+          fail("step 15: base_refused lost over a ring reset with no access");
+        if (step < 14)
+          outcomes[made ? 2 : data[3]]++;
+        ring_expect(address, base_value(address));
+        ring_write(REG_STATUS, 32'h8);
+        wait_quiet();
+        expect_status(32'h1, $sformatf("step %0d: idle and cleared", step));
+      end
+      note($sformatf("ring resets during a refused write: %0d in its response, %0d earlier with the flag set, %0d earlier with it clear",
+                     outcomes[2], outcomes[1], outcomes[0]));
+      if (outcomes[2] < 8)
+        fail($sformatf("only %0d ring resets fell in the response of a refused write", outcomes[2]));
+    endtask
+
+    // Responses held behind a low fetch_rsp_ready are accepted work that is not done yet, so
+    // STATUS.idle stays 0 until the last of them is taken, and base writes and flushes meanwhile
+    // are refused or ignored. The held requests include a miss, whose fill ends while they wait.
+    static task test_base_held_responses();
+      int resident [16];
+      int miss_key;
+      int hits;
+      int misses;
+      int hits_after;
+      int misses_after;
+      int held;
+      logic [REG_DATA_BITS-1:0] value;
+      logic [REG_DATA_BITS-1:0] data;
+      watchdog_cycles = cycle + 60000;
+      program_bases();
+      quick_memory();
+      one_per_set(resident);
+      miss_key = tile_key(1, 90, 6);
+      write_tile(miss_key, PATTERN_NOISY);
+      make_resident(resident);
+
+      // six requests, one per response entry
+      response_stall_percent = 100;
+      fetch(resident[0], random_range(0, 15), 1'b0);
+      fetch(resident[5], random_range(0, 15), 1'b1);
+      fetch(miss_key, random_range(0, 15), 1'(random32()));
+      fetch(resident[10], random_range(0, 15), 1'b0);
+      fetch(resident[15], random_range(0, 15), 1'b1);
+      fetch(resident[3], random_range(0, 15), 1'(random32()));
+      while (request_queue.size() != 0 || driving != null || u_memory.busy() || writes_open() != 0)
+        @(posedge core_clk);
+      wait_cycles(200);
+      if (!fetch_rsp_valid || outstanding.size() != 6)
+        fail($sformatf("%0d responses owed and fetch_rsp_valid %0d after the fill, expected 6 held", outstanding.size(),
+                       fetch_rsp_valid));
+      expect_status(32'h0, "six responses held");
+
+      // A base write here is refused by the model's own rule.
+      value = other_value(REG_TILE_BASE + 2);
+      ring_write(REG_TILE_BASE + 2, value);
+      ring_expect(REG_TILE_BASE + 2, base_value(REG_TILE_BASE + 2));
+      expect_status(32'h8, "TILE_BASE2 written with six responses held");
+      ring_write(REG_STATUS, 32'h8);
+
+      // drained, and a flush that must be ignored
+      ring_write(REG_CTRL, 32'h1);
+      drain_cycle = cycle;
+      expect_status(32'h0, "drained with six responses held");
+      ring_write(REG_CTRL, 32'h3);
+      ring_expect(REG_CTRL, 32'h1);
+      drain_cycle = -1;
+      ring_write(REG_CTRL, 32'h0);
+
+      // down to the last response
+      response_stall_percent = 0;
+      while (outstanding.size() > 2)
+        @(posedge core_clk);
+      response_stall_percent = 100;
+      wait_cycles(20);
+      held = outstanding.size();
+      if (held != 1 || !fetch_rsp_valid)
+        fail($sformatf("%0d responses owed and fetch_rsp_valid %0d, expected the last one held", held,
+                       fetch_rsp_valid));
+      expect_status(32'h0, "last response held");
+      value = other_value(REG_HDR_BASE + 1);
+      ring_write(REG_HDR_BASE + 1, value);
+      ring_expect(REG_HDR_BASE + 1, base_value(REG_HDR_BASE + 1));
+      expect_status(32'h8, "HDR_BASE1 written with the last response held");
+      ring_write(REG_STATUS, 32'h8);
+      expect_status(32'h0, "flag cleared with a response held");
+
+      // taken once the responses drain
+      response_stall_percent = 0;
+      wait_quiet();
+      expect_status(32'h1, "every response taken");
+      value = other_value(REG_HDR_BASE + 1);
+      ring_write(REG_HDR_BASE + 1, value);
+      ring_expect(REG_HDR_BASE + 1, value & 32'h0fff_ffff);
+      expect_status(32'h1, "HDR_BASE1 written once idle");
+      hdr_base[1] = BASE_BITS'(value);
+      program_bases();
+
+      // The flush was ignored, so a resident tile still hits.
+      read_counts(hits, misses);
+      fetch(resident[0], random_range(0, 15), 1'b1);
+      wait_quiet();
+      read_counts(hits_after, misses_after);
+      if (hits_after != hits + 1 || misses_after != misses)
+        fail($sformatf("resident tile after a flush with responses held: %0d hits and %0d misses, expected a hit",
+                       hits_after - hits, misses_after - misses));
+      check_counts();
+      note("STATUS.idle 0 with six fetch responses held and with the last one, base writes refused");
+    endtask
   endclass
 
+  // cycles in which the bench had work in the core, and in which no fetch response was owed
+  always @(posedge core_clk) begin
+    if (traffic_on || !bench::quiet())
+      last_busy_cycle <= cycle;
+    if (outstanding.size() == 0)
+      last_answered_cycle <= cycle;
+  end
+
   // run selection
   initial begin
     int seed;
@@ -4218,6 +4916,8 @@
         bench::test_backpressure();
         bench::wait_quiet();
         bench::test_incompressible();
+        bench::wait_quiet();
+        bench::test_base_held_responses();
       end
       "core_reset": begin
         bench::test_core_reset();
@@ -4225,17 +4925,26 @@
         bench::test_reset_at_grant();
         bench::wait_quiet();
         bench::test_error_reset();
+        bench::wait_quiet();
+        bench::test_base_core_reset();
       end
       "drain_reset": bench::test_drain_reset();
       "ring_reset": begin
         bench::test_ring_reset();
+        bench::test_base_ring_reset();
         bench::test_ring_test_mode();
       end
       "ring_core_reset": begin
         bench::test_ring_core_reset();
         bench::test_release_before_access();
       end
-      "registers": bench::test_registers();
+      "registers": begin
+        bench::test_registers();
+        bench::wait_quiet();
+        bench::test_base_refused();
+        bench::test_base_clear();
+        bench::test_base_idle();
+      end
       "random": bench::test_random();
       "corner_cases": bench::test_corner_cases();
       "same_bank_fills": bench::test_same_bank_fills();
@@ -4251,6 +4960,12 @@
       "error_reset": bench::test_error_reset();
       "ring_test_mode": bench::test_ring_test_mode();
       "release_before_access": bench::test_release_before_access();
+      "base_refused": bench::test_base_refused();
+      "base_idle": bench::test_base_idle();
+      "base_clear": bench::test_base_clear();
+      "base_core_reset": bench::test_base_core_reset();
+      "base_ring_reset": bench::test_base_ring_reset();
+      "base_held_responses": bench::test_base_held_responses();
       "full_write_table": begin
         bench::program_bases();
         bench::full_write_table();
