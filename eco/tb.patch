--- a/tb/rfc_axi_mem.sv
+++ b/tb/rfc_axi_mem.sv
@@ -45,8 +45,11 @@
   int write_latency_min /* verilator public_flat_rw */ = 2;
   int write_latency_max /* verilator public_flat_rw */ = 2;
   int snapshot_percent /* verilator public_flat_rw */ = 0;
+  // The next read_error_count reads that cover read_error_address answer SLVERR on that beat alone.
+  // With read_error_scramble set, the errored beat also carries the inverse of the stored data.
   address_t read_error_address /* verilator public_flat_rw */ = '1;
   int read_error_count /* verilator public_flat_rw */ = 0;
+  bit read_error_scramble /* verilator public_flat_rw */ = 1'b0;
   address_t write_error_address /* verilator public_flat_rw */ = '1;
   int write_error_count /* verilator public_flat_rw */ = 0;
 
@@ -245,6 +248,8 @@
         request.due_cycle = cycle + random_range(read_latency_min, read_latency_max);
         check_request("AR", araddr, request.beats);
         request.error = read_error_count > 0 && touches(araddr, request.beats, read_error_address);
+        request.error_beat = request.error ? int'((read_error_address - araddr) / BEAT_BYTES) : -1;
+        request.scramble = read_error_scramble;
         if (request.error)
           read_error_count--;
         // AXI lets a read overtake an earlier write that has no B yet, so a read may see old data.
@@ -283,7 +288,9 @@
         if (read_current != null && random_chance(100 - read_gap_percent)) begin
           last_rdata = read_current.snapshot ? read_current.data[read_beat]
                                              : peek(read_current.address + ADDR_BITS'(read_beat * BEAT_BYTES));
-          last_rresp = read_current.error ? RESP_SLVERR : RESP_OKAY;
+          last_rresp = (read_beat == read_current.error_beat) ? RESP_SLVERR : RESP_OKAY;
+          if (read_beat == read_current.error_beat && read_current.scramble)
+            last_rdata = ~last_rdata;
           last_rlast = read_beat == read_current.beats - 1;
           rvalid <= 1'b1;
           rdata <= last_rdata;
--- a/tb/rfc_model_pkg.sv
+++ b/tb/rfc_model_pkg.sv
@@ -245,6 +245,26 @@
     return first_row + (field_order ? 2 : 1);
   endfunction
 
+  // fields whose rows a fetch returns, bit p for parity p
+  function automatic logic [1:0] fields_of_fetch(int first_row, bit field_order);
+    /* verilator no_inline_task */
+    logic [1:0] fields;
+    int second_row;
+    fields = '0;
+    fields[first_row % 2] = 1'b1;
+    second_row = second_row_of(first_row, field_order);
+    if (second_row < TILE_ROWS)
+      fields[second_row % 2] = 1'b1;
+    return fields;
+  endfunction
+
+  // Slot beat 2k + p carries rows of field p only for k below that field's beat count. A read
+  // error on any other beat leaves both fields as they would end otherwise.
+  function automatic bit beat_carries_rows(int beats_used [2], int slot_beat);
+    /* verilator no_inline_task */
+    return slot_beat / 2 < beats_used[slot_beat % 2];
+  endfunction
+
   // address map
   function automatic address_t slot_address(logic [BASE_BITS-1:0] tile_base, int tile_y, int tile_x);
     /* verilator no_inline_task */
@@ -295,6 +315,8 @@
     longint last_cycle;
     longint due_cycle;
     bit error;
+    int error_beat;
+    bit scramble;
     bit snapshot;
     beat_t data [$];
     logic [STRB_BITS-1:0] strobes [$];
--- a/tb/rfc_tb.sv
+++ b/tb/rfc_tb.sv
@@ -294,6 +294,7 @@
     longint response_cycle;
     bit hit_expected;
     bit one_version;
+    bit rows_defined;
   endclass
 
   fetch_request request_queue [$];
@@ -315,6 +316,8 @@
     request.row = row;
     request.field = field;
     request.accept_cycle = -1;
+    request.response_cycle = -1;
+    request.rows_defined = 1'b0;
     request.one_version = fetch_one_version;
     request_queue.push_back(request);
   endfunction
@@ -345,6 +348,76 @@
     end
   end
 
+  // Fills that received a read error
+  // A field whose fill takes an errored beat ends invalid, and the requests that waited for it are
+  // answered once with undefined rows. The ports do not show which requests waited, so the rows of
+  // that field are not compared for any request of the tile accepted until every request of it
+  // that was open at the errored beat has been answered. The first request answered from the fill
+  // is one of those, so a request accepted after that cycle must get good rows. A directed test
+  // that knows a request to be looked up after the fill's end sets rows_defined instead.
+  class failed_fill;
+    int key;
+    logic [1:0] fields;
+    longint error_cycle;
+    longint end_cycle;
+  endclass
+
+  failed_fill failed_fills [$];
+  int read_errors_taken /* verilator public_flat_rw */ = 0;
+  longint read_error_cycle /* verilator public_flat_rw */ = -1;
+
+  function automatic bit waits_on(fetch_request request, failed_fill item);
+    return request.key == item.key && request.accept_cycle <= item.error_cycle
+        && (fields_of_fetch(request.row, request.field) & item.fields) != '0;
+  endfunction
+
+  // ends the window of each failed fill whose requests are all answered, and forgets old windows
+  function automatic void close_failed_fills();
+    bit open;
+    bit needed;
+    for (int i = failed_fills.size() - 1; i >= 0; i--) begin
+      if (failed_fills[i].end_cycle < 0) begin
+        open = 1'b0;
+        foreach (outstanding[j])
+          open |= waits_on(outstanding[j], failed_fills[i]);
+        if (!open)
+          failed_fills[i].end_cycle = cycle;
+      end else begin
+        needed = 1'b0;
+        foreach (outstanding[j])
+          needed |= outstanding[j].key == failed_fills[i].key
+                    && outstanding[j].accept_cycle <= failed_fills[i].end_cycle;
+        if (!needed)
+          failed_fills.delete(i);
+      end
+    end
+  endfunction
+
+  function automatic void open_failed_fill(int key, logic [1:0] fields);
+    failed_fill item;
+    item = new;
+    item.key = key;
+    item.fields = fields;
+    item.error_cycle = cycle;
+    item.end_cycle = -1;
+    failed_fills.push_back(item);
+    close_failed_fills();
+  endfunction
+
+  int rows_unchecked /* verilator public_flat_rw */ = 0;
+
+  function automatic logic [1:0] undefined_fields(fetch_request request);
+    logic [1:0] fields;
+    fields = '0;
+    if (request.rows_defined)
+      return fields;
+    foreach (failed_fills[i])
+      if (failed_fills[i].key == request.key
+          && (failed_fills[i].end_cycle < 0 || request.accept_cycle <= failed_fills[i].end_cycle))
+        fields |= failed_fills[i].fields;
+    return fields;
+  endfunction
+
   // response check against every version the request may see
   function automatic void check_response(fetch_request request, logic [PAIR_BITS-1:0] data);
     int current;
@@ -353,7 +426,9 @@
     bit matched;
     bit unknown;
     row_t got;
+    logic [1:0] undefined;
     ensure_versions(request.key);
+    undefined = undefined_fields(request);
     count = version_count[request.key];
     current = 0;
     for (int v = 0; v < count; v++)
@@ -368,6 +443,10 @@
                          tile_name(request.key), request.row, request.field ? "field" : "frame", got));
         continue;
       end
