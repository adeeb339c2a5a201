// Tile cache and header cache across a change of one picture's bases
`timescale 1ns/1ps

module base_change_tb;
  import rfc_pkg::*;
  import rfc_model_pkg::*;

  localparam int ROUNDS = 4;
  localparam int REG_CTRL = 'h01;
  localparam int REG_STATUS = 'h02;
  localparam int REG_TILE_BASE = 'h04;
  localparam int REG_HDR_BASE = 'h08;
  localparam int REG_HIT_COUNT = 'h10;
  localparam int TILE_BASE_STEP = 'h2000;
  localparam int HDR_BASE_STEP = 'h200;
  localparam int MAX_MESSAGES = 40;
  localparam int WAIT_LIMIT = 5000;
  localparam int IDLE_POLLS = 40;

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
  int round_index = -1;

  function automatic void fail(string what);
    error_count++;
    if (error_count <= MAX_MESSAGES)
      $display("CHECK FAIL %0.3f ns cycle %0d round %0d: %s", $realtime, cycle, round_index, what);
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

  task automatic ring_write(int address, logic [REG_DATA_BITS-1:0] data);
    logic [REG_DATA_BITS-1:0] read_data;
    ring_access(1'b1, address, data, read_data);
  endtask

  task automatic ring_read(int address, output logic [REG_DATA_BITS-1:0] data);
    ring_access(1'b0, address, '0, data);
  endtask

  // bases
  // Each picture's slots and headers have room for every step of the run, and no area meets
  // another, so an area that the bases move into has never been written and reads as zero.
  logic [BASE_BITS-1:0] tile_base [PICTURES];
  logic [BASE_BITS-1:0] hdr_base [PICTURES];
  logic [BASE_BITS-1:0] first_tile_base [PICTURES];
  logic [BASE_BITS-1:0] first_hdr_base [PICTURES];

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

  // the picture and step of the area that an address lies in, or -1
  function automatic int area_step(address_t address, bit header, output int picture);
    longint page;
    longint offset;
    page = longint'(address >> 12);
    for (int p = 0; p < PICTURES; p++) begin
      offset = header ? page - longint'(first_hdr_base[p]) : page - longint'(first_tile_base[p]);
      for (int step = 0; step <= ROUNDS; step++) begin
        if (header && offset >= step * HDR_BASE_STEP
            && offset < step * HDR_BASE_STEP + PICTURE_HEADER_BYTES / 4096) begin
          picture = p;
          return step;
        end
        if (!header && offset >= step * TILE_BASE_STEP
            && offset < step * TILE_BASE_STEP + (PICTURE_SLOT_BYTES + 4095) / 4096) begin
          picture = p;
          return step;
        end
      end
    end
    picture = -1;
    return -1;
  endfunction

  // steps each picture's bases have taken
  int base_steps [PICTURES];

  // read addresses as the port shows them
  class read_record;
    address_t address;
    int beats;
    longint taken;
  endclass

  read_record reads [$];

  // Every read must lie in the current area of its picture, slots or headers.
  always @(posedge core_clk)
    if (core_rst_n && axi_arvalid && axi_arready) begin
      read_record read;
      int picture;
      int step;
      bit header;
      read = new;
      read.address = axi_araddr;
      read.beats = int'(axi_arlen) + 1;
      read.taken = cycle;
      reads.push_back(read);
      header = read.beats == 1 && area_step(read.address, 1'b1, picture) >= 0;
      step = area_step(read.address, header, picture);
      if (step < 0)
        fail($sformatf("read of %0d beats at %h outside every picture's slots and headers", read.beats, read.address));
      else if (step != base_steps[picture])
        fail($sformatf("read of %0d beats at %h in the %s area of picture %0d at step %0d, its bases are at step %0d",
                       read.beats, read.address, header ? "header" : "slot", picture, step, base_steps[picture]));
    end

  // reads taken from cycle first on
  function automatic int reads_since(longint first);
    int count;
    count = 0;
    foreach (reads[i])
      if (reads[i].taken >= first)
        count++;
    return count;
  endfunction

  function automatic int header_reads_since(longint first, address_t group);
    int count;
    count = 0;
    foreach (reads[i])
      if (reads[i].taken >= first && reads[i].beats == 1 && reads[i].address == group)
        count++;
    return count;
  endfunction

  function automatic string reads_text(longint first);
    string text;
    text = "";
    foreach (reads[i])
      if (reads[i].taken >= first)
        text = {text, $sformatf(" %h/%0d", reads[i].address, reads[i].beats)};
    return (text == "") ? " none" : text;
  endfunction

  // tile writes on the reconstruction port
  class tile_write;
    int key;
    tile_image image;
  endclass

  tile_write recon_queue [$];
  tile_write recon_current;
  int recon_pair = 0;

  always @(posedge core_clk) begin
    if (recon_valid && recon_ready) begin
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

  // fetch requests, one at a time
  class fetch_request;
    int key;
    int row;
    bit field;
    logic [PAIR_BITS-1:0] expected;
    logic [PAIR_BITS-1:0] data;
    longint accepted;
    longint answered;
  endclass

  fetch_request request_queue [$];
  fetch_request outstanding [$];
  fetch_request driving;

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
      fetch_req_picture <= PICTURE_BITS'(driving.key >> 16);
      fetch_req_tile_y <= TILE_COORD_BITS'(driving.key >> 8);
      fetch_req_tile_x <= TILE_COORD_BITS'(driving.key);
      fetch_req_row <= 4'(driving.row);
      fetch_req_field <= driving.field;
    end
  end

  always @(posedge core_clk) begin
    fetch_request request;
    if (core_rst_n && fetch_rsp_valid) begin
      if (outstanding.size() == 0) begin
        fail("fetch response with no request outstanding");
      end else begin
        request = outstanding.pop_front();
        request.answered = cycle;
        request.data = fetch_rsp_data;
      end
    end
  end

  // watchdog
  always @(posedge core_clk)
    if (cycle > 300000) begin
      fail("watchdog: run longer than 300000 cycles");
      finish_run();
    end

  int cases_checked = 0;

  task automatic finish_run();
    error_count += u_memory.error_count + u_ring.error_count;
    $display("SUMMARY base change: %0d rounds, %0d cases checked, %0d reads, %0d cycles", round_index + 1,
             cases_checked, reads.size(), cycle);
    if (error_count == 0)
      $display("BASE CHANGE PASS");
    else
      $display("BASE CHANGE FAIL");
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

  // one fetch, answered before it returns, and the reads taken meanwhile
  task automatic fetch(int key, int row, bit field, row_t rows [TILE_ROWS], output fetch_request request,
                       output longint first);
    request = new;
    request.key = key;
    request.row = row;
    request.field = field;
    request.expected = fetch_result(rows, row, field);
    request.accepted = -1;
    request.answered = -1;
    first = cycle;
    request_queue.push_back(request);
    while (request.answered < 0 && cycle - first <= WAIT_LIMIT)
      @(negedge core_clk);
    if (request.answered < 0) begin
      fail($sformatf("fetch of %s row %0d not answered within %0d cycles", tile_name(key), row, WAIT_LIMIT));
      finish_run();
    end
    wait_quiet($sformatf("fetch of %s row %0d", tile_name(key), row));
  endtask

  function automatic bit rows_match(string what, fetch_request request);
    if (request.answered < 0) begin
      fail($sformatf("%s: fetch of %s row %0d not answered", what, tile_name(request.key), request.row));
      return 1'b0;
    end
    if (request.data !== request.expected) begin
      fail($sformatf("%s: fetch of %s row %0d %s order: expected %h, got %h", what, tile_name(request.key),
                     request.row, request.field ? "field" : "frame", request.expected, request.data));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // tiles placed straight into memory, as if written before
  function automatic tile_image preload(int key, pattern_t pattern);
    row_t rows [TILE_ROWS];
    tile_image image;
    beat_t entry_beat;
    logic [STRB_BITS-1:0] strobes;
    make_tile(pattern, rows);
    image = new(rows);
    for (int b = 0; b < SLOT_BEATS; b++)
      u_memory.poke(slot_of(key) + ADDR_BITS'(b * BEAT_BYTES), image.beats[b], '1);
    entry_beat = '0;
    entry_beat[64*(key & 3) +: 64] = image.entry;
    strobes = '0;
    strobes[8*(key & 3) +: 8] = 8'hff;
    u_memory.poke(group_of(key), entry_beat, strobes);
    return image;
  endfunction

  function automatic void never_written(output row_t rows [TILE_ROWS]);
    foreach (rows[r])
      rows[r] = flat_row(PREDICT_FIRST);
  endfunction

  // self-tests: the base writes leave the bases as they were, or a flush goes with them
  bit keep_bases = 1'b0;
  bit flush_too = 1'b0;

  task automatic drain();
    logic [REG_DATA_BITS-1:0] data;
    int polls;
    ring_write(REG_CTRL, 32'h1);
    polls = 0;
    do begin
      ring_read(REG_STATUS, data);
      polls++;
    end while (!data[0] && polls < IDLE_POLLS);
    if (!data[0]) begin
      fail($sformatf("STATUS.idle still 0 after %0d reads with drain set", polls));
      finish_run();
    end
  endtask

  // Each round starts from empty caches, so that no line of an earlier round is a victim.
  task automatic flush();
    drain();
    ring_write(REG_CTRL, 32'h3);
    ring_write(REG_CTRL, 32'h0);
  endtask

  // the software sequence of a base change
  task automatic change_bases(int picture);
    logic [REG_DATA_BITS-1:0] data;
    drain();
    if (!keep_bases) begin
      tile_base[picture] += BASE_BITS'(TILE_BASE_STEP);
      hdr_base[picture] += BASE_BITS'(HDR_BASE_STEP);
      base_steps[picture]++;
    end
    ring_write(REG_TILE_BASE + picture, 32'(tile_base[picture]));
    ring_write(REG_HDR_BASE + picture, 32'(hdr_base[picture]));
    ring_read(REG_STATUS, data);
    if (data[3])
      fail($sformatf("STATUS %h after the base writes: base_refused set while drained and idle", data));
    ring_read(REG_TILE_BASE + picture, data);
    if (data != 32'(tile_base[picture]))
      fail($sformatf("TILE_BASE%0d reads %h after the change, written %h", picture, data, tile_base[picture]));
    ring_read(REG_HDR_BASE + picture, data);
    if (data != 32'(hdr_base[picture]))
      fail($sformatf("HDR_BASE%0d reads %h after the change, written %h", picture, data, hdr_base[picture]));
    if (flush_too)
      ring_write(REG_CTRL, 32'h3);
    ring_write(REG_CTRL, 32'h0);
  endtask

  // one round
  // T is written through the reconstruction port and fetched, so that its line is cached. U, of
  // another picture, is fetched and cached too. W is fetched so that the header group of W, X and V
  // is cached, and X, fetched next, shows at the port that it is. Then the bases of T's picture
  // move, and T, U and V are fetched in a random order.
  task automatic run_round(int round);
    int picture;
    int other;
    int tile_y;
    int group_x;
    int key_t;
    int key_u;
    int key_w;
    int key_x;
    int key_v;
    int order [3];
    int slots [4];
    int row;
    int hits_before;
    int hits_after;
    row_t rows [TILE_ROWS];
    row_t empty_rows [TILE_ROWS];
    tile_image image_t;
    tile_image image_u;
    tile_image image_w;
    tile_image image_x;
    tile_write write;
    fetch_request request;
    longint first;
    address_t old_group_t;
    address_t old_group_v;
    logic [REG_DATA_BITS-1:0] data;
    logic [63:0] entry;

    round_index = round;
    flush();
    picture = random_range(0, PICTURES - 1);
    other = (picture + random_range(1, PICTURES - 1)) % PICTURES;
    never_written(empty_rows);

    // tiles: T in a group of its own, W, X and V in one group, U in the other picture
    // Each round keeps to a band of tile rows of its own.
    tile_y = 8 + 56 * round + random_range(0, 40);
    group_x = 4 * random_range(0, 63);
    slots = '{0, 1, 2, 3};
    for (int i = 3; i > 0; i--) begin
      int j;
      int swap;
      j = random_range(0, i);
      swap = slots[i];
      slots[i] = slots[j];
      slots[j] = swap;
    end
    key_t = tile_key(picture, tile_y, random_range(0, 255));
    key_w = tile_key(picture, tile_y + 1 + random_range(0, 8), group_x + slots[0]);
    key_x = tile_key(picture, (key_w >> 8) & 255, group_x + slots[1]);
    key_v = tile_key(picture, (key_w >> 8) & 255, group_x + slots[2]);
    key_u = tile_key(other, 8 + 56 * round + random_range(0, 50), random_range(0, 255));

    image_u = preload(key_u, pattern_t'(random_range(0, PATTERN_COUNT - 1)));
    image_w = preload(key_w, PATTERN_SMOOTH);
    image_x = preload(key_x, PATTERN_NOISY);
    void'(preload(key_v, PATTERN_RANDOM));

    // T through the reconstruction port, and its header B
    make_tile(PATTERN_SMOOTH, rows);
    write = new;
    write.key = key_t;
    write.image = new(rows);
    image_t = write.image;
    recon_queue.push_back(write);
    first = cycle;
    do begin
      @(negedge core_clk);
      entry = u_memory.peek(group_of(key_t)) >> (64 * (key_t & 3));
    end while (entry !== image_t.entry && cycle - first <= WAIT_LIMIT);
    if (entry !== image_t.entry) begin
      fail($sformatf("reach: header entry of %s reads %h %0d cycles after its write started, expected %h",
                     tile_name(key_t), entry, WAIT_LIMIT, image_t.entry));
      finish_run();
    end
    wait_quiet($sformatf("write of %s", tile_name(key_t)));

    // fills before the change
    fetch(key_t, 0, 1'b0, image_t.rows, request, first);
    void'(rows_match("before", request));
    // Frame order with both rows in the tile fills both fields.
    fetch(key_u, random_range(0, 14), 1'b0, image_u.rows, request, first);
    void'(rows_match("before", request));
    fetch(key_w, random_range(0, 15), 1'(random32()), image_w.rows, request, first);
    void'(rows_match("before", request));
    if (header_reads_since(first, group_of(key_w)) != 1)
      fail($sformatf("reach: fetch of %s read its header group %0d times, reads%s", tile_name(key_w),
                     header_reads_since(first, group_of(key_w)), reads_text(first)));

    // what is cached, as the port shows it
    fetch(key_x, random_range(0, 15), 1'(random32()), image_x.rows, request, first);
    void'(rows_match("before", request));
    if (header_reads_since(first, group_of(key_x)) != 0)
      fail($sformatf("reach: header group of %s, %s and V not cached before the change, reads%s", tile_name(key_w),
                     tile_name(key_x), reads_text(first)));
    fetch(key_t, 2 * random_range(1, 7), 1'(random32()), image_t.rows, request, first);
    void'(rows_match("before", request));
    if (reads_since(first) != 0)
      fail($sformatf("reach: %s not cached before the change, reads%s", tile_name(key_t), reads_text(first)));
    fetch(key_u, random_range(0, 15), 1'(random32()), image_u.rows, request, first);
    void'(rows_match("before", request));
    if (reads_since(first) != 0)
      fail($sformatf("reach: %s not cached before the change, reads%s", tile_name(key_u), reads_text(first)));

    // the change
    old_group_t = group_of(key_t);
    old_group_v = group_of(key_v);
    change_bases(picture);

    // the three cases in a random order
    order = '{0, 1, 2};
    for (int i = 2; i > 0; i--) begin
      int j;
      int swap;
      j = random_range(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    foreach (order[i]) begin
      case (order[i])
        // A: the cached tile of the moved picture reads its header at the new address
        0: begin
          fetch(key_t, 0, 1'b0, empty_rows, request, first);
          cases_checked++;
          if (header_reads_since(first, group_of(key_t)) != 1)
            fail($sformatf("case A: fetch of %s after the change read header group %h %0d times, expected once, reads%s",
                           tile_name(key_t), group_of(key_t), header_reads_since(first, group_of(key_t)),
                           reads_text(first)));
          void'(rows_match("case A", request));
          $display("CASE A round %0d: %s, header group %h before, %h after, reads%s", round, tile_name(key_t),
                   old_group_t, group_of(key_t), reads_text(first));
        end

        // B: a cached tile of another picture still hits
        1: begin
          row = random_range(0, 15);
          ring_read(REG_HIT_COUNT, data);
          hits_before = int'(data);
          fetch(key_u, row, 1'(random32()), image_u.rows, request, first);
          ring_read(REG_HIT_COUNT, data);
          hits_after = int'(data);
          cases_checked++;
          if (reads_since(first) != 0 || hits_after != hits_before + 1)
            fail($sformatf("case B: fetch of %s after the change of picture %0d did not hit, HIT_COUNT %0d to %0d, reads%s",
                           tile_name(key_u), picture, hits_before, hits_after, reads_text(first)));
          void'(rows_match("case B", request));
          $display("CASE B round %0d: %s, HIT_COUNT %0d to %0d, reads%s", round, tile_name(key_u), hits_before,
                   hits_after, reads_text(first));
        end

        // C: a tile whose header group was cached reads the group at the new address
        default: begin
          fetch(key_v, random_range(0, 15), 1'(random32()), empty_rows, request, first);
          cases_checked++;
          if (header_reads_since(first, group_of(key_v)) != 1)
            fail($sformatf("case C: fetch of %s after the change read header group %h %0d times, expected once, reads%s",
                           tile_name(key_v), group_of(key_v), header_reads_since(first, group_of(key_v)),
                           reads_text(first)));
          void'(rows_match("case C", request));
          $display("CASE C round %0d: %s, header group %h before, %h after, reads%s", round, tile_name(key_v),
                   old_group_v, group_of(key_v), reads_text(first));
        end
      endcase
    end
  endtask

  initial begin
    int seed;
    logic [REG_DATA_BITS-1:0] data;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_seed(seed);
    keep_bases = $test$plusargs("keep_bases");
    flush_too = $test$plusargs("flush");
    u_memory.ready_percent = 100;
    u_memory.read_gap_percent = 0;
    u_memory.snapshot_percent = 0;
    u_memory.read_latency_min = 1;
    u_memory.read_latency_max = 6;
    u_memory.write_latency_min = 1;
    u_memory.write_latency_max = 12;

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

    // first bases
    for (int p = 0; p < PICTURES; p++) begin
      base_steps[p] = 0;
      tile_base[p] = BASE_BITS'('h100000 * (p + 1) + 16 * random_range(0, 'hfff));
      hdr_base[p] = BASE_BITS'('h800000 + 'h1000 * p + 16 * random_range(0, 'h3f));
      first_tile_base[p] = tile_base[p];
      first_hdr_base[p] = hdr_base[p];
      ring_write(REG_TILE_BASE + p, 32'(tile_base[p]));
      ring_write(REG_HDR_BASE + p, 32'(hdr_base[p]));
    end
    ring_read(REG_STATUS, data);
    if (data[3] || !data[0])
      fail($sformatf("STATUS %h after the first base writes, expected idle and no write refused", data));

    for (int round = 0; round < ROUNDS; round++)
      run_round(round);
    finish_run();
  end

endmodule
