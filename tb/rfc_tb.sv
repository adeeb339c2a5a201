// Self-checking testbench of the RFC block
`timescale 1ns/1ps

module rfc_tb;
  import rfc_pkg::*;
  import rfc_model_pkg::*;

  localparam logic [REG_DATA_BITS-1:0] ID_VALUE = 32'h5246_4301;
  localparam int REG_ID = 8'h00;
  localparam int REG_CTRL = 8'h01;
  localparam int REG_STATUS = 8'h02;
  localparam int REG_TILE_BASE = 8'h04;
  localparam int REG_HDR_BASE = 8'h08;
  localparam int REG_HIT_COUNT = 8'h10;
  localparam int REG_MISS_COUNT = 8'h11;
  localparam int REG_TILE_COUNT = 8'h12;
  localparam int MAX_MESSAGES = 40;

  // clocks
  // The test mode phase runs core_clk at the shift rate. It changes the period only in a low phase,
  // which the pending edge still ends at the old rate, so no phase is cut short.
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam real RING_PERIOD_NS = 5.0;
  real period_ns = 1.0;
  real core_period_ns /* verilator public_flat_rw */ = 1.0;
  logic core_clk = 1'b0;
  logic ring_clk;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    core_period_ns = period_ns;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // ring_clk is offset so that its edges never meet those of core_clk
  // The test mode phase holds it low, and changes the hold only while the phase is low.
  logic ring_phase = 1'b0;
  bit ring_clock_held /* verilator public_flat_rw */ = 1'b0;

  initial begin
    #1.37;
    forever #(RING_PERIOD_NS / 2.0) ring_phase = ~ring_phase;
  end

  assign ring_clk = ring_phase && !ring_clock_held;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // core_clk edge times, for placing work in core cycles against a ring edge
  longint core_edge_ps /* verilator public_flat_rw */ = 0;
  longint core_edge_period_ps /* verilator public_flat_rw */ = 1000;

  // Inside a cast $realtime reads as whole ns in Verilator 5.046, so the time goes through a variable.
  realtime core_edge_time;

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    core_edge_period_ps <= longint'(core_edge_time * 1000.0) - core_edge_ps;
    core_edge_ps <= longint'(core_edge_time * 1000.0);
  end

  // the value of cycle just after a later time, while the period holds
  function automatic longint cycle_at(realtime time_ns);
    return cycle + (longint'(time_ns * 1000.0) - core_edge_ps) / core_edge_period_ps;
  endfunction

  function automatic bit meets_core_edge(realtime time_ns);
    return (longint'(time_ns * 1000.0) - core_edge_ps) % core_edge_period_ps == 0;
  endfunction

  // resets
  // Variables that a test sets and another process reads are marked public. Verilator 5.046 drops
  // a store that a later store follows across a loop with waits, and the mark keeps it.
  logic core_rst_n /* verilator public_flat_rw */ = 1'b1;
  logic ring_rst_n /* verilator public_flat_rw */ = 1'b1;
  bit memory_follows_core /* verilator public_flat_rw */ = 1'b1;
  logic memory_rst_n;
  assign memory_rst_n = memory_follows_core ? core_rst_n : 1'b1;

  // ring edges since core_rst_n last rose, zero while it is low
  int ring_edges_released /* verilator public_flat_rw */ = 0;

  always @(posedge ring_clk)
    ring_edges_released <= core_rst_n ? ring_edges_released + 1 : 0;

  // block ports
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
  logic fetch_rsp_ready = 1'b1;
  logic [PAIR_BITS-1:0] fetch_rsp_data;
  logic recon_valid = 1'b0;
  logic recon_ready;
  logic [PICTURE_BITS-1:0] recon_picture = '0;
  logic [TILE_COORD_BITS-1:0] recon_tile_x = '0;
  logic [TILE_COORD_BITS-1:0] recon_tile_y = '0;
  logic [PAIR_BITS-1:0] recon_data = '0;
  logic [RING_BITS-1:0] ring_in;
  logic [RING_BITS-1:0] ring_out;
  logic test_mode /* verilator public_flat_rw */ = 1'b0;

  // ring input from the ring master, or from the test mode phase on core_clk
  logic [RING_BITS-1:0] master_ring_in;
  bit test_ring_drive /* verilator public_flat_rw */ = 1'b0;
  logic [RING_BITS-1:0] test_ring_byte /* verilator public_flat_rw */ = '0;
  assign ring_in = test_ring_drive ? test_ring_byte : master_ring_in;

  rfc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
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
    .fetch_rsp_ready(fetch_rsp_ready),
    .fetch_rsp_data(fetch_rsp_data),
    .recon_valid(recon_valid),
    .recon_ready(recon_ready),
    .recon_picture(recon_picture),
    .recon_tile_x(recon_tile_x),
    .recon_tile_y(recon_tile_y),
    .recon_data(recon_data),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .ring_node_id(2'd0)
  );

  rfc_axi_mem u_memory (
    .clk(core_clk),
    .rst_n(memory_rst_n),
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

  // register ring master
  logic command_valid /* verilator public_flat_rw */ = 1'b0;
  logic command_write /* verilator public_flat_rw */ = 1'b0;
  logic command_response /* verilator public_flat_rw */ = 1'b0;
  logic [1:0] command_node /* verilator public_flat_rw */ = 2'd0;
  logic [REG_ADDR_BITS-1:0] command_address /* verilator public_flat_rw */ = '0;
  logic [REG_DATA_BITS-1:0] command_data /* verilator public_flat_rw */ = '0;
  logic command_done;
  logic [2:0] command_status;
  logic [REG_DATA_BITS-1:0] command_read_data;

  rfc_ring_master u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(master_ring_in),
    .ring_out(ring_out),
    .command_valid(command_valid),
    .command_write(command_write),
    .command_response(command_response),
    .command_node(command_node),
    .command_address(command_address),
    .command_data(command_data),
    .command_done(command_done),
    .command_status(command_status),
    .command_read_data(command_read_data)
  );

  // STATUS.base_refused
  // A test that knows STATUS.idle at a base write sets base_write_idle to 1 or 0 around it. Any
  // other base write counts as made while busy when an accepted fetch request waited for its
  // response from the start of the ring access to its end, and as made while idle when the bench
  // had no work in the core over that time.
  base_refused_model status_model = new;
  int base_write_idle /* verilator public_flat_rw */ = -1;
  longint last_busy_cycle /* verilator public_flat_rw */ = 0;
  longint last_answered_cycle /* verilator public_flat_rw */ = 0;
  longint last_core_reset_cycle /* verilator public_flat_rw */ = -1;

  always @(negedge core_rst_n)
    status_model.core_reset();

  always @(posedge core_clk)
    if (!core_rst_n)
      last_core_reset_cycle <= cycle;

  // failures
  string test_name /* verilator public_flat_rw */ = "workload";
  int error_count /* verilator public_flat_rw */ = 0;

  function automatic void fail(string what);
    error_count++;
    if (error_count <= MAX_MESSAGES)
      $display("CHECK FAIL %0t ns cycle %0d %s: %s", $realtime, cycle, test_name, what);
  endfunction

  function automatic void note(string what);
    $display("NOTE %0t ns cycle %0d %s: %s", $realtime, cycle, test_name, what);
  endfunction

  // tile identity
  function automatic int tile_key(int picture, int tile_y, int tile_x);
    return (picture << 16) | (tile_y << 8) | tile_x;
  endfunction

  function automatic string tile_name(int key);
    return $sformatf("p%0d y%0d x%0d", key >> 16, (key >> 8) & 255, key & 255);
  endfunction

  // address map
  // Picture 0 has both bases at zero, which is their reset value, so that it can be used straight
  // after a core reset. Tests keep tile_y at 8 or more so that its slots never meet its headers.
  logic [BASE_BITS-1:0] tile_base [PICTURES];
  logic [BASE_BITS-1:0] hdr_base [PICTURES];
  bit bases_programmed /* verilator public_flat_rw */ = 1'b0;

  function automatic logic [BASE_BITS-1:0] planned_tile_base(int picture);
    return BASE_BITS'(picture * 'h1800);
  endfunction

  function automatic logic [BASE_BITS-1:0] planned_hdr_base(int picture);
    return (picture == 0) ? '0 : BASE_BITS'('h6000 + picture * 'h80);
  endfunction

  function automatic void choose_bases();
    for (int p = 0; p < PICTURES; p++) begin
      tile_base[p] = planned_tile_base(p);
      hdr_base[p] = planned_hdr_base(p);
    end
  endfunction

  function automatic address_t slot_of(int key);
    return slot_address(tile_base[key >> 16], (key >> 8) & 255, key & 255);
  endfunction

  function automatic address_t group_of(int key);
    return header_group_address(hdr_base[key >> 16], (key >> 8) & 255, key & 255);
  endfunction

  // tile versions, for what a fetch may return
  // Defaults are given so that runs from random initial values start from the same tables.
  int version_count [int] = '{default: 0};
  longint version_cycle [longint] = '{default: 0};
  row_t version_rows [longint] = '{default: '0};
  bit version_unknown [longint] = '{default: 1'b0};
  int version_beats [longint] = '{default: 0};

  function automatic longint version_index(int key, int version);
    return longint'(key) * 1024 + version;
  endfunction

  function automatic void ensure_versions(int key);
    if (!version_count.exists(key)) begin
      version_count[key] = 1;
      version_cycle[version_index(key, 0)] = -1;
      version_unknown[version_index(key, 0)] = 1'b0;
      version_beats[version_index(key, 0)] = 0;
      for (int r = 0; r < TILE_ROWS; r++)
        version_rows[version_index(key, 0) * TILE_ROWS + r] = flat_row(PREDICT_FIRST);
    end
  endfunction

  function automatic void add_version(int key, tile_image image, longint at_cycle);
    int version;
    ensure_versions(key);
    version = version_count[key];
    version_count[key] = version + 1;
    version_cycle[version_index(key, version)] = at_cycle;
    version_unknown[version_index(key, version)] = 1'b0;
    version_beats[version_index(key, version)] = 8 * image.beats_used[0] + image.beats_used[1];
    for (int r = 0; r < TILE_ROWS; r++)
      version_rows[version_index(key, version) * TILE_ROWS + r] = image.rows[r];
  endfunction

  function automatic void mark_latest_unknown(int key);
    ensure_versions(key);
    version_unknown[version_index(key, version_count[key] - 1)] = 1'b1;
  endfunction

  // fetch requests
  class fetch_request;
    int key;
    int row;
    bit field;
    longint accept_cycle;
    longint response_cycle;
    bit hit_expected;
    bit one_version;
    bit rows_defined;
  endclass

  fetch_request request_queue [$];
  fetch_request outstanding [$];
  fetch_request driving;
  fetch_request finished [$];
  bit keep_finished /* verilator public_flat_rw */ = 1'b0;
  int request_gap_percent /* verilator public_flat_rw */ = 0;
  int response_stall_percent /* verilator public_flat_rw */ = 0;
  int requests_accepted /* verilator public_flat_rw */ = 0;
  int responses_checked /* verilator public_flat_rw */ = 0;
  longint last_progress_cycle /* verilator public_flat_rw */ = 0;
  bit fetch_one_version /* verilator public_flat_rw */ = 1'b0;

  function automatic void fetch(int key, int row, bit field);
    fetch_request request;
    request = new;
    request.key = key;
    request.row = row;
    request.field = field;
    request.accept_cycle = -1;
    request.response_cycle = -1;
    request.rows_defined = 1'b0;
    request.one_version = fetch_one_version;
    request_queue.push_back(request);
  endfunction

  // fetch request driver
  always @(posedge core_clk) begin
    if (fetch_req_valid && fetch_req_ready) begin
      driving.accept_cycle = cycle;
      outstanding.push_back(driving);
      requests_accepted++;
      driving = null;
    end
    if (driving == null && request_queue.size() > 0 && !random_chance(request_gap_percent))
      driving = request_queue.pop_front();
    fetch_req_valid <= driving != null;
    if (driving != null) begin
      fetch_req_picture <= PICTURE_BITS'(driving.key >> 16);
      fetch_req_tile_y <= TILE_COORD_BITS'(driving.key >> 8);
      fetch_req_tile_x <= TILE_COORD_BITS'(driving.key);
      fetch_req_row <= 4'(driving.row);
      fetch_req_field <= driving.field;
    end else begin
      fetch_req_picture <= PICTURE_BITS'(random32());
      fetch_req_tile_y <= TILE_COORD_BITS'(random32());
      fetch_req_tile_x <= TILE_COORD_BITS'(random32());
      fetch_req_row <= 4'(random32());
      fetch_req_field <= 1'(random32());
    end
  end

  // Fills that received a read error
  // A field whose fill takes an errored beat ends invalid, and the requests that waited for it are
  // answered once with undefined rows. The ports do not show which requests waited, so the rows of
  // that field are not compared for any request of the tile accepted until every request of it
  // that was open at the errored beat has been answered. The first request answered from the fill
  // is one of those, so a request accepted after that cycle must get good rows. A directed test
  // that knows a request to be looked up after the fill's end sets rows_defined instead.
  class failed_fill;
    int key;
    logic [1:0] fields;
    longint error_cycle;
    longint end_cycle;
  endclass

  failed_fill failed_fills [$];
  int read_errors_taken /* verilator public_flat_rw */ = 0;
  longint read_error_cycle /* verilator public_flat_rw */ = -1;

  function automatic bit waits_on(fetch_request request, failed_fill item);
    return request.key == item.key && request.accept_cycle <= item.error_cycle
        && (fields_of_fetch(request.row, request.field) & item.fields) != '0;
  endfunction

  // ends the window of each failed fill whose requests are all answered, and forgets old windows
  function automatic void close_failed_fills();
    bit open;
    bit needed;
    for (int i = failed_fills.size() - 1; i >= 0; i--) begin
      if (failed_fills[i].end_cycle < 0) begin
        open = 1'b0;
        foreach (outstanding[j])
          open |= waits_on(outstanding[j], failed_fills[i]);
        if (!open)
          failed_fills[i].end_cycle = cycle;
      end else begin
        needed = 1'b0;
        foreach (outstanding[j])
          needed |= outstanding[j].key == failed_fills[i].key
                    && outstanding[j].accept_cycle <= failed_fills[i].end_cycle;
        if (!needed)
          failed_fills.delete(i);
      end
    end
  endfunction

  function automatic void open_failed_fill(int key, logic [1:0] fields);
    failed_fill item;
    item = new;
    item.key = key;
    item.fields = fields;
    item.error_cycle = cycle;
    item.end_cycle = -1;
    failed_fills.push_back(item);
    close_failed_fills();
  endfunction

  int rows_unchecked /* verilator public_flat_rw */ = 0;

  function automatic logic [1:0] undefined_fields(fetch_request request);
    logic [1:0] fields;
    fields = '0;
    if (request.rows_defined)
      return fields;
    foreach (failed_fills[i])
      if (failed_fills[i].key == request.key
          && (failed_fills[i].end_cycle < 0 || request.accept_cycle <= failed_fills[i].end_cycle))
        fields |= failed_fills[i].fields;
    return fields;
  endfunction

  // response check against every version the request may see
  function automatic void check_response(fetch_request request, logic [PAIR_BITS-1:0] data);
    int current;
    int count;
    int row_index;
    bit matched;
    bit unknown;
    row_t got;
    logic [1:0] undefined;
    ensure_versions(request.key);
    undefined = undefined_fields(request);
    count = version_count[request.key];
    current = 0;
    for (int v = 0; v < count; v++)
      if (version_cycle[version_index(request.key, v)] <= request.accept_cycle)
        current = v;
    for (int half = 0; half < 2; half++) begin
      row_index = (half == 0) ? request.row : second_row_of(request.row, request.field);
      got = data[ROW_BITS*half +: ROW_BITS];
      if (row_index >= TILE_ROWS) begin
        if (got != '0)
          fail($sformatf("%s row %0d %s order: second row past the tile, expected 0, got %h",
                         tile_name(request.key), request.row, request.field ? "field" : "frame", got));
        continue;
      end
      if (undefined[row_index % 2]) begin
        rows_unchecked++;
        continue;
      end
      matched = 1'b0;
      unknown = 1'b0;
      for (int v = current; v < count; v++) begin
        if (version_unknown[version_index(request.key, v)])
          unknown = 1'b1;
        else if (version_rows[version_index(request.key, v) * TILE_ROWS + row_index] == got)
          matched = 1'b1;
      end
      if (!matched && !unknown)
        fail($sformatf("%s request accepted at cycle %0d, row %0d %s order: frame row %0d expected %h (version %0d of %0d), got %h",
                       tile_name(request.key), request.accept_cycle, request.row,
                       request.field ? "field" : "frame", row_index,
                       version_rows[version_index(request.key, count - 1) * TILE_ROWS + row_index],
                       current, count - 1, got));
    end

    // In the rewrite cases both rows must also come from one version. A frame request bound to a
    // line with one field valid would otherwise show old rows of one field and new of the other.
    row_index = second_row_of(request.row, request.field);
    if (request.one_version && row_index < TILE_ROWS && undefined == '0) begin
      matched = 1'b0;
      for (int v = current; v < count; v++)
        if (version_unknown[version_index(request.key, v)]
            || (version_rows[version_index(request.key, v) * TILE_ROWS + request.row] == data[ROW_BITS-1:0]
                && version_rows[version_index(request.key, v) * TILE_ROWS + row_index] == data[PAIR_BITS-1:ROW_BITS]))
          matched = 1'b1;
      if (!matched)
        fail($sformatf("%s request accepted at cycle %0d, rows %0d and %0d: the two rows are of no single version at or after version %0d",
                       tile_name(request.key), request.accept_cycle, request.row, row_index, current));
    end
  endfunction

  // A rewrite that a core reset cut before anything of it was written leaves the old contents.
  function automatic void drop_latest_version(int key);
    ensure_versions(key);
    if (version_count[key] > 1)
      version_count[key] = version_count[key] - 1;
  endfunction

  // response monitor
  logic response_waiting = 1'b0;
  logic [PAIR_BITS-1:0] response_held = '0;

  always @(posedge core_clk) begin
    fetch_request request;
    if (core_rst_n && response_waiting && (!fetch_rsp_valid || fetch_rsp_data != response_held))
      fail("fetch response dropped or changed while fetch_rsp_ready was low");
    if (core_rst_n && fetch_rsp_valid && fetch_rsp_ready) begin
      if (outstanding.size() == 0) begin
        fail("fetch response with no request outstanding");
      end else begin
        request = outstanding.pop_front();
        request.response_cycle = cycle;
        check_response(request, fetch_rsp_data);
        close_failed_fills();
        responses_checked++;
        last_progress_cycle = cycle;
        if (keep_finished)
          finished.push_back(request);
      end
    end
    response_waiting <= core_rst_n && fetch_rsp_valid && !fetch_rsp_ready;
    response_held <= fetch_rsp_data;
    fetch_rsp_ready <= !random_chance(response_stall_percent);
  end

  // tile writes on the reconstruction port
  class tile_write;
    int key;
    tile_image image;
    longint first_cycle;
    longint pair_cycle [SUBTILE_ROWS];

    function new();
      first_cycle = -1;
      foreach (pair_cycle[i])
        pair_cycle[i] = -1;
    endfunction
  endclass

  // what a tile write must leave in memory
  class write_expect;
    tile_write tile;
    address_t slot;
    address_t burst_address [2];
    int burst_beats [2];
    int bursts;
    int bursts_seen;
    address_t group;
    beat_t header_data;
    logic [STRB_BITS-1:0] header_strobes;
    longint data_address_cycle;
    longint data_response_cycle;
    longint header_address_cycle;
    longint header_response_cycle;
    bit error;
  endclass

  tile_write recon_queue [$];
  tile_write recon_current;
  int recon_pair /* verilator public_flat_rw */ = 0;
  int recon_gap_percent /* verilator public_flat_rw */ = 0;
  int tiles_accepted /* verilator public_flat_rw */ = 0;
  write_expect writes_pending [$];
  write_expect writes_done [$];
  longint drain_cycle /* verilator public_flat_rw */ = -1;
  longint reset_fall_cycle /* verilator public_flat_rw */ = -1;

  function automatic void write_tile(int key, pattern_t pattern);
    tile_write tile;
    row_t rows [TILE_ROWS];
    make_tile(pattern, rows);
    tile = new;
    tile.key = key;
    tile.image = new(rows);
    tile.first_cycle = -1;
    recon_queue.push_back(tile);
  endfunction

  function automatic write_expect expect_of(tile_write tile);
    write_expect item;
    int x;
    item = new;
    item.tile = tile;
    item.slot = slot_of(tile.key);
    item.bursts = split_burst(item.slot, tile.image.burst_beats, item.burst_address[0], item.burst_beats[0],
                              item.burst_address[1], item.burst_beats[1]);
    item.bursts_seen = 0;
    item.group = group_of(tile.key);
    x = tile.key & 3;
    item.header_data = '0;
    item.header_data[64*x +: 64] = tile.image.entry;
    item.header_strobes = '0;
    item.header_strobes[8*x +: 8] = 8'hff;
    item.data_address_cycle = -1;
    item.header_address_cycle = -1;
    item.error = 1'b0;
    return item;
  endfunction

  // reconstruction driver
  always @(posedge core_clk) begin
    if (recon_valid && recon_ready) begin
      if (recon_pair == 0) begin
        recon_current.first_cycle = cycle;
        add_version(recon_current.key, recon_current.image, cycle);
        writes_pending.push_back(expect_of(recon_current));
        tiles_accepted++;
        if (drain_cycle >= 0)
          fail($sformatf("first row pair of %s accepted while draining", tile_name(recon_current.key)));
      end
      recon_current.pair_cycle[recon_pair] = cycle;
      recon_pair++;
      last_progress_cycle = cycle;
      if (recon_pair == SUBTILE_ROWS) begin
        recon_current = null;
        recon_pair = 0;
      end
    end
    if (!(recon_valid && !recon_ready && recon_current != null)) begin
      if (recon_current == null && recon_queue.size() > 0)
        recon_current = recon_queue.pop_front();
      recon_valid <= recon_current != null && !random_chance(recon_gap_percent);
      if (recon_current != null) begin
        // Address inputs count only with the first pair, so later pairs carry noise there.
        recon_picture <= (recon_pair == 0) ? PICTURE_BITS'(recon_current.key >> 16) : PICTURE_BITS'(random32());
        recon_tile_y <= (recon_pair == 0) ? TILE_COORD_BITS'(recon_current.key >> 8) : TILE_COORD_BITS'(random32());
        recon_tile_x <= (recon_pair == 0) ? TILE_COORD_BITS'(recon_current.key) : TILE_COORD_BITS'(random32());
        recon_data <= {recon_current.image.rows[2*recon_pair + 1], recon_current.image.rows[2*recon_pair]};
      end
    end
  end

  // row pair rate over a stream of whole tiles
  // The stream starts at a tile boundary, so the count of pairs taken gives the pair index.
  bit stream_on /* verilator public_flat_rw */ = 1'b0;
  int stream_expected /* verilator public_flat_rw */ = 0;
  int stream_pairs /* verilator public_flat_rw */ = 0;
  longint stream_first_cycle /* verilator public_flat_rw */ = -1;
  longint stream_last_cycle /* verilator public_flat_rw */ = -1;
  int stream_lead_waits /* verilator public_flat_rw */ = 0;
  int stream_start_waits /* verilator public_flat_rw */ = 0;
  int stream_inner_waits /* verilator public_flat_rw */ = 0;
  int stream_idle_cycles /* verilator public_flat_rw */ = 0;

  always @(posedge core_clk) begin
    if (stream_on && core_rst_n && stream_pairs < stream_expected) begin
      if (recon_valid && recon_ready) begin
        if (stream_pairs == 0)
          stream_first_cycle = cycle;
        stream_last_cycle = cycle;
        stream_pairs++;
      end else if (!recon_valid) begin
        if (stream_pairs > 0)
          stream_idle_cycles++;
      end else if (stream_pairs == 0) begin
        stream_lead_waits++;
      end else if (stream_pairs % SUBTILE_ROWS == 0) begin
        stream_start_waits++;
      end else begin
        stream_inner_waits++;
      end
    end
  end

  // memory writes against the model's image
  write_expect second_burst_owner;

  function automatic void check_write(axi_burst event_burst);
    write_expect item;
    int offset;
    int found;
    found = -1;
    if (second_burst_owner != null) begin
      item = second_burst_owner;
      second_burst_owner = null;
      if (event_burst.address != item.burst_address[1])
        fail($sformatf("%s: expected the second burst at %h right after the first, got a write at %h",
                       tile_name(item.tile.key), item.burst_address[1], event_burst.address));
    end
    foreach (writes_pending[i]) begin
      item = writes_pending[i];
      if (item.bursts_seen < item.bursts && event_burst.address == item.burst_address[item.bursts_seen]) begin
        found = i;
        break;
      end
      if (item.bursts_seen == item.bursts && item.header_address_cycle < 0 && event_burst.address == item.group) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("write at %h of %0d beats matches no tile write", event_burst.address, event_burst.beats));
      return;
    end
    item = writes_pending[found];
    if (event_burst.error && !item.error)
      mark_latest_unknown(item.tile.key);
    item.error |= event_burst.error;

    // data burst
    if (item.bursts_seen < item.bursts && event_burst.address == item.burst_address[item.bursts_seen]) begin
      if (event_burst.beats != item.burst_beats[item.bursts_seen])
        fail($sformatf("%s data burst at %h: expected %0d beats, got %0d", tile_name(item.tile.key),
                       event_burst.address, item.burst_beats[item.bursts_seen], event_burst.beats));
      offset = int'((event_burst.address - item.slot) / BEAT_BYTES);
      for (int b = 0; b < event_burst.data.size() && offset + b < SLOT_BEATS; b++) begin
        if (event_burst.strobes[b] != '1)
          fail($sformatf("%s slot beat %0d: expected every strobe, got %h", tile_name(item.tile.key),
                         offset + b, event_burst.strobes[b]));
        if (event_burst.data[b] != item.tile.image.beats[offset + b])
          fail($sformatf("%s slot beat %0d (lengths %0d %0d, raw %0d %0d): expected %h, got %h",
                         tile_name(item.tile.key), offset + b, item.tile.image.length[0], item.tile.image.length[1],
                         item.tile.image.raw[0], item.tile.image.raw[1], item.tile.image.beats[offset + b],
                         event_burst.data[b]));
      end
      if (item.bursts_seen == 0)
        item.data_address_cycle = event_burst.address_cycle;
      item.bursts_seen++;
      item.data_response_cycle = event_burst.due_cycle;
      if (item.bursts_seen < item.bursts)
        second_burst_owner = item;
      return;
    end

    // header beat
    if (event_burst.beats != 1)
      fail($sformatf("%s header write of %0d beats", tile_name(item.tile.key), event_burst.beats));
    if (event_burst.strobes[0] != item.header_strobes)
      fail($sformatf("%s header strobes: expected %h, got %h", tile_name(item.tile.key), item.header_strobes,
                     event_burst.strobes[0]));
    if (event_burst.data[0] != item.header_data)
      fail($sformatf("%s header beat: expected %h, got %h", tile_name(item.tile.key), item.header_data,
                     event_burst.data[0]));
    if (event_burst.address_cycle <= item.data_response_cycle)
      fail($sformatf("%s header AW at cycle %0d before the data B at cycle %0d", tile_name(item.tile.key),
                     event_burst.address_cycle, item.data_response_cycle));
    item.header_address_cycle = event_burst.address_cycle;
    item.header_response_cycle = event_burst.due_cycle;
    writes_done.push_back(item);
    writes_pending.delete(found);
  endfunction

  function automatic void drain_write_log();
    while (u_memory.write_log.size() > 0)
      check_write(u_memory.write_log.pop_front());
  endfunction

  always @(posedge core_clk)
    drain_write_log();

  // core_rst_n low for at least the interface's minimum
  localparam int CORE_RESET_CYCLES_MIN = 5;
  realtime core_reset_fall_time = -1.0;

  always @(negedge core_rst_n)
    core_reset_fall_time = $realtime;

  always @(posedge core_rst_n)
    if (core_reset_fall_time >= 0.0 && $realtime - core_reset_fall_time < CORE_RESET_CYCLES_MIN * period_ns - 0.001)
      fail($sformatf("core_rst_n low for %0.2f ns, less than %0d core_clk cycles", $realtime - core_reset_fall_time,
                     CORE_RESET_CYCLES_MIN));

  // outputs held idle in reset, and the first edges after it
  int edges_after_release = 99;
  bit expect_fetch_at_release /* verilator public_flat_rw */ = 1'b0;
  bit expect_recon_at_release /* verilator public_flat_rw */ = 1'b0;
  bit fetch_taken_after_release = 1'b0;
  bit recon_taken_after_release = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      edges_after_release <= 0;
      fetch_taken_after_release <= 1'b0;
      recon_taken_after_release <= 1'b0;
      if (fetch_req_ready || fetch_rsp_valid || recon_ready || axi_awvalid || axi_wvalid || axi_arvalid
          || axi_bready || axi_rready)
        fail($sformatf("valid or ready output high in core reset: fetch_req_ready %b fetch_rsp_valid %b recon_ready %b aw %b w %b ar %b bready %b rready %b",
                       fetch_req_ready, fetch_rsp_valid, recon_ready, axi_awvalid, axi_wvalid, axi_arvalid,
                       axi_bready, axi_rready));
    end else if (edges_after_release < 16) begin
      edges_after_release <= edges_after_release + 1;
      if (edges_after_release < 4 && (fetch_req_ready || recon_ready || axi_awvalid || axi_wvalid || axi_arvalid))
        fail($sformatf("transfer possible at edge %0d after core reset release", edges_after_release + 1));
      if (expect_fetch_at_release && !fetch_taken_after_release && fetch_req_valid && fetch_req_ready) begin
        fetch_taken_after_release <= 1'b1;
        if (edges_after_release != 4 && edges_after_release != 5)
          fail($sformatf("fetch request presented from the first edge after core reset release taken at edge %0d, expected the 5th or 6th",
                         edges_after_release + 1));
      end
      // The first pair goes into the pair buffer at once and waits there for its rewrite grant.
      if (expect_recon_at_release && !recon_taken_after_release && recon_valid && recon_ready) begin
        recon_taken_after_release <= 1'b1;
        if (edges_after_release != 4 && edges_after_release != 5)
          fail($sformatf("row pair presented from the first edge after core reset release taken at edge %0d, expected the 5th or 6th",
                         edges_after_release + 1));
      end
      if (edges_after_release == 15) begin
        if (expect_fetch_at_release && !fetch_taken_after_release)
          fail("fetch request presented from the first edge after core reset release not taken by the 16th edge");
        if (expect_recon_at_release && !recon_taken_after_release)
          fail("row pair presented from the first edge after core reset release not taken by the 16th edge");
        expect_fetch_at_release = 1'b0;
        expect_recon_at_release = 1'b0;
      end
    end
  end

  // one AW address that a test waits for
  address_t watched_address /* verilator public_flat_rw */ = '1;
  longint watched_cycle /* verilator public_flat_rw */ = -1;

  always @(posedge core_clk)
    if (core_rst_n && axi_awvalid && axi_awready && axi_awaddr == watched_address)
      watched_cycle = cycle;

  // every AW, and the last slot AR of each tile, as the port shows them
  // A write cut by a core reset never reaches the memory's log, so the directed reset cases look
  // here for writes of an aborted tile.
  address_t write_address_log [$];
  longint write_address_cycle [$];
  longint slot_read_cycle [int];

  // first cycle of ARVALID and AWVALID of each address taken, by the cycle it was taken
  longint read_issue_cycle [longint];
  longint write_issue_cycle [longint];
  longint read_valid_since = -1;
  longint write_valid_since = -1;
  bit read_presented_overtaken = 1'b0;

  always @(posedge core_clk) begin
    int key;
    if (core_rst_n && axi_awvalid && axi_awready) begin
      write_address_log.push_back(axi_awaddr);
      write_address_cycle.push_back(cycle);
    end
    if (core_rst_n && axi_arvalid && axi_arready) begin
      key = slot_owner(axi_araddr);
      if (key >= 0)
        slot_read_cycle[key] = cycle;
    end
  end

  function automatic int writes_to_tile(int key, longint from_cycle, longint to_cycle);
    address_t slot;
    int count;
    slot = slot_address(planned_tile_base(key >> 16), (key >> 8) & 255, key & 255);
    count = 0;
    foreach (write_address_log[i])
      if (write_address_cycle[i] >= from_cycle && write_address_cycle[i] <= to_cycle
          && ((write_address_log[i] >= slot && write_address_log[i] < slot + SLOT_BYTES)
              || write_address_log[i] == planned_group_of(key)))
        count++;
    return count;
  endfunction

  // drain holds the request port
  always @(posedge core_clk)
    if (drain_cycle >= 0 && cycle > drain_cycle && core_rst_n && fetch_req_ready)
      fail("fetch_req_ready high while the drain bit is set");

  // watchdog
  longint watchdog_cycles /* verilator public_flat_rw */ = 200000;

  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
      finish_run();
    end
    // The count starts when work is waiting, because a spell of ring accesses alone lasts a set
    // time in ns and so more cycles at a shorter period.
    if (outstanding.size() == 0 && recon_current == null)
      last_progress_cycle = cycle;
    if ((outstanding.size() > 0 || recon_current != null) && core_rst_n && cycle - last_progress_cycle > 10000) begin
      fail($sformatf("watchdog: no response or row pair taken for 10000 cycles, %0d requests outstanding",
                     outstanding.size()));
      finish_run();
    end
  end

  // traffic over a pool of tiles
  int pool [$];
  bit traffic_on /* verilator public_flat_rw */ = 1'b0;
  int traffic_fetch_percent /* verilator public_flat_rw */ = 30;
  int traffic_write_percent /* verilator public_flat_rw */ = 5;
  int traffic_queue_limit /* verilator public_flat_rw */ = 6;

  function automatic int pool_pick();
    int key;
    for (int tries = 0; tries < 8; tries++) begin
      key = pool[random_range(0, pool.size() - 1)];
      if (bases_programmed || (key >> 16) == 0)
        return key;
    end
    return -1;
  endfunction

  always @(posedge core_clk) begin
    int key;
    if (traffic_on && pool.size() > 0 && core_rst_n) begin
      if (request_queue.size() < traffic_queue_limit && random_chance(traffic_fetch_percent)) begin
        key = pool_pick();
        if (key >= 0)
          fetch(key, random_range(0, 15), 1'(random32()));
      end
      if (recon_queue.size() == 0 && random_chance(traffic_write_percent)) begin
        key = pool_pick();
        if (key >= 0)
          write_tile(key, pattern_t'(random_range(0, PATTERN_COUNT - 1)));
      end
    end
  end

  function automatic void pool_sets(int picture, int tile_y, int first_x, int count, int sets);
    // count tiles spread over a few sets, so that victims are chosen often
    for (int i = 0; i < count; i++)
      pool.push_back(tile_key(picture, tile_y + 4 * ((i / sets) % 2), first_x + (i % sets) + 4 * (i / sets)));
  endfunction

  // ordering checks over the whole run
  function automatic void check_order_rules();
    longint read_issue;
    longint header_issue;
    foreach (writes_done[i]) begin
      write_expect item;
      item = writes_done[i];
      foreach (u_memory.read_log[j]) begin
        axi_burst read;
        read = u_memory.read_log[j];
        if (read.address >= item.slot && read.address < item.slot + SLOT_BYTES
            && read.address_cycle >= item.data_address_cycle && read.address_cycle <= item.header_response_cycle)
          fail($sformatf("%s slot read at %h in cycle %0d while its write was in flight (data AW %0d, header B %0d)",
                         tile_name(item.tile.key), read.address, read.address_cycle, item.data_address_cycle,
                         item.header_response_cycle));
        read_issue = read_issue_cycle.exists(read.address_cycle) ? read_issue_cycle[read.address_cycle]
                                                                 : read.address_cycle;
        header_issue = write_issue_cycle.exists(item.header_address_cycle) ? write_issue_cycle[item.header_address_cycle]
                                                                           : item.header_address_cycle;
        if (read.address == item.group && read_issue > header_issue && read_issue <= item.header_response_cycle)
          fail($sformatf("header group %h read issued in cycle %0d (taken in %0d) while a header write to it waited for B (AW issued %0d, taken %0d, B %0d)",
                         item.group, read_issue, read.address_cycle, header_issue, item.header_address_cycle,
                         item.header_response_cycle));
        if (read.address >= item.slot && read.address < item.slot + SLOT_BYTES
            && read.address_cycle < item.data_address_cycle && read.last_cycle >= item.data_address_cycle)
          fail($sformatf("%s data AW in cycle %0d while a fill of the tile still had beats to receive (slot read at %h, AR %0d, last beat %0d)",
                         tile_name(item.tile.key), item.data_address_cycle, read.address, read.address_cycle,
                         read.last_cycle));
      end
    end
  endfunction

  // Slot reads must have the shape of a frame or field fill for the header of some version of the
  // tile. A picture 0 address below tile row 8 is a header, since tests keep tiles out of there.
  function automatic int slot_owner(address_t address);
    address_t start;
    longint index;
    for (int p = 0; p < PICTURES; p++) begin
      start = slot_address(planned_tile_base(p), 0, 0);
      if (address >= start && address < start + ADDR_BITS'(PICTURE_SLOT_BYTES)) begin
        index = longint'((address - start) / SLOT_BYTES);
        if (p == 0 && index < 8 * 256)
          return -1;
        return tile_key(p, int'(index / 256), int'(index % 256));
      end
    end
    return -1;
  endfunction

  function automatic bit fill_shape_fits(int beats_code, int first, int count, int page_room);
    int beats [2];
    int total;
    beats[0] = beats_code / 8;
    beats[1] = beats_code % 8;
    total = 2 * ((beats[0] > beats[1]) ? beats[0] : beats[1]);
    if (count == 1 && first < 2 * SUBTILE_BEATS_MAX && first / 2 < beats[first % 2])
      return 1'b1;
    if (first == 0 && total > 0 && (count == total || (total > page_room && count == page_room)))
      return 1'b1;
    if (first > 0 && first == page_room && total > page_room && first + count == total)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_fill_reads();
    int key;
    int first;
    int page_room;
    bit fits;
    bit unknown;
    address_t slot;
    foreach (u_memory.read_log[i]) begin
      axi_burst read;
      read = u_memory.read_log[i];
      key = slot_owner(read.address);
      if (key < 0 || !version_count.exists(key))
        continue;
      slot = slot_address(planned_tile_base(key >> 16), (key >> 8) & 255, key & 255);
      first = int'((read.address - slot) / BEAT_BYTES);
      page_room = int'((PAGE_BYTES - longint'(slot % PAGE_BYTES)) / BEAT_BYTES);
      fits = 1'b0;
      unknown = 1'b0;
      for (int v = 0; v < version_count[key]; v++) begin
        unknown |= version_unknown[version_index(key, v)];
        fits |= fill_shape_fits(version_beats[version_index(key, v)], first, read.beats, page_room);
      end
      if (!fits && !unknown)
        fail($sformatf("%s read at slot beat %0d of %0d beats in cycle %0d fits the header of no version",
                       tile_name(key), first, read.beats, read.address_cycle));
    end
  endfunction

  // Header reads answered with an error, or overtaken by a header write
  //
  // A header beat read with an error serves the fill waiting for it but is not kept in the header
  // cache, so the next fill of its group reads it again (RFC block interface, AXI transfers). So
  // is a beat whose read was outstanding when a header write to its group was issued (Where
  // requests meet). A read counts as outstanding from the cycle its ARVALID rises until its beat is
  // taken, and a write as issued in the cycle its AWVALID rises, because the memory decides when
  // either is accepted. The monitor follows every AR and R transfer and reads the rule for both
  // causes as follows, taking an overtaken read like an errored one.
  //
  // A header read is a single-beat read of a header group's address. When it ends with an error
  // response, its group is marked. A flush or a core reset empties the header cache, so neither
  // clears the mark. Only a later header read of the group does.
  //
  // The fill waiting for the errored beat is the one that issued the read, so its request was
  // accepted before that AR and is still unanswered. Reads are issued in order, and a fill reads
  // its slot only once it has its header, so that fill's slot reads are the first of the group
  // after the errored beat. They are one frame burst from slot beat 0 (with its second piece when
  // the burst is split at 4 KB), or the single beats 2k + parity of one field, as many as the
  // errored beat's entry gives. They may follow without another header read.
  //
  // Every other slot read of the group after the errored beat belongs to a later fill, the next
  // fill of the rule, and a header read of the group must come between. A header read issued after
  // the errored one was issued counts, even if it goes out before the errored beat returns, because
  // a fill that looked the group up meanwhile did not find it either and reads it itself.
  //
  // The ports show that the header cache lacks the group only when the errored read is the
  // group's sole header read since the oldest request of the group then open was accepted.
  // Otherwise an earlier beat may be held, so the group is not marked, and a note says so.
  class read_watch;
    address_t address;
    int beats;
    int taken;
    longint address_cycle;
    longint oldest_request;
    bit header;
    bit error;
    bit overtaken;
    beat_t data;
  endclass

  class header_error_mark;
    address_t group;
    longint address_cycle;
    longint done_cycle;
    beat_t data;
    fetch_request served;
    int served_key;
    bit served_frame;
    int served_next;
    int served_left;
    bit overtaken;
  endclass

  read_watch reads_watched [$];
  header_error_mark header_marks [longint];
  longint header_done_cycle [longint] = '{default: -1};
  int header_errors_marked /* verilator public_flat_rw */ = 0;
  int header_errors_served /* verilator public_flat_rw */ = 0;
  int header_errors_read_again /* verilator public_flat_rw */ = 0;
  int header_overtaken_marked /* verilator public_flat_rw */ = 0;
  int header_overtaken_served /* verilator public_flat_rw */ = 0;
  int header_overtaken_read_again /* verilator public_flat_rw */ = 0;

  longint header_error_beat_cycle /* verilator public_flat_rw */ = -1;
  bit header_error_beat_held /* verilator public_flat_rw */ = 1'b0;

  function automatic address_t planned_group_of(int key);
    return header_group_address(planned_hdr_base(key >> 16), (key >> 8) & 255, key & 255);
  endfunction

  // the group of a header read, or all ones for any other read
  function automatic address_t header_read_group(address_t address, int beats);
    address_t start;
    if (beats != 1 || slot_owner(address) >= 0)
      return '1;
    for (int p = 0; p < PICTURES; p++) begin
      start = ADDR_BITS'(planned_hdr_base(p)) * ADDR_BITS'(PAGE_BYTES);
      if (address >= start && address < start + ADDR_BITS'(PICTURE_HEADER_BYTES))
        return address;
    end
    return '1;
  endfunction

  function automatic longint oldest_open_request(address_t group);
    longint oldest;
    oldest = -1;
    foreach (outstanding[i])
      if (planned_group_of(outstanding[i].key) == group && (oldest < 0 || outstanding[i].accept_cycle < oldest))
        oldest = outstanding[i].accept_cycle;
    return oldest;
  endfunction

  function automatic fetch_request open_request(int key, longint before_cycle);
    foreach (outstanding[i])
      if (outstanding[i].key == key && outstanding[i].accept_cycle < before_cycle)
        return outstanding[i];
    return null;
  endfunction

  function automatic bit request_open(fetch_request request);
    foreach (outstanding[i])
      if (outstanding[i] == request)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string mark_cause(bit overtaken);
    return overtaken ? "overtaken by a header write" : "with an error";
  endfunction

  // a header write issued to a group whose header read is outstanding
  function automatic void header_write_issued(address_t group);
    foreach (reads_watched[i])
      if (reads_watched[i].header && reads_watched[i].address == group && reads_watched[i].taken == 0)
        reads_watched[i].overtaken = 1'b1;
    if (axi_arvalid && header_read_group(axi_araddr, int'(axi_arlen) + 1) == group)
      read_presented_overtaken = 1'b1;
  endfunction

  function automatic void header_read_done(read_watch read);
    header_error_mark mark;
    longint previous;
    bit overtaken;
    previous = header_done_cycle.exists(longint'(read.address)) ? header_done_cycle[longint'(read.address)] : -1;
    header_done_cycle[longint'(read.address)] = cycle;
    if (!read.error && !read.overtaken)
      return;
    overtaken = !read.error;
    if (read.error)
      header_error_beat_cycle = cycle;
    if (read.oldest_request < 0) begin
      note($sformatf("header group %h read %s in cycle %0d while no request of the group was open, so its next fill is not checked",
                     read.address, mark_cause(overtaken), cycle));
      return;
    end
    if (previous > read.oldest_request) begin
      note($sformatf("header group %h read %s in cycle %0d, but another read of the group ended in cycle %0d, after its oldest open request (accepted in cycle %0d), so its next fill is not checked",
                     read.address, mark_cause(overtaken), cycle, previous, read.oldest_request));
      return;
    end
    foreach (reads_watched[i])
      if (reads_watched[i].header && reads_watched[i].address == read.address) begin
        note($sformatf("header group %h read %s in cycle %0d is being read again since cycle %0d",
                       read.address, mark_cause(overtaken), cycle, reads_watched[i].address_cycle));
        return;
      end
    mark = new;
    mark.group = read.address;
    mark.address_cycle = read.address_cycle;
    mark.done_cycle = cycle;
    mark.data = read.data;
    mark.served = null;
    mark.served_key = -1;
    mark.served_frame = 1'b0;
    mark.served_next = -1;
    mark.served_left = 0;
    mark.overtaken = overtaken;
    header_marks[longint'(read.address)] = mark;
    if (overtaken)
      header_overtaken_marked++;
    else
      header_errors_marked++;
  endfunction

  function automatic void slot_read_after_error(header_error_mark mark, int key, int first, int beats);
    fetch_request request;
    logic [63:0] entry;
    int field_count [2];
    int total;

    // the rest of the fill that the errored beat serves
    if (mark.served != null && mark.served_next >= 0 && key == mark.served_key && first == mark.served_next
        && request_open(mark.served)) begin
      if (mark.served_frame) begin
        mark.served_left -= beats;
        mark.served_next = (mark.served_left > 0) ? first + beats : -1;
      end else begin
        mark.served_left--;
        mark.served_next = (mark.served_left > 0 && beats == 1) ? first + 2 : -1;
      end
      return;
    end

    // its first slot read
    if (mark.served == null && (first == 0 || (first == 1 && beats == 1))) begin
      request = open_request(key, mark.address_cycle);
      if (request != null) begin
        entry = mark.data[64*(key & 3) +: 64];
        field_count[0] = field_beats(int'(entry[10:0]));
        field_count[1] = field_beats(int'(entry[27:17]));
        mark.served = request;
        mark.served_key = key;
        mark.served_frame = beats > 1;
        if (mark.served_frame) begin
          total = 2 * ((field_count[0] > field_count[1]) ? field_count[0] : field_count[1]);
          mark.served_left = total - beats;
          mark.served_next = (mark.served_left > 0) ? beats : -1;
        end else begin
          mark.served_left = field_count[first] - 1;
          mark.served_next = (mark.served_left > 0) ? first + 2 : -1;
        end
        if (mark.overtaken)
          header_overtaken_served++;
        else
          header_errors_served++;
        return;
      end
    end

    fail($sformatf("%s slot read at beat %0d of %0d beats in cycle %0d without a header read since header group %h was read %s (AR in cycle %0d, R in cycle %0d); %s, so the next fill of the group must read the header again",
                   tile_name(key), first, beats, cycle, mark.group, mark_cause(mark.overtaken), mark.address_cycle,
                   mark.done_cycle,
                   (mark.served == null) ? "no fill was served from that beat yet, and this read serves no request accepted before it"
                                         : $sformatf("that beat served the fill of %s", tile_name(mark.served_key))));
    header_marks.delete(longint'(mark.group));
  endfunction

  function automatic void read_issued(address_t address, int beats);
    read_watch read;
    address_t group;
    address_t slot;
    int key;
    read = new;
    read.address = address;
    read.beats = beats;
    read.taken = 0;
    read.address_cycle = cycle;
    read.error = 1'b0;
    read.overtaken = read_presented_overtaken;
    read_presented_overtaken = 1'b0;
    read.data = '0;
    read.oldest_request = -1;
    group = header_read_group(address, beats);
    read.header = group != '1;
    if (read.header) begin
      read.oldest_request = oldest_open_request(group);
      if (header_marks.exists(longint'(group))) begin
        if (header_marks[longint'(group)].overtaken)
          header_overtaken_read_again++;
        else
          header_errors_read_again++;
        header_marks.delete(longint'(group));
      end
    end else begin
      key = slot_owner(address);
      if (key >= 0 && header_marks.exists(longint'(planned_group_of(key)))) begin
        slot = slot_address(planned_tile_base(key >> 16), (key >> 8) & 255, key & 255);
        slot_read_after_error(header_marks[longint'(planned_group_of(key))], key, int'((address - slot) / BEAT_BYTES),
                              beats);
      end
    end
    reads_watched.push_back(read);
  endfunction

  // An errored header beat fails the fill of whichever tile of its group waits for it, in every
  // field. An errored slot beat fails its own field.
  function automatic void read_error_taken(read_watch read);
    int key;
    address_t slot;
    int slot_beat;
    int keys [int];
    read_errors_taken++;
    read_error_cycle = cycle;
    if (read.header) begin
      foreach (outstanding[i])
        if (planned_group_of(outstanding[i].key) == read.address)
          keys[outstanding[i].key] = 1;
      foreach (keys[k])
        open_failed_fill(k, 2'b11);
      return;
    end
    key = slot_owner(read.address);
    if (key < 0)
      return;
    slot = slot_address(planned_tile_base(key >> 16), (key >> 8) & 255, key & 255);
    slot_beat = int'((read.address - slot) / BEAT_BYTES) + read.taken;
    open_failed_fill(key, (slot_beat % 2 == 0) ? 2'b01 : 2'b10);
  endfunction

  // AW before AR before R, so that a read issued at the edge that ends an errored header read is
  // not taken for a read after it, and a read presented in the cycle a header write to its group
  // is presented counts as outstanding
  always @(posedge core_clk) begin
    read_watch read;
    address_t group;
    if (header_error_beat_cycle >= 0 && cycle == header_error_beat_cycle + 1)
      header_error_beat_held = !axi_rready;
    if (!core_rst_n) begin
      reads_watched.delete();
      read_valid_since = -1;
      write_valid_since = -1;
      read_presented_overtaken = 1'b0;
    end else begin
      if (axi_awvalid && write_valid_since < 0) begin
        write_valid_since = cycle;
        group = header_read_group(axi_awaddr, int'(axi_awlen) + 1);
        if (group != '1)
          header_write_issued(group);
      end
      if (axi_awvalid && axi_awready) begin
        write_issue_cycle[cycle] = write_valid_since;
        write_valid_since = -1;
      end
      if (axi_arvalid && read_valid_since < 0)
        read_valid_since = cycle;
      if (axi_arvalid && axi_arready) begin
        read_issue_cycle[cycle] = read_valid_since;
        read_valid_since = -1;
        read_issued(axi_araddr, int'(axi_arlen) + 1);
      end
      if (axi_rvalid && axi_rready && reads_watched.size() > 0 && axi_rresp[1])
        read_error_taken(reads_watched[0]);
      if (axi_rvalid && axi_rready && reads_watched.size() > 0) begin
        read = reads_watched[0];
        if (read.taken == 0)
          read.data = axi_rdata;
        read.taken++;
        read.error |= axi_rresp[1];
        if (read.taken == read.beats) begin
          void'(reads_watched.pop_front());
          if (read.header)
            header_read_done(read);
        end
      end
    end
  end

  task automatic finish_run();
    drain_write_log();
    check_order_rules();
    check_fill_reads();
    error_count += u_memory.error_count + u_ring.error_count;
    if (rows_unchecked > 0)
      note($sformatf("%0d rows answered from fills with a read error, or in their window, were not compared", rows_unchecked));
    if (header_overtaken_marked > 0)
      note($sformatf("header reads overtaken by a header write: %0d marked, %0d served their fill, %0d groups read again",
                     header_overtaken_marked, header_overtaken_served, header_overtaken_read_again));
    $display("SUMMARY %s: %0d requests answered, %0d tiles written, %0d memory reads, %0d memory writes, %0d cycles",
             test_name, responses_checked, writes_done.size(), u_memory.read_log.size(), writes_done.size(), cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Test procedures live in a class so that each is compiled once rather than copied into its callers.
  class bench;
    // ring access
    static task ring_access(bit write, int address, logic [REG_DATA_BITS-1:0] data, output logic [2:0] status,
                               output logic [REG_DATA_BITS-1:0] read_data, input int node = 0,
                               input bit response = 1'b0);
      longint issue_cycle;
      issue_cycle = cycle;
      command_write = write;
      command_response = response;
      command_node = 2'(node);
      command_address = REG_ADDR_BITS'(address);
      command_data = data;
      command_valid = 1'b1;
      wait (command_done);
      status = command_status;
      read_data = command_read_data;
      command_valid = 1'b0;
      wait (!command_done);
      if (node == 0 && !response)
        follow_status(write, address, data, status, read_data, issue_cycle);
    endtask

    // An access that a core reset met may have been made before or after it, so its effect on the
    // flag is open and a STATUS read is not compared.
    static function void follow_status(bit write, int address, logic [REG_DATA_BITS-1:0] data, logic [2:0] status,
                                       logic [REG_DATA_BITS-1:0] read_data, longint issue_cycle);
      int idle;
      int made;
      bit reset_met;
      bit response_owed;
      reset_met = last_core_reset_cycle >= issue_cycle;
      response_owed = last_answered_cycle < issue_cycle;
      if (write) begin
        made = (status == 3'd7 || (status == 3'd0 && reset_met)) ? -1 : (status == 3'd0) ? 1 : 0;
        idle = base_write_idle;
        if (idle < 0 && response_owed)
          idle = 0;
        else if (idle < 0 && last_busy_cycle < issue_cycle)
          idle = 1;
        status_model.write(address, data, idle, made);
      end else if (address == REG_STATUS && status == 3'd0 && !reset_met) begin
        if (response_owed && read_data[0])
          fail($sformatf("STATUS %h: idle while a fetch request waited for its response over the whole access",
                         read_data));
        if (!status_model.agrees(read_data))
          fail($sformatf("STATUS %h: base_refused %0d, expected %0d", read_data, read_data[STATUS_BASE_REFUSED],
                         status_model.value));
      end
    endfunction

    static task ring_write(int address, logic [REG_DATA_BITS-1:0] data, int expected_status = 0);
      logic [2:0] status;
      logic [REG_DATA_BITS-1:0] read_data;
      ring_access(1'b1, address, data, status, read_data);
      if (status != 3'(expected_status))
        fail($sformatf("ring write of %h to %h: expected status %0d, got %0d", data, address, expected_status, status));
    endtask

    static task ring_read(int address, output logic [REG_DATA_BITS-1:0] data, input int expected_status = 0);
      logic [2:0] status;
      ring_access(1'b0, address, '0, status, data);
      if (status != 3'(expected_status))
        fail($sformatf("ring read of %h: expected status %0d, got %0d", address, expected_status, status));
    endtask

    static task ring_expect(int address, logic [REG_DATA_BITS-1:0] expected, input int expected_status = 0);
      logic [REG_DATA_BITS-1:0] data;
      ring_read(address, data, expected_status);
      if (address == REG_STATUS)
        expected[STATUS_BASE_REFUSED] = status_model.value;
      if (data != expected)
        fail($sformatf("register %h: expected %h, got %h", address, expected, data));
    endtask

    // Bases are taken only while the core is idle, so the bench lets its own work end first.
    static task program_bases();
      if (!quiet())
        wait_quiet();
      choose_bases();
      for (int p = 0; p < PICTURES; p++) begin
        ring_write(REG_TILE_BASE + p, 32'(tile_base[p]));
        ring_write(REG_HDR_BASE + p, 32'(hdr_base[p]));
      end
      bases_programmed = 1'b1;
    endtask

    // waits
    static task wait_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    static function int writes_open();
      int count;
      count = 0;
      foreach (writes_pending[i])
        if (!(writes_pending[i].error && writes_pending[i].bursts_seen == writes_pending[i].bursts))
          count++;
      return count;
    endfunction

    static function bit quiet();
      return request_queue.size() == 0 && driving == null && outstanding.size() == 0 && recon_queue.size() == 0
          && recon_current == null && writes_open() == 0 && !u_memory.busy();
    endfunction

    static task wait_quiet(int limit = 20000);
      longint start;
      start = cycle;
      while (!quiet()) begin
        @(posedge core_clk);
        if (cycle - start > limit) begin
          fail($sformatf("not quiet after %0d cycles: %0d queued, %0d outstanding, %0d tiles queued, %0d writes pending, memory busy %0d",
                         limit, request_queue.size() + (driving != null), outstanding.size(),
                         recon_queue.size() + (recon_current != null), writes_pending.size(), u_memory.busy()));
          finish_run();
        end
      end
      wait_cycles(4);
    endtask

    // core reset, with accesses presented from the first edge after release
    static task core_reset(int low_cycles, bit with_memory, bit access_after, int release_fetch = -1,
                           tile_write release_tile = null);
      int key;
      realtime fall_time;
      memory_follows_core = with_memory;
      #(period_ns * 0.3);
      if (!with_memory && u_memory.busy())
        fail("core reset with the memory left running while a transaction is in flight");
      core_rst_n = 1'b0;
      fall_time = $realtime;
      reset_fall_cycle = cycle;

      // work that the reset cuts
      drain_write_log();
      foreach (writes_pending[i])
        mark_latest_unknown(writes_pending[i].tile.key);
      writes_pending.delete();
      second_burst_owner = null;
      if (recon_pair > 0) begin
        mark_latest_unknown(recon_current.key);
        recon_current = null;
        recon_pair = 0;
      end
      outstanding.delete();
      close_failed_fills();
      driving = null;
      if (recon_current != null)
        recon_queue.push_front(recon_current);
      recon_current = null;
      for (int i = request_queue.size() - 1; i >= 0; i--)
        if ((request_queue[i].key >> 16) != 0)
          request_queue.delete(i);
      for (int i = recon_queue.size() - 1; i >= 0; i--)
        if ((recon_queue[i].key >> 16) != 0)
          recon_queue.delete(i);
      requests_accepted = 0;
      tiles_accepted = 0;
      drain_cycle = -1;
      for (int p = 1; p < PICTURES; p++) begin
        tile_base[p] = '0;
        hdr_base[p] = '0;
      end
      bases_programmed = 1'b0;

      // Callers start the reset at any phase of core_clk, so the release, 0.3 of a period after an
      // edge, waits until low_cycles whole periods have passed since the fall.
      do
        @(posedge core_clk);
      while ($realtime + period_ns * 0.3 < fall_time + low_cycles * period_ns - 0.001);
      if (!with_memory && u_memory.busy())
        fail("memory saw a transaction while the core was in reset");
      if (access_after) begin
        if (release_tile != null)
          recon_queue.push_front(release_tile);
        if (release_fetch >= 0)
          fetch(release_fetch, random_range(0, 15), 1'(random32()));
        if (recon_queue.size() == 0)
          write_tile(tile_key(0, 200 + random_range(0, 3), random_range(0, 255)), PATTERN_SMOOTH);
        if (request_queue.size() == 0)
          fetch(tile_key(0, 201, random_range(0, 255)), random_range(0, 15), 1'(random32()));
        expect_recon_at_release = 1'b1;
        expect_fetch_at_release = 1'b1;
      end
      #(period_ns * 0.3);
      core_rst_n = 1'b1;
      last_progress_cycle = cycle;
    endtask

    static task random_memory(int busy_percent);
      u_memory.ready_percent = 100 - random_range(0, busy_percent);
      u_memory.read_gap_percent = random_range(0, busy_percent / 2);
      u_memory.read_latency_min = random_range(1, 10);
      u_memory.read_latency_max = u_memory.read_latency_min + random_range(0, 40);
      u_memory.write_latency_min = random_range(1, 10);
      u_memory.write_latency_max = u_memory.write_latency_min + random_range(0, 40);
    endtask

    static task quick_memory();
      u_memory.ready_percent = 100;
      u_memory.read_gap_percent = 0;
      u_memory.read_latency_min = 1;
      u_memory.read_latency_max = 1;
      u_memory.write_latency_min = 1;
      u_memory.write_latency_max = 1;
      u_memory.snapshot_percent = 0;
    endtask

    // steps shared by the tests
    static function tile_write queue_tile(int key, pattern_t pattern);
      write_tile(key, pattern);
      return recon_queue[$];
    endfunction

    static task wait_first_pair(tile_write tile);
      longint start;
      start = cycle;
      while (tile.first_cycle < 0) begin
        @(posedge core_clk);
        if (cycle - start > 5000) begin
          fail($sformatf("first row pair of %s not taken", tile_name(tile.key)));
          finish_run();
        end
      end
    endtask

    // contents placed in memory by the bench, for the decoder alone
    static function void preload_tile(int key, row_t rows [TILE_ROWS]);
      tile_image image;
      address_t slot;
      beat_t entry_beat;
      logic [STRB_BITS-1:0] strobes;
      ensure_versions(key);
      if (version_count[key] > 1)
        fail($sformatf("preload of %s, which was written before", tile_name(key)));
      image = new(rows);
      version_beats[version_index(key, 0)] = 8 * image.beats_used[0] + image.beats_used[1];
      for (int r = 0; r < TILE_ROWS; r++)
        version_rows[version_index(key, 0) * TILE_ROWS + r] = rows[r];
      slot = slot_of(key);
      for (int b = 0; b < SLOT_BEATS; b++)
        u_memory.poke(slot + ADDR_BITS'(b * BEAT_BYTES), image.beats[b], '1);
      entry_beat = '0;
      entry_beat[64*(key & 3) +: 64] = image.entry;
      strobes = '0;
      strobes[8*(key & 3) +: 8] = 8'hff;
      u_memory.poke(group_of(key), entry_beat, strobes);
    endfunction

    static function axi_burst first_slot_read(int key, longint after_cycle);
      address_t slot;
      slot = slot_of(key);
      foreach (u_memory.read_log[i])
        if (u_memory.read_log[i].address >= slot && u_memory.read_log[i].address < slot + SLOT_BYTES
            && u_memory.read_log[i].address_cycle >= after_cycle)
          return u_memory.read_log[i];
      return null;
    endfunction

    static function int fill_cycles(fetch_request request);
      axi_burst read;
      read = first_slot_read(request.key, request.accept_cycle);
      if (read == null) begin
        fail($sformatf("no slot read for the fill of %s", tile_name(request.key)));
        return 0;
      end
      return int'(request.response_cycle - read.first_cycle);
    endfunction

    // sixteen tiles, one in every set
    static function void one_per_set(output int keys [16]);
      for (int i = 0; i < 16; i++)
        keys[i] = tile_key(i % 4, 8 + i / 4, 4 * random_range(0, 60) + i % 4);
    endfunction

    static task make_resident(int keys [16]);
      foreach (keys[i])
        write_tile(keys[i], pattern_t'(random_range(0, PATTERN_COUNT - 1)));
      wait_quiet();
      foreach (keys[i])
        fetch(keys[i], random_range(0, 15), 1'b0);
      wait_quiet();
    endtask

    static task run_traffic(int cycles, int busy_percent);
      int step;
      step = cycles / 4;
      traffic_on = 1'b1;
      for (int i = 0; i < 4; i++) begin
        random_memory(busy_percent);
        wait_cycles(step);
      end
      traffic_on = 1'b0;
      note($sformatf("traffic over %0d tiles: %0d requests and %0d tiles so far", pool.size(), requests_accepted,
                     tiles_accepted));
      wait_quiet();
    endtask

    // the model against its own decoder and the lengths that the patterns are built for
    static function void check_model();
      row_t rows [TILE_ROWS];
      row_t field_rows [SUBTILE_ROWS];
      tile_image image;
      for (int k = 0; k < 2 * PATTERN_COUNT; k++) begin
        make_tile(pattern_t'(k % PATTERN_COUNT), rows);
        image = new(rows);
        for (int parity = 0; parity < 2; parity++) begin
          decode_field(image.field_bits[parity], image.length[parity], image.raw[parity], field_rows);
          for (int j = 0; j < SUBTILE_ROWS; j++)
            if (field_rows[j] != rows[2*j + parity])
              fail($sformatf("model decodes pattern %0d field %0d row %0d wrongly", k % PATTERN_COUNT, parity, j));
          case (pattern_t'(k % PATTERN_COUNT))
            PATTERN_WIDEST_ROW:
              if (image.length[parity] != PACKED_ROW_MAX + 7 * ROW_HEADER_BITS || image.raw[parity])
                fail($sformatf("widest-row pattern packs to %0d bits", image.length[parity]));
            PATTERN_EXACT_LIMIT:
              if (image.length[parity] != SUBTILE_RAW_BITS || image.raw[parity])
                fail($sformatf("exact-limit pattern packs to %0d bits, raw %0d", image.length[parity], image.raw[parity]));
            PATTERN_JUST_RAW:
              if (!image.raw[parity])
                fail("just-raw pattern stays packed");
            default: ;
          endcase
        end
      end
    endfunction

    // stream of hits for the throughput figure
    static task test_workload();
      int resident [16];
      logic [REG_DATA_BITS-1:0] hits_before;
      logic [REG_DATA_BITS-1:0] hits_after;
      longint first_response;
      longint last_response;
      int latency;
      int stream;
      real rows_per_cycle;
      stream = 256;
      watchdog_cycles = 80000;
      program_bases();

      // fills and compression ahead of the stream
      random_memory(30);
      one_per_set(resident);
      make_resident(resident);

      quick_memory();
      request_gap_percent = 0;
      response_stall_percent = 0;
      ring_read(REG_HIT_COUNT, hits_before);
      keep_finished = 1'b1;
      finished.delete();
      for (int i = 0; i < stream; i++)
        fetch(resident[random_range(0, 15)], random_range(0, 15), 1'(random32()));
      wait_quiet();
      keep_finished = 1'b0;
      ring_read(REG_HIT_COUNT, hits_after);
      if (hits_after - hits_before != stream)
        fail($sformatf("HIT_COUNT rose by %0d over a stream of %0d hits", hits_after - hits_before, stream));
      if (finished.size() != stream) begin
        fail($sformatf("%0d of %0d stream responses seen", finished.size(), stream));
      end else begin
        first_response = finished[0].response_cycle;
        last_response = finished[stream - 1].response_cycle;
        latency = int'(finished[0].response_cycle - finished[0].accept_cycle);
        rows_per_cycle = 2.0 * stream / real'(last_response - first_response + 1);
        note($sformatf("hit latency %0d cycles from the accepting edge to the taking edge, %0d responses in %0d cycles",
                       latency, stream, last_response - first_response + 1));
        if (latency > 6)
          fail($sformatf("hit answered %0d cycles after acceptance, limit 6", latency));
        $display("FIGURE fetch_rows_per_cycle %0.2f", rows_per_cycle);
      end

      tile_stream();

      // misses and compression after the stream
      foreach (resident[i])
        pool.push_back(resident[i]);
      pool_sets(1, 20, 8, 24, 4);
      traffic_fetch_percent = 50;
      traffic_write_percent = 8;
      run_traffic(3000, 20);
    endtask

    // Rows built field row by field row, every residual within -spread to +spread, or with
    // full_width set, every residual needing all ten bits
    static function void stream_tile(int spread, bit full_width, output row_t rows [TILE_ROWS]);
      int offsets [ROW_SAMPLES];
      row_t above;
      for (int parity = 0; parity < 2; parity++) begin
        above = flat_row(PREDICT_FIRST);
        for (int j = 0; j < SUBTILE_ROWS; j++) begin
          foreach (offsets[i]) begin
            if (full_width)
              offsets[i] = random_chance(50) ? random_range(256, 511) : -random_range(256, 512);
            else
              offsets[i] = random_range(-spread, spread);
          end
          rows[2*j + parity] = offset_row(above, offsets);
          above = rows[2*j + parity];
        end
      end
    endfunction

    static function int longest_row(row_t rows [TILE_ROWS]);
      logic [PACKED_ROW_MAX-1:0] packed_bits;
      int length;
      int longest;
      longest = 0;
      for (int r = 0; r < TILE_ROWS; r++) begin
        length = pack_row(rows[r], (r < 2) ? flat_row(PREDICT_FIRST) : rows[r - 2], packed_bits);
        if (length > longest)
          longest = length;
      end
      return longest;
    endfunction

    // raw bits over the stored field lengths, width codes included
    static function real compression_ratio(tile_write tiles [$]);
      real raw_bits;
      real stored_bits;
      raw_bits = 0.0;
      stored_bits = 0.0;
      foreach (tiles[t]) begin
        raw_bits += real'(TILE_ROWS * ROW_BITS);
        stored_bits += real'(tiles[t].image.length[0] + tiles[t].image.length[1]);
      end
      return raw_bits / stored_bits;
    endfunction

    // Counts from the first pair taken to the last. The tiles must be queued on an idle port, so
    // that the count of pairs taken gives the pair index.
    static task measure_stream(int pairs, int limit, output longint elapsed);
      longint start;
      stream_expected = pairs;
      stream_pairs = 0;
      stream_first_cycle = -1;
      stream_last_cycle = -1;
      stream_lead_waits = 0;
      stream_start_waits = 0;
      stream_inner_waits = 0;
      stream_idle_cycles = 0;
      stream_on = 1'b1;
      start = cycle;
      while (stream_pairs < stream_expected && cycle - start <= limit)
        @(posedge core_clk);
      stream_on = 1'b0;
      elapsed = stream_last_cycle - stream_first_cycle + 1;
      if (stream_pairs < stream_expected) begin
        fail($sformatf("tile stream: %0d of %0d row pairs taken within %0d cycles", stream_pairs, stream_expected,
                       limit));
        finish_run();
      end
      if (stream_idle_cycles > 0)
        fail($sformatf("tile stream: recon_valid low in %0d cycles between the first pair and the last",
                       stream_idle_cycles));
    endtask

    // Back-to-back tiles on the reconstruction port for the compressor figure. Every residual is
    // -3 to +3, so no row packs to more than 64 bits and the stream compresses about 2.6:1, just
    // above the 2.5:1 that the rate needs. The pair buffer hides each tile's rewrite grant, so the
    // port must take a pair in every cycle. Each write is answered 24 cycles after its last beat,
    // the write response latency that the rate is specified for.
    static task tile_stream();
      tile_write tiles [$];
      row_t rows [TILE_ROWS];
      int count;
      longint elapsed;
      real ratio;
      count = 32;
      quick_memory();
      u_memory.write_latency_min = 24;
      u_memory.write_latency_max = 24;
      recon_gap_percent = 0;

      // tiles that no request reads, in a tile row of their own
      for (int t = 0; t < count; t++) begin
        stream_tile(3, 1'b0, rows);
        if (longest_row(rows) > 64)
          fail($sformatf("tile stream tile %0d has a row of %0d bits", t, longest_row(rows)));
        tiles.push_back(new_write(tile_key(2, 48, t), rows));
        recon_queue.push_back(tiles[$]);
      end

      measure_stream(count * SUBTILE_ROWS, 20 * count * SUBTILE_ROWS + 1000, elapsed);
      ratio = compression_ratio(tiles);
      note($sformatf("tile stream: %0d row pairs of %0d tiles in %0d cycles, %0d cycles lost at %0d tile starts, %0d within tiles, first pair taken after %0d waiting cycles",
                     stream_pairs, count, elapsed, stream_start_waits, count - 1, stream_inner_waits,
                     stream_lead_waits));
      note($sformatf("tile stream: compression ratio %0.2f:1, %0d raw bits stored in %0.0f", ratio,
                     count * TILE_ROWS * ROW_BITS, real'(count * TILE_ROWS * ROW_BITS) / ratio));

      // Content that packs better would flatter the figure.
      if (ratio > 2.7)
        fail($sformatf("tile stream content compresses %0.2f:1, more than the 2.7:1 that the figure is meant for", ratio));
      if (stream_lead_waits + stream_start_waits + stream_inner_waits > 0)
        fail($sformatf("tile stream: recon_ready low in %0d cycles with recon_valid high, expected one pair taken every cycle",
                       stream_lead_waits + stream_start_waits + stream_inner_waits));
      if (stream_idle_cycles == 0)
        $display("FIGURE compressor_pairs_per_cycle %0.2f", real'(stream_pairs) / real'(elapsed));
      wait_quiet();
    endtask

    // misses, victims, page splits, formats and fill rate
    static task test_miss();
      int keys [$];
      int key;
      row_t rows [TILE_ROWS];
      int page_x [6] = '{12, 25, 38, 51, 76, 11};
      pattern_t patterns [5] = '{PATTERN_RANDOM, PATTERN_WIDEST_ROW, PATTERN_EXACT_LIMIT, PATTERN_JUST_RAW, PATTERN_SMOOTH};
      watchdog_cycles = 80000;
      program_bases();
      random_memory(40);

      // never written, and the last rows of a tile
      key = tile_key(1, 40, 7);
      fetch(key, 0, 1'b0);
      fetch(key, 15, 1'b0);
      fetch(key, 14, 1'b1);
      fetch(key, 15, 1'b1);
      fetch(key, 13, 1'b1);
      wait_quiet();

      // slots across a 4 KB boundary, written and read as frame and as field fills
      foreach (page_x[i]) begin
        write_tile(tile_key(i % 4, 9 + i, page_x[i]), PATTERN_NOISY);
        write_tile(tile_key(i % 4, 30 + i, page_x[i]), PATTERN_RANDOM);
      end
      wait_quiet();
      foreach (page_x[i]) begin
        fetch(tile_key(i % 4, 9 + i, page_x[i]), random_range(0, 15), 1'b0);
        fetch(tile_key(i % 4, 30 + i, page_x[i]), 2 * random_range(0, 7), 1'b1);
        fetch(tile_key(i % 4, 30 + i, page_x[i]), 2 * random_range(0, 7) + 1, 1'b1);
      end
      wait_quiet();

      // formats from the model alone, then the same rows through the compressor
      foreach (patterns[i]) begin
        make_tile(patterns[i], rows);
        key = tile_key(2, 50, 100 + 4 * i);
        preload_tile(key, rows);
        fetch(key, random_range(0, 15), 1'b0);
        fetch(key, 14, 1'b1);
        fetch(key, 3, 1'b1);
        keys.push_back(key);
        key = tile_key(2, 51, 100 + 4 * i);
        recon_queue.push_back(new_write(key, rows));
      end
      wait_quiet();
      foreach (keys[i])
        fetch(tile_key(2, 51, 100 + 4 * i), random_range(0, 15), 1'(random32()));
      wait_quiet();

      // six tiles in one set, hits under misses, two requests to one tile
      keys.delete();
      for (int i = 0; i < 6; i++) begin
        keys.push_back(tile_key(3, 64 + 4 * (i % 2), 5 + 4 * i));
        write_tile(keys[i], pattern_t'(random_range(0, PATTERN_COUNT - 1)));
      end
      wait_quiet();
      for (int round = 0; round < 4; round++) begin
        for (int i = 0; i < 6; i++) begin
          key = keys[random_range(0, 5)];
          fetch(key, random_range(0, 15), 1'(random32()));
          if (random_chance(30))
            fetch(key, random_range(0, 15), 1'(random32()));
        end
        wait_cycles(random_range(0, 60));
      end
      wait_quiet();

      fill_rate();

      // misses against a slow and busy memory
      pool_sets(0, 12, 40, 20, 3);
      traffic_fetch_percent = 40;
      traffic_write_percent = 6;
      run_traffic(3000, 60);
    endtask

    static function tile_write new_write(int key, row_t rows [TILE_ROWS]);
      tile_write tile;
      tile = new;
      tile.key = key;
      tile.image = new(rows);
      tile.first_cycle = -1;
      return tile;
    endfunction

    // same-parity field fills, each at one row per lane per cycle
    static task fill_rate();
      int keys [8];
      int single;
      int each [4];
      int bound;
      for (int i = 0; i < 8; i++) begin
        keys[i] = tile_key(3, 60, 40 + i);
        write_tile(keys[i], PATTERN_SMOOTH);
      end
      quick_memory();
      wait_quiet();

      // bottom fields first, so that headers and lines are in place
      foreach (keys[i])
        fetch(keys[i], 1, 1'b1);
      wait_quiet();

      keep_finished = 1'b1;
      finished.delete();
      fetch(keys[0], 0, 1'b1);
      wait_quiet();
      single = fill_cycles(finished[0]);

      finished.delete();
      for (int i = 1; i <= 4; i++)
        fetch(keys[i], 0, 1'b1);
      wait_quiet();
      keep_finished = 1'b0;
      for (int i = 0; i < 4; i++)
        each[i] = fill_cycles(finished[i]);

      // A lane that shares its bank with another same-parity lane writes every other cycle, which
      // costs 8 cycles over the eight rows of a field. Half of that is the bound.
      bound = single + 4;
      note($sformatf("field fill, first slot beat to response: one fill %0d cycles, four same-parity fills %0d %0d %0d %0d, bound %0d",
                     single, each[0], each[1], each[2], each[3], bound));
      foreach (each[i])
        if (each[i] > bound)
          fail($sformatf("same-parity field fill %0d took %0d cycles, bound %0d", i, each[i], bound));
    endtask

    // new read latency once a tile's next slot reads have been issued
    static task latency_after_reads(int key, int reads, int latency, longint start);
      address_t slot;
      int issued;
      slot = slot_of(key);
      issued = 0;
      while (issued < reads) begin
        @(negedge core_clk);
        if (axi_arvalid && axi_arready && axi_araddr >= slot && axi_araddr < slot + SLOT_BYTES)
          issued++;
        if (cycle - start > 2000) begin
          fail($sformatf("%0d of %0d slot reads of %s seen", issued, reads, tile_name(key)));
          finish_run();
        end
      end
      @(negedge core_clk);
      u_memory.read_latency_min = latency;
      u_memory.read_latency_max = latency;
    endtask

    // Two same-parity field fills whose lanes want one bank in the same cycle. Lanes whose rows
    // start an even number of cycles apart meet on a bank, and the younger must wait. The first
    // fill's longer memory latency sets that distance, and held responses keep fetch reads off the
    // banks. A frame fill needs both lanes, so its AR shows when the second fill wrote its last
    // row. Each case runs again with the first fill on the other field as the reference.
    static task test_same_bank_fills();
      pattern_t firsts [2] = '{PATTERN_FLAT, PATTERN_SMOOTH};
      pattern_t seconds [4] = '{PATTERN_FLAT, PATTERN_SMOOTH, PATTERN_NOISY, PATTERN_JUST_RAW};
      int keys [4];
      row_t first_rows [TILE_ROWS];
      row_t second_rows [TILE_ROWS];
      row_t flat_rows [TILE_ROWS];
      tile_image first_image;
      int resident;
      int round;
      int frame_wait [2];
      int lost;
      int pairs;
      int delayed [2];
      int tally [int];
      longint start;
      watchdog_cycles = 200000;
      program_bases();
      quick_memory();
      resident = tile_key(1, 101, 3);
      write_tile(resident, PATTERN_SMOOTH);
      wait_quiet();
      fetch(resident, 0, 1'b0);
      wait_quiet();

      round = 0;
      pairs = 0;
      delayed = '{0, 0};
      foreach (firsts[f]) begin
        foreach (seconds[s]) begin
          for (int latency = 1; latency <= 6; latency++) begin
            // The first tile has the same rows in both fields, so its fill runs alike on either.
            make_tile(firsts[f], first_rows);
            for (int j = 0; j < SUBTILE_ROWS; j++)
              first_rows[2*j + 1] = first_rows[2*j];
            first_image = new(first_rows);
            make_tile(seconds[s], second_rows);
            make_tile(PATTERN_FLAT, flat_rows);

            // A short fill of the other field ahead of the first one holds the lane that an idle
            // block gives first, so that the pair also meets with its lanes the other way round.
            // The second fill then waits for that lane, about eight cycles, so the first fill's
            // latency grows by as much to keep the two fills' rows overlapping.
            for (int ahead = 0; ahead < 2; ahead++) begin
              for (int field = 0; field < 2; field++) begin
                for (int i = 0; i < 4; i++)
                  keys[i] = tile_key(1, 100 + 4 * (round / 60), 4 * (round % 60) + i);
                preload_tile(keys[0], first_rows);
                preload_tile(keys[1], second_rows);
                preload_tile(keys[2], flat_rows);
                preload_tile(keys[3], flat_rows);
                quick_memory();

                // header group into the header cache
                fetch(keys[0], 1 - field, 1'b1);
                wait_quiet();

                // held hits take every response entry
                response_stall_percent = 100;
                for (int i = 0; i < RESPONSE_FIFO_DEPTH; i++)
                  fetch(resident, 2 * random_range(0, 7), 1'b1);
                wait_cycles(12);

                // first fill at the long latency, the others at one cycle
                start = cycle;
                if (ahead == 1)
                  fetch(keys[3], 1 - field, 1'b1);
                fetch(keys[0], field, 1'b1);
                fetch(keys[1], 0, 1'b1);
                fetch(keys[2], 0, 1'b0);
                if (ahead == 1) begin
                  latency_after_reads(keys[3], 1, latency + 8, start);
                end else begin
                  u_memory.read_latency_min = latency;
                  u_memory.read_latency_max = latency;
                end
                latency_after_reads(keys[0], first_image.beats_used[field], 1, start);

                while (first_slot_read(keys[2], start) == null || u_memory.busy()) begin
                  @(posedge core_clk);
                  if (cycle - start > 3000) begin
                    fail($sformatf("no slot read of %s while responses were held", tile_name(keys[2])));
                    finish_run();
                  end
                end
                wait_cycles(30);
                response_stall_percent = 0;
                wait_quiet();
                frame_wait[field] = int'(first_slot_read(keys[2], start).address_cycle
                                         - last_slot_beat(keys[1], start, cycle));

                // every row of the tiles
                for (int i = 0; i < 4; i++)
                  for (int r = 0; r < TILE_ROWS; r += 2)
                    fetch(keys[i], r, 1'b0);
                wait_quiet();
                round++;
              end

              lost = frame_wait[0] - frame_wait[1];
              pairs++;
              tally[lost] = tally.exists(lost) ? tally[lost] + 1 : 1;
              if (lost > 0)
                delayed[ahead]++;
              if (lost < 0)
                fail($sformatf("patterns %0d and %0d, first latency %0d: the second fill ended %0d cycles sooner beside a fill of its own parity than beside one of the other",
                               firsts[f], seconds[s], latency, -lost));
            end
          end
        end
      end
      note($sformatf("same-parity field fills by cycles that the second lost, seen at the frame fill's AR:%s",
                     offset_tally(tally, -2, 3)));
      note($sformatf("second fill delayed in %0d of %0d pairs on idle lanes and in %0d of %0d behind a short fill",
                     delayed[0], pairs / 2, delayed[1], pairs / 2));
      if (delayed[0] == 0 || delayed[1] == 0)
        fail($sformatf("second fill delayed in %0d pairs on idle lanes and %0d behind a short fill, so a lane pairing was never seen to meet on a bank",
                       delayed[0], delayed[1]));
      check_counts();
    endtask

    // rewrites against fetches
    static task test_rewrite();
      tile_write tile;
      int neighbour;
      int key;
      watchdog_cycles = 120000;
      program_bases();

      // a tile rewritten while its header group is read for a neighbour
      for (int i = 0; i < 12; i++) begin
        key = tile_key(i % 4, 100 + i, 4 * (20 + i));
        neighbour = key + 1;
        quick_memory();
        write_tile(key, PATTERN_SMOOTH);
        write_tile(neighbour, PATTERN_NOISY);
        wait_quiet();
        u_memory.read_latency_min = 20;
        u_memory.read_latency_max = 50;
        u_memory.write_latency_min = 1;
        u_memory.write_latency_max = 4;
        u_memory.snapshot_percent = 50;
        fetch(neighbour, random_range(0, 15), 1'(random32()));
        wait_cycles(3 * i);
        tile = queue_tile(key, pattern_t'(random_range(0, PATTERN_COUNT - 1)));
        if (i % 3 == 0)
          fetch(key, random_range(0, 15), 1'(random32()));
        wait_first_pair(tile);
        wait_cycles(random_range(0, 20));
        fetch(key, random_range(0, 15), 1'(random32()));
        fetch(neighbour, random_range(0, 15), 1'(random32()));
        wait_cycles(random_range(20, 80));
        fetch(key, random_range(0, 15), 1'(random32()));
        wait_quiet();
        fetch(key, random_range(0, 15), 1'(random32()));
        fetch(neighbour, random_range(0, 15), 1'(random32()));
        wait_quiet();
      end

      // a fetch soon after a rewrite of a resident tile
      for (int k = 0; k < 16; k++) begin
        key = tile_key(k % 4, 120, 8 + k);
        quick_memory();
        write_tile(key, PATTERN_SMOOTH);
        wait_quiet();
        fetch(key, random_range(0, 15), 1'b0);
        wait_quiet();
        random_memory(30);
        u_memory.snapshot_percent = 50;
        if (k % 4 == 3)
          fetch(key, random_range(0, 15), 1'(random32()));
        tile = queue_tile(key, pattern_t'(random_range(0, PATTERN_COUNT - 1)));
        wait_first_pair(tile);
        wait_cycles(k);
        fetch(key, random_range(0, 15), 1'(random32()));
        fetch(key, random_range(0, 15), 1'(random32()));
        wait_quiet();
      end

      // a fill running when the rewrite starts
      for (int k = 0; k < 16; k++) begin
        key = tile_key(k % 4, 140 + k % 2, 40 + k);
        quick_memory();
        write_tile(key, PATTERN_NOISY);
        wait_quiet();
        u_memory.read_latency_min = 10;
        u_memory.read_latency_max = 30;
        u_memory.ready_percent = 80;
        u_memory.snapshot_percent = 50;
        fetch(key, random_range(0, 15), 1'(random32()));
        wait_cycles(2 * k);
        tile = queue_tile(key, pattern_t'(random_range(0, PATTERN_COUNT - 1)));
        wait_first_pair(tile);
        wait_cycles(k % 3);
        fetch(key, random_range(0, 15), 1'b0);
        fetch(key, random_range(0, 15), 1'b1);
        wait_quiet();
      end

      // rewrites in random traffic
      pool_sets(2, 160, 0, 12, 2);
      traffic_fetch_percent = 50;
      traffic_write_percent = 20;
      u_memory.snapshot_percent = 40;
      run_traffic(3000, 30);
    endtask

    // fetch_rsp_ready falling at random during a hit stream
    static task test_backpressure();
      int resident [16];
      int others [$];
      watchdog_cycles = 60000;
      program_bases();
      one_per_set(resident);
      make_resident(resident);
      for (int i = 0; i < 8; i++) begin
        others.push_back(tile_key(1, 80, 3 + 4 * i));
        write_tile(others[i], PATTERN_SMOOTH);
      end
      wait_quiet();

      for (int phase = 0; phase < 3; phase++) begin
        response_stall_percent = 20 + 20 * phase;
        request_gap_percent = 5 * phase;
        random_memory(20);
        for (int i = 0; i < 300; i++) begin
          if (random_chance(8))
            fetch(others[random_range(0, 7)], random_range(0, 15), 1'(random32()));
          else
            fetch(resident[random_range(0, 15)], random_range(0, 15), 1'(random32()));
        end
        wait_quiet();
      end

      // ready held low until the request port fills up
      response_stall_percent = 100;
      for (int i = 0; i < 40; i++)
        fetch(resident[random_range(0, 15)], random_range(0, 15), 1'(random32()));
      wait_cycles(200);
      note($sformatf("%0d requests taken while fetch_rsp_ready was low", outstanding.size()));
      if (outstanding.size() >= 40)
        fail("request port never stopped taking requests while responses were held");
      response_stall_percent = 0;
      wait_quiet();
      if (responses_checked != requests_accepted)
        fail($sformatf("%0d responses for %0d requests", responses_checked, requests_accepted));
    endtask

    static task check_counts();
      logic [REG_DATA_BITS-1:0] hits;
      logic [REG_DATA_BITS-1:0] misses;
      ring_expect(REG_TILE_COUNT, tiles_accepted);
      ring_read(REG_HIT_COUNT, hits);
      ring_read(REG_MISS_COUNT, misses);
      if (hits + misses != requests_accepted)
        fail($sformatf("HIT_COUNT %0d plus MISS_COUNT %0d against %0d requests", hits, misses, requests_accepted));
    endtask

    // core reset in traffic, memory reset with it
    static task test_core_reset();
      longint start;
      watchdog_cycles = 80000;
      program_bases();
      pool_sets(0, 24, 16, 16, 4);
      pool_sets(1, 28, 16, 16, 4);
      traffic_fetch_percent = 50;
      traffic_write_percent = 15;
      for (int i = 0; i < 4; i++) begin
        request_gap_percent = 0;
        recon_gap_percent = 0;
        random_memory(30);
        traffic_on = 1'b1;
        wait_cycles(random_range(150, 600));
        if (i == 1) begin
          // in the middle of a long read burst
          // The handle is tested in an if of its own, because the simulator
          // may evaluate both sides of an && on it.
          start = cycle;
          while (cycle - start < 3000) begin
            if (u_memory.read_current != null) begin
              if (u_memory.read_current.beats >= 4 && u_memory.read_beats_in_burst >= 2)
                break;
            end
            @(posedge core_clk);
          end
          if (u_memory.read_current == null)
            note("core reset with read burst at none");
          else
            note($sformatf("core reset with read burst at %h beat %0d", u_memory.read_current.address,
                           u_memory.read_beats_in_burst));
        end
        traffic_on = 1'b0;
        core_reset(random_range(CORE_RESET_CYCLES_MIN, 8), 1'b1, 1'b1);
        wait_cycles(12);
        ring_expect(REG_TILE_BASE + 1, '0);
        ring_expect(REG_HDR_BASE + 2, '0);
        ring_expect(REG_CTRL, '0);
        wait_quiet();
        check_counts();
        program_bases();
      end
      run_traffic(1500, 30);
      check_counts();
    endtask

    // drain, then core reset with the memory left running
    static task test_drain_reset();
      logic [REG_DATA_BITS-1:0] status;
      int polls;
      watchdog_cycles = 80000;
      program_bases();
      pool_sets(0, 32, 64, 16, 4);
      pool_sets(3, 36, 64, 16, 4);
      traffic_fetch_percent = 50;
      traffic_write_percent = 15;
      for (int i = 0; i < 3; i++) begin
        request_gap_percent = 0;
        recon_gap_percent = 0;
        random_memory(40);
        traffic_on = 1'b1;
        wait_cycles(random_range(200, 700));
        ring_write(REG_CTRL, 32'h1);
        drain_cycle = cycle;
        polls = 0;
        status = '0;
        while (status[0] == 1'b0 && polls < 40) begin
          ring_read(REG_STATUS, status);
          polls++;
        end
        traffic_on = 1'b0;
        if (status[0] == 1'b0)
          fail("STATUS.idle never rose after drain");
        if (outstanding.size() != 0 || writes_pending.size() != 0 || recon_pair != 0)
          fail($sformatf("idle with %0d requests unanswered, %0d tile writes unfinished, row pair %0d",
                         outstanding.size(), writes_pending.size(), recon_pair));
        if (u_memory.busy())
          fail("idle while the memory still has a transaction in flight");
        ring_expect(REG_CTRL, 32'h1);
        core_reset(random_range(CORE_RESET_CYCLES_MIN, 8), 1'b0, 1'b1);
        wait_cycles(12);
        ring_expect(REG_CTRL, '0);
        wait_quiet();
        check_counts();
        program_bases();
        memory_follows_core = 1'b1;
      end
      run_traffic(1500, 30);
    endtask

    // ring reset alone, during ring accesses and core traffic
    static task test_ring_reset();
      logic [2:0] status;
      logic [REG_DATA_BITS-1:0] data;
      bit busy;
      watchdog_cycles = 120000;
      program_bases();
      pool_sets(2, 44, 0, 12, 4);
      traffic_fetch_percent = 30;
      traffic_write_percent = 5;
      random_memory(20);
      traffic_on = 1'b1;
      for (int i = 0; i < 12; i++) begin
        busy = 1'b1;
        fork
          begin
            logic [2:0] forked_status;
            logic [REG_DATA_BITS-1:0] forked_data;
            if (i % 2 == 0)
              ring_access(1'b1, REG_TILE_BASE + 2, 32'(tile_base[2]), forked_status, forked_data);
            else
              ring_access(1'b0, REG_ID, '0, forked_status, forked_data);
            busy = 1'b0;
          end
        join_none
        repeat (1 + 2 * i + random_range(0, 1)) @(posedge ring_clk);
        #1.1;
        ring_rst_n = 1'b0;
        repeat (random_range(4, 7)) @(posedge ring_clk);
        #1.3;
        ring_rst_n = 1'b1;
        while (busy)
          @(posedge ring_clk);
        // first byte taken at the 6th edge after release
        @(posedge ring_clk);
        @(posedge ring_clk);
        @(posedge ring_clk);
        @(posedge ring_clk);
        #0.5;
        ring_access(1'b0, REG_ID, '0, status, data);
        if (status != 3'd0 || data != ID_VALUE)
          fail($sformatf("first access after ring reset: expected status 0 and %h, got %0d and %h", ID_VALUE, status, data));
        wait_cycles(random_range(10, 80));
      end
      traffic_on = 1'b0;
      wait_quiet();
      for (int p = 0; p < PICTURES; p++) begin
        ring_expect(REG_TILE_BASE + p, 32'(tile_base[p]));
        ring_expect(REG_HDR_BASE + p, 32'(hdr_base[p]));
      end
      check_counts();
    endtask

    // core reset at each phase of a ring read and write
    static task test_ring_core_reset();
      logic [2:0] status;
      logic [REG_DATA_BITS-1:0] data;
      logic [REG_DATA_BITS-1:0] value;
      realtime fall_time;
      realtime issue_time;
      bit late;
      bit must_fail;
      bit busy;
      int ended [2];
      int strict;
      ended = '{0, 0};
      strict = 0;
      watchdog_cycles = 100000;
      program_bases();

      // core held in reset for the whole access
      core_rst_n = 1'b0;
      ring_access(1'b0, REG_ID, '0, status, data);
      if (status != 3'd1 || data != '0)
        fail($sformatf("read in core reset: expected status 1 and data 0, got %0d and %h", status, data));
      ring_access(1'b1, REG_TILE_BASE + 1, 32'h0123_4567, status, data);
      if (status != 3'd1)
        fail($sformatf("write in core reset: expected status 1, got %0d", status));
      #(period_ns * 0.3);
      core_rst_n = 1'b1;
      wait_cycles(8);
      ring_expect(REG_TILE_BASE + 1, '0);

      for (int kind = 0; kind < 2; kind++) begin
        for (int step = 0; step < 26; step++) begin
          value = 32'(random32() & 32'h0fff_ffff) | 32'h1;
          if (kind == 0)
            ring_write(REG_TILE_BASE + 1, value);
          wait_cycles(random_range(0, 7));
          busy = 1'b1;
          issue_time = $realtime;
          fork
            begin
              if (kind == 0)
                ring_access(1'b0, REG_TILE_BASE + 1, '0, status, data);
              else
                ring_access(1'b1, REG_TILE_BASE + 1, value, status, data);
              busy = 1'b0;
            end
          join_none
          wait_cycles(5 * step + random_range(0, 4));
          #(period_ns * 0.3);
          fall_time = $realtime;
          core_rst_n = 1'b0;
          wait_cycles(random_range(CORE_RESET_CYCLES_MIN, 8));
          #(period_ns * 0.3);
          core_rst_n = 1'b1;
          while (busy)
            @(posedge core_clk);
          wait_cycles(8);

          // A reset after the node took the request and three ring cycles or more before it answered
          // must end the access, since the node's flag is set through a synchronizer.
          late = fall_time > u_ring.request_end_time + 5.0;
          must_fail = late && u_ring.response_start_time > 0 && fall_time < u_ring.response_start_time - 15.0;
          strict += must_fail;
          if (status <= 3'd1)
            ended[status]++;
          if (status > 3'd1)
            fail($sformatf("ring %s with core reset: status %0d", kind == 0 ? "read" : "write", status));
          if (must_fail && status != 3'd1)
            fail($sformatf("ring %s: core reset %0.1f ns after the request, %0.1f ns before the response, status %0d",
                           kind == 0 ? "read" : "write", fall_time - u_ring.request_end_time,
                           u_ring.response_start_time - fall_time, status));
          if (kind == 0 && status == 3'd0 && late && data != value)
            fail($sformatf("ring read done before the core reset returned %h, expected %h", data, value));
          if (kind == 0 && status == 3'd0 && !late && data != value && data != '0)
            fail($sformatf("ring read around a core reset returned %h, expected %h or 0", data, value));
          ring_read(REG_TILE_BASE + 1, data);
          if (kind == 1 && !(status == 3'd0 && !late) && data != '0)
            fail($sformatf("ring write ending with status %0d around a core reset left %h, expected the reset value 0",
                           status, data));
          if (kind == 1 && status == 3'd0 && !late && data != '0 && data != value)
            fail($sformatf("ring write around a core reset left %h, expected 0 or %h", data, value));
        end
      end
      note($sformatf("%0d ring accesses around a core reset ended with status 1 and %0d with status 0, %0d of them in the window that requires status 1",
                     ended[1], ended[0], strict));
      program_bases();
      ring_expect(REG_TILE_BASE + 3, 32'(tile_base[3]));
    endtask

    // Core reset released around the start of a ring access. The access starts at the ring edge
    // after the one that takes the request's last byte, and the node sees the release at the
    // latest at the fourth ring edge after it. A request whose last byte is taken at that fourth
    // edge or later must be done with status 0, and one whose start edge comes while core_rst_n is
    // still low must end with status 1.
    static task test_release_before_access();
      logic [2:0] status;
      logic [REG_DATA_BITS-1:0] data;
      logic [REG_DATA_BITS-1:0] value;
      realtime last_byte_time;
      realtime lead;
      bit busy;
      bit sampled;
      bit start_in_reset;
      int edges_to_last_byte;
      int ended [2];
      int at_fourth_edge;
      int in_reset_at_start;
      ended = '{0, 0};
      at_fourth_edge = 0;
      in_reset_at_start = 0;
      watchdog_cycles = cycle + 40000;
      for (int kind = 0; kind < 2; kind++) begin
        for (int step = 0; step < 42; step++) begin
          value = 32'(random32() & 32'h0fff_ffff) | 32'h1;

          // The read before the reset leaves other data in the node, so that a response that
          // carries it instead of ID shows.
          if (kind == 0) begin
            ring_write(REG_TILE_BASE + 1, value);
            ring_expect(REG_TILE_BASE + 1, value);
          end
          #(period_ns * 0.3);
          core_rst_n = 1'b0;
          wait_cycles(12);

          // The master starts at the next ring edge and the node takes byte 5 six edges later.
          @(posedge ring_clk);
          #0.5;
          last_byte_time = $realtime - 0.5 + 35.0;
          lead = 32.25 - step;
          busy = 1'b1;
          sampled = 1'b0;
          fork
            begin
              if (kind == 0)
                ring_access(1'b0, REG_ID, '0, status, data);
              else
                ring_access(1'b1, REG_TILE_BASE + 1, value, status, data);
              busy = 1'b0;
            end
            begin
              #(last_byte_time + 0.5 - $realtime);
              edges_to_last_byte = ring_edges_released;
              @(posedge ring_clk);
              #0.5;
              start_in_reset = ring_edges_released == 0;
              sampled = 1'b1;
            end
          join_none
          #(last_byte_time - lead - $realtime);
          core_rst_n = 1'b1;
          while (busy || !sampled)
            @(posedge core_clk);
          wait_cycles(8);

          if (u_ring.request_end_time < last_byte_time - 0.01 || u_ring.request_end_time > last_byte_time + 0.01)
            fail($sformatf("release before a ring access: last byte taken at %0.2f ns, planned for %0.2f ns",
                           u_ring.request_end_time, last_byte_time));
          if (status <= 3'd1)
            ended[status]++;
          at_fourth_edge += edges_to_last_byte == 4;
          in_reset_at_start += start_in_reset;
          if (status > 3'd1)
            fail($sformatf("ring %s with core reset released %0.2f ns before its last byte: status %0d",
                           kind == 0 ? "read" : "write", lead, status));
          else if (edges_to_last_byte >= 4 && status != 3'd0)
            fail($sformatf("ring %s whose last byte was taken at ring edge %0d after the core reset release: status %0d, expected 0",
                           kind == 0 ? "read" : "write", edges_to_last_byte, status));
          else if (start_in_reset && status != 3'd1)
            fail($sformatf("ring %s that started %0.2f ns before the core reset release: status %0d, expected 1",
                           kind == 0 ? "read" : "write", -lead - 5.0, status));
          if (kind == 0 && status == 3'd0 && data != ID_VALUE)
            fail($sformatf("ring read of ID after a core reset release returned %h", data));
          if (kind == 1) begin
            ring_read(REG_TILE_BASE + 1, data);
            if (status == 3'd0 && data != value)
              fail($sformatf("ring write with status 0 after a core reset release left %h, expected %h", data, value));
            if (status == 3'd1 && data != '0)
              fail($sformatf("ring write with status 1 around a core reset release left %h, expected the reset value 0",
                             data));
          end
        end
      end
      note($sformatf("%0d ring accesses around a core reset release ended with status 0 and %0d with status 1, %0d with the last byte at the fourth ring edge after the release and %0d started in reset",
                     ended[0], ended[1], at_fourth_edge, in_reset_at_start));
      if (at_fourth_edge == 0 || in_reset_at_start == 0)
        fail("release before a ring access: no access at the fourth ring edge after the release, or none started in reset");
      program_bases();
      ring_expect(REG_TILE_BASE + 3, 32'(tile_base[3]));
    endtask

    // In test mode core_clk clocks the ring node, which passes each byte on one core_clk cycle
    // later. ring_clk is held low and core_clk runs at the shift rate, as in a scan test. scan_en
    // stays low, so the core keeps its state.
    static task test_ring_test_mode();
      logic [RING_BITS-1:0] sent;
      logic [RING_BITS-1:0] next;
      logic [REG_DATA_BITS-1:0] data;
      bit response;
      int passed;
      int slot;
      realtime shift_start;
      longint shift_cycles;
      watchdog_cycles = cycle + 5000;
      @(negedge ring_clk);
      ring_clock_held = 1'b1;

      // shift rate before test_mode rises
      @(negedge core_clk);
      #(period_ns * 0.25);
      core_period_ns = SHIFT_PERIOD_NS;
      @(negedge core_clk);
      @(negedge core_clk);
      #(SHIFT_PERIOD_NS * 0.25);
      shift_start = $realtime;
      shift_cycles = cycle;
      sent = '0;
      test_ring_byte = '0;
      test_ring_drive = 1'b1;
      test_mode = 1'b1;

      // packets for the other nodes and responses, with idle bytes between them
      passed = 0;
      for (int i = 0; i < 66; i++) begin
        slot = i % 8;
        response = 1'(random32());
        if (i >= 64 || slot >= 6)
          next = '0;
        else if (slot == 0)
          next = {1'b1, response, 1'(random32()), response ? 2'(random32()) : 2'(random_range(1, 3)), 3'(random32())};
        else
          next = 8'(random32());
        @(negedge core_clk);
        #(SHIFT_PERIOD_NS * 0.25);
        if (ring_out != sent)
          fail($sformatf("ring_out %h in test mode, expected %h from the byte one core_clk cycle before", ring_out, sent));
        else if (sent != '0)
          passed++;
        test_ring_byte = next;
        sent = next;
      end

      test_ring_drive = 1'b0;
      test_mode = 1'b0;
      if ($realtime - shift_start < (cycle - shift_cycles) * SHIFT_PERIOD_NS - 0.001
          || $realtime - shift_start > (cycle - shift_cycles) * SHIFT_PERIOD_NS + 0.001)
        fail($sformatf("test mode: %0d core_clk cycles in %0.1f ns, expected a %0.1f ns period",
                       cycle - shift_cycles, $realtime - shift_start, SHIFT_PERIOD_NS));
      core_period_ns = period_ns;
      wait (!ring_phase);
      ring_clock_held = 1'b0;
      note($sformatf("%0d bytes passed by the ring node on core_clk in test mode, %0d cycles of %0.1f ns",
                     passed, cycle - shift_cycles, SHIFT_PERIOD_NS));
      if (passed < 40)
        fail($sformatf("only %0d bytes passed in test mode", passed));
      ring_read(REG_ID, data);
      if (data != ID_VALUE)
        fail($sformatf("ID after test mode: expected %h, got %h", ID_VALUE, data));
    endtask

    // every register
    static task test_registers();
      logic [2:0] status;
      logic [REG_DATA_BITS-1:0] data;
      logic [REG_DATA_BITS-1:0] value;
      int hits;
      int misses;
      int key;
      logic [REG_DATA_BITS-1:0] written_base;
      int unmapped [8] = '{8'h03, 8'h0c, 8'h0f, 8'h13, 8'h14, 8'h40, 8'h80, 8'hff};
      watchdog_cycles = 100000;

      // reset values
      ring_expect(REG_ID, ID_VALUE);
      ring_expect(REG_CTRL, '0);
      ring_expect(REG_STATUS, 32'h1);
      for (int p = 0; p < PICTURES; p++) begin
        ring_expect(REG_TILE_BASE + p, '0);
        ring_expect(REG_HDR_BASE + p, '0);
      end
      ring_expect(REG_HIT_COUNT, '0);
      ring_expect(REG_MISS_COUNT, '0);
      ring_expect(REG_TILE_COUNT, '0);

      // read and write patterns
      for (int p = 0; p < PICTURES; p++) begin
        value = random32();
        if (p == 0)
          written_base = value;
        ring_write(REG_TILE_BASE + p, value);
        ring_expect(REG_TILE_BASE + p, value & 32'h0fff_ffff);
        value = random32();
        ring_write(REG_HDR_BASE + p, value);
        ring_expect(REG_HDR_BASE + p, value & 32'h0fff_ffff);
      end
      ring_write(REG_ID, 32'h0);
      ring_expect(REG_ID, ID_VALUE);
      ring_write(REG_HIT_COUNT, 32'hffff_ffff);
      ring_expect(REG_HIT_COUNT, '0);
      ring_write(REG_CTRL, 32'hffff_fffc);
      ring_expect(REG_CTRL, '0);

      // unmapped addresses
      foreach (unmapped[i]) begin
        ring_read(unmapped[i], data, 2);
        if (data != '0)
          fail($sformatf("unmapped %h read %h", unmapped[i], data));
        ring_write(unmapped[i], 32'hffff_ffff, 2);
        ring_read(unmapped[i], data, 2);
      end

      // packets for other nodes, and responses, pass through
      for (int node = 0; node < 4; node++) begin
        ring_access(1'b0, 8'h02, 32'hdead_beef, status, data, node, node == 0);
        ring_access(1'b1, 8'h04, 32'h1234_5678, status, data, node, 1'b1);
      end
      ring_expect(REG_TILE_BASE, written_base & 32'h0fff_ffff);

      program_bases();
      quick_memory();

      // counters on a known sequence
      key = tile_key(1, 70, 9);
      write_tile(key, PATTERN_NOISY);
      write_tile(key + 4, PATTERN_SMOOTH);
      wait_quiet();
      fetch(key, 0, 1'b1);
      wait_quiet();
      fetch(key, 4, 1'b1);
      wait_quiet();
      fetch(key, 5, 1'b0);
      wait_quiet();
      fetch(key, 7, 1'b1);
      wait_quiet();
      fetch(key, 8, 1'b0);
      wait_quiet();
      hits = 3;
      misses = 2;
      ring_expect(REG_HIT_COUNT, hits);
      ring_expect(REG_MISS_COUNT, misses);
      ring_expect(REG_TILE_COUNT, tiles_accepted);

      // flush only while drained and idle
      ring_write(REG_CTRL, 32'h2);
      ring_expect(REG_CTRL, '0);
      fetch(key, 1, 1'b0);
      wait_quiet();
      hits++;
      ring_write(REG_CTRL, 32'h1);
      ring_expect(REG_STATUS, 32'h1);
      ring_write(REG_CTRL, 32'h3);
      ring_expect(REG_CTRL, 32'h1);
      ring_write(REG_CTRL, 32'h0);
      // the second request finds the line still filling, so it counts as a miss
      fetch(key, 1, 1'b0);
      fetch(key, 2, 1'b0);
      wait_quiet();
      misses += 2;
      ring_expect(REG_HIT_COUNT, hits);
      ring_expect(REG_MISS_COUNT, misses);

      // read error, cleared by writing 1
      key = tile_key(2, 72, 33);
      write_tile(key, PATTERN_SMOOTH);
      wait_quiet();
      u_memory.read_error_address = slot_of(key);
      u_memory.read_error_count = 1;
      fetch(key, 0, 1'b0);
      wait_quiet();
      ring_expect(REG_STATUS, 32'h3);
      ring_write(REG_STATUS, 32'h0);
      ring_expect(REG_STATUS, 32'h3);
      ring_write(REG_STATUS, 32'h2);
      ring_expect(REG_STATUS, 32'h1);

      // write error
      key = tile_key(2, 73, 34);
      u_memory.write_error_address = slot_of(key);
      u_memory.write_error_count = 1;
      write_tile(key, PATTERN_SMOOTH);
      wait_quiet();
      ring_expect(REG_STATUS, 32'h5);
      ring_write(REG_STATUS, 32'h4);
      ring_expect(REG_STATUS, 32'h1);
      ring_expect(REG_TILE_COUNT, tiles_accepted);
    endtask

    // directed cases: cache lines, header cache, write table, idle, bank arbitration, raw fields
    static task read_counts(output int hits, output int misses);
      logic [REG_DATA_BITS-1:0] hit_count;
      logic [REG_DATA_BITS-1:0] miss_count;
      ring_read(REG_HIT_COUNT, hit_count);
      ring_read(REG_MISS_COUNT, miss_count);
      hits = int'(hit_count);
      misses = int'(miss_count);
    endtask

    static task check_counts_since(int hits_before, int misses_before, int hits, int misses, string step);
      int hit_count;
      int miss_count;
      read_counts(hit_count, miss_count);
      if (hit_count - hits_before != hits || miss_count - misses_before != misses)
        fail($sformatf("%s: expected %0d hits and %0d misses, HIT_COUNT rose by %0d and MISS_COUNT by %0d",
                       step, hits, misses, hit_count - hits_before, miss_count - misses_before));
    endtask

    static task expect_idle(bit idle, string step);
      logic [REG_DATA_BITS-1:0] status;
      ring_read(REG_STATUS, status);
      if (status[0] != idle)
        fail($sformatf("%s: STATUS.idle %0d, expected %0d", step, status[0], idle));
    endtask

    static task flush_caches();
      ring_write(REG_CTRL, 32'h1);
      drain_cycle = cycle;
      expect_idle(1'b1, "drained before a flush");
      ring_write(REG_CTRL, 32'h3);
      drain_cycle = -1;
      ring_write(REG_CTRL, 32'h0);
    endtask

    static function void make_split_tile(pattern_t top, pattern_t bottom, output row_t rows [TILE_ROWS]);
      row_t top_rows [TILE_ROWS];
      row_t bottom_rows [TILE_ROWS];
      make_tile(top, top_rows);
      make_tile(bottom, bottom_rows);
      for (int r = 0; r < TILE_ROWS; r++)
        rows[r] = (r % 2 == 0) ? top_rows[r] : bottom_rows[r];
    endfunction

    // Four tiles in every set stay resident, and a field is valid only after its own fill.
    static task line_walk();
      int keys [16][4];
      int hits_before;
      int misses_before;
      for (int s = 0; s < 16; s++)
        for (int k = 0; k < 4; k++) begin
          keys[s][k] = tile_key(3, 96 + s / 4, 4 * (8 + k) + s % 4);
          write_tile(keys[s][k], pattern_t'(random_range(0, PATTERN_COUNT - 1)));
        end
      wait_quiet();
      read_counts(hits_before, misses_before);
      for (int s = 0; s < 16; s++) begin
        for (int k = 0; k < 4; k++)
          fetch(keys[s][k], 2 * random_range(0, 7), 1'b1);
        wait_quiet();
        for (int k = 0; k < 4; k++) begin
          fetch(keys[s][k], 2 * random_range(0, 7) + 1, 1'b1);
          wait_quiet();
        end
        for (int k = 0; k < 4; k++)
          fetch(keys[s][k], random_range(0, 15), 1'b0);
        wait_quiet();
      end
      check_counts_since(hits_before, misses_before, 64, 128, "line walk over every set");
    endtask

    // A line that a queued request is bound to is not chosen as a victim. The set holds four
    // tiles with its round-robin pointer on the second way, and a miss in the set is looked up
    // while a request for the second way waits behind held responses. Each round puts that request
    // in another request queue entry.
    static task bound_line_kept();
      int set_tiles [6];
      int other;
      for (int m = 0; m < 6; m++) begin
        set_tiles[m] = tile_key(1, 41, 4 * (10 + m) + 2);
        write_tile(set_tiles[m], PATTERN_RANDOM);
      end
      other = tile_key(1, 42, 40);
      write_tile(other, PATTERN_SMOOTH);
      wait_quiet();
      for (int round = 0; round < 8; round++) begin
        flush_caches();
        for (int m = 0; m < 5; m++) begin
          fetch(set_tiles[m], random_range(0, 15), 1'b0);
          wait_quiet();
        end
        while ((requests_accepted + 10) % 8 != round) begin
          fetch(other, random_range(0, 15), 1'b0);
          wait_quiet();
        end

        // responses held so that the request for the second way stays bound behind the stream
        response_stall_percent = 100;
        for (int i = 0; i < 10; i++)
          fetch(other, random_range(0, 15), 1'(random32()));
        fetch(set_tiles[1], random_range(0, 15), 1'(random32()));
        fetch(set_tiles[5], random_range(0, 15), 1'(random32()));
        wait_cycles(400);
        if (outstanding.size() != 12)
          fail($sformatf("bound line case: %0d of 12 requests taken while responses were held", outstanding.size()));
        response_stall_percent = 0;
        wait_quiet();
      end
    endtask

    // Header groups that share a place in the header cache, and a hit on a cached group. Two
    // read latencies, so that the header beat arrives on either phase of a two-cycle install.
    static task header_aliases();
      int pairs [3][2];
      int neighbour;
      for (int latency = 1; latency <= 2; latency++) begin
        pairs[0][0] = tile_key(1, 52, 9 + 16 * latency);
        pairs[0][1] = tile_key(1, 52 ^ 16, 9 + 16 * latency);
        pairs[1][0] = tile_key(2, 57, (13 + 64 * latency) ^ 32);
        pairs[1][1] = tile_key(0, 57, 13 + 64 * latency);
        pairs[2][0] = tile_key(3, 30, 70 + 16 * latency);
        pairs[2][1] = tile_key(3, 30 ^ 8, 70 + 16 * latency);
        neighbour = pairs[0][0] - 1;
        foreach (pairs[i]) begin
          write_tile(pairs[i][0], PATTERN_NOISY);
          write_tile(pairs[i][1], PATTERN_FLAT);
        end
        write_tile(neighbour, PATTERN_FLAT);
        quick_memory();
        wait_quiet();
        flush_caches();
        u_memory.read_latency_min = latency;
        u_memory.read_latency_max = latency;
        foreach (pairs[i]) begin
          fetch(pairs[i][0], random_range(0, 15), 1'b0);
          wait_quiet();
          if (i == 0) begin
            fetch(neighbour, random_range(0, 15), 1'b0);
            wait_quiet();
          end
          fetch(pairs[i][1], random_range(0, 15), 1'b0);
          wait_quiet();
        end
      end
      quick_memory();
    endtask

    // STATUS.idle is 0 while a tile write or a fill waits for memory
    static task idle_while_busy();
      tile_write tile;
      quick_memory();
      u_memory.write_latency_min = 600;
      u_memory.write_latency_max = 600;
      tile = queue_tile(tile_key(2, 70, 21), PATTERN_SMOOTH);
      wait_first_pair(tile);
      wait_cycles(30);
      expect_idle(1'b0, "tile write waiting for its B responses");
      wait_quiet();
      expect_idle(1'b1, "after the tile write");
      quick_memory();
      u_memory.read_latency_min = 600;
      u_memory.read_latency_max = 600;
      fetch(tile_key(2, 70, 21), 3, 1'b0);
      wait_cycles(10);
      expect_idle(1'b0, "fill waiting for its header beat");
      wait_quiet();
      expect_idle(1'b1, "after the fill");
      quick_memory();
    endtask

    static task wait_for_watched(int limit);
      longint start;
      start = cycle;
      while (watched_cycle < 0) begin
        @(posedge core_clk);
        if (cycle - start > limit) begin
          fail($sformatf("no AW at %h within %0d cycles", watched_address, limit));
          finish_run();
        end
      end
    endtask

    // Header writes of tiles four apart in the write table overlap, and a neighbour's header
    // read must wait for the later one. Five tiles a round move the first entry by five, so
    // WRITE_TABLE_DEPTH rounds start at every entry.
    static task overlapping_headers();
      int keys [5];
      int neighbour;
      quick_memory();
      u_memory.write_latency_min = 200;
      u_memory.write_latency_max = 200;
      for (int round = 0; round < WRITE_TABLE_DEPTH; round++) begin
        for (int j = 0; j < 5; j++) begin
          keys[j] = tile_key(1, 90 + 5 * round + j, 4 * (30 + j));
          write_tile(keys[j], PATTERN_SMOOTH);
        end
        neighbour = keys[4] + 1;
        watched_cycle = -1;
        watched_address = group_of(keys[4]);
        wait_for_watched(2000);
        fetch(neighbour, random_range(0, 15), 1'b0);
        wait_quiet();
      end
      watched_address = '1;
      quick_memory();
    endtask

    // A lane that loses its bank twice wins it, so a held field stream must pause for a fill of
    // the same parity.
    static task lane_against_stream();
      int resident;
      int filled;
      int stream;
      longint release_cycle;
      longint first_response;
      longint last_response;
      stream = 12;
      resident = tile_key(2, 74, 17);
      filled = tile_key(2, 75, 18);
      write_tile(resident, PATTERN_SMOOTH);
      write_tile(filled, PATTERN_NOISY);
      quick_memory();
      wait_quiet();
      fetch(resident, 4, 1'b0);
      wait_quiet();

      keep_finished = 1'b1;
      finished.delete();
      response_stall_percent = 100;
      for (int i = 0; i < stream; i++)
        fetch(resident, 2 * random_range(0, 6), 1'b1);
      fetch(filled, 0, 1'b1);
      release_cycle = cycle;
      while (first_slot_read(filled, release_cycle) == null) begin
        @(posedge core_clk);
        if (cycle - release_cycle > 2000) begin
          fail($sformatf("no slot read of %s while responses were held", tile_name(filled)));
          finish_run();
        end
      end
      release_cycle = cycle;
      response_stall_percent = 0;
      wait_quiet();
      keep_finished = 1'b0;
      if (finished.size() != stream + 1) begin
        fail($sformatf("%0d of %0d responses seen in the field stream case", finished.size(), stream + 1));
        return;
      end
      first_response = finished[0].response_cycle;
      last_response = finished[stream - 1].response_cycle;
      note($sformatf("field stream against a fill: %0d responses from cycle %0d to %0d, fill answered at %0d, release at %0d",
                     stream, first_response, last_response, finished[stream].response_cycle, release_cycle));
      if (last_response - first_response + 1 <= stream)
        fail($sformatf("field stream of %0d hits ran without a pause while a fill of the same parity wrote its rows",
                       stream));
    endtask

    // Raw bottom fields back to back while a slow write channel keeps the staging memory full, so
    // that the next tile's first row passes the raw field's last words
    static task raw_then_next();
      row_t rows [TILE_ROWS];
      pattern_t tops [4] = '{PATTERN_FLAT, PATTERN_SMOOTH, PATTERN_RANDOM, PATTERN_NOISY};
      pattern_t bottoms [2] = '{PATTERN_JUST_RAW, PATTERN_RANDOM};
      int keys [$];
      quick_memory();
      u_memory.ready_percent = 8;
      recon_gap_percent = 0;
      for (int i = 0; i < 8; i++) begin
        make_split_tile(tops[i % 4], bottoms[i % 2], rows);
        keys.push_back(tile_key(0, 80 + i, 60));
        recon_queue.push_back(new_write(keys[$], rows));
      end
      wait_quiet();
      quick_memory();
      foreach (keys[i])
        fetch(keys[i], random_range(0, 15), 1'(random32()));
      wait_quiet();
    endtask

    // A header beat answered with an error arrives while R is backed up behind the beats of a raw
    // tile, so that on some rounds it waits in the read path's second entry. The errored beat
    // serves its fill, and the next fill of its group must read the header again, which the
    // header error monitor checks. The rounds move the errored fill against the raw one, two of
    // them in frame order, and some put hits in front that take the banks while fetch_rsp_ready
    // falls. The last two rounds flush the caches or reset the core before the next fill.
    static task header_error_refill();
      int warm;
      int raw_tile;
      int errored;
      int next;
      int marked;
      int served;
      int read_again;
      int raw_order [10] = '{0, 1, 0, 2, 1, 0, 2, 1, 0, 1};
      int gaps [10] = '{0, 0, 1, 0, 2, 3, 1, 0, 0, 0};
      int hits [10] = '{0, 0, 0, 0, 4, 6, 6, 8, 0, 0};
      for (int round = 0; round < 10; round++) begin
        warm = tile_key(0, 180 + round, 8);
        raw_tile = warm + 1;
        errored = tile_key(0, 180 + round, 20 + round % 4);
        next = tile_key(0, 180 + round, 20 + (round + 1) % 4);
        write_tile(warm, PATTERN_SMOOTH);
        write_tile(raw_tile, PATTERN_RANDOM);
        write_tile(errored, PATTERN_SMOOTH);
        write_tile(next, PATTERN_NOISY);
        quick_memory();
        wait_quiet();
        fetch(warm, 0, 1'b0);
        wait_quiet();

        // raw tile, then the miss whose header beat is answered with an error
        marked = header_errors_marked;
        served = header_errors_served;
        read_again = header_errors_read_again;
        u_memory.read_error_address = group_of(errored);
        u_memory.read_error_count = 1;
        response_stall_percent = (hits[round] > 0) ? 50 : 0;
        for (int i = 0; i < hits[round]; i++)
          fetch(warm, 2 * random_range(0, 6) + raw_order[round] % 2, 1'b1);
        if (raw_order[round] == 2)
          fetch(raw_tile, random_range(0, 15), 1'b0);
        else
          fetch(raw_tile, 2 * random_range(0, 7) + raw_order[round], 1'b1);
        wait_cycles(hits[round] + gaps[round]);
        if (raw_order[round] == 2)
          fetch(errored, random_range(0, 15), 1'b0);
        else
          fetch(errored, 2 * random_range(0, 7) + round % 2, 1'b1);
        wait_cycles(40);
        response_stall_percent = 0;
        wait_quiet();
        if (u_memory.read_error_count != 0)
          fail($sformatf("header error round %0d: header group %h was never read", round, group_of(errored)));
        note($sformatf("header error round %0d: errored header beat taken in cycle %0d, axi_rready %0d in the next cycle",
                       round, header_error_beat_cycle, !header_error_beat_held));
        ring_expect(REG_STATUS, 32'h3);
        ring_write(REG_STATUS, 32'h2);

        // the next fill of the group
        if (round == 8)
          flush_caches();
        if (round == 9) begin
          core_reset(random_range(CORE_RESET_CYCLES_MIN, 8), 1'b1, 1'b0);
          wait_cycles(12);
          program_bases();
        end
        fetch(next, random_range(0, 15), 1'(random32()));
        wait_quiet();
        if (header_errors_marked - marked != 1 || header_errors_served - served != 1
            || header_errors_read_again - read_again != 1)
          fail($sformatf("header error round %0d: %0d errored header reads marked, %0d fills served from one, %0d groups read again, expected one of each",
                         round, header_errors_marked - marked, header_errors_served - served,
                         header_errors_read_again - read_again));
      end
      quick_memory();
    endtask

    static task test_corner_cases();
      watchdog_cycles = 150000;
      program_bases();
      quick_memory();
      line_walk();
      bound_line_kept();
      header_aliases();
      idle_while_busy();
      overlapping_headers();
      lane_against_stream();
      raw_then_next();
      header_error_refill();
      full_write_table();
      check_counts();
    endtask

    // WRITE_TABLE_DEPTH tiles whose B responses are held fill the write table, and one more waits
    // for an entry, so every header write of the others is issued while the table is full. A fetch
    // of the oldest tile must wait for its header B. One tile more than the table a round moves the
    // first entry by one, so each entry is the oldest in one of the rounds.
    static task full_write_table();
      tile_write tiles [WRITE_TABLE_DEPTH + 1];
      write_expect oldest;
      longint start;
      int last;
      watchdog_cycles = cycle + 30000;
      last = WRITE_TABLE_DEPTH;
      for (int round = 0; round < WRITE_TABLE_DEPTH; round++) begin
        quick_memory();
        u_memory.write_latency_min = 150;
        u_memory.write_latency_max = 150;
        foreach (tiles[j])
          tiles[j] = queue_tile(tile_key(3, 112 + round, 4 * j + 1), PATTERN_SMOOTH);
        wait_first_pair(tiles[last]);
        fetch(tiles[0].key, random_range(0, 15), 1'(random32()));

        // the last tile's third pair against the first tile's header B
        start = cycle;
        while (tiles[last].pair_cycle[2] < 0 && cycle - start < 3000)
          @(negedge core_clk);
        oldest = null;
        foreach (writes_done[i])
          if (writes_done[i].tile == tiles[0])
            oldest = writes_done[i];
        if (tiles[last].pair_cycle[2] < 0) begin
          fail($sformatf("%s: third row pair not taken within 3000 cycles", tile_name(tiles[last].key)));
        end else if (oldest == null) begin
          fail($sformatf("%s: third row pair taken in cycle %0d, before the header B of %s freed a write table entry",
                         tile_name(tiles[last].key), tiles[last].pair_cycle[2], tile_name(tiles[0].key)));
        end else begin
          if (oldest.header_address_cycle <= tiles[last].first_cycle)
            fail($sformatf("%s: header AW in cycle %0d, before the first pair of %s in cycle %0d, so the write table was not full",
                           tile_name(tiles[0].key), oldest.header_address_cycle, tile_name(tiles[last].key),
                           tiles[last].first_cycle));
          if (tiles[last].pair_cycle[2] <= oldest.header_response_cycle)
            fail($sformatf("%s: third row pair taken in cycle %0d, while the write table was full until the header B of %s in cycle %0d",
                           tile_name(tiles[last].key), tiles[last].pair_cycle[2], tile_name(tiles[0].key),
                           oldest.header_response_cycle));
        end
        wait_quiet();
      end
      quick_memory();
    endtask

    // random traffic
    static task test_random();
      watchdog_cycles = 80000;
      program_bases();
      for (int p = 0; p < PICTURES; p++)
        pool_sets(p, 8 + 16 * p, 4 * random_range(0, 50), 10, 3);
      response_stall_percent = random_range(0, 30);
      request_gap_percent = random_range(0, 30);
      recon_gap_percent = random_range(0, 30);
      u_memory.snapshot_percent = 30;
      traffic_fetch_percent = random_range(30, 80);
      traffic_write_percent = random_range(5, 20);
      run_traffic(6000, 50);
      check_counts();
    endtask

    // steps shared by the rewrite cases
    static task wait_slot_read(int key, longint since);
      longint start;
      start = cycle;
      while (!(slot_read_cycle.exists(key) && slot_read_cycle[key] >= since)) begin
        @(posedge core_clk);
        if (cycle - start > 3000) begin
          fail($sformatf("no slot read of %s since cycle %0d", tile_name(key), since));
          finish_run();
        end
      end
    endtask

    // resumes in the cycle after the edge that took the tile's first pair
    static task wait_first_pair_taken(tile_write tile);
      longint start;
      start = cycle;
      while (tile.first_cycle < 0) begin
        @(negedge core_clk);
        if (cycle - start > 5000) begin
          fail($sformatf("first row pair of %s not taken", tile_name(tile.key)));
          finish_run();
        end
      end
    endtask

    // last beat of the slot reads of a tile issued from from_cycle to before to_cycle
    static function longint last_slot_beat(int key, longint from_cycle, longint to_cycle);
      address_t slot;
      longint last;
      slot = slot_of(key);
      last = -1;
      foreach (u_memory.read_log[i])
        if (u_memory.read_log[i].address >= slot && u_memory.read_log[i].address < slot + SLOT_BYTES
            && u_memory.read_log[i].address_cycle >= from_cycle && u_memory.read_log[i].address_cycle < to_cycle
            && u_memory.read_log[i].last_cycle > last)
          last = u_memory.read_log[i].last_cycle;
      return last;
    endfunction

    static function void check_memory_holds(int key, tile_image image, string step);
      address_t slot;
      beat_t entry_beat;
      slot = slot_address(planned_tile_base(key >> 16), (key >> 8) & 255, key & 255);
      for (int b = 0; b < image.burst_beats; b++)
        if (u_memory.peek(slot + ADDR_BITS'(b * BEAT_BYTES)) != image.beats[b])
          fail($sformatf("%s: slot beat %0d of %s in memory is not that of the expected version", step, b,
                         tile_name(key)));
      entry_beat = u_memory.peek(planned_group_of(key));
      if (entry_beat[64*(key & 3) +: 64] != image.entry)
        fail($sformatf("%s: header entry of %s in memory is %h, expected %h", step, tile_name(key),
                       entry_beat[64*(key & 3) +: 64], image.entry));
    endfunction

    static function string offset_tally(int seen [int], int low, int high);
      string text;
      text = "";
      for (int d = low; d <= high; d++)
        text = {text, $sformatf(" %0d:%0d", d, seen.exists(d) ? seen[d] : 0)};
      return text;
    endfunction

    // Motion compensation fetches the tile after the one being compressed. The requests are
    // accepted around the edge that takes the next tile's first pair, while the last pairs of the
    // tile before are still in the pair buffer.
    static task test_next_tile();
      tile_write current;
      tile_write next;
      row_t rows [TILE_ROWS];
      int current_key;
      int next_key;
      int offset;
      int seen [int];
      watchdog_cycles = 60000;
      program_bases();
      quick_memory();
      fetch_one_version = 1'b1;
      keep_finished = 1'b1;
      for (int round = 0; round < 16; round++) begin
        current_key = tile_key(1 + round % 3, 110 + round, 20 + round % 4);
        next_key = current_key + 1;
        write_tile(next_key, pattern_t'(random_range(0, 3)));
        if (round % 4 < 2)
          write_tile(current_key, PATTERN_NOISY);
        wait_quiet();
        if (round % 2 == 0) begin
          fetch(next_key, random_range(0, 15), 1'b0);
          wait_quiet();
        end
        finished.delete();

        // both compressible, so that the port takes them back to back
        stream_tile(3, 1'b0, rows);
        current = new_write(current_key, rows);
        stream_tile(3, 1'b0, rows);
        next = new_write(next_key, rows);
        recon_queue.push_back(current);
        recon_queue.push_back(next);
        if (round % 4 == 1)
          fetch(current_key, random_range(0, 15), 1'(random32()));
        wait_first_pair_taken(current);
        wait_cycles(2 + round % 8);
        for (int i = 0; i < 6; i++)
          fetch(next_key, random_range(0, 15), 1'(random32()));
        if (round % 4 == 3)
          fetch(current_key, random_range(0, 15), 1'(random32()));
        wait_quiet();

        // With the next tile resident, no fill of it can hold its grant.
        if (round % 2 == 0 && next.first_cycle != current.first_cycle + SUBTILE_ROWS)
          fail($sformatf("first pair of %s taken %0d cycles after that of %s, expected %0d in a stream of compressible tiles",
                         tile_name(next_key), next.first_cycle - current.first_cycle, tile_name(current_key),
                         SUBTILE_ROWS));
        foreach (finished[i])
          if (finished[i].key == next_key) begin
            offset = int'(finished[i].accept_cycle - next.first_cycle);
            seen[offset] = seen.exists(offset) ? seen[offset] + 1 : 1;
          end
      end
      keep_finished = 1'b0;
      fetch_one_version = 1'b0;
      note($sformatf("requests of the next tile by cycles from its first pair:%s", offset_tally(seen, -6, 6)));
      for (int d = -1; d <= 1; d++)
        if (!seen.exists(d))
          fail($sformatf("no request of the next tile accepted %0d cycles from its first pair", d));
      check_counts();
    endtask

    // One tile written twice back to back, fetched before, between and after the two first pairs
    static task test_rewrite_twice();
      tile_write first;
      tile_write second;
      row_t rows [TILE_ROWS];
      int key;
      int windows [3];
      int window;
      watchdog_cycles = 80000;
      program_bases();
      fetch_one_version = 1'b1;
      keep_finished = 1'b1;
      windows = '{0, 0, 0};
      for (int round = 0; round < 12; round++) begin
        key = tile_key(round % 4, 120 + round, 36 + round);
        quick_memory();
        write_tile(key, PATTERN_NOISY);
        wait_quiet();
        if (round % 2 == 0) begin
          fetch(key, random_range(0, 15), 1'b0);
          wait_quiet();
        end
        if (round % 3 == 2) begin
          random_memory(30);
          u_memory.snapshot_percent = 30;
        end
        finished.delete();

        if (round % 3 == 0)
          stream_tile(3, 1'b0, rows);
        else
          make_tile(pattern_t'(random_range(0, 3)), rows);
        first = new_write(key, rows);
        if (round % 3 == 1)
          stream_tile(3, 1'b0, rows);
        else
          make_tile(pattern_t'(random_range(0, 3)), rows);
        second = new_write(key, rows);
        fetch(key, random_range(0, 15), 1'(random32()));
        wait_cycles(round % 3);
        recon_queue.push_back(first);
        recon_queue.push_back(second);
        wait_first_pair_taken(first);
        wait_cycles(round % 4);
        for (int i = 0; i < 10; i++)
          fetch(key, random_range(0, 15), 1'(random32()));
        wait_first_pair_taken(second);
        wait_cycles(round % 3);
        fetch(key, random_range(0, 15), 1'(random32()));
        fetch(key, random_range(0, 15), 1'(random32()));
        wait_quiet();
        fetch(key, random_range(0, 15), 1'(random32()));
        wait_quiet();
        check_memory_holds(key, second.image, "after two rewrites");

        foreach (finished[i]) begin
          window = (finished[i].accept_cycle < first.first_cycle) ? 0
                 : (finished[i].accept_cycle < second.first_cycle) ? 1 : 2;
          windows[window]++;
        end
        note($sformatf("round %0d: first pairs taken in cycles %0d and %0d", round, first.first_cycle,
                       second.first_cycle));
      end
      keep_finished = 1'b0;
      fetch_one_version = 1'b0;
      note($sformatf("rewrite twice: %0d requests accepted before the first rewrite's first pair, %0d between the two, %0d at or after the second",
                     windows[0], windows[1], windows[2]));
      foreach (windows[w])
        if (windows[w] == 0)
          fail($sformatf("rewrite twice: no request accepted in window %0d", w));
      check_counts();
    endtask

    // Rewrites that meet a fill of the same tile at the grant. First a fill whose reads are out
    // when the first pair is taken, then a fill command that waits for a lane of its parity and so
    // holds the grant back.
    static task test_fill_at_grant();
      tile_write tile;
      fetch_request held;
      row_t rows [TILE_ROWS];
      int key;
      int others [2];
      int cases;
      int lead;
      int leads [8] = '{-2, 0, 3, 4, 6, 10, 1, 5};
      longint since;
      longint fill_end;
      longint lane_free;
      axi_burst read;
      longint read_cycle;
      watchdog_cycles = 80000;
      program_bases();
      fetch_one_version = 1'b1;

      // fill reads out at the grant
      cases = 0;
      for (int round = 0; round < 8; round++) begin
        key = tile_key(3, 130 + round, 50 + round);
        quick_memory();
        write_tile(key, (round % 2 == 0) ? PATTERN_RANDOM : PATTERN_NOISY);
        wait_quiet();
        if (round % 4 >= 2) begin
          fetch(key, 2 * random_range(0, 7) + 1, 1'b1);
          wait_quiet();
        end
        u_memory.read_latency_min = 30;
        u_memory.read_latency_max = 40;
        since = cycle;
        if (round % 4 >= 2)
          fetch(key, 2 * random_range(0, 7), 1'b0);
        else
          fetch(key, random_range(0, 15), 1'(random32()));
        wait_slot_read(key, since);
        wait_cycles(round % 3);
        make_tile(pattern_t'(random_range(0, 3)), rows);
        tile = new_write(key, rows);
        recon_queue.push_back(tile);
        wait_first_pair_taken(tile);
        wait_cycles(round % 4);
        fetch(key, random_range(0, 15), 1'b0);
        fetch(key, random_range(0, 15), 1'b1);
        wait_quiet();
        fill_end = last_slot_beat(key, since, tile.first_cycle);
        read = first_slot_read(key, since);
        note($sformatf("fill of %s read from cycle %0d to %0d, first pair of its rewrite taken in cycle %0d",
                       tile_name(key), read.address_cycle, fill_end, tile.first_cycle));
        if (fill_end > tile.first_cycle + 2)
          cases++;
      end
      if (cases == 0)
        fail("no fill still had beats to receive two cycles after the first pair of its tile's rewrite");

      // fill command waiting at the grant
      cases = 0;
      for (int round = 0; round < 8; round++) begin
        key = tile_key(3, 150 + round, 70 + round);
        others[0] = tile_key(3, 160 + round, 80 + round);
        others[1] = tile_key(3, 170 + round, 90 + round);
        quick_memory();
        write_tile(key, PATTERN_NOISY);
        write_tile(others[0], PATTERN_RANDOM);
        write_tile(others[1], PATTERN_RANDOM);
        wait_quiet();
        fetch(key, 2 * random_range(0, 7) + 1, 1'b1);
        foreach (others[o])
          fetch(others[o], 2 * random_range(0, 6) + 1, 1'b1);
        wait_quiet();

        // Top field fills of two other tiles take every lane that the top field may use. Their
        // headers are cached by now, so both start their slot reads at once.
        u_memory.read_latency_min = 100;
        u_memory.read_latency_max = 100;
        since = cycle;
        fetch(others[0], 2 * random_range(0, 6), 1'b1);
        fetch(others[1], 2 * random_range(0, 6), 1'b1);
        wait_slot_read(others[0], since);
        wait_slot_read(others[1], since);

        // a frame request that needs the top field, the bottom one being valid
        lead = leads[round];
        make_tile(pattern_t'(random_range(0, 3)), rows);
        tile = new_write(key, rows);
        if (lead > 0) begin
          fetch(key, 2 * random_range(0, 7), 1'b0);
          held = request_queue[$];
          wait_cycles(lead);
          recon_queue.push_back(tile);
        end else begin
          recon_queue.push_back(tile);
          wait_cycles(-lead);
          fetch(key, 2 * random_range(0, 7), 1'b0);
          held = request_queue[$];
        end
        wait_first_pair_taken(tile);
        fetch(key, random_range(0, 15), 1'(random32()));
        wait_quiet();

        lane_free = last_slot_beat(others[0], since, cycle);
        if (last_slot_beat(others[1], since, cycle) < lane_free)
          lane_free = last_slot_beat(others[1], since, cycle);
        // The read is tested in an if of its own, because the simulator may evaluate both sides
        // of an expression on a null handle.
        read = first_slot_read(key, since);
        read_cycle = -1;
        if (read != null)
          read_cycle = read.address_cycle;
        note($sformatf("frame request of %s accepted in cycle %0d, first and third pairs of its rewrite in %0d and %0d, a top lane free after %0d, fill read in %0d",
                       tile_name(key), held.accept_cycle, tile.first_cycle, tile.pair_cycle[2], lane_free,
                       read_cycle));

        // The request's lookup came two cycles or more before the first pair, so its fill command
        // was waiting when the rewrite asked for its grant.
        if (held.accept_cycle + 3 <= tile.first_cycle) begin
          cases++;
          if (read_cycle < tile.first_cycle)
            fail($sformatf("%s: the fill of the frame request started before the rewrite's first pair, so the case was not reached",
                           tile_name(key)));
          if (tile.pair_cycle[2] <= lane_free)
            fail($sformatf("%s: third row pair taken in cycle %0d while a fill command of the tile waited for a top lane until cycle %0d or later, so the grant was not held back",
                           tile_name(key), tile.pair_cycle[2], lane_free));
        end
      end
      if (cases == 0)
        fail("no rewrite met a waiting fill command of its tile");
      fetch_one_version = 1'b0;
      check_counts();
    endtask

    // Core resets between a tile's first pair and its first written word: while the write table
    // is full and the grant waits, and at each cycle around the grant. Nothing of the tile may be
    // written, and a fetch and the next tile presented from the first edge after the release must
    // see the old contents and be written whole.
    static task test_reset_at_grant();
      tile_write old;
      tile_write aborted;
      tile_write next;
      row_t rows [TILE_ROWS];
      int key;
      int next_key;
      int offset;
      int taken;
      int written;
      int seen [int];
      int offsets [11] = '{-1, 0, 1, 2, 3, 4, 5, 6, -1, 1, 3};
      watchdog_cycles = 80000;
      program_bases();
      fetch_one_version = 1'b1;
      foreach (offsets[round]) begin
        // Picture 0 keeps its bases through a core reset.
        key = tile_key(0, 140 + round, 70 + 4 * round);
        next_key = (round % 3 == 0) ? key : tile_key(0, 160 + round, 10 + 4 * round);
        quick_memory();
        old = queue_tile(key, pattern_t'(random_range(0, 3)));
        wait_quiet();
        if (round % 2 == 1) begin
          fetch(key, random_range(0, 15), 1'b0);
          wait_quiet();
        end

        // tile writes held before their B fill the write table
        if (offsets[round] < 0) begin
          u_memory.write_latency_min = 3000;
          u_memory.write_latency_max = 3000;
          for (int w = 0; w < WRITE_TABLE_DEPTH; w++)
            write_tile(tile_key(1, 190 + round, 4 * w + 2), PATTERN_SMOOTH);
        end
        make_tile(pattern_t'(random_range(0, 3)), rows);
        aborted = new_write(key, rows);
        recon_queue.push_back(aborted);
        wait_first_pair_taken(aborted);
        if (offsets[round] < 0) begin
          wait_cycles(40);
          if (recon_pair != 2)
            fail($sformatf("%0d pairs of %s taken while the write table was full, expected 2 in the pair buffer",
                           recon_pair, tile_name(key)));
        end else begin
          while (cycle <= aborted.first_cycle + offsets[round])
            @(negedge core_clk);
        end

        make_tile(pattern_t'(random_range(0, 3)), rows);
        next = new_write(next_key, rows);
        core_reset(random_range(CORE_RESET_CYCLES_MIN, 8), 1'b1, 1'b1, key, next);
        drop_latest_version(key);
        offset = int'(reset_fall_cycle - 1 - aborted.first_cycle);
        seen[(offsets[round] < 0) ? -1 : offset] = 1;
        quick_memory();
        wait_cycles(12);
        program_bases();
        wait_quiet();

        taken = 0;
        foreach (aborted.pair_cycle[i])
          taken += aborted.pair_cycle[i] >= 0;
        note($sformatf("core reset %0d cycles after the first pair of %s, with %0d of its pairs taken", offset,
                       tile_name(key), taken));
        written = writes_to_tile(key, aborted.first_cycle, reset_fall_cycle);
        if (written != 0)
          fail($sformatf("%s: %0d AW to its slot or header group between its first pair and the core reset",
                         tile_name(key), written));
        check_memory_holds(key, (next_key == key) ? next.image : old.image, "after a core reset cut a rewrite");
        fetch(key, random_range(0, 15), 1'(random32()));
        fetch(next_key, random_range(0, 15), 1'(random32()));
        wait_quiet();
        check_counts();
      end
      fetch_one_version = 1'b0;
      note($sformatf("core resets by cycles after the first pair, -1 for a full write table:%s", offset_tally(seen, -1, 6)));
      for (int d = -1; d <= 4; d++)
        if (!seen.exists(d))
          fail($sformatf("no core reset %0d cycles after a first pair", d));
    endtask

    // Tiles whose every residual needs ten bits, so that each row packs to 176 bits and every
    // sub-tile is stored raw. The rate is only noted, because none is promised for such content.
    static task test_incompressible();
      tile_write tiles [$];
      row_t rows [TILE_ROWS];
      int count;
      int written;
      longint elapsed;
      watchdog_cycles = 40000;
      count = 16;
      program_bases();
      quick_memory();
      recon_gap_percent = 0;
      written = writes_done.size();
      for (int t = 0; t < count; t++) begin
        stream_tile(0, 1'b1, rows);
        tiles.push_back(new_write(tile_key(1 + t % 3, 60 + t / 4, 4 * t + 1), rows));
        if (!tiles[$].image.raw[0] || !tiles[$].image.raw[1] || longest_row(rows) != PACKED_ROW_MAX)
          fail($sformatf("incompressible tile %0d: raw %0d %0d, longest row %0d bits", t, tiles[$].image.raw[0],
                         tiles[$].image.raw[1], longest_row(rows)));
        recon_queue.push_back(tiles[$]);
      end

      measure_stream(count * SUBTILE_ROWS, 40 * count * SUBTILE_ROWS + 1000, elapsed);
      note($sformatf("incompressible stream: %0d pairs in %0d cycles, %0.2f pairs a cycle", stream_pairs, elapsed,
                     real'(stream_pairs) / real'(elapsed)));
      note($sformatf("incompressible stream: compression ratio %0.2f:1", compression_ratio(tiles)));
      wait_quiet();
      if (writes_done.size() - written != count)
        fail($sformatf("incompressible stream: %0d of %0d tile writes seen", writes_done.size() - written, count));

      // every row back, in frame order, and a field pair of each
      foreach (tiles[t]) begin
        for (int r = 0; r < TILE_ROWS; r += 2)
          fetch(tiles[t].key, r, 1'b0);
        fetch(tiles[t].key, random_range(0, 13), 1'b1);
      end
      wait_quiet();
      check_counts();
    endtask

    // steps shared by the read error cases
    // Returns between the edges, before the edge that takes the response of request. A request
    // queued then is presented from that edge and accepted at the next one.
    static task wait_response_due(fetch_request request, int limit = 5000);
      longint start;
      start = cycle;
      while (!(fetch_rsp_valid && fetch_rsp_ready && outstanding.size() > 0 && outstanding[0] == request)) begin
        @(negedge core_clk);
        if (cycle - start > limit) begin
          fail($sformatf("request of %s accepted in cycle %0d not answered within %0d cycles", tile_name(request.key),
                         request.accept_cycle, limit));
          finish_run();
        end
      end
    endtask

    static function fetch_request fetch_defined(int key, int row, bit field);
      fetch(key, row, field);
      request_queue[$].rows_defined = 1'b1;
      return request_queue[$];
    endfunction

    static function void slot_reads_since(int key, longint since, output int singles [2], output int bursts);
      address_t slot;
      slot = slot_of(key);
      singles = '{0, 0};
      bursts = 0;
      foreach (u_memory.read_log[i])
        if (u_memory.read_log[i].address >= slot && u_memory.read_log[i].address < slot + SLOT_BYTES
            && u_memory.read_log[i].address_cycle >= since) begin
          if (u_memory.read_log[i].beats == 1)
            singles[int'((u_memory.read_log[i].address - slot) / BEAT_BYTES) % 2]++;
          else
            bursts++;
        end
    endfunction

    static function int header_reads_since(int key, longint since);
      int count;
      count = 0;
      foreach (u_memory.read_log[i])
        if (u_memory.read_log[i].address == group_of(key) && u_memory.read_log[i].beats == 1
            && u_memory.read_log[i].address_cycle >= since)
          count++;
      return count;
    endfunction

    // slot reads that cover slot beat 0, one for each fill of the top field
    static function int top_fills_since(int key, longint since, longint last_cycle);
      int count;
      count = 0;
      foreach (u_memory.read_log[i])
        if (u_memory.read_log[i].address == slot_of(key) && u_memory.read_log[i].address_cycle >= since
            && u_memory.read_log[i].address_cycle <= last_cycle)
          count++;
      return count;
    endfunction

    static task error_on(address_t address, int count, bit scramble);
      u_memory.read_error_address = address;
      u_memory.read_error_count = count;
      u_memory.read_error_scramble = scramble;
    endtask

    static task expect_read_error(bit expected, string step);
      logic [REG_DATA_BITS-1:0] status;
      ring_read(REG_STATUS, status);
      if (status[1] != expected)
        fail($sformatf("%s: STATUS.read_error %0d, expected %0d", step, status[1], expected));
      ring_write(REG_STATUS, 32'h2);
    endtask

    static function string fields_name(int fill, int parity);
      return (fill == 2) ? "frame fill" : $sformatf("field fill of field %0d", parity);
    endfunction

    // A fill with one errored data beat, a request accepted right behind it, and requests accepted
    // after the fill's first response. The failed field must miss and be filled again alone, and the other
    // field must hit. An errored beat that carries no rows changes nothing but STATUS.read_error.
    // Rounds: fill 2 is a frame fill, 0 or 1 a field fill of that field with the other field valid.
    static task test_error_fill();
      pattern_t tops [8] = '{PATTERN_RANDOM, PATTERN_NOISY, PATTERN_RANDOM, PATTERN_SMOOTH, PATTERN_RANDOM,
                             PATTERN_FLAT, PATTERN_RANDOM, PATTERN_RANDOM};
      pattern_t bottoms [8] = '{PATTERN_RANDOM, PATTERN_NOISY, PATTERN_RANDOM, PATTERN_SMOOTH, PATTERN_RANDOM,
                                PATTERN_RANDOM, PATTERN_RANDOM, PATTERN_FLAT};
      int fills [8] = '{2, 2, 0, 1, 2, 2, 2, 2};
      int beats [8] = '{2, 1, 8, 1, 5, 2, 9, 3};
      int columns [8] = '{20, 21, 22, 23, 51, 24, 25, 26};
      row_t rows [TILE_ROWS];
      tile_write tile;
      fetch_request first;
      fetch_request later;
      int key;
      int parity;
      bit lost;
      int hits;
      int misses;
      int errors;
      int singles [2];
      int bursts;
      int pieces;
      int refill;
      address_t piece_address [2];
      int piece_beats [2];
      longint since;
      watchdog_cycles = cycle + 60000;
      program_bases();
      foreach (fills[round]) begin
        key = tile_key(1 + round % 3, 76 + round, columns[round]);
        parity = beats[round] % 2;
        quick_memory();
        make_split_tile(tops[round], bottoms[round], rows);
        tile = new_write(key, rows);
        recon_queue.push_back(tile);
        wait_quiet();
        lost = beat_carries_rows(tile.image.beats_used, beats[round]);
        if (fills[round] < 2) begin
          fetch(key, 2 * random_range(0, 6) + 1 - fills[round], 1'b1);
          wait_quiet();
        end

        // failed fill and a request looked up while it runs
        read_counts(hits, misses);
        errors = read_errors_taken;
        u_memory.read_latency_min = 20;
        u_memory.read_latency_max = 30;
        // Raw rows and rowless beats take inverted data, which packed rows might not decode from.
        error_on(slot_of(key) + ADDR_BITS'(beats[round] * BEAT_BYTES), 1,
                 !lost || ((parity == 0) ? tops[round] : bottoms[round]) == PATTERN_RANDOM);
        since = cycle;
        if (round == 3)
          fetch(key, 2 * random_range(0, 6) + parity, 1'b1);
        else
          fetch(key, 2 * random_range(0, 6), 1'b0);
        first = request_queue[$];
        fetch(key, 2 * random_range(0, 6) + parity, 1'b1);
        wait_response_due(first);

        // the failed field misses and is filled again, and the other field hits
        later = fetch_defined(key, 2 * random_range(0, 6), 1'b0);
        void'(fetch_defined(key, 2 * random_range(0, 6) + 1 - parity, 1'b1));
        wait_quiet();
        if (later.accept_cycle != first.response_cycle + 1)
          fail($sformatf("%s: frame request accepted in cycle %0d, expected the cycle after the first response (%0d)",
                         tile_name(key), later.accept_cycle, first.response_cycle));
        note($sformatf("%s: %s with slot beat %0d errored (field beats %0d %0d), first response in cycle %0d, frame request accepted in cycle %0d",
                       tile_name(key), fields_name(fills[round], parity), beats[round], tile.image.beats_used[0],
                       tile.image.beats_used[1], first.response_cycle, later.accept_cycle));
        if (u_memory.read_error_count != 0 || read_errors_taken - errors != 1)
          fail($sformatf("%s: %0d errored beats taken, expected 1", tile_name(key), read_errors_taken - errors));
        check_counts_since(hits, misses, lost ? 1 : 2, lost ? 3 : 2,
                           $sformatf("%s after a %s with slot beat %0d errored", tile_name(key),
                                     fields_name(fills[round], parity), beats[round]));

        // The request behind the failed fill may be looked up after its end and fill the field
        // itself, so the reads are counted from the failed fill on. One fill of the failed field
        // alone must follow it.
        slot_reads_since(key, since, singles, bursts);
        pieces = (fills[round] == 2) ? split_burst(slot_of(key), tile.image.burst_beats, piece_address[0], piece_beats[0],
                                                   piece_address[1], piece_beats[1]) : 0;
        refill = lost ? tile.image.beats_used[parity] : 0;
        if (bursts != pieces || singles[1 - parity] != 0
            || singles[parity] != refill + ((fills[round] == 2) ? 0 : tile.image.beats_used[parity]))
          fail($sformatf("%s: %s with slot beat %0d errored, then %0d bursts and %0d and %0d single beats of fields 0 and 1 read, expected %0d bursts and a refill of field %0d of %0d beats",
                         tile_name(key), fields_name(fills[round], parity), beats[round], bursts, singles[0], singles[1],
                         pieces, parity, refill));
        expect_read_error(1'b1, $sformatf("%s after an errored slot beat", tile_name(key)));
      end
      quick_memory();
      check_counts();
    endtask

    // A header beat read with an error serves its fill, which then ends invalid in every field it
    // fills. The next request misses and reads the header again. Even rounds are frame fills and odd
    // rounds field fills, each after a flush so that the group is read. A fill of a neighbour whose
    // header is cached runs beside it, after it in the first two rounds and before it in the others,
    // and must end valid.
    static task test_error_header();
      tile_write tile;
      fetch_request first;
      fetch_request later;
      fetch_request beside;
      int key;
      int neighbour;
      int parity;
      int hits;
      int misses;
      int singles [2];
      int bursts;
      longint since;
      watchdog_cycles = cycle + 60000;
      program_bases();
      for (int round = 0; round < 4; round++) begin
        key = tile_key(2, 86 + round, 44 + 4 * round);
        neighbour = tile_key(2, 86 + round, 61 + 4 * round);
        parity = round / 2;
        quick_memory();
        tile = queue_tile(key, (round % 2 == 0) ? PATTERN_RANDOM : PATTERN_NOISY);
        write_tile(neighbour, PATTERN_SMOOTH);
        wait_quiet();
        flush_caches();
        fetch(neighbour, 2 * random_range(0, 6) + round % 2, 1'b1);
        wait_quiet();
        read_counts(hits, misses);
        u_memory.read_latency_min = 10;
        u_memory.read_latency_max = 20;
        error_on(group_of(key), 1, 1'b0);
        since = cycle;
        if (round >= 2)
          fetch(neighbour, 2 * random_range(0, 6) + 1 - round % 2, 1'b1);
        if (round % 2 == 0)
          fetch(key, 2 * random_range(0, 6), 1'b0);
        else
          fetch(key, 2 * random_range(0, 6) + parity, 1'b1);
        first = request_queue[$];
        if (round < 2)
          fetch(neighbour, 2 * random_range(0, 6) + 1 - round % 2, 1'b1);
        beside = (round < 2) ? request_queue[$] : request_queue[$ - 1];
        fetch(key, 2 * random_range(0, 6) + parity, 1'b1);
        wait_response_due(first);
        if (round % 2 == 0)
          later = fetch_defined(key, 2 * random_range(0, 6), 1'b0);
        else
          later = fetch_defined(key, 2 * random_range(0, 6) + parity, 1'b1);
        wait_quiet();
        if (later.accept_cycle != first.response_cycle + 1)
          fail($sformatf("%s: request accepted in cycle %0d, expected the cycle after the first response (%0d)",
                         tile_name(key), later.accept_cycle, first.response_cycle));
        if (u_memory.read_error_count != 0)
          fail($sformatf("%s: header group %h never read", tile_name(key), group_of(key)));
        if (header_reads_since(key, since) < 2)
          fail($sformatf("%s: %0d header reads from the errored one on, expected it to be read again", tile_name(key),
                         header_reads_since(key, since)));

        // The failed fill and then its fields filled again, by a frame fill or, when the request
        // behind it was looked up after the failed fill's end, by a field fill of each field.
        slot_reads_since(key, since, singles, bursts);
        if (round % 2 == 0 && !(bursts == 2 && singles[0] + singles[1] == 0)
            && !(bursts == 1 && singles[0] == tile.image.beats_used[0] && singles[1] == tile.image.beats_used[1]))
          fail($sformatf("%s: a frame fill with an errored header, then %0d bursts and %0d and %0d single beats of fields 0 and 1 read, expected both fields filled again",
                         tile_name(key), bursts, singles[0], singles[1]));
        if (round % 2 == 1 && (singles[parity] != 2 * tile.image.beats_used[parity] || singles[1 - parity] + bursts != 0))
          fail($sformatf("%s: a field fill with an errored header, then %0d and %0d single beats of fields 0 and 1 and %0d bursts read, expected field %0d filled twice",
                         tile_name(key), singles[0], singles[1], bursts, parity));
        void'(fetch_defined(key, 2 * random_range(0, 6) + parity, 1'b1));
        void'(fetch_defined(neighbour, beside.row, beside.field));
        wait_quiet();
        check_counts_since(hits, misses, 2, 4, $sformatf("%s after a %s with an errored header beat, beside a fill of %s",
                                                          tile_name(key), (round % 2 == 0) ? "frame fill" : "field fill",
                                                          tile_name(neighbour)));
        expect_read_error(1'b1, $sformatf("%s after an errored header beat", tile_name(key)));
      end
      quick_memory();
      check_counts();
    endtask

    // An error that persists under a stream of requests to one tile, mixed with hits on another.
    // Every request is answered once, those that need the failed field all miss, and each fill
    // serves at least one of them. Once the error stops, the tile is served good rows. Round 2
    // errs on the header beat, the others on slot beat 0, and round 3 damages a packed stream.
    static task test_error_stream();
      pattern_t patterns [4] = '{PATTERN_RANDOM, PATTERN_NOISY, PATTERN_SMOOTH, PATTERN_NOISY};
      bit scrambles [4] = '{1'b1, 1'b0, 1'b0, 1'b1};
      logic [1:0] failed;
      int key;
      int resident;
      int hits;
      int misses;
      int hits_now;
      int misses_now;
      int accepted;
      int answered;
      int needing;
      int others;
      int fills;
      int errors;
      int row;
      bit field;
      longint start;
      watchdog_cycles = cycle + 80000;
      program_bases();
      foreach (patterns[round]) begin
        key = tile_key(3, 200 + round, 8 + 4 * round);
        resident = tile_key(3, 220 + round, 9 + 4 * round);
        failed = (round == 2) ? 2'b11 : 2'b01;
        quick_memory();
        write_tile(key, patterns[round]);
        write_tile(resident, PATTERN_SMOOTH);
        wait_quiet();
        if (round == 2)
          flush_caches();
        fetch(resident, random_range(0, 15), 1'b0);
        wait_quiet();

        read_counts(hits, misses);
        accepted = requests_accepted;
        answered = responses_checked;
        errors = read_errors_taken;
        needing = 0;
        others = 0;
        error_on((round == 2) ? group_of(key) : slot_of(key), 1000000, scrambles[round]);
        random_memory(30);
        request_gap_percent = 20;
        response_stall_percent = 20;
        start = cycle;
        for (int i = 0; i < 60; i++) begin
          if (random_chance(25)) begin
            fetch(resident, random_range(0, 15), 1'(random32()));
            others++;
          end else begin
            row = random_range(0, 15);
            field = 1'(random32());
            fetch(key, row, field);
            needing += (fields_of_fetch(row, field) & failed) != '0;
          end
        end
        wait_quiet();
        request_gap_percent = 0;
        response_stall_percent = 0;
        read_counts(hits_now, misses_now);
        fills = (round == 2) ? header_reads_since(key, start) : top_fills_since(key, start, cycle);
        note($sformatf("%s under a persistent error: %0d requests, %0d needing the failed field, %0d fills of it, %0d errored beats, %0d misses, %0d hits",
                       tile_name(key), 60 - others, needing, fills, read_errors_taken - errors, misses_now - misses,
                       hits_now - hits));
        if (requests_accepted - accepted != 60 || responses_checked - answered != 60)
          fail($sformatf("%s under a persistent error: %0d requests accepted and %0d answered, expected 60", tile_name(key),
                         requests_accepted - accepted, responses_checked - answered));
        if (misses_now - misses < needing || hits_now - hits < others)
          fail($sformatf("%s under a persistent error: %0d misses and %0d hits, expected at least %0d misses and %0d hits",
                         tile_name(key), misses_now - misses, hits_now - hits, needing, others));
        if (fills < 1 || fills > needing)
          fail($sformatf("%s under a persistent error: %0d fills of the failed field for %0d requests that need it",
                         tile_name(key), fills, needing));

        // the error stops
        u_memory.read_error_count = 0;
        u_memory.read_error_scramble = 1'b0;
        quick_memory();
        read_counts(hits, misses);
        start = cycle;
        void'(fetch_defined(key, 2 * random_range(0, 6), 1'b0));
        wait_quiet();
        if (round == 2 && header_reads_since(key, start) != 1)
          fail($sformatf("%s: %0d header reads after the error stopped, expected 1", tile_name(key),
                         header_reads_since(key, start)));
        void'(fetch_defined(key, random_range(0, 15), 1'(random32())));
        wait_quiet();
        check_counts_since(hits, misses, 1, 1, $sformatf("%s after a persistent error stopped", tile_name(key)));
        expect_read_error(1'b1, $sformatf("%s after a persistent error", tile_name(key)));
      end
      check_counts();
    endtask

    // A fill with an errored beat whose tile is rewritten while it runs. The grant marks the line
    // stale, the fill runs to its end and answers its requests, and every request accepted from the
    // first pair on misses and gets the new rows from a new line.
    static task test_error_at_rewrite();
      tile_write tile;
      row_t rows [TILE_ROWS];
      int key;
      int beat;
      int hits;
      int misses;
      int errors;
      int cases;
      longint since;
      longint fill_end;
      watchdog_cycles = cycle + 60000;
      program_bases();
      fetch_one_version = 1'b1;
      cases = 0;
      for (int round = 0; round < 8; round++) begin
        key = tile_key(2, 180 + round, 60 + round);
        quick_memory();
        write_tile(key, (round % 2 == 0) ? PATTERN_RANDOM : PATTERN_NOISY);
        wait_quiet();
        if (round % 3 == 2) begin
          fetch(key, 2 * random_range(0, 6) + 1, 1'b1);
          wait_quiet();
        end
        beat = (round % 3 == 2) ? 2 * (round % 4) : (round % 2 == 0) ? 2 : 1;
        read_counts(hits, misses);
        errors = read_errors_taken;
        u_memory.read_latency_min = 30;
        u_memory.read_latency_max = 40;
        error_on(slot_of(key) + ADDR_BITS'(beat * BEAT_BYTES), 1, round % 2 == 0);
        since = cycle;
        fetch(key, 2 * random_range(0, 6), 1'b0);
        fetch(key, 2 * random_range(0, 6) + beat % 2, 1'b1);
        wait_slot_read(key, since);
        wait_cycles(round % 3);
        make_tile(pattern_t'(random_range(0, 3)), rows);
        tile = new_write(key, rows);
        recon_queue.push_back(tile);
        wait_first_pair_taken(tile);
        wait_cycles(round % 4);
        void'(fetch_defined(key, random_range(0, 15), 1'b0));
        void'(fetch_defined(key, random_range(0, 15), 1'b1));
        wait_quiet();
        void'(fetch_defined(key, random_range(0, 15), 1'(random32())));
        wait_quiet();
        fill_end = last_slot_beat(key, since, tile.first_cycle);
        note($sformatf("%s: fill with slot beat %0d errored in cycle %0d, last beat in cycle %0d, first pair of the rewrite in cycle %0d",
                       tile_name(key), beat, read_error_cycle, fill_end, tile.first_cycle));
        if (fill_end > tile.first_cycle + 2 && read_error_cycle > tile.first_cycle + 2)
          cases++;
        if (u_memory.read_error_count != 0 || read_errors_taken - errors != 1)
          fail($sformatf("%s: %0d errored beats taken, expected 1", tile_name(key), read_errors_taken - errors));
        check_counts_since(hits, misses, 1, 4, $sformatf("%s after a failed fill met its rewrite", tile_name(key)));
        check_memory_holds(key, tile.image, "after a failed fill met its rewrite");
        expect_read_error(1'b1, $sformatf("%s after a failed fill met its rewrite", tile_name(key)));
      end
      fetch_one_version = 1'b0;
      if (cases == 0)
        fail("no failed fill took its errored beat after the grant of its tile's rewrite");
      quick_memory();
      check_counts();
    endtask

    // Core resets during a fill with an errored beat, before the beat arrives (offset -1) and
    // some cycles after it. A fetch of the tile presented from the first edge after the release
    // must miss, read the header and fill good rows, and the same fetch again must hit.
    static task test_error_reset();
      int offsets [6] = '{-1, 0, 1, 3, 6, 12};
      fetch_request release_request;
      int key;
      int beat;
      int errors;
      int cases;
      int hits;
      int misses;
      bit running;
      watchdog_cycles = cycle + 60000;
      program_bases();
      cases = 0;
      foreach (offsets[round]) begin
        // Picture 0 keeps its bases through a core reset.
        key = tile_key(0, 220 + round, 12 + 4 * round);
        beat = round % 4;
        quick_memory();
        write_tile(key, (round % 2 == 0) ? PATTERN_RANDOM : PATTERN_NOISY);
        wait_quiet();
        u_memory.read_latency_min = 12;
        u_memory.read_latency_max = 12;
        u_memory.read_gap_percent = 50;
        error_on(slot_of(key) + ADDR_BITS'(beat * BEAT_BYTES), 1, round % 2 == 0);
        errors = read_errors_taken;
        fetch(key, 2 * random_range(0, 6), 1'b0);
        fetch(key, 2 * random_range(0, 6) + beat % 2, 1'b1);
        if (offsets[round] < 0) begin
          wait_slot_read(key, cycle);
          wait_cycles(2);
          if (read_errors_taken != errors)
            fail($sformatf("%s: errored beat taken before the core reset meant to come ahead of it", tile_name(key)));
        end else begin
          while (read_errors_taken == errors) begin
            @(posedge core_clk);
            if (outstanding.size() == 0 && request_queue.size() == 0 && driving == null) begin
              fail($sformatf("%s: fill answered without its errored beat", tile_name(key)));
              finish_run();
            end
          end
          wait_cycles(offsets[round]);
        end
        running = u_memory.read_current != null || u_memory.reads_due.size() > 0;
        cases += running;
        core_reset(random_range(CORE_RESET_CYCLES_MIN, 8), 1'b1, 1'b1, key);
        release_request = (driving != null) ? driving : request_queue[0];
        release_request.rows_defined = 1'b1;
        u_memory.read_error_count = 0;
        u_memory.read_error_scramble = 1'b0;
        quick_memory();
        wait_cycles(12);
        wait_quiet();
        note($sformatf("%s: core reset %0d cycles after the errored beat of slot beat %0d, fill %s",
                       tile_name(key), offsets[round], beat, running ? "running" : "ended"));
        check_counts_since(0, 0, 0, 1, $sformatf("%s: first fetch after a core reset in a failed fill", tile_name(key)));
        if (header_reads_since(key, release_request.accept_cycle) != 1)
          fail($sformatf("%s: %0d header reads for the first fetch after the core reset, expected 1", tile_name(key),
                         header_reads_since(key, release_request.accept_cycle)));
        expect_read_error(1'b0, $sformatf("%s after a core reset in a failed fill", tile_name(key)));
        void'(fetch_defined(key, release_request.row, release_request.field));
        wait_quiet();
        check_counts_since(0, 0, 1, 1, $sformatf("%s: second fetch after a core reset in a failed fill", tile_name(key)));
        check_counts();
      end
      if (cases == 0)
        fail("no core reset came while a failed fill was still running");
    endtask

    // base writes and STATUS.base_refused
    // A tile write whose B responses the memory holds keeps STATUS.idle at 0 for twice the latency,
    // since the header write waits for the data write's B, and the bench adds no work meanwhile.
    // Each STATUS read that shows idle at 0 confirms the hold.
    static task hold_busy(int key, int cycles);
      quick_memory();
      u_memory.write_latency_min = cycles;
      u_memory.write_latency_max = cycles;
      wait_first_pair(queue_tile(key, PATTERN_SMOOTH));
    endtask

    static function logic [REG_DATA_BITS-1:0] base_value(int address);
      return 32'((address < REG_HDR_BASE) ? tile_base[address & 3] : hdr_base[address & 3]);
    endfunction

    static function logic [REG_DATA_BITS-1:0] other_value(int address);
      return base_value(address) ^ 32'(random_range(1, 32'h0fff_ffff));
    endfunction

    static task expect_status(logic [REG_DATA_BITS-1:0] expected, string step);
      logic [REG_DATA_BITS-1:0] status;
      ring_read(REG_STATUS, status);
      if (status != expected)
        fail($sformatf("%s: STATUS %h, expected %h", step, status, expected));
    endtask

    static task refused_write(int address, logic [REG_DATA_BITS-1:0] value, string step);
      logic [REG_DATA_BITS-1:0] data;
      base_write_idle = 0;
      ring_write(address, value);
      base_write_idle = -1;
      ring_read(address, data);
      if (data != base_value(address))
        fail($sformatf("%s: register %h written with %h while busy reads %h, expected %h as before", step, address,
                       value, data, base_value(address)));
    endtask

    static task taken_write(int address, logic [REG_DATA_BITS-1:0] value, string step);
      logic [REG_DATA_BITS-1:0] data;
      base_write_idle = 1;
      ring_write(address, value);
      base_write_idle = -1;
      ring_read(address, data);
      if (data != (value & 32'h0fff_ffff))
        fail($sformatf("%s: register %h written with %h while idle reads %h", step, address, value, data));
      if (address < REG_HDR_BASE)
        tile_base[address & 3] = BASE_BITS'(value);
      else
        hdr_base[address & 3] = BASE_BITS'(value);
    endtask

    // every base register refused while busy, and no other access sets the flag
    static task test_base_refused();
      logic [2:0] status;
      logic [REG_DATA_BITS-1:0] data;
      int unmapped [4] = '{8'h03, 8'h0c, 8'h0f, 8'h14};
      watchdog_cycles = cycle + 300000;
      program_bases();
      expect_status(32'h1, "idle at the start");
      for (int r = 0; r < 2 * PICTURES; r++) begin
        hold_busy(tile_key(0, 60, 4 * r + 1), 2000);
        refused_write(REG_TILE_BASE + r, other_value(REG_TILE_BASE + r), "refused");
        expect_status(32'h8, $sformatf("after a write to %h while busy", REG_TILE_BASE + r));
        ring_write(REG_STATUS, 32'h8);
        expect_status(32'h0, $sformatf("after the refusal at %h was cleared", REG_TILE_BASE + r));
        wait_quiet();
        expect_status(32'h1, $sformatf("idle after the refusal at %h", REG_TILE_BASE + r));
      end

      // reads, other registers, unmapped neighbours and other nodes' packets while busy
      hold_busy(tile_key(0, 61, 1), 3000);
      for (int r = 0; r < 2 * PICTURES; r++)
        ring_expect(REG_TILE_BASE + r, base_value(REG_TILE_BASE + r));
      ring_write(REG_CTRL, 32'h0);
      ring_write(REG_STATUS, 32'h0);
      ring_write(REG_ID, 32'hffff_ffff);
      ring_write(REG_HIT_COUNT, 32'hffff_ffff);
      ring_write(REG_TILE_COUNT, 32'hffff_ffff);
      foreach (unmapped[i])
        ring_write(unmapped[i], 32'hffff_ffff, 2);
      for (int node = 0; node < 4; node++) begin
        ring_access(1'b1, REG_TILE_BASE, 32'h0123_4567, status, data, node, 1'b1);
        if (node != 0)
          ring_access(1'b1, REG_HDR_BASE + node, 32'h0123_4567, status, data, node);
      end
      expect_status(32'h0, "other accesses while busy");
      wait_quiet();
      for (int r = 0; r < 2 * PICTURES; r++)
        ring_expect(REG_TILE_BASE + r, base_value(REG_TILE_BASE + r));
      expect_status(32'h1, "idle after other accesses");
      idle_edge();
    endtask

    // The hold's B responses come a set number of cycles after their bursts, and its header write
    // waits for the data write's B, so the cycle in which idle rises moves by two with each cycle of
    // latency and by one with each cycle that the hold tile is presented later. A base write and a
    // flush, each issued at a fixed ring edge right after a drain write, take idle in the cycle of
    // their access, so at every such point either both see it or neither. The tile is placed in
    // core cycles against that access, at any core period.
    static int access_ring_edges = 0;
    static longint access_lead_cycles = 0;

    static task idle_edge();
      row_t rows [TILE_ROWS];
      int resident;
      int hold;
      int low;
      int high;
      int middle;
      bit taken;
      bit flushed;
      int seen [2];
      resident = tile_key(0, 62, 1);
      hold = tile_key(0, 63, 2);
      write_tile(resident, PATTERN_SMOOTH);
      make_tile(PATTERN_NOISY, rows);
      wait_quiet();
      measure_access_edges();

      // smallest latency at which the base write is refused
      low = 1;
      high = 1500;
      edge_probe(rows, resident, hold, low, 0, 1'b0, taken);
      if (!taken)
        fail($sformatf("base write refused with the B latency at %0d", low));
      edge_probe(rows, resident, hold, high, 0, 1'b0, taken);
      if (taken) begin
        fail($sformatf("base write taken with the B latency at %0d", high));
        return;
      end
      while (high - low > 1) begin
        middle = (low + high) / 2;
        edge_probe(rows, resident, hold, middle, 0, 1'b0, taken);
        if (taken)
          low = middle;
        else
          high = middle;
      end
      note($sformatf("base writes after a drain write refused from a B latency of %0d cycles", high));

      // every cycle of the idle edge
      seen = '{0, 0};
      for (int latency = high - 1; latency <= high; latency++) begin
        for (int shift = 0; shift < 5; shift++) begin
          edge_probe(rows, resident, hold, latency, shift, 1'b0, taken);
          edge_probe(rows, resident, hold, latency, shift, 1'b1, flushed);
          seen[taken]++;
          if (shift == 0 && taken != (latency < high))
            fail($sformatf("base write %s with the B latency at %0d, where the search put refusals from %0d",
                           taken ? "taken" : "refused", latency, high));
          if (taken != flushed)
            fail($sformatf("B latency %0d, hold tile %0d cycles later: base write %s, flush %s", latency, shift,
                           taken ? "taken" : "refused", flushed ? "done" : "ignored"));
        end
      end
      note($sformatf("around the idle edge: %0d base writes taken and %0d refused, each as the flush at that point",
                     seen[1], seen[0]));
    endtask

    // ring edges from a probe's reference edge to the start of its last access, with nothing presented
    static task measure_access_edges();
      realtime start;
      @(posedge ring_clk);
      start = $realtime;
      #(start + 2 * RING_PERIOD_NS + 0.3 - $realtime);
      ring_write(REG_CTRL, 32'h1);
      drain_cycle = cycle;
      base_write_idle = 1;
      ring_write(REG_TILE_BASE + 3, base_value(REG_TILE_BASE + 3));
      base_write_idle = -1;
      access_ring_edges = int'((u_ring.request_end_time - start) / RING_PERIOD_NS) + 1;
      drain_cycle = -1;
      ring_write(REG_CTRL, 32'h0);
      access_lead_cycles = longint'(access_ring_edges) * longint'(RING_PERIOD_NS * 1000.0) / core_edge_period_ps;
      note($sformatf("idle edge probes: access %0d ring edges after the reference edge, hold tile %0d core cycles ahead at shift 0",
                     access_ring_edges, access_lead_cycles));
    endtask

    static task edge_probe(row_t rows [TILE_ROWS], int resident, int hold, int latency, int shift, bit flush,
                           output bit idle_seen);
      tile_write tile;
      realtime start;
      realtime access_start;
      longint present_cycle;
      int hits;
      int misses;
      int hits_after;
      int misses_after;
      logic [REG_DATA_BITS-1:0] value;
      logic [REG_DATA_BITS-1:0] data;
      if (flush) begin
        fetch(resident, 0, 1'b0);
        wait_quiet();
        read_counts(hits, misses);
      end
      quick_memory();
      u_memory.write_latency_min = latency;
      u_memory.write_latency_max = latency;
      value = other_value(REG_TILE_BASE + 3);

      // the same tile, a set number of core cycles before the access, and the drain write two ring
      // cycles after the reference edge
      // The tile is counted back from the core edge after the access's ring edge. Unless the ring
      // period is a whole number of core periods, each ring edge meets core_clk at another phase, and
      // a tile placed at a set time after the reference edge moves by a cycle against the access.
      @(posedge ring_clk);
      start = $realtime;
      access_start = start + access_ring_edges * RING_PERIOD_NS;
      if (meets_core_edge(access_start))
        fail($sformatf("ring edge at %0.3f ns meets a core_clk edge", access_start));
      present_cycle = cycle_at(access_start) - access_lead_cycles + shift;
      while (cycle < present_cycle) begin
        @(posedge core_clk);
        #(core_period_ns * 0.3);
      end
      tile = new_write(hold, rows);
      recon_queue.push_back(tile);
      #(start + 2 * RING_PERIOD_NS + 0.3 - $realtime);
      if (tile.first_cycle < 0)
        fail($sformatf("first pair of %s not taken before the drain write", tile_name(hold)));
      ring_write(REG_CTRL, 32'h1);
      drain_cycle = cycle;
      if (flush)
        ring_write(REG_CTRL, 32'h3);
      else
        ring_write(REG_TILE_BASE + 3, value);
      drain_cycle = -1;
      if (u_ring.request_end_time + RING_PERIOD_NS < access_start - 0.001
          || u_ring.request_end_time + RING_PERIOD_NS > access_start + 0.001)
        fail($sformatf("B latency %0d, hold tile %0d cycles later: access started %0.1f ns after the reference edge, planned %0.1f ns",
                       latency, shift, u_ring.request_end_time + RING_PERIOD_NS - start, access_start - start));
      ring_write(REG_CTRL, 32'h0);
      wait_quiet();

      // A flushed line misses.
      if (flush) begin
        fetch(resident, 0, 1'b0);
        wait_quiet();
        read_counts(hits_after, misses_after);
        if (hits_after + misses_after != hits + misses + 1)
          fail($sformatf("B latency %0d: one fetch after a flush moved the counts by %0d", latency,
                         hits_after + misses_after - hits - misses));
        idle_seen = misses_after != misses;
        return;
      end
      ring_read(REG_TILE_BASE + 3, data);
      idle_seen = data == (value & 32'h0fff_ffff);
      if (!idle_seen && data != base_value(REG_TILE_BASE + 3))
        fail($sformatf("B latency %0d: TILE_BASE3 written with %h reads %h, neither the old nor the new value",
                       latency, value, data));
      expect_status(idle_seen ? 32'h1 : 32'h9, $sformatf("B latency %0d, hold tile %0d cycles later, base write %s",
                                                        latency, shift, idle_seen ? "taken" : "refused"));
      if (idle_seen)
        taken_write(REG_TILE_BASE + 3, base_value(REG_TILE_BASE + 3), "TILE_BASE3 put back");
      else
        ring_write(REG_STATUS, 32'h8);
    endtask

    // base writes while idle, which release 1.3 takes alike
    static task test_base_idle();
      int key;
      watchdog_cycles = cycle + 150000;
      program_bases();
      quick_memory();
      expect_status(32'h1, "idle at the start");
      for (int r = 0; r < 2 * PICTURES; r++) begin
        taken_write(REG_TILE_BASE + r, random32(), "idle");
        expect_status(32'h1, $sformatf("after a write to %h while idle", REG_TILE_BASE + r));
      end
      program_bases();

      // just after a busy spell, and with drain set
      hold_busy(tile_key(0, 60, 1), 300);
      wait_quiet();
      taken_write(REG_TILE_BASE + 1, other_value(REG_TILE_BASE + 1), "idle after a busy spell");
      ring_write(REG_CTRL, 32'h1);
      drain_cycle = cycle;
      taken_write(REG_HDR_BASE + 2, other_value(REG_HDR_BASE + 2), "drained and idle");
      drain_cycle = -1;
      ring_write(REG_CTRL, 32'h0);
      expect_status(32'h1, "after writes while idle");
      program_bases();

      // with STATUS.read_error set
      key = tile_key(2, 72, 33);
      write_tile(key, PATTERN_SMOOTH);
      wait_quiet();
      u_memory.read_error_address = slot_of(key);
      u_memory.read_error_count = 1;
      fetch(key, 0, 1'b0);
      wait_quiet();
      expect_status(32'h3, "read error");
      taken_write(REG_TILE_BASE + 3, other_value(REG_TILE_BASE + 3), "idle with a read error");
      expect_status(32'h3, "read error and a base write");
      ring_write(REG_STATUS, 32'h2);
      expect_status(32'h1, "read error cleared");
      program_bases();

      // New bases of picture 2, outside every planned area, carry its next tile.
      taken_write(REG_TILE_BASE + 2, 32'h0000_8000, "new tile base");
      taken_write(REG_HDR_BASE + 2, 32'h0000_7000, "new header base");
      key = tile_key(2, 80, 5);
      write_tile(key, PATTERN_NOISY);
      wait_quiet();
      fetch(key, 3, 1'b0);
      wait_quiet();
      if (u_memory.peek(slot_of(key)) == '0)
        fail($sformatf("%s: nothing at slot %h under the new tile base", tile_name(key), slot_of(key)));
      check_counts();
      program_bases();
      expect_status(32'h1, "idle at the end");
    endtask

    // clear of STATUS.base_refused by writing 1, and writes that leave it
    static task test_base_clear();
      int key;
      watchdog_cycles = cycle + 150000;
      program_bases();
      quick_memory();
      hold_busy(tile_key(0, 60, 1), 2500);
      refused_write(REG_TILE_BASE + 1, other_value(REG_TILE_BASE + 1), "first refusal");
      expect_status(32'h8, "after a refusal");
      ring_write(REG_STATUS, 32'h0);
      expect_status(32'h8, "STATUS written with 0");
      ring_write(REG_STATUS, 32'h6);
      expect_status(32'h8, "STATUS written with bits 1 and 2");
      ring_write(REG_STATUS, 32'hffff_fff7);
      expect_status(32'h8, "STATUS written with every bit but bit 3");
      ring_write(REG_CTRL, 32'h8);
      expect_status(32'h8, "CTRL written with bit 3");
      ring_write(8'h03, 32'h8, 2);
      expect_status(32'h8, "unmapped 0x03 written with bit 3");
      refused_write(REG_HDR_BASE + 3, other_value(REG_HDR_BASE + 3), "second refusal");
      expect_status(32'h8, "after a second refusal");

      // clear while busy, then again
      ring_write(REG_STATUS, 32'h8);
      expect_status(32'h0, "cleared while busy");
      ring_write(REG_STATUS, 32'h8);
      expect_status(32'h0, "cleared twice");

      // A refusal and a clear are separate accesses, so the later one decides.
      refused_write(REG_TILE_BASE + 2, other_value(REG_TILE_BASE + 2), "refusal before a clear");
      ring_write(REG_STATUS, 32'h8);
      expect_status(32'h0, "refusal, then clear");
      ring_write(REG_STATUS, 32'h8);
      refused_write(REG_HDR_BASE, other_value(REG_HDR_BASE), "refusal after a clear");
      expect_status(32'h8, "clear, then refusal");

      // clear while idle
      wait_quiet();
      expect_status(32'h9, "refusal kept once idle");
      ring_write(REG_STATUS, 32'h8);
      expect_status(32'h1, "cleared while idle");

      // beside the error flags
      key = tile_key(2, 72, 33);
      write_tile(key, PATTERN_SMOOTH);
      wait_quiet();
      u_memory.read_error_address = slot_of(key);
      u_memory.read_error_count = 1;
      fetch(key, 0, 1'b0);
      wait_quiet();
      expect_status(32'h3, "read error");
      hold_busy(tile_key(2, 73, 34), 2500);
      refused_write(REG_TILE_BASE + 3, other_value(REG_TILE_BASE + 3), "refusal with a read error");
      expect_status(32'ha, "read error and refusal");
      ring_write(REG_STATUS, 32'h8);
      expect_status(32'h2, "refusal cleared beside a read error");
      refused_write(REG_HDR_BASE + 1, other_value(REG_HDR_BASE + 1), "refusal again");
      ring_write(REG_STATUS, 32'h2);
      expect_status(32'h8, "read error cleared beside a refusal");
      wait_quiet();
      quick_memory();
      key = tile_key(2, 74, 35);
      u_memory.write_error_address = slot_of(key);
      u_memory.write_error_count = 1;
      write_tile(key, PATTERN_SMOOTH);
      wait_quiet();
      expect_status(32'hd, "write error and refusal");
      ring_write(REG_STATUS, 32'h4);
      expect_status(32'h9, "write error cleared beside a refusal");
      ring_write(REG_STATUS, 32'he);
      expect_status(32'h1, "every flag cleared");
    endtask

    // Core reset in traffic with the flag set, and an access whose last byte the node takes at the
    // 4th ring edge after the release, the first at which the core must make it. The access starts
    // before the reset falls. Rounds 0 and 2 read STATUS first, round 1 writes a base while the tile
    // presented at the release keeps the core busy, and round 3 writes one with nothing presented.
    static task test_base_core_reset();
      logic [2:0] first_status;
      logic [REG_DATA_BITS-1:0] first_data;
      logic [REG_DATA_BITS-1:0] value;
      int low_cycles;
      int edges;
      bit done;
      watchdog_cycles = cycle + 200000;
      program_bases();
      pool_sets(1, 24, 16, 16, 4);
      pool_sets(2, 28, 16, 16, 4);
      traffic_fetch_percent = 50;
      traffic_write_percent = 15;
      // The reset lasts 16 ns at any period, because the access's last byte must come at the 4th
      // ring edge after the release. That holds for periods up to 1.5 ns.
      low_cycles = int'($ceil(16.0 / period_ns));
      for (int round = 0; round < 4; round++) begin
        hold_busy(tile_key(0, 60, 4 * round + 1), 2000);
        refused_write(REG_TILE_BASE + 1, other_value(REG_TILE_BASE + 1), "before the core reset");
        expect_status(32'h8, $sformatf("round %0d: refusal before the core reset", round));
        wait_quiet();
        if (round < 3) begin
          request_gap_percent = 0;
          recon_gap_percent = 0;
          random_memory(30);
          traffic_on = 1'b1;
          wait_cycles(random_range(150, 600));
          traffic_on = 1'b0;
        end
        if (round == 1) begin
          u_memory.write_latency_min = 1500;
          u_memory.write_latency_max = 1500;
        end

        // The master starts at the next ring edge and the node takes byte 5 six edges later.
        @(posedge ring_clk);
        #0.5;
        value = 32'(random32() & 32'h0fff_ffff) | 32'h1;
        done = 1'b0;
        edges = -1;
        fork
          begin
            if (round == 0 || round == 2)
              ring_access(1'b0, REG_STATUS, '0, first_status, first_data);
            else
              ring_access(1'b1, REG_TILE_BASE + 2, value, first_status, first_data);
            done = 1'b1;
          end
          begin
            #(7 * RING_PERIOD_NS);
            edges = ring_edges_released;
          end
        join_none
        @(posedge core_clk);
        core_reset(low_cycles, 1'b1, round < 3);
        while (!done)
          @(posedge core_clk);
        if (edges != 4)
          fail($sformatf("round %0d: last byte of the first access at ring edge %0d after the release, expected 4",
                         round, edges));
        if (first_status != 3'd0)
          fail($sformatf("round %0d: first access after the core reset ended with status %0d", round, first_status));
        if ((round == 0 || round == 2) && first_data[3:1] != 3'b000)
          fail($sformatf("round %0d: STATUS %h at the first access after a core reset, flags not cleared", round,
                         first_data));
        if (round == 1) begin
          ring_expect(REG_TILE_BASE + 2, '0);
          expect_status(32'h8, "base write refused at the first access after a core reset");
        end
        if (round == 3) begin
          ring_expect(REG_TILE_BASE + 2, value);
          expect_status(32'h1, "base write taken at the first access after a core reset");
        end
        ring_expect(REG_TILE_BASE + 1, '0);
        ring_expect(REG_HDR_BASE + 3, '0);
        wait_quiet();
        check_counts();
        if (round == 1)
          ring_write(REG_STATUS, 32'h8);
        program_bases();
        expect_status(32'h1, $sformatf("round %0d: idle and cleared", round));
      end
      run_traffic(1500, 30);
      check_counts();
    endtask

    // Ring reset alone during a refused write, then STATUS at the first access the node allows.
    // A reset after the response has begun finds the write made, since a write takes effect before
    // its response leaves the node, so the flag must be set. An earlier one may come before the
    // access, and only the register is checked. Step 14 cuts off a clear, and step 15 resets an idle
    // ring with the flag set.
    static task test_base_ring_reset();
      logic [2:0] status;
      logic [REG_DATA_BITS-1:0] data;
      logic [REG_DATA_BITS-1:0] value;
      realtime issue_time;
      realtime fall_time;
      realtime response_time;
      int address;
      int edges;
      bit busy;
      bit made;
      int outcomes [3];
      outcomes = '{0, 0, 0};
      watchdog_cycles = cycle + 200000;
      program_bases();

      // Run after ring_reset, whose base writes in traffic may have set the flag, so it starts clear.
      ring_write(REG_STATUS, 32'h8);
      for (int step = 0; step < 16; step++) begin
        hold_busy(tile_key(0, 60, 4 * step + 1), 2500);
        address = REG_TILE_BASE + (step * 3) % (2 * PICTURES);
        value = other_value(address);
        if (step >= 14) begin
          refused_write(address, value, "before the ring reset");
          expect_status(32'h8, "refusal before the ring reset");
        end
        busy = 1'b0;
        if (step < 15) begin
          busy = 1'b1;
          issue_time = $realtime;
          base_write_idle = 0;
          fork
            begin
              logic [2:0] forked_status;
              logic [REG_DATA_BITS-1:0] forked_data;
              if (step < 14)
                ring_access(1'b1, address, value, forked_status, forked_data);
              else
                ring_access(1'b1, REG_STATUS, 32'h8, forked_status, forked_data);
              busy = 1'b0;
            end
          join_none
          if (step < 8 || step == 14) begin
            edges = 0;
            while (u_ring.response_start_time < issue_time && edges < 40) begin
              @(posedge ring_clk);
              #1.2;
              edges++;
            end
            if (u_ring.response_start_time < issue_time)
              fail($sformatf("step %0d: no response within %0d ring edges", step, edges));
            repeat (step % 6) @(posedge ring_clk);
            #0.1;
          end else begin
            repeat (1 + 3 * (step - 8)) @(posedge ring_clk);
            #1.1;
          end
        end
        fall_time = $realtime;
        response_time = u_ring.response_start_time;
        made = step < 15 && response_time > issue_time;
        ring_rst_n = 1'b0;
        repeat (random_range(4, 7)) @(posedge ring_clk);
        #1.3;
        ring_rst_n = 1'b1;
        while (busy)
          @(posedge ring_clk);
        base_write_idle = -1;

        // first byte taken at the 6th edge after release
        @(posedge ring_clk);
        @(posedge ring_clk);
        @(posedge ring_clk);
        @(posedge ring_clk);
        #0.5;
        ring_access(1'b0, REG_STATUS, '0, status, data);
        if (status != 3'd0 || data[2:0] != 3'b000)
          fail($sformatf("step %0d: STATUS at the first access after a ring reset: status %0d, data %h, expected status 0 and idle at 0",
                         step, status, data));
        if (step < 14 && made && !data[3])
          fail($sformatf("step %0d: ring reset %0.1f ns into the response of a refused write, then base_refused 0",
                         step, fall_time - response_time));
        if (step == 14 && made && data[3])
          fail($sformatf("step 14: ring reset %0.1f ns into the response of a clear, then base_refused 1",
                         fall_time - response_time));
        if (step == 14 && !made)
          fail("step 14: ring reset before the response of the clear had started");
        if (step == 15 && !data[3])
          fail("step 15: base_refused lost over a ring reset with no access");
        if (step < 14)
          outcomes[made ? 2 : data[3]]++;
        ring_expect(address, base_value(address));
        ring_write(REG_STATUS, 32'h8);
        wait_quiet();
        expect_status(32'h1, $sformatf("step %0d: idle and cleared", step));
      end
      note($sformatf("ring resets during a refused write: %0d in its response, %0d earlier with the flag set, %0d earlier with it clear",
                     outcomes[2], outcomes[1], outcomes[0]));
      if (outcomes[2] < 8)
        fail($sformatf("only %0d ring resets fell in the response of a refused write", outcomes[2]));
    endtask

    // Responses held behind a low fetch_rsp_ready are accepted work that is not done yet, so
    // STATUS.idle stays 0 until the last of them is taken, and base writes and flushes meanwhile
    // are refused or ignored. The held requests include a miss, whose fill ends while they wait.
    static task test_base_held_responses();
      int resident [16];
      int miss_key;
      int hits;
      int misses;
      int hits_after;
      int misses_after;
      int held;
      logic [REG_DATA_BITS-1:0] value;
      logic [REG_DATA_BITS-1:0] data;
      watchdog_cycles = cycle + 60000;
      program_bases();
      quick_memory();
      one_per_set(resident);
      miss_key = tile_key(1, 90, 6);
      write_tile(miss_key, PATTERN_NOISY);
      make_resident(resident);

      // six requests, one per response entry
      response_stall_percent = 100;
      fetch(resident[0], random_range(0, 15), 1'b0);
      fetch(resident[5], random_range(0, 15), 1'b1);
      fetch(miss_key, random_range(0, 15), 1'(random32()));
      fetch(resident[10], random_range(0, 15), 1'b0);
      fetch(resident[15], random_range(0, 15), 1'b1);
      fetch(resident[3], random_range(0, 15), 1'(random32()));
      while (request_queue.size() != 0 || driving != null || u_memory.busy() || writes_open() != 0)
        @(posedge core_clk);
      wait_cycles(200);
      if (!fetch_rsp_valid || outstanding.size() != 6)
        fail($sformatf("%0d responses owed and fetch_rsp_valid %0d after the fill, expected 6 held", outstanding.size(),
                       fetch_rsp_valid));
      expect_status(32'h0, "six responses held");

      // A base write here is refused by the model's own rule.
      value = other_value(REG_TILE_BASE + 2);
      ring_write(REG_TILE_BASE + 2, value);
      ring_expect(REG_TILE_BASE + 2, base_value(REG_TILE_BASE + 2));
      expect_status(32'h8, "TILE_BASE2 written with six responses held");
      ring_write(REG_STATUS, 32'h8);

      // drained, and a flush that must be ignored
      ring_write(REG_CTRL, 32'h1);
      drain_cycle = cycle;
      expect_status(32'h0, "drained with six responses held");
      ring_write(REG_CTRL, 32'h3);
      ring_expect(REG_CTRL, 32'h1);
      drain_cycle = -1;
      ring_write(REG_CTRL, 32'h0);

      // down to the last response
      response_stall_percent = 0;
      while (outstanding.size() > 2)
        @(posedge core_clk);
      response_stall_percent = 100;
      wait_cycles(20);
      held = outstanding.size();
      if (held != 1 || !fetch_rsp_valid)
        fail($sformatf("%0d responses owed and fetch_rsp_valid %0d, expected the last one held", held,
                       fetch_rsp_valid));
      expect_status(32'h0, "last response held");
      value = other_value(REG_HDR_BASE + 1);
      ring_write(REG_HDR_BASE + 1, value);
      ring_expect(REG_HDR_BASE + 1, base_value(REG_HDR_BASE + 1));
      expect_status(32'h8, "HDR_BASE1 written with the last response held");
      ring_write(REG_STATUS, 32'h8);
      expect_status(32'h0, "flag cleared with a response held");

      // taken once the responses drain
      response_stall_percent = 0;
      wait_quiet();
      expect_status(32'h1, "every response taken");
      value = other_value(REG_HDR_BASE + 1);
      ring_write(REG_HDR_BASE + 1, value);
      ring_expect(REG_HDR_BASE + 1, value & 32'h0fff_ffff);
      expect_status(32'h1, "HDR_BASE1 written once idle");
      hdr_base[1] = BASE_BITS'(value);
      program_bases();

      // The flush was ignored, so a resident tile still hits.
      read_counts(hits, misses);
      fetch(resident[0], random_range(0, 15), 1'b1);
      wait_quiet();
      read_counts(hits_after, misses_after);
      if (hits_after != hits + 1 || misses_after != misses)
        fail($sformatf("resident tile after a flush with responses held: %0d hits and %0d misses, expected a hit",
                       hits_after - hits, misses_after - misses));
      check_counts();
      note("STATUS.idle 0 with six fetch responses held and with the last one, base writes refused");
    endtask
  endclass

  // cycles in which the bench had work in the core, and in which no fetch response was owed
  always @(posedge core_clk) begin
    if (traffic_on || !bench::quiet())
      last_busy_cycle <= cycle;
    if (outstanding.size() == 0)
      last_answered_cycle <= cycle;
  end

  // run selection
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_seed(seed);
    choose_bases();
    if (!packer_self_check())
      fail("model packer disagrees with its worked example");
    bench::check_model();

    // both domains start in reset, long enough for the ring's synchronous resets to act
    // The resets fall before the first clock edge, so that their asynchronous assertion acts
    // whatever the initial state. The design's assertions are disabled by its synchronized
    // resets, which hold random values for the first edges of a run from random initial values,
    // so they are enabled at the release.
    $assertoff(0, dut);
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    bench::wait_cycles(40);
    $asserton(0, dut);
    ring_rst_n = 1'b1;
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    bench::wait_cycles(80);

    case (test_name)
      "workload": bench::test_workload();
      "miss": begin
        bench::test_miss();
        bench::wait_quiet();
        bench::test_same_bank_fills();
        bench::wait_quiet();
        bench::test_error_fill();
        bench::wait_quiet();
        bench::test_error_header();
        bench::wait_quiet();
        bench::test_error_stream();
      end
      "rewrite": begin
        bench::test_rewrite();
        bench::wait_quiet();
        bench::test_next_tile();
        bench::wait_quiet();
        bench::test_rewrite_twice();
        bench::wait_quiet();
        bench::test_fill_at_grant();
        bench::wait_quiet();
        bench::test_error_at_rewrite();
      end
      "backpressure": begin
        bench::test_backpressure();
        bench::wait_quiet();
        bench::test_incompressible();
        bench::wait_quiet();
        bench::test_base_held_responses();
      end
      "core_reset": begin
        bench::test_core_reset();
        bench::wait_quiet();
        bench::test_reset_at_grant();
        bench::wait_quiet();
        bench::test_error_reset();
        bench::wait_quiet();
        bench::test_base_core_reset();
      end
      "drain_reset": bench::test_drain_reset();
      "ring_reset": begin
        bench::test_ring_reset();
        bench::test_base_ring_reset();
        bench::test_ring_test_mode();
      end
      "ring_core_reset": begin
        bench::test_ring_core_reset();
        bench::test_release_before_access();
      end
      "registers": begin
        bench::test_registers();
        bench::wait_quiet();
        bench::test_base_refused();
        bench::test_base_clear();
        bench::test_base_idle();
      end
      "random": bench::test_random();
      "corner_cases": bench::test_corner_cases();
      "same_bank_fills": bench::test_same_bank_fills();
      "next_tile": bench::test_next_tile();
      "rewrite_twice": bench::test_rewrite_twice();
      "fill_at_grant": bench::test_fill_at_grant();
      "reset_at_grant": bench::test_reset_at_grant();
      "incompressible": bench::test_incompressible();
      "error_fill": bench::test_error_fill();
      "error_header": bench::test_error_header();
      "error_stream": bench::test_error_stream();
      "error_at_rewrite": bench::test_error_at_rewrite();
      "error_reset": bench::test_error_reset();
      "ring_test_mode": bench::test_ring_test_mode();
      "release_before_access": bench::test_release_before_access();
      "base_refused": bench::test_base_refused();
      "base_idle": bench::test_base_idle();
      "base_clear": bench::test_base_clear();
      "base_core_reset": bench::test_base_core_reset();
      "base_ring_reset": bench::test_base_ring_reset();
      "base_held_responses": bench::test_base_held_responses();
      "full_write_table": begin
        bench::program_bases();
        bench::full_write_table();
      end
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
