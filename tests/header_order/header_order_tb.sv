// Header read against header write order, with ARREADY held on a field fill's last slot read, and
// with the write table holding header writes under slow write responses
`timescale 1ns/1ps

module header_order_tb;
  import rfc_pkg::*;
  import rfc_model_pkg::*;

  localparam int ROUNDS = 6;
  localparam int TABLE_ROUNDS = 4;
  localparam int WAIT_LIMIT = 3000;
  localparam int MAX_MESSAGES = 40;

  // clocks
  real period_ns = 1.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // ring_clk is offset so that its edges never meet those of core_clk
  initial begin
    #1.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // failures
  int error_count = 0;
  int round_index /* verilator public_flat_rw */ = -1;

  function automatic void fail(string what);
    error_count++;
    if (error_count <= MAX_MESSAGES)
      $display("CHECK FAIL %0.3f ns cycle %0d round %0d: %s", $realtime, cycle, round_index, what);
  endfunction

  // tiles, all in picture 0, whose bases are zero from reset
  // Tiles keep tile_y at 8 or more, so that no slot lies in the header area.
  function automatic int tile_key(int tile_y, int tile_x);
    return (tile_y << 8) | tile_x;
  endfunction

  function automatic string tile_name(int key);
    return $sformatf("y%0d x%0d", key >> 8, key & 255);
  endfunction

  function automatic address_t slot_of(int key);
    return slot_address('0, key >> 8, key & 255);
  endfunction

  function automatic address_t group_of(int key);
    return header_group_address('0, key >> 8, key & 255);
  endfunction

  // the group of a single-beat read or write in the header area, or all ones
  function automatic address_t header_group(address_t address, int beats);
    if (beats == 1 && address < ADDR_BITS'(PICTURE_HEADER_BYTES))
      return address;
    return '1;
  endfunction

  // block ports
  logic core_rst_n /* verilator public_flat_rw */ = 1'b1;
  logic ring_rst_n /* verilator public_flat_rw */ = 1'b1;
  logic [7:0] scan_out;
  logic axi_awvalid;
  logic axi_awready;
  logic [ADDR_BITS-1:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic axi_wvalid;
  logic axi_wready;
  logic [DATA_BITS-1:0] axi_wdata;
  logic [STRB_BITS-1:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [ADDR_BITS-1:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic axi_rvalid;
  logic axi_rready;
  logic [DATA_BITS-1:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic fetch_req_valid = 1'b0;
  logic fetch_req_ready;
  logic [TILE_COORD_BITS-1:0] fetch_req_tile_x = '0;
  logic [TILE_COORD_BITS-1:0] fetch_req_tile_y = '0;
  logic [3:0] fetch_req_row = '0;
  logic fetch_req_field = 1'b0;
  logic fetch_rsp_valid;
  logic [PAIR_BITS-1:0] fetch_rsp_data;
  logic recon_valid = 1'b0;
  logic recon_ready;
  logic [TILE_COORD_BITS-1:0] recon_tile_x = '0;
  logic [TILE_COORD_BITS-1:0] recon_tile_y = '0;
  logic [PAIR_BITS-1:0] recon_data = '0;
  logic [RING_BITS-1:0] ring_in;
  logic [RING_BITS-1:0] ring_out;

  // ARREADY hold
  // The gate closes in the cycle that the armed address first shows at the port, so the memory
  // never sees that AR valid without its ready, and its own handshake checks stay right.
  logic memory_arvalid;
  logic memory_arready;
  logic hold;
  logic hold_q = 1'b0;
  bit hold_armed /* verilator public_flat_rw */ = 1'b0;
  bit hold_stop /* verilator public_flat_rw */ = 1'b0;
  bit hold_disabled /* verilator public_flat_rw */ = 1'b0;
  bit scramble_header /* verilator public_flat_rw */ = 1'b0;
  address_t hold_address /* verilator public_flat_rw */ = '1;

  assign hold = !hold_stop && !hold_disabled
                && (hold_q || (hold_armed && axi_arvalid && axi_araddr == hold_address && axi_arlen == 8'd0));
  assign memory_arvalid = axi_arvalid && !hold;
  assign axi_arready = memory_arready && !hold;

  always @(posedge core_clk)
    hold_q <= hold;

  rfc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .fetch_req_valid(fetch_req_valid),
    .fetch_req_ready(fetch_req_ready),
    .fetch_req_picture('0),
    .fetch_req_tile_x(fetch_req_tile_x),
    .fetch_req_tile_y(fetch_req_tile_y),
    .fetch_req_row(fetch_req_row),
    .fetch_req_field(fetch_req_field),
    .fetch_rsp_valid(fetch_rsp_valid),
    .fetch_rsp_ready(1'b1),
    .fetch_rsp_data(fetch_rsp_data),
    .recon_valid(recon_valid),
    .recon_ready(recon_ready),
    .recon_picture('0),
    .recon_tile_x(recon_tile_x),
    .recon_tile_y(recon_tile_y),
    .recon_data(recon_data),
    .ring_in(ring_in),
    .ring_out(ring_out)
  );

  rfc_axi_mem u_memory (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .cycle(cycle),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .awaddr(axi_awaddr),
    .awlen(axi_awlen),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .wlast(axi_wlast),
    .bvalid(axi_bvalid),
    .bready(axi_bready),
    .bresp(axi_bresp),
    .arvalid(memory_arvalid),
    .arready(memory_arready),
    .araddr(axi_araddr),
    .arlen(axi_arlen),
    .rvalid(axi_rvalid),
    .rready(axi_rready),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .rlast(axi_rlast)
  );

  // idle register ring
  logic command_done;
  logic [2:0] command_status;
  logic [REG_DATA_BITS-1:0] command_read_data;

  rfc_ring_master u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .command_valid(1'b0),
    .command_write(1'b0),
    .command_response(1'b0),
    .command_node(2'd0),
    .command_address('0),
    .command_data('0),
    .command_done(command_done),
    .command_status(command_status),
    .command_read_data(command_read_data)
  );

  // tile contents
  tile_image images [int];

  // header entry versions of each tile
  // A version counts as answered from the cycle of its B on. Preloaded entries are answered
  // before the run starts.
  class header_version;
    logic [63:0] entry;
    longint issued;
    longint answered;
  endclass

  header_version entry_versions [int][$];

  function automatic void add_entry_version(int key, logic [63:0] entry, longint issued, longint answered);
    header_version version;
    version = new;
    version.entry = entry;
    version.issued = issued;
    version.answered = answered;
    entry_versions[key].push_back(version);
  endfunction

  function automatic void preload_tile(int key, tile_image image);
    beat_t entry_beat;
    logic [STRB_BITS-1:0] strobes;
    images[key] = image;
    for (int b = 0; b < SLOT_BEATS; b++)
      u_memory.poke(slot_of(key) + ADDR_BITS'(b * BEAT_BYTES), image.beats[b], '1);
    entry_beat = '0;
    entry_beat[64*(key & 3) +: 64] = image.entry;
    strobes = '0;
    strobes[8*(key & 3) +: 8] = 8'hff;
    u_memory.poke(group_of(key), entry_beat, strobes);
    add_entry_version(key, image.entry, 0, 0);
  endfunction

  // fetch requests
  class fetch_request;
    int key;
    int row;
    bit field;
    tile_image image;
    longint accepted;
    longint answered;
  endclass

  fetch_request request_queue [$];
  fetch_request outstanding [$];
  fetch_request driving;

  function automatic fetch_request fetch(int key, int row, bit field);
    fetch_request request;
    request = new;
    request.key = key;
    request.row = row;
    request.field = field;
    request.image = images[key];
    request.accepted = -1;
    request.answered = -1;
    request_queue.push_back(request);
    return request;
  endfunction

  always @(posedge core_clk) begin
    if (fetch_req_valid && fetch_req_ready) begin
      driving.accepted = cycle;
      outstanding.push_back(driving);
      driving = null;
    end
    if (driving == null && request_queue.size() > 0)
      driving = request_queue.pop_front();
    fetch_req_valid <= driving != null;
    if (driving != null) begin
      fetch_req_tile_y <= TILE_COORD_BITS'(driving.key >> 8);
      fetch_req_tile_x <= TILE_COORD_BITS'(driving.key);
      fetch_req_row <= 4'(driving.row);
      fetch_req_field <= driving.field;
    end
  end

  // fetch responses
  int responses_checked = 0;

  always @(posedge core_clk) begin
    fetch_request request;
    logic [PAIR_BITS-1:0] expected;
    if (core_rst_n && fetch_rsp_valid) begin
      if (outstanding.size() == 0) begin
        fail("fetch response with no request outstanding");
      end else begin
        request = outstanding.pop_front();
        request.answered = cycle;
        expected = fetch_result(request.image.rows, request.row, request.field);
        if (fetch_rsp_data != expected)
          fail($sformatf("%s row %0d %s order: expected %h, got %h", tile_name(request.key), request.row,
                         request.field ? "field" : "frame", expected, fetch_rsp_data));
        responses_checked++;
      end
    end
  end

  // tile writes on the reconstruction port
  class tile_write;
    int key;
    tile_image image;
  endclass

  tile_write recon_queue [$];
  tile_write recon_current;
  tile_write writes_open [$];
  int recon_pair = 0;
  int tiles_written = 0;
  bit fast_write_response = 1'b0;

  function automatic tile_write write_tile(int key, tile_image image);
    tile_write tile;
    tile = new;
    tile.key = key;
    tile.image = image;
    recon_queue.push_back(tile);
    return tile;
  endfunction

  always @(posedge core_clk) begin
    if (recon_valid && recon_ready) begin
      if (recon_pair == 0) begin
        writes_open.push_back(recon_current);
        tiles_written++;
      end
      recon_pair++;
      if (recon_pair == SUBTILE_ROWS) begin
        recon_current = null;
        recon_pair = 0;
      end
    end
    if (recon_current == null && recon_queue.size() > 0)
      recon_current = recon_queue.pop_front();
    recon_valid <= recon_current != null;
    if (recon_current != null) begin
      recon_tile_y <= TILE_COORD_BITS'(recon_current.key >> 8);
      recon_tile_x <= TILE_COORD_BITS'(recon_current.key);
      recon_data <= {recon_current.image.rows[2*recon_pair + 1], recon_current.image.rows[2*recon_pair]};
    end
  end

  // header writes as the port shows them
  // A write counts as issued in the first cycle of its AWVALID, and a read in the first cycle of
  // its ARVALID, because the memory decides when either is taken.
  class header_write;
    address_t group;
    int key;
    logic [63:0] entry;
    longint issued;
    longint taken;
    longint answered;
  endclass

  header_write header_writes [$];
  header_write awaiting_response [$];
  longint aw_since = -1;
  header_write aw_current;

  // the tile of a header write, from the open tile writes of its group
  function automatic header_write header_write_issued(address_t group);
    header_write item;
    item = new;
    item.group = group;
    item.key = -1;
    item.entry = '0;
    item.issued = cycle;
    item.taken = -1;
    item.answered = -1;
    foreach (writes_open[i])
      if (group_of(writes_open[i].key) == group) begin
        item.key = writes_open[i].key;
        item.entry = writes_open[i].image.entry;
        writes_open.delete(i);
        break;
      end
    if (item.key < 0)
      fail($sformatf("header write to group %h with no tile of the group written", group));
    header_writes.push_back(item);
    return item;
  endfunction

  // reads as the port shows them
  class read_record;
    address_t address;
    int beats;
    longint presented;
    int received;
  endclass

  read_record reads_open [$];
  longint ar_since = -1;
  int order_faults = 0;
  int header_reads_checked = 0;

  // no header read between a header write to its group and that write's B
  function automatic void header_read_presented(address_t group);
    foreach (header_writes[i])
      if (header_writes[i].group == group && header_writes[i].issued < cycle && header_writes[i].answered < 0) begin
        order_faults++;
        fail($sformatf("header group %h read presented in cycle %0d while a header write to it waited for B (%s, AW issued %0d, taken %0d)",
                       group, cycle, tile_name(header_writes[i].key), header_writes[i].issued,
                       header_writes[i].taken));
      end
  endfunction

  // A header beat may show any entry from the newest one answered before its read was presented.
  function automatic void header_beat_check(read_record read, beat_t data);
    int key;
    int first;
    bit allowed;
    logic [63:0] got;
    logic [63:0] expected;
    header_reads_checked++;
    for (int i = 0; i < 4; i++) begin
      key = tile_key(int'(read.address / (256 * HEADER_ENTRY_BYTES)),
                     int'((read.address % (256 * HEADER_ENTRY_BYTES)) / HEADER_ENTRY_BYTES) + i);
      got = data[64*i +: 64];
      if (!entry_versions.exists(key)) begin
        if (got != '0)
          fail($sformatf("header group %h read presented in cycle %0d: %s never written, entry %h",
                         read.address, read.presented, tile_name(key), got));
        continue;
      end
      first = 0;
      foreach (entry_versions[key][v])
        if (entry_versions[key][v].answered >= 0 && entry_versions[key][v].answered < read.presented)
          first = v;
      allowed = 1'b0;
      expected = entry_versions[key][first].entry;
      for (int v = first; v < entry_versions[key].size(); v++)
        if (entry_versions[key][v].issued <= cycle && entry_versions[key][v].entry == got)
          allowed = 1'b1;
      if (!allowed)
        fail($sformatf("header group %h read presented in cycle %0d: %s entry %h, expected %h (version %0d answered in cycle %0d)",
                       read.address, read.presented, tile_name(key), got, expected, first,
                       entry_versions[key][first].answered));
    end
  endfunction

  // reach of the case
  int held_cycles = 0;
  longint armed_presented = -1;
  longint hold_first = -1;
  longint hold_last = -1;
  address_t watched_group /* verilator public_flat_rw */ = '1;
  fetch_request watched_request;
  header_write watched_write;
  bit write_in_hold = 1'b0;
  bit read_pending_at_write = 1'b0;
  longint watched_read_presented = -1;

  function automatic void clear_reach();
    held_cycles = 0;
    armed_presented = -1;
    hold_first = -1;
    hold_last = -1;
    watched_write = null;
    write_in_hold = 1'b0;
    read_pending_at_write = 1'b0;
    watched_read_presented = -1;
  endfunction

  // monitor, in the order AW, B, AR, R within a cycle
  always @(posedge core_clk) begin
    address_t group;
    read_record read;
    header_write item;
    if (!core_rst_n) begin
      aw_since = -1;
      ar_since = -1;
    end else begin
      if (hold_armed && armed_presented < 0 && axi_arvalid && axi_araddr == hold_address)
        armed_presented = cycle;
      if (hold && axi_arvalid && axi_araddr == hold_address) begin
        held_cycles++;
        if (hold_first < 0)
          hold_first = cycle;
        hold_last = cycle;
      end

      if (axi_awvalid && aw_since < 0) begin
        aw_since = cycle;
        aw_current = null;
        group = header_group(axi_awaddr, int'(axi_awlen) + 1);
        if (group != '1) begin
          aw_current = header_write_issued(group);
          if (group == watched_group && watched_write == null) begin
            watched_write = aw_current;
            write_in_hold = hold;
            // The null check stands alone because the simulator evaluated the handle on the right
            // of && even when it was null.
            read_pending_at_write = 1'b0;
            if (watched_request != null)
              read_pending_at_write = watched_request.accepted >= 0 && watched_request.answered < 0
                                      && watched_read_presented < 0;
          end
        end
      end
      if (axi_awvalid && axi_awready) begin
        if (aw_current != null)
          aw_current.taken = cycle;
        awaiting_response.push_back(aw_current);
        aw_since = -1;
      end

      if (axi_bvalid && axi_bready) begin
        if (awaiting_response.size() == 0) begin
          fail("B response with no write outstanding");
        end else begin
          item = awaiting_response.pop_front();
          if (item != null) begin
            item.answered = cycle;
            if (item.key >= 0)
              add_entry_version(item.key, item.entry, item.issued, cycle);
          end
        end
      end

      if (axi_arvalid && ar_since < 0) begin
        ar_since = cycle;
        group = header_group(axi_araddr, int'(axi_arlen) + 1);
        if (group != '1) begin
          header_read_presented(group);
          if (group == watched_group && watched_read_presented < 0)
            watched_read_presented = cycle;
        end
      end
      if (axi_arvalid && axi_arready) begin
        read = new;
        read.address = axi_araddr;
        read.beats = int'(axi_arlen) + 1;
        read.presented = ar_since;
        read.received = 0;
        reads_open.push_back(read);
        ar_since = -1;
      end

      if (axi_rvalid && axi_rready) begin
        if (reads_open.size() == 0) begin
          fail("R beat with no read outstanding");
        end else begin
          read = reads_open[0];
          if (read.received == 0 && header_group(read.address, read.beats) != '1)
            header_beat_check(read, axi_rdata);
          read.received++;
          if (read.received == read.beats)
            void'(reads_open.pop_front());
        end
      end
    end
  end

  // slot reads of the held fill, as the memory takes them
  address_t counted_slot /* verilator public_flat_rw */ = '1;
  int slot_reads = 0;
  int slot_reads_after_hold = 0;
  bit slot_read_shape_bad = 1'b0;

  always @(posedge core_clk)
    if (core_rst_n && axi_arvalid && axi_arready && axi_araddr >= counted_slot
        && axi_araddr < counted_slot + ADDR_BITS'(SLOT_BYTES)) begin
      slot_reads++;
      if (axi_arlen != 8'd0)
        slot_read_shape_bad = 1'b1;
      if (hold_last >= 0 && cycle > hold_last && axi_araddr != hold_address)
        slot_reads_after_hold++;
    end

  // watchdog
  always @(posedge core_clk)
    if (cycle > 200000) begin
      fail("watchdog: run longer than 200000 cycles");
      finish_run();
    end

  task automatic finish_run();
    error_count += u_memory.error_count + u_ring.error_count;
    $display("SUMMARY header order: %0d responses checked, %0d header reads checked, %0d header writes, %0d order faults, %0d cycles",
             responses_checked, header_reads_checked, header_writes.size(), order_faults, cycle);
    if (error_count == 0)
      $display("HEADER ORDER PASS");
    else
      $display("HEADER ORDER FAIL");
    $finish;
  endtask

  // waits
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic bit quiet();
    return request_queue.size() == 0 && driving == null && outstanding.size() == 0 && recon_queue.size() == 0
        && recon_current == null && writes_open.size() == 0 && awaiting_response.size() == 0
        && reads_open.size() == 0 && !u_memory.busy() && !axi_awvalid && !axi_arvalid;
  endfunction

  task automatic wait_quiet(string what);
    longint start;
    start = cycle;
    while (!quiet()) begin
      @(negedge core_clk);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("%s: not quiet after %0d cycles, %0d requests outstanding, %0d writes open",
                       what, WAIT_LIMIT, outstanding.size() + request_queue.size(), writes_open.size()));
        finish_run();
      end
    end
    wait_cycles(8);
  endtask

  // one round of the case
  // Fill A is a field fill whose last slot read is held at the port. Fill B, the next one, needs
  // the header group of B and N, which no read has brought in. N is rewritten while the hold lasts,
  // and the hold ends a few cycles after N's header AW, before its B.
  task automatic run_round(int round, int hold_after_write, int write_latency, pattern_t pattern_a);
    int key_a;
    int key_b;
    int key_n;
    int parity_a;
    int parity_b;
    int beats_a;
    row_t rows [TILE_ROWS];
    tile_image image;
    fetch_request request_a;
    longint start;

    round_index = round;
    key_a = tile_key(12 + 4 * round, 40 + 4 * round + random_range(0, 3));
    key_b = tile_key(13 + 4 * round, 4 * (10 + round) + random_range(0, 3));
    key_n = (key_b & ~3) | ((key_b + 1 + random_range(0, 2)) & 3);
    parity_a = round % 2;
    parity_b = (round / 2) % 2;

    // old contents, placed in memory
    make_tile(pattern_a, rows);
    image = new(rows);
    if (image.beats_used[parity_a] < 2) begin
      make_tile(PATTERN_RANDOM, rows);
      image = new(rows);
    end
    preload_tile(key_a, image);
    beats_a = image.beats_used[parity_a];
    make_tile(pattern_t'(random_range(0, PATTERN_COUNT - 1)), rows);
    image = new(rows);
    preload_tile(key_b, image);
    make_tile(PATTERN_SMOOTH, rows);
    image = new(rows);
    preload_tile(key_n, image);

    u_memory.read_latency_min = random_range(1, 4);
    u_memory.read_latency_max = u_memory.read_latency_min + random_range(0, 6);
    u_memory.write_latency_min = write_latency;
    u_memory.write_latency_max = write_latency;
    if (scramble_header) begin
      u_memory.read_error_address = group_of(key_b);
      u_memory.read_error_count = 1;
      u_memory.read_error_scramble = 1'b1;
    end

    // arm the hold on A's last slot read, then fetch A and B in field order
    clear_reach();
    hold_address = slot_of(key_a) + ADDR_BITS'((2 * (beats_a - 1) + parity_a) * BEAT_BYTES);
    counted_slot = slot_of(key_a);
    slot_reads = 0;
    slot_reads_after_hold = 0;
    slot_read_shape_bad = 1'b0;
    watched_group = group_of(key_b);
    hold_armed = 1'b1;
    request_a = fetch(key_a, 2 * random_range(0, 6) + parity_a, 1'b1);
    watched_request = fetch(key_b, 2 * random_range(0, 6) + parity_b, 1'b1);

    start = cycle;
    while (armed_presented < 0) begin
      @(negedge core_clk);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("the last slot read of %s at %h never reached the port", tile_name(key_a), hold_address));
        finish_run();
      end
    end

    // N's rewrite starts once B's fill has had time to reach its header read
    wait_cycles(12);
    make_tile(PATTERN_NOISY, rows);
    image = new(rows);
    images[key_n] = image;
    void'(write_tile(key_n, image));

    start = cycle;
    while (watched_write == null) begin
      @(negedge core_clk);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("no header write of %s within %0d cycles", tile_name(key_n), WAIT_LIMIT));
        finish_run();
      end
    end
    wait_cycles(hold_after_write);
    hold_armed = 1'b0;
    hold_stop = 1'b1;
    wait_cycles(1);
    hold_stop = 1'b0;

    wait_quiet("held fill");
    counted_slot = '1;

    // the rewritten neighbour and both fills again
    u_memory.write_latency_min = 2;
    u_memory.write_latency_max = 2;
    void'(fetch(key_n, random_range(0, 15), 1'b0));
    void'(fetch(key_b, random_range(0, 15), 1'b0));
    void'(fetch(key_a, random_range(0, 15), 1'(random32())));
    wait_quiet("fetches after the hold");

    // what the round reached
    $display("REACH round %0d: A %s parity %0d, %0d slot reads, the last at %h held %0d cycles (%0d to %0d); N %s header AW issued %0d, taken %0d, B %0d; B %s header read presented %0d; write in hold %0d, B's header read pending %0d",
             round, tile_name(key_a), parity_a, slot_reads, hold_address, held_cycles, hold_first, hold_last,
             tile_name(key_n), watched_write.issued, watched_write.taken, watched_write.answered, tile_name(key_b),
             watched_read_presented, write_in_hold, read_pending_at_write);
    if (held_cycles < 2)
      fail($sformatf("reach: the hold covered the last slot read of %s for %0d cycles", tile_name(key_a), held_cycles));
    if (slot_reads != beats_a || slot_read_shape_bad || slot_reads_after_hold != 0)
      fail($sformatf("reach: the held read was not the last of a field fill (%0d slot reads of %s, %0d expected, %0d after the hold)",
                     slot_reads, tile_name(key_a), beats_a, slot_reads_after_hold));
    if (!write_in_hold)
      fail($sformatf("reach: the header AW of %s was issued outside the hold", tile_name(key_n)));
    if (!read_pending_at_write)
      fail($sformatf("reach: no header read of group %h was pending for %s when the header AW of %s was issued",
                     watched_group, tile_name(key_b), tile_name(key_n)));
    if (hold_first < 0 || watched_read_presented < hold_first)
      fail($sformatf("reach: no header read of group %h after the hold began", watched_group));
    if (watched_write.answered <= hold_last)
      fail($sformatf("reach: the hold ended in cycle %0d, not before the header B in cycle %0d", hold_last,
                     watched_write.answered));
    if (request_a.answered < 0 || watched_request.answered < 0)
      fail("reach: a held fill's request was not answered");
    watched_group = '1;
    watched_request = null;
  endtask

  // the last header write of a tile, or null
  function automatic header_write last_header_write(int key);
    header_write found;
    found = null;
    foreach (header_writes[i])
      if (header_writes[i].key == key)
        found = header_writes[i];
    return found;
  endfunction

  // one round of the write table case
  // A burst of tiles, each in its own header group, is written under a slow B. Tile P takes an
  // entry with bit 2 clear, and Q, four tiles later, takes the entry four above it. Once Q's header
  // AW is out, X of Q's group is fetched, so its fill waits on Q's header write while P's B frees
  // P's entry. Entries are counted from reset, one for each tile written.
  task automatic run_table_round(int round, int table_round, int write_latency);
    int tile_y;
    int lead;
    int count;
    int entry_p;
    int key_p;
    int key_q;
    int key_x;
    int keys [$];
    int offsets [$];
    row_t rows [TILE_ROWS];
    tile_image image;
    fetch_request request_x;
    header_write write_p;
    header_write write_q;
    longint start;
    int others;

    round_index = round;
    for (int j = 0; j < 8; j++)
      if (((tiles_written + j) & 4) == 0)
        offsets.push_back(j);
    lead = offsets[random_range(0, offsets.size() - 1)];
    count = lead + 5 + random_range(0, 1);
    entry_p = (tiles_written + lead) % WRITE_TABLE_DEPTH;
    tile_y = 40 + 2 * table_round;
    for (int i = 0; i < count; i++)
      keys.push_back(tile_key(tile_y, 4 * i + random_range(0, 3)));
    key_p = keys[lead];
    key_q = keys[lead + 4];
    key_x = (key_q & ~3) | ((key_q + 1 + random_range(0, 2)) & 3);

    // old contents, placed in memory
    foreach (keys[i]) begin
      make_tile(pattern_t'(random_range(0, PATTERN_COUNT - 1)), rows);
      image = new(rows);
      preload_tile(keys[i], image);
    end
    make_tile(pattern_t'(random_range(0, PATTERN_COUNT - 1)), rows);
    image = new(rows);
    preload_tile(key_x, image);

    u_memory.read_latency_min = random_range(1, 4);
    u_memory.read_latency_max = u_memory.read_latency_min + random_range(0, 6);
    u_memory.write_latency_min = write_latency;
    u_memory.write_latency_max = write_latency;

    // the burst, then X once Q's header AW is out
    clear_reach();
    watched_group = group_of(key_q);
    watched_request = null;
    foreach (keys[i]) begin
      make_tile(pattern_t'(random_range(0, PATTERN_COUNT - 1)), rows);
      image = new(rows);
      images[keys[i]] = image;
      void'(write_tile(keys[i], image));
    end

    start = cycle;
    while (watched_write == null) begin
      @(negedge core_clk);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("no header write of %s within %0d cycles", tile_name(key_q), WAIT_LIMIT));
        finish_run();
      end
    end
    request_x = fetch(key_x, random_range(0, 15), 1'(random32()));
    wait_quiet("write table burst");

    // the rewritten tiles and X again
    u_memory.write_latency_min = 2;
    u_memory.write_latency_max = 2;
    void'(fetch(key_q, random_range(0, 15), 1'(random32())));
    void'(fetch(key_p, random_range(0, 15), 1'(random32())));
    void'(fetch(key_x, random_range(0, 15), 1'(random32())));
    wait_quiet("fetches after the burst");

    // what the round reached
    write_p = last_header_write(key_p);
    write_q = watched_write;
    if (write_p == null) begin
      fail($sformatf("reach: no header write of %s", tile_name(key_p)));
    end else begin
      $display("REACH round %0d: %0d tiles written at a write latency of %0d; P %s entry %0d header AW issued %0d, B %0d; Q %s entry %0d header AW issued %0d, B %0d; X %s accepted %0d, header read presented %0d",
               round, count, write_latency, tile_name(key_p), entry_p, write_p.issued, write_p.answered,
               tile_name(key_q), (entry_p + 4) % WRITE_TABLE_DEPTH, write_q.issued, write_q.answered,
               tile_name(key_x), request_x.accepted, watched_read_presented);
      if (write_q.issued >= write_p.answered)
        fail($sformatf("reach: the header AW of %s was issued in cycle %0d, not before the header B of %s in cycle %0d",
                       tile_name(key_q), write_q.issued, tile_name(key_p), write_p.answered));
      if (write_q.answered < write_p.answered + 8)
        fail($sformatf("reach: the header B of %s in cycle %0d came less than 8 cycles after that of %s in cycle %0d",
                       tile_name(key_q), write_q.answered, tile_name(key_p), write_p.answered));
      if (request_x.accepted < 0 || request_x.accepted + 16 > write_p.answered)
        fail($sformatf("reach: the fetch of %s was accepted in cycle %0d, not 16 cycles before the header B of %s in cycle %0d",
                       tile_name(key_x), request_x.accepted, tile_name(key_p), write_p.answered));
      if (watched_read_presented <= write_p.answered)
        fail($sformatf("reach: the header read of group %h was presented in cycle %0d, not after the header B of %s",
                       watched_group, watched_read_presented, tile_name(key_p)));
      others = 0;
      foreach (header_writes[i])
        if (header_writes[i] != write_q && header_writes[i].group == watched_group
            && header_writes[i].issued < write_p.answered
            && (header_writes[i].answered < 0 || header_writes[i].answered >= write_p.answered))
          others++;
      if (others != 0)
        fail($sformatf("reach: %0d other header writes of group %h waited at the header B of %s",
                       others, watched_group, tile_name(key_p)));
    end
    if (request_x.answered < 0)
      fail($sformatf("reach: the fetch of %s was not answered", tile_name(key_x)));
    watched_group = '1;
  endtask

  initial begin
    int seed;
    pattern_t patterns [4] = '{PATTERN_NOISY, PATTERN_SMOOTH, PATTERN_RANDOM, PATTERN_EXACT_LIMIT};
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_seed(seed);
    if ($test$plusargs("no_hold"))
      hold_disabled = 1'b1;
    if ($test$plusargs("scramble_header"))
      scramble_header = 1'b1;
    if ($test$plusargs("fast_write_response"))
      fast_write_response = 1'b1;
    u_memory.ready_percent = 100;
    u_memory.read_gap_percent = 0;
    u_memory.snapshot_percent = 0;

    // both domains start in reset
    $assertoff(0, dut);
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(40);
    $asserton(0, dut);
    ring_rst_n = 1'b1;
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    wait_cycles(80);

    for (int round = 0; round < ROUNDS; round++)
      run_round(round, random_range(0, 3), 12 + random_range(0, 24), patterns[round % 4]);
    for (int round = 0; round < TABLE_ROUNDS; round++)
      run_table_round(ROUNDS + round, round, fast_write_response ? 2 : 160 + random_range(0, 60));
    round_index = -1;
    finish_run();
  end

endmodule