+      if (undefined[row_index % 2]) begin
+        rows_unchecked++;
+        continue;
+      end
       matched = 1'b0;
       unknown = 1'b0;
       for (int v = current; v < count; v++) begin
@@ -387,7 +466,7 @@
     // In the rewrite cases both rows must also come from one version. A frame request bound to a
     // line with one field valid would otherwise show old rows of one field and new of the other.
     row_index = second_row_of(request.row, request.field);
-    if (request.one_version && row_index < TILE_ROWS) begin
+    if (request.one_version && row_index < TILE_ROWS && undefined == '0) begin
       matched = 1'b0;
       for (int v = current; v < count; v++)
         if (version_unknown[version_index(request.key, v)]
@@ -422,6 +501,7 @@
         request = outstanding.pop_front();
         request.response_cycle = cycle;
         check_response(request, fetch_rsp_data);
+        close_failed_fills();
         responses_checked++;
         last_progress_cycle = cycle;
         if (keep_finished)
@@ -1169,6 +1249,31 @@
     reads_watched.push_back(read);
   endfunction
 
+  // An errored header beat fails the fill of whichever tile of its group waits for it, in every
+  // field. An errored slot beat fails its own field.
+  function automatic void read_error_taken(read_watch read);
+    int key;
+    address_t slot;
+    int slot_beat;
+    int keys [int];
+    read_errors_taken++;
+    read_error_cycle = cycle;
+    if (read.header) begin
+      foreach (outstanding[i])
+        if (planned_group_of(outstanding[i].key) == read.address)
+          keys[outstanding[i].key] = 1;
+      foreach (keys[k])
+        open_failed_fill(k, 2'b11);
+      return;
+    end
+    key = slot_owner(read.address);
+    if (key < 0)
+      return;
+    slot = slot_address(planned_tile_base(key >> 16), (key >> 8) & 255, key & 255);
+    slot_beat = int'((read.address - slot) / BEAT_BYTES) + read.taken;
+    open_failed_fill(key, (slot_beat % 2 == 0) ? 2'b01 : 2'b10);
+  endfunction
+
   // AW before AR before R, so that a read issued at the edge that ends an errored header read is
   // not taken for a read after it, and a read presented in the cycle a header write to its group
   // is presented counts as outstanding
@@ -1200,6 +1305,8 @@
         read_valid_since = -1;
         read_issued(axi_araddr, int'(axi_arlen) + 1);
       end
+      if (axi_rvalid && axi_rready && reads_watched.size() > 0 && axi_rresp[1])
+        read_error_taken(reads_watched[0]);
       if (axi_rvalid && axi_rready && reads_watched.size() > 0) begin
         read = reads_watched[0];
         if (read.taken == 0)
@@ -1220,6 +1327,8 @@
     check_order_rules();
     check_fill_reads();
     error_count += u_memory.error_count + u_ring.error_count;
+    if (rows_unchecked > 0)
+      note($sformatf("%0d rows answered from fills with a read error, or in their window, were not compared", rows_unchecked));
     if (header_overtaken_marked > 0)
       note($sformatf("header reads overtaken by a header write: %0d marked, %0d served their fill, %0d groups read again",
                      header_overtaken_marked, header_overtaken_served, header_overtaken_read_again));
@@ -1341,6 +1450,7 @@
         recon_pair = 0;
       end
       outstanding.delete();
+      close_failed_fills();
       driving = null;
       if (recon_current != null)
         recon_queue.push_front(recon_current);
@@ -2444,7 +2554,6 @@
       key = tile_key(2, 72, 33);
       write_tile(key, PATTERN_SMOOTH);
       wait_quiet();
-      mark_latest_unknown(key);
       u_memory.read_error_address = slot_of(key);
       u_memory.read_error_count = 1;
       fetch(key, 0, 1'b0);
@@ -3310,6 +3419,496 @@
       wait_quiet();
       check_counts();
     endtask
+
+    // steps shared by the read error cases
+    // Returns between the edges, before the edge that takes the response of request. A request
+    // queued then is presented from that edge and accepted at the next one.
+    static task wait_response_due(fetch_request request, int limit = 5000);
+      longint start;
+      start = cycle;
+      while (!(fetch_rsp_valid && fetch_rsp_ready && outstanding.size() > 0 && outstanding[0] == request)) begin
+        @(negedge core_clk);
+        if (cycle - start > limit) begin
+          fail($sformatf("request of %s accepted in cycle %0d not answered within %0d cycles", tile_name(request.key),
+                         request.accept_cycle, limit));
+          finish_run();
+        end
+      end
+    endtask
+
+    static function fetch_request fetch_defined(int key, int row, bit field);
+      fetch(key, row, field);
+      request_queue[$].rows_defined = 1'b1;
+      return request_queue[$];
+    endfunction
+
+    static function void slot_reads_since(int key, longint since, output int singles [2], output int bursts);
+      address_t slot;
+      slot = slot_of(key);
+      singles = '{0, 0};
+      bursts = 0;
+      foreach (u_memory.read_log[i])
+        if (u_memory.read_log[i].address >= slot && u_memory.read_log[i].address < slot + SLOT_BYTES
+            && u_memory.read_log[i].address_cycle >= since) begin
+          if (u_memory.read_log[i].beats == 1)
+            singles[int'((u_memory.read_log[i].address - slot) / BEAT_BYTES) % 2]++;
+          else
+            bursts++;
+        end
+    endfunction
+
+    static function int header_reads_since(int key, longint since);
+      int count;
+      count = 0;
+      foreach (u_memory.read_log[i])
+        if (u_memory.read_log[i].address == group_of(key) && u_memory.read_log[i].beats == 1
+            && u_memory.read_log[i].address_cycle >= since)
+          count++;
+      return count;
+    endfunction
+
+    // slot reads that cover slot beat 0, one for each fill of the top field
+    static function int top_fills_since(int key, longint since, longint last_cycle);
+      int count;
+      count = 0;
+      foreach (u_memory.read_log[i])
+        if (u_memory.read_log[i].address == slot_of(key) && u_memory.read_log[i].address_cycle >= since
+            && u_memory.read_log[i].address_cycle <= last_cycle)
+          count++;
+      return count;
+    endfunction
+
+    static task error_on(address_t address, int count, bit scramble);
+      u_memory.read_error_address = address;
+      u_memory.read_error_count = count;
+      u_memory.read_error_scramble = scramble;
+    endtask
+
+    static task expect_read_error(bit expected, string step);
+      logic [REG_DATA_BITS-1:0] status;
+      ring_read(REG_STATUS, status);
+      if (status[1] != expected)
+        fail($sformatf("%s: STATUS.read_error %0d, expected %0d", step, status[1], expected));
+      ring_write(REG_STATUS, 32'h2);
+    endtask
+
+    static function string fields_name(int fill, int parity);
+      return (fill == 2) ? "frame fill" : $sformatf("field fill of field %0d", parity);
+    endfunction
+
+    // A fill with one errored data beat, a request accepted right behind it, and requests accepted
+    // after the fill's first response. The failed field must miss and be filled again alone, and the other
+    // field must hit. An errored beat that carries no rows changes nothing but STATUS.read_error.
+    // Rounds: fill 2 is a frame fill, 0 or 1 a field fill of that field with the other field valid.
+    static task test_error_fill();
+      pattern_t tops [8] = '{PATTERN_RANDOM, PATTERN_NOISY, PATTERN_RANDOM, PATTERN_SMOOTH, PATTERN_RANDOM,
+                             PATTERN_FLAT, PATTERN_RANDOM, PATTERN_RANDOM};
+      pattern_t bottoms [8] = '{PATTERN_RANDOM, PATTERN_NOISY, PATTERN_RANDOM, PATTERN_SMOOTH, PATTERN_RANDOM,
+                                PATTERN_RANDOM, PATTERN_RANDOM, PATTERN_FLAT};
+      int fills [8] = '{2, 2, 0, 1, 2, 2, 2, 2};
+      int beats [8] = '{2, 1, 8, 1, 5, 2, 9, 3};
+      int columns [8] = '{20, 21, 22, 23, 51, 24, 25, 26};
+      row_t rows [TILE_ROWS];
+      tile_write tile;
+      fetch_request first;
+      fetch_request later;
+      int key;
+      int parity;
+      bit lost;
+      int hits;
+      int misses;
+      int errors;
+      int singles [2];
+      int bursts;
+      int pieces;
+      int refill;
+      address_t piece_address [2];
+      int piece_beats [2];
+      longint since;
+      watchdog_cycles = cycle + 60000;
+      program_bases();
+      foreach (fills[round]) begin
+        key = tile_key(1 + round % 3, 76 + round, columns[round]);
+        parity = beats[round] % 2;
+        quick_memory();
+        make_split_tile(tops[round], bottoms[round], rows);
+        tile = new_write(key, rows);
+        recon_queue.push_back(tile);
+        wait_quiet();
+        lost = beat_carries_rows(tile.image.beats_used, beats[round]);
+        if (fills[round] < 2) begin
+          fetch(key, 2 * random_range(0, 6) + 1 - fills[round], 1'b1);
+          wait_quiet();
+        end
+
+        // failed fill and a request looked up while it runs
+        read_counts(hits, misses);
+        errors = read_errors_taken;
+        u_memory.read_latency_min = 20;
+        u_memory.read_latency_max = 30;
+        // Raw rows and rowless beats take inverted data, which packed rows might not decode from.
+        error_on(slot_of(key) + ADDR_BITS'(beats[round] * BEAT_BYTES), 1,
+                 !lost || ((parity == 0) ? tops[round] : bottoms[round]) == PATTERN_RANDOM);
+        since = cycle;
+        if (round == 3)
+          fetch(key, 2 * random_range(0, 6) + parity, 1'b1);
+        else
+          fetch(key, 2 * random_range(0, 6), 1'b0);
+        first = request_queue[$];
+        fetch(key, 2 * random_range(0, 6) + parity, 1'b1);
+        wait_response_due(first);
+
+        // the failed field misses and is filled again, and the other field hits
+        later = fetch_defined(key, 2 * random_range(0, 6), 1'b0);
+        void'(fetch_defined(key, 2 * random_range(0, 6) + 1 - parity, 1'b1));
+        wait_quiet();
+        if (later.accept_cycle != first.response_cycle + 1)
+          fail($sformatf("%s: frame request accepted in cycle %0d, expected the cycle after the first response (%0d)",
+                         tile_name(key), later.accept_cycle, first.response_cycle));
+        note($sformatf("%s: %s with slot beat %0d errored (field beats %0d %0d), first response in cycle %0d, frame request accepted in cycle %0d",
+                       tile_name(key), fields_name(fills[round], parity), beats[round], tile.image.beats_used[0],
+                       tile.image.beats_used[1], first.response_cycle, later.accept_cycle));
+        if (u_memory.read_error_count != 0 || read_errors_taken - errors != 1)
+          fail($sformatf("%s: %0d errored beats taken, expected 1", tile_name(key), read_errors_taken - errors));
+        check_counts_since(hits, misses, lost ? 1 : 2, lost ? 3 : 2,
+                           $sformatf("%s after a %s with slot beat %0d errored", tile_name(key),
+                                     fields_name(fills[round], parity), beats[round]));
+
+        // The request behind the failed fill may be looked up after its end and fill the field
+        // itself, so the reads are counted from the failed fill on. One fill of the failed field
+        // alone must follow it.
+        slot_reads_since(key, since, singles, bursts);
+        pieces = (fills[round] == 2) ? split_burst(slot_of(key), tile.image.burst_beats, piece_address[0], piece_beats[0],
+                                                   piece_address[1], piece_beats[1]) : 0;
+        refill = lost ? tile.image.beats_used[parity] : 0;
+        if (bursts != pieces || singles[1 - parity] != 0
+            || singles[parity] != refill + ((fills[round] == 2) ? 0 : tile.image.beats_used[parity]))
+          fail($sformatf("%s: %s with slot beat %0d errored, then %0d bursts and %0d and %0d single beats of fields 0 and 1 read, expected %0d bursts and a refill of field %0d of %0d beats",
+                         tile_name(key), fields_name(fills[round], parity), beats[round], bursts, singles[0], singles[1],
+                         pieces, parity, refill));
+        expect_read_error(1'b1, $sformatf("%s after an errored slot beat", tile_name(key)));
+      end
+      quick_memory();
+      check_counts();
+    endtask
+
+    // A header beat read with an error serves its fill, which then ends invalid in every field it
+    // fills. The next request misses and reads the header again. Even rounds are frame fills and odd
+    // rounds field fills, each after a flush so that the group is read. A fill of a neighbour whose
+    // header is cached runs beside it, after it in the first two rounds and before it in the others,
+    // and must end valid.
+    static task test_error_header();
+      tile_write tile;
+      fetch_request first;
+      fetch_request later;
+      fetch_request beside;
+      int key;
+      int neighbour;
+      int parity;
+      int hits;
+      int misses;
+      int singles [2];
+      int bursts;
+      longint since;
+      watchdog_cycles = cycle + 60000;
+      program_bases();
+      for (int round = 0; round < 4; round++) begin
+        key = tile_key(2, 86 + round, 44 + 4 * round);
+        neighbour = tile_key(2, 86 + round, 61 + 4 * round);
+        parity = round / 2;
+        quick_memory();
+        tile = queue_tile(key, (round % 2 == 0) ? PATTERN_RANDOM : PATTERN_NOISY);
+        write_tile(neighbour, PATTERN_SMOOTH);
+        wait_quiet();
+        flush_caches();
+        fetch(neighbour, 2 * random_range(0, 6) + round % 2, 1'b1);
+        wait_quiet();
+        read_counts(hits, misses);
+        u_memory.read_latency_min = 10;
+        u_memory.read_latency_max = 20;
+        error_on(group_of(key), 1, 1'b0);
+        since = cycle;
+        if (round >= 2)
+          fetch(neighbour, 2 * random_range(0, 6) + 1 - round % 2, 1'b1);
+        if (round % 2 == 0)
+          fetch(key, 2 * random_range(0, 6), 1'b0);
+        else
+          fetch(key, 2 * random_range(0, 6) + parity, 1'b1);
+        first = request_queue[$];
+        if (round < 2)
+          fetch(neighbour, 2 * random_range(0, 6) + 1 - round % 2, 1'b1);
+        beside = (round < 2) ? request_queue[$] : request_queue[$ - 1];
+        fetch(key, 2 * random_range(0, 6) + parity, 1'b1);
+        wait_response_due(first);
+        if (round % 2 == 0)
+          later = fetch_defined(key, 2 * random_range(0, 6), 1'b0);
+        else
+          later = fetch_defined(key, 2 * random_range(0, 6) + parity, 1'b1);
+        wait_quiet();
+        if (later.accept_cycle != first.response_cycle + 1)
+          fail($sformatf("%s: request accepted in cycle %0d, expected the cycle after the first response (%0d)",
+                         tile_name(key), later.accept_cycle, first.response_cycle));
+        if (u_memory.read_error_count != 0)
+          fail($sformatf("%s: header group %h never read", tile_name(key), group_of(key)));
+        if (header_reads_since(key, since) < 2)
+          fail($sformatf("%s: %0d header reads from the errored one on, expected it to be read again", tile_name(key),
+                         header_reads_since(key, since)));
+
+        // The failed fill and then its fields filled again, by a frame fill or, when the request
+        // behind it was looked up after the failed fill's end, by a field fill of each field.
+        slot_reads_since(key, since, singles, bursts);
+        if (round % 2 == 0 && !(bursts == 2 && singles[0] + singles[1] == 0)
+            && !(bursts == 1 && singles[0] == tile.image.beats_used[0] && singles[1] == tile.image.beats_used[1]))
+          fail($sformatf("%s: a frame fill with an errored header, then %0d bursts and %0d and %0d single beats of fields 0 and 1 read, expected both fields filled again",
+                         tile_name(key), bursts, singles[0], singles[1]));
+        if (round % 2 == 1 && (singles[parity] != 2 * tile.image.beats_used[parity] || singles[1 - parity] + bursts != 0))
+          fail($sformatf("%s: a field fill with an errored header, then %0d and %0d single beats of fields 0 and 1 and %0d bursts read, expected field %0d filled twice",
+                         tile_name(key), singles[0], singles[1], bursts, parity));
+        void'(fetch_defined(key, 2 * random_range(0, 6) + parity, 1'b1));
+        void'(fetch_defined(neighbour, beside.row, beside.field));
+        wait_quiet();
+        check_counts_since(hits, misses, 2, 4, $sformatf("%s after a %s with an errored header beat, beside a fill of %s",
+                                                          tile_name(key), (round % 2 == 0) ? "frame fill" : "field fill",
+                                                          tile_name(neighbour)));
+        expect_read_error(1'b1, $sformatf("%s after an errored header beat", tile_name(key)));
+      end
+      quick_memory();
+      check_counts();
+    endtask
+
+    // An error that persists under a stream of requests to one tile, mixed with hits on another.
+    // Every request is answered once, those that need the failed field all miss, and each fill
+    // serves at least one of them. Once the error stops, the tile is served good rows. Round 2
+    // errs on the header beat, the others on slot beat 0, and round 3 damages a packed stream.
+    static task test_error_stream();
+      pattern_t patterns [4] = '{PATTERN_RANDOM, PATTERN_NOISY, PATTERN_SMOOTH, PATTERN_NOISY};
+      bit scrambles [4] = '{1'b1, 1'b0, 1'b0, 1'b1};
+      logic [1:0] failed;
+      int key;
+      int resident;
+      int hits;
+      int misses;
+      int hits_now;
+      int misses_now;
+      int accepted;
+      int answered;
+      int needing;
+      int others;
+      int fills;
+      int errors;
+      int row;
+      bit field;
+      longint start;
+      watchdog_cycles = cycle + 80000;
+      program_bases();
+      foreach (patterns[round]) begin
+        key = tile_key(3, 200 + round, 8 + 4 * round);
+        resident = tile_key(3, 220 + round, 9 + 4 * round);
+        failed = (round == 2) ? 2'b11 : 2'b01;
+        quick_memory();
+        write_tile(key, patterns[round]);
+        write_tile(resident, PATTERN_SMOOTH);
+        wait_quiet();
+        if (round == 2)
+          flush_caches();
+        fetch(resident, random_range(0, 15), 1'b0);
+        wait_quiet();
+
+        read_counts(hits, misses);
+        accepted = requests_accepted;
+        answered = responses_checked;
+        errors = read_errors_taken;
+        needing = 0;
+        others = 0;
+        error_on((round == 2) ? group_of(key) : slot_of(key), 1000000, scrambles[round]);
+        random_memory(30);
+        request_gap_percent = 20;
+        response_stall_percent = 20;
+        start = cycle;
+        for (int i = 0; i < 60; i++) begin
+          if (random_chance(25)) begin
+            fetch(resident, random_range(0, 15), 1'(random32()));
+            others++;
+          end else begin
+            row = random_range(0, 15);
+            field = 1'(random32());
+            fetch(key, row, field);
+            needing += (fields_of_fetch(row, field) & failed) != '0;
+          end
+        end
+        wait_quiet();
+        request_gap_percent = 0;
+        response_stall_percent = 0;
+        read_counts(hits_now, misses_now);
+        fills = (round == 2) ? header_reads_since(key, start) : top_fills_since(key, start, cycle);
+        note($sformatf("%s under a persistent error: %0d requests, %0d needing the failed field, %0d fills of it, %0d errored beats, %0d misses, %0d hits",
+                       tile_name(key), 60 - others, needing, fills, read_errors_taken - errors, misses_now - misses,
+                       hits_now - hits));
+        if (requests_accepted - accepted != 60 || responses_checked - answered != 60)
+          fail($sformatf("%s under a persistent error: %0d requests accepted and %0d answered, expected 60", tile_name(key),
+                         requests_accepted - accepted, responses_checked - answered));
+        if (misses_now - misses < needing || hits_now - hits < others)
+          fail($sformatf("%s under a persistent error: %0d misses and %0d hits, expected at least %0d misses and %0d hits",
+                         tile_name(key), misses_now - misses, hits_now - hits, needing, others));
+        if (fills < 1 || fills > needing)
+          fail($sformatf("%s under a persistent error: %0d fills of the failed field for %0d requests that need it",
+                         tile_name(key), fills, needing));
+
+        // the error stops
+        u_memory.read_error_count = 0;
+        u_memory.read_error_scramble = 1'b0;
+        quick_memory();
+        read_counts(hits, misses);
+        start = cycle;
+        void'(fetch_defined(key, 2 * random_range(0, 6), 1'b0));
+        wait_quiet();
+        if (round == 2 && header_reads_since(key, start) != 1)
+          fail($sformatf("%s: %0d header reads after the error stopped, expected 1", tile_name(key),
+                         header_reads_since(key, start)));
+        void'(fetch_defined(key, random_range(0, 15), 1'(random32())));
+        wait_quiet();
+        check_counts_since(hits, misses, 1, 1, $sformatf("%s after a persistent error stopped", tile_name(key)));
+        expect_read_error(1'b1, $sformatf("%s after a persistent error", tile_name(key)));
+      end
+      check_counts();
+    endtask
+
+    // A fill with an errored beat whose tile is rewritten while it runs. The grant marks the line
+    // stale, the fill runs to its end and answers its requests, and every request accepted from the
+    // first pair on misses and gets the new rows from a new line.
+    static task test_error_at_rewrite();
+      tile_write tile;
+      row_t rows [TILE_ROWS];
+      int key;
+      int beat;
+      int hits;
+      int misses;
+      int errors;
+      int cases;
+      longint since;
+      longint fill_end;
+      watchdog_cycles = cycle + 60000;
+      program_bases();
+      fetch_one_version = 1'b1;
+      cases = 0;
+      for (int round = 0; round < 8; round++) begin
+        key = tile_key(2, 180 + round, 60 + round);
+        quick_memory();
+        write_tile(key, (round % 2 == 0) ? PATTERN_RANDOM : PATTERN_NOISY);
+        wait_quiet();
+        if (round % 3 == 2) begin
+          fetch(key, 2 * random_range(0, 6) + 1, 1'b1);
+          wait_quiet();
+        end
+        beat = (round % 3 == 2) ? 2 * (round % 4) : (round % 2 == 0) ? 2 : 1;
+        read_counts(hits, misses);
+        errors = read_errors_taken;
+        u_memory.read_latency_min = 30;
+        u_memory.read_latency_max = 40;
+        error_on(slot_of(key) + ADDR_BITS'(beat * BEAT_BYTES), 1, round % 2 == 0);
+        since = cycle;
+        fetch(key, 2 * random_range(0, 6), 1'b0);
+        fetch(key, 2 * random_range(0, 6) + beat % 2, 1'b1);
+        wait_slot_read(key, since);
+        wait_cycles(round % 3);
+        make_tile(pattern_t'(random_range(0, 3)), rows);
+        tile = new_write(key, rows);
+        recon_queue.push_back(tile);
+        wait_first_pair_taken(tile);
+        wait_cycles(round % 4);
+        void'(fetch_defined(key, random_range(0, 15), 1'b0));
+        void'(fetch_defined(key, random_range(0, 15), 1'b1));
+        wait_quiet();
+        void'(fetch_defined(key, random_range(0, 15), 1'(random32())));
+        wait_quiet();
+        fill_end = last_slot_beat(key, since, tile.first_cycle);
+        note($sformatf("%s: fill with slot beat %0d errored in cycle %0d, last beat in cycle %0d, first pair of the rewrite in cycle %0d",
+                       tile_name(key), beat, read_error_cycle, fill_end, tile.first_cycle));
+        if (fill_end > tile.first_cycle + 2 && read_error_cycle > tile.first_cycle + 2)
+          cases++;
+        if (u_memory.read_error_count != 0 || read_errors_taken - errors != 1)
+          fail($sformatf("%s: %0d errored beats taken, expected 1", tile_name(key), read_errors_taken - errors));
+        check_counts_since(hits, misses, 1, 4, $sformatf("%s after a failed fill met its rewrite", tile_name(key)));
+        check_memory_holds(key, tile.image, "after a failed fill met its rewrite");
+        expect_read_error(1'b1, $sformatf("%s after a failed fill met its rewrite", tile_name(key)));
+      end
+      fetch_one_version = 1'b0;
+      if (cases == 0)
+        fail("no failed fill took its errored beat after the grant of its tile's rewrite");
+      quick_memory();
+      check_counts();
+    endtask
+
+    // Core resets during a fill with an errored beat, before the beat arrives (offset -1) and
+    // some cycles after it. A fetch of the tile presented from the first edge after the release
+    // must miss, read the header and fill good rows, and the same fetch again must hit.
+    static task test_error_reset();
+      int offsets [6] = '{-1, 0, 1, 3, 6, 12};
+      fetch_request release_request;
+      int key;
+      int beat;
+      int errors;
+      int cases;
+      int hits;
+      int misses;
+      bit running;
+      watchdog_cycles = cycle + 60000;
+      program_bases();
+      cases = 0;
+      foreach (offsets[round]) begin
+        // Picture 0 keeps its bases through a core reset.
+        key = tile_key(0, 220 + round, 12 + 4 * round);
+        beat = round % 4;
+        quick_memory();
+        write_tile(key, (round % 2 == 0) ? PATTERN_RANDOM : PATTERN_NOISY);
+        wait_quiet();
+        u_memory.read_latency_min = 12;
+        u_memory.read_latency_max = 12;
+        u_memory.read_gap_percent = 50;
+        error_on(slot_of(key) + ADDR_BITS'(beat * BEAT_BYTES), 1, round % 2 == 0);
+        errors = read_errors_taken;
+        fetch(key, 2 * random_range(0, 6), 1'b0);
+        fetch(key, 2 * random_range(0, 6) + beat % 2, 1'b1);
+        if (offsets[round] < 0) begin
+          wait_slot_read(key, cycle);
+          wait_cycles(2);
+          if (read_errors_taken != errors)
+            fail($sformatf("%s: errored beat taken before the core reset meant to come ahead of it", tile_name(key)));
+        end else begin
+          while (read_errors_taken == errors) begin
+            @(posedge core_clk);
+            if (outstanding.size() == 0 && request_queue.size() == 0 && driving == null) begin
+              fail($sformatf("%s: fill answered without its errored beat", tile_name(key)));
+              finish_run();
+            end
+          end
+          wait_cycles(offsets[round]);
+        end
+        running = u_memory.read_current != null || u_memory.reads_due.size() > 0;
+        cases += running;
+        core_reset(random_range(CORE_RESET_CYCLES_MIN, 8), 1'b1, 1'b1, key);
+        release_request = (driving != null) ? driving : request_queue[0];
+        release_request.rows_defined = 1'b1;
+        u_memory.read_error_count = 0;
+        u_memory.read_error_scramble = 1'b0;
+        quick_memory();
+        wait_cycles(12);
+        wait_quiet();
+        note($sformatf("%s: core reset %0d cycles after the errored beat of slot beat %0d, fill %s",
+                       tile_name(key), offsets[round], beat, running ? "running" : "ended"));
+        check_counts_since(0, 0, 0, 1, $sformatf("%s: first fetch after a core reset in a failed fill", tile_name(key)));
+        if (header_reads_since(key, release_request.accept_cycle) != 1)
+          fail($sformatf("%s: %0d header reads for the first fetch after the core reset, expected 1", tile_name(key),
+                         header_reads_since(key, release_request.accept_cycle)));
+        expect_read_error(1'b0, $sformatf("%s after a core reset in a failed fill", tile_name(key)));
+        void'(fetch_defined(key, release_request.row, release_request.field));
+        wait_quiet();
+        check_counts_since(0, 0, 1, 1, $sformatf("%s: second fetch after a core reset in a failed fill", tile_name(key)));
+        check_counts();
+      end
+      if (cases == 0)
+        fail("no core reset came while a failed fill was still running");
+    endtask
   endclass
 
   // run selection
@@ -3347,6 +3946,12 @@
         bench::test_miss();
         bench::wait_quiet();
         bench::test_same_bank_fills();
+        bench::wait_quiet();
+        bench::test_error_fill();
+        bench::wait_quiet();
+        bench::test_error_header();
+        bench::wait_quiet();
+        bench::test_error_stream();
       end
       "rewrite": begin
         bench::test_rewrite();
@@ -3356,6 +3961,8 @@
         bench::test_rewrite_twice();
         bench::wait_quiet();
         bench::test_fill_at_grant();
+        bench::wait_quiet();
+        bench::test_error_at_rewrite();
       end
       "backpressure": begin
         bench::test_backpressure();
@@ -3366,6 +3973,8 @@
         bench::test_core_reset();
         bench::wait_quiet();
         bench::test_reset_at_grant();
+        bench::wait_quiet();
+        bench::test_error_reset();
       end
       "drain_reset": bench::test_drain_reset();
       "ring_reset": bench::test_ring_reset();
@@ -3379,6 +3988,11 @@
       "fill_at_grant": bench::test_fill_at_grant();
       "reset_at_grant": bench::test_reset_at_grant();
       "incompressible": bench::test_incompressible();
+      "error_fill": bench::test_error_fill();
+      "error_header": bench::test_error_header();
+      "error_stream": bench::test_error_stream();
+      "error_at_rewrite": bench::test_error_at_rewrite();
+      "error_reset": bench::test_error_reset();
       default: fail($sformatf("no test named %s", test_name));
     endcase
     finish_run();
