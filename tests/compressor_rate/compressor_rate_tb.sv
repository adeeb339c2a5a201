// Compressor rate over a long tile stream, with every write answered a fixed time after its last beat
`timescale 1ns/1ps

module compressor_rate_tb;
  import rfc_pkg::*;
  import rfc_model_pkg::*;

  localparam int TILES = 120;
  localparam int REG_CTRL = 'h01;
  localparam int REG_STATUS = 'h02;
  localparam int REG_TILE_BASE = 'h04;
  localparam int REG_HDR_BASE = 'h08;
  localparam int MAX_MESSAGES = 40;
  localparam int WAIT_LIMIT = 20000;
  localparam int STALL_FIRST_TILE = 40;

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

  function automatic void fail(string what);
    error_count++;
    if (error_count <= MAX_MESSAGES)
      $display("CHECK FAIL %0.3f ns cycle %0d: %s", $realtime, cycle, what);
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
  logic [PICTURE_BITS-1:0] fetch_req_picture = '0;
  logic [TILE_COORD_BITS-1:0] fetch_req_tile_x = '0;
  logic [TILE_COORD_BITS-1:0] fetch_req_tile_y = '0;
  logic [3:0] fetch_req_row = '0;
  logic fetch_req_field = 1'b0;
  logic fetch_rsp_valid;
  logic [PAIR_BITS-1:0] fetch_rsp_data;
  logic recon_valid = 1'b0;
  logic recon_ready;
  logic [PICTURE_BITS-1:0] recon_picture = '0;
  logic [TILE_COORD_BITS-1:0] recon_tile_x = '0;
  logic [TILE_COORD_BITS-1:0] recon_tile_y = '0;
  logic [PAIR_BITS-1:0] recon_data = '0;
  logic [RING_BITS-1:0] ring_in;
  logic [RING_BITS-1:0] ring_out;

  // AWREADY stall for the self-test
  // The gate shows the memory no AW while it is closed, so the memory's own handshake checks stay
  // right.
  logic memory_awvalid;
  logic memory_awready;
  bit stall_on /* verilator public_flat_rw */ = 1'b0;

  assign memory_awvalid = axi_awvalid && !stall_on;
  assign axi_awready = memory_awready && !stall_on;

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
    .fetch_req_picture(fetch_req_picture),
    .fetch_req_tile_x(fetch_req_tile_x),
    .fetch_req_tile_y(fetch_req_tile_y),
    .fetch_req_row(fetch_req_row),
    .fetch_req_field(fetch_req_field),
    .fetch_rsp_valid(fetch_rsp_valid),
    .fetch_rsp_ready(1'b1),
    .fetch_rsp_data(fetch_rsp_data),
    .recon_valid(recon_valid),
    .recon_ready(recon_ready),
    .recon_picture(recon_picture),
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
    .awvalid(memory_awvalid),
    .awready(memory_awready),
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
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .araddr(axi_araddr),
    .arlen(axi_arlen),
    .rvalid(axi_rvalid),
    .rready(axi_rready),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .rlast(axi_rlast)
  );

  // register ring
  logic command_valid /* verilator public_flat_rw */ = 1'b0;
  logic command_write /* verilator public_flat_rw */ = 1'b0;
  logic [REG_ADDR_BITS-1:0] command_address /* verilator public_flat_rw */ = '0;
  logic [REG_DATA_BITS-1:0] command_data /* verilator public_flat_rw */ = '0;
  logic command_done;
  logic [2:0] command_status;
  logic [REG_DATA_BITS-1:0] command_read_data;

  rfc_ring_master u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .command_valid(command_valid),
    .command_write(command_write),
    .command_response(1'b0),
    .command_node(2'd0),
    .command_address(command_address),
    .command_data(command_data),
    .command_done(command_done),
    .command_status(command_status),
    .command_read_data(command_read_data)
  );

  task automatic ring_access(bit write, int address, logic [REG_DATA_BITS-1:0] data,
                             output logic [REG_DATA_BITS-1:0] read_data);
    command_write = write;
    command_address = REG_ADDR_BITS'(address);
    command_data = data;
    command_valid = 1'b1;
    wait (command_done);
    read_data = command_read_data;
    if (command_status != 3'd0)
      fail($sformatf("ring %s of register %h: status %0d", write ? "write" : "read", address, command_status));
    command_valid = 1'b0;
    wait (!command_done);
  endtask

  // bases, one area of slots and one of headers for each picture, none overlapping
  logic [BASE_BITS-1:0] tile_base [PICTURES];
  logic [BASE_BITS-1:0] hdr_base [PICTURES];

  function automatic int tile_key(int picture, int tile_y, int tile_x);
    return (picture << 16) | (tile_y << 8) | tile_x;
  endfunction

  function automatic string tile_name(int key);
    return $sformatf("p%0d y%0d x%0d", key >> 16, (key >> 8) & 255, key & 255);
  endfunction

  function automatic address_t slot_of(int key);
    return slot_address(tile_base[key >> 16], (key >> 8) & 255, key & 255);
  endfunction

  function automatic address_t group_of(int key);
    return header_group_address(hdr_base[key >> 16], (key >> 8) & 255, key & 255);
  endfunction

  // tile stream on the reconstruction port
  class tile_write;
    int key;
    tile_image image;
  endclass

  tile_write stream [$];
  tile_write recon_queue [$];
  tile_write recon_current;
  int recon_pair = 0;
  int tiles_started = 0;

  always @(posedge core_clk) begin
    if (recon_valid && recon_ready) begin
      if (recon_pair == 0)
        tiles_started++;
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
      recon_picture <= PICTURE_BITS'(recon_current.key >> 16);
      recon_tile_y <= TILE_COORD_BITS'(recon_current.key >> 8);
      recon_tile_x <= TILE_COORD_BITS'(recon_current.key);
      recon_data <= {recon_current.image.rows[2*recon_pair + 1], recon_current.image.rows[2*recon_pair]};
    end
  end

  // row pair rate, from the first pair taken to the last
  int pairs_taken = 0;
  longint first_pair_cycle = -1;
  longint last_pair_cycle = -1;
  int lead_waits = 0;
  int stall_cycles = 0;
  int gap_cycles = 0;
  longint first_stall_cycle = -1;

  always @(posedge core_clk)
    if (core_rst_n && pairs_taken < TILES * SUBTILE_ROWS) begin
      if (recon_valid && recon_ready) begin
        if (pairs_taken == 0)
          first_pair_cycle = cycle;
        last_pair_cycle = cycle;
        pairs_taken++;
      end else if (recon_valid && pairs_taken == 0) begin
        lead_waits++;
      end else if (recon_valid) begin
        stall_cycles++;
        if (first_stall_cycle < 0)
          first_stall_cycle = cycle;
      end else if (pairs_taken > 0) begin
        gap_cycles++;
      end
    end

  // B response delay after the last W beat of its burst
  // A burst counts from the cycle in which its WLAST is taken to the first cycle of its BVALID.
  longint wlast_cycles [$];
  longint b_since = -1;
  int bursts_answered = 0;
  int delay_min = 1 << 30;
  int delay_max = -1;
  int latency /* verilator public_flat_rw */ = 0;

  always @(posedge core_clk)
    if (!core_rst_n) begin
      wlast_cycles.delete();
      b_since = -1;
    end else begin
      if (axi_wvalid && axi_wready && axi_wlast)
        wlast_cycles.push_back(cycle);
      if (axi_bvalid && b_since < 0) begin
        b_since = cycle;
        if (wlast_cycles.size() == 0) begin
          fail("B response before the last W beat of any burst");
        end else begin
          int delay;
          delay = int'(cycle - wlast_cycles[0]) - 1;
          if (delay < delay_min)
            delay_min = delay;
          if (delay > delay_max)
            delay_max = delay;
        end
      end
      if (axi_bvalid && axi_bready) begin
        if (wlast_cycles.size() > 0)
          void'(wlast_cycles.pop_front());
        bursts_answered++;
        b_since = -1;
      end
    end

  // fetch requests for the read-back
  class fetch_request;
    int key;
    int row;
    bit field;
    row_t rows [TILE_ROWS];
  endclass

  fetch_request request_queue [$];
  fetch_request outstanding [$];
  fetch_request driving;
  int responses_checked = 0;
  int response_faults = 0;

  function automatic void fetch(tile_write tile, int row, bit field);
    fetch_request request;
    request = new;
    request.key = tile.key;
    request.row = row;
    request.field = field;
    request.rows = tile.image.rows;
    request_queue.push_back(request);
  endfunction

  always @(posedge core_clk) begin
    if (fetch_req_valid && fetch_req_ready) begin
      outstanding.push_back(driving);
      driving = null;
    end
    if (driving == null && request_queue.size() > 0)
      driving = request_queue.pop_front();
    fetch_req_valid <= driving != null;
    if (driving != null) begin
      fetch_req_picture <= PICTURE_BITS'(driving.key >> 16);
      fetch_req_tile_y <= TILE_COORD_BITS'(driving.key >> 8);
      fetch_req_tile_x <= TILE_COORD_BITS'(driving.key);
      fetch_req_row <= 4'(driving.row);
      fetch_req_field <= driving.field;
    end
  end

  always @(posedge core_clk) begin
    fetch_request request;
    logic [PAIR_BITS-1:0] expected;
    if (core_rst_n && fetch_rsp_valid) begin
      if (outstanding.size() == 0) begin
        fail("fetch response with no request outstanding");
      end else begin
        request = outstanding.pop_front();
        expected = fetch_result(request.rows, request.row, request.field);
        responses_checked++;
        if (fetch_rsp_data != expected) begin
          response_faults++;
          fail($sformatf("read-back of %s row %0d %s order: expected %h, got %h", tile_name(request.key),
                         request.row, request.field ? "field" : "frame", expected, fetch_rsp_data));
        end
      end
    end
  end

  // watchdog
  always @(posedge core_clk)
    if (cycle > 400000) begin
      fail("watchdog: run longer than 400000 cycles");
      finish_run();
    end

  task automatic finish_run();
    error_count += u_memory.error_count + u_ring.error_count;
    $display("SUMMARY compressor rate: %0d tiles, %0d pairs, %0d stalled cycles, %0d bursts answered, %0d responses checked, %0d cycles",
             tiles_started, pairs_taken, stall_cycles, bursts_answered, responses_checked, cycle);
    if (error_count == 0)
      $display("COMPRESSOR RATE PASS");
    else
      $display("COMPRESSOR RATE FAIL");
    $finish;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic bit quiet();
    return recon_queue.size() == 0 && recon_current == null && !recon_valid && request_queue.size() == 0
        && driving == null && outstanding.size() == 0 && !u_memory.busy() && !axi_awvalid && !axi_wvalid
        && !axi_arvalid;
  endfunction

  task automatic wait_quiet(string what);
    longint start;
    start = cycle;
    while (!quiet()) begin
      @(negedge core_clk);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("%s: not quiet after %0d cycles", what, WAIT_LIMIT));
        finish_run();
      end
    end
    wait_cycles(8);
  endtask

  // Every residual is -3 to +3, so every packed row is 64 bits or less.
  function automatic void stream_rows(output row_t rows [TILE_ROWS]);
    int offsets [ROW_SAMPLES];
    row_t above;
    for (int parity = 0; parity < 2; parity++) begin
      above = flat_row(PREDICT_FIRST);
      for (int j = 0; j < SUBTILE_ROWS; j++) begin
        foreach (offsets[i])
          offsets[i] = random_range(-3, 3);
        rows[2*j + parity] = offset_row(above, offsets);
        above = rows[2*j + parity];
      end
    end
  endfunction

  function automatic int longest_row(row_t rows [TILE_ROWS]);
    logic [PACKED_ROW_MAX-1:0] bits;
    int length;
    int longest;
    longest = 0;
    for (int r = 0; r < TILE_ROWS; r++) begin
      length = pack_row(rows[r], (r < 2) ? flat_row(PREDICT_FIRST) : rows[r - 2], bits);
      if (length > longest)
        longest = length;
    end
    return longest;
  endfunction

  function automatic logic [63:0] header_entry(tile_write tile);
    beat_t beat;
    beat = u_memory.peek(group_of(tile.key));
    return beat[64*(tile.key & 3) +: 64];
  endfunction

  // memory contents against the model
  int slot_faults = 0;
  int header_faults = 0;

  task automatic check_memory();
    beat_t beat;
    logic [63:0] entry;
    foreach (stream[t]) begin
      for (int b = 0; b < SLOT_BEATS; b++) begin
        beat = u_memory.peek(slot_of(stream[t].key) + ADDR_BITS'(b * BEAT_BYTES));
        if (beat !== stream[t].image.beats[b]) begin
          slot_faults++;
          fail($sformatf("slot of %s beat %0d at %h: expected %h, got %h", tile_name(stream[t].key), b,
                         slot_of(stream[t].key) + ADDR_BITS'(b * BEAT_BYTES), stream[t].image.beats[b], beat));
        end
      end
      entry = header_entry(stream[t]);
      if (entry !== stream[t].image.entry) begin
        header_faults++;
        fail($sformatf("header entry of %s at %h: expected %h, got %h", tile_name(stream[t].key),
                       group_of(stream[t].key), stream[t].image.entry, entry));
      end
    end
  endtask

  initial begin
    int seed;
    int picture;
    int first_y;
    int first_x;
    int stall_cycles_asked;
    int jitter;
    beat_t beat;
    int longest;
    real raw_bits;
    real stored_bits;
    real rate;
    row_t rows [TILE_ROWS];
    tile_write tile;
    logic [REG_DATA_BITS-1:0] data;
    longint start;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("latency=%d", latency))
      latency = 0;
    if (!$value$plusargs("awready_stall=%d", stall_cycles_asked))
      stall_cycles_asked = 0;
    if (!$value$plusargs("latency_jitter=%d", jitter))
      jitter = 0;
    random_seed(seed);

    u_memory.ready_percent = 100;
    u_memory.read_gap_percent = 0;
    u_memory.snapshot_percent = 0;
    u_memory.read_latency_min = 2;
    u_memory.read_latency_max = 2;
    u_memory.write_latency_min = latency;
    u_memory.write_latency_max = latency + jitter;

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

    // bases
    for (int p = 0; p < PICTURES; p++) begin
      tile_base[p] = BASE_BITS'('h10000 * (p + 1) + 16 * random_range(0, 255));
      hdr_base[p] = BASE_BITS'('h80000 + 'h400 * p + random_range(0, 'h300));
      ring_access(1'b1, REG_TILE_BASE + p, 32'(tile_base[p]), data);
      ring_access(1'b1, REG_HDR_BASE + p, 32'(hdr_base[p]), data);
    end
    ring_access(1'b0, REG_STATUS, '0, data);
    if (data[3] || !data[0])
      fail($sformatf("STATUS %h after the base writes, expected idle and no write refused", data));
    for (int p = 0; p < PICTURES; p++) begin
      ring_access(1'b0, REG_TILE_BASE + p, '0, data);
      if (data != 32'(tile_base[p]))
        fail($sformatf("TILE_BASE%0d reads %h, written %h", p, data, tile_base[p]));
      ring_access(1'b0, REG_HDR_BASE + p, '0, data);
      if (data != 32'(hdr_base[p]))
        fail($sformatf("HDR_BASE%0d reads %h, written %h", p, data, hdr_base[p]));
    end

    // the stream, in raster order through one picture from a random tile
    picture = random_range(0, PICTURES - 1);
    first_y = random_range(8, 200);
    first_x = random_range(0, 255);
    raw_bits = 0.0;
    stored_bits = 0.0;
    longest = 0;
    for (int t = 0; t < TILES; t++) begin
      stream_rows(rows);
      tile = new;
      tile.key = tile_key(picture, first_y + (first_x + t) / 256, (first_x + t) % 256);
      tile.image = new(rows);
      if (longest_row(rows) > longest)
        longest = longest_row(rows);
      raw_bits += real'(TILE_ROWS * ROW_BITS);
      stored_bits += real'(tile.image.length[0] + tile.image.length[1]);
      stream.push_back(tile);
    end
    if (longest > 64)
      fail($sformatf("a stream row packs to %0d bits, more than the 64 that the rate is specified for", longest));

    // The whole stream is queued at once, so recon_valid stays high from its first pair to its last.
    foreach (stream[t])
      recon_queue.push_back(stream[t]);
    start = cycle;
    if (stall_cycles_asked > 0) begin
      while (tiles_started < STALL_FIRST_TILE && cycle - start < WAIT_LIMIT)
        @(negedge core_clk);
      stall_on = 1'b1;
      wait_cycles(stall_cycles_asked);
      stall_on = 1'b0;
    end
    while (pairs_taken < TILES * SUBTILE_ROWS && cycle - start < WAIT_LIMIT)
      @(negedge core_clk);
    if (pairs_taken < TILES * SUBTILE_ROWS) begin
      fail($sformatf("stream: %0d of %0d row pairs taken within %0d cycles", pairs_taken, TILES * SUBTILE_ROWS,
                     WAIT_LIMIT));
      finish_run();
    end

    // Header writes are issued in order, each after its tile's data, so the last tile's header
    // entry in memory ends the stream.
    start = cycle;
    while (header_entry(stream[TILES - 1]) !== stream[TILES - 1].image.entry && cycle - start < WAIT_LIMIT)
      @(negedge core_clk);
    wait_quiet("stream");

    rate = real'(pairs_taken) / real'(last_pair_cycle - first_pair_cycle + 1);
    $display("RATE period %0.4f latency %0d pairs_per_cycle %0.3f", period_ns, latency, rate);
    $display("STREAM %0d tiles of picture %0d from y%0d x%0d, first pair in cycle %0d, %0d pairs in %0d cycles, %0d stalled, the first in cycle %0d, %0d lead waits, compression %0.2f:1, longest row %0d bits, B delay %0d to %0d cycles over %0d bursts%s",
             TILES, picture, first_y, first_x, first_pair_cycle, pairs_taken, last_pair_cycle - first_pair_cycle + 1,
             stall_cycles, first_stall_cycle, lead_waits, raw_bits / stored_bits, longest, delay_min, delay_max,
             bursts_answered,
             stall_cycles_asked > 0 ? $sformatf(", AWREADY held low %0d cycles", stall_cycles_asked) : "");
    if (stall_cycles > 0)
      fail($sformatf("rate: recon_ready low in %0d cycles with recon_valid high after the first pair (first in cycle %0d), %0.3f pairs a cycle",
                     stall_cycles, first_stall_cycle, rate));

    // the setting that the figure stands for
    if (gap_cycles > 0)
      fail($sformatf("reach: recon_valid low in %0d cycles of the stream", gap_cycles));
    if (tiles_started != TILES)
      fail($sformatf("reach: %0d tiles started, %0d sent", tiles_started, TILES));
    if (stall_cycles_asked == 0 && (delay_min != latency || delay_max != latency))
      fail($sformatf("reach: B came %0d to %0d cycles after the last W beat, %0d asked", delay_min, delay_max,
                     latency));
    if (bursts_answered < 2 * TILES)
      fail($sformatf("reach: %0d bursts answered for %0d tiles", bursts_answered, TILES));

    // what was written
    // The self-test damages one slot beat and one header entry in memory first.
    if ($test$plusargs("damage_memory")) begin
      beat = u_memory.peek(slot_of(stream[7].key));
      beat[0] = ~beat[0];
      u_memory.poke(slot_of(stream[7].key), beat, '1);
      beat = u_memory.peek(group_of(stream[11].key));
      beat[64*(stream[11].key & 3) + 11] = ~beat[64*(stream[11].key & 3) + 11];
      u_memory.poke(group_of(stream[11].key), beat, '1);
    end
    check_memory();
    foreach (stream[t])
      for (int r = 0; r < TILE_ROWS; r += 2)
        fetch(stream[t], r, 1'b0);
    start = cycle;
    while (responses_checked < TILES * TILE_ROWS / 2 && cycle - start < WAIT_LIMIT)
      @(negedge core_clk);
    wait_quiet("read-back");
    if (responses_checked != TILES * TILE_ROWS / 2)
      fail($sformatf("read-back: %0d responses of %0d", responses_checked, TILES * TILE_ROWS / 2));
    $display("WRITTEN %0d slots and %0d header entries compared, %0d and %0d wrong; %0d fetch responses, %0d wrong",
             TILES, TILES, slot_faults, header_faults, responses_checked, response_faults);
    finish_run();
  end

endmodule
