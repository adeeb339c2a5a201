// Ring node power-up from a random start state, with ring_clk stopped at first
`timescale 1ns/1ps

module ring_powerup_tb;
  import rfc_pkg::*;

  localparam real RING_PERIOD_NS = 5.0;
  localparam int CORE_RESET_CYCLES = 10;
  localparam int READY_EDGE = 6;
  localparam int SETTLE_RING_EDGES = 10;
  localparam int MAX_MESSAGES = 20;
  localparam real TIME_LIMIT_NS = 20000.0;
  localparam logic [REG_DATA_BITS-1:0] ID_VALUE = 32'h5246_4301;
  localparam logic [REG_DATA_BITS-1:0] STATUS_IDLE = 32'h0000_0001;
  localparam int REG_ID = 8'h00;
  localparam int REG_CTRL = 8'h01;
  localparam int REG_STATUS = 8'h02;
  localparam int REG_TILE_BASE = 8'h04;
  localparam int REG_HDR_BASE = 8'h08;

  // run settings
  real period_ns = 1.0;
  string power_case = "a";
  int seed = 1;
  bit inject_write = 1'b0;

  // delays of this run, drawn from the seed
  int unsigned random_state = 1;

  function automatic int random_range(int low, int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % unsigned'(high - low + 1));
  endfunction

  // failures
  int error_count = 0;

  function automatic void fail(string what);
    error_count++;
    if (error_count <= MAX_MESSAGES)
      $display("CHECK FAIL %0.3f ns: %s", $realtime, what);
  endfunction

  // clocks
  // ring_clk stays low until ring_start_ns, and its rising edges then fall a fraction of a core
  // period away from core_clk's.
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  real ring_start_ns = -1.0;
  longint core_cycle = 0;
  int ring_edges = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (ring_start_ns >= 0.0);
    #(ring_start_ns - $realtime);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge ring_clk)
    ring_edges <= ring_edges + 1;

  // block ports
  // The block is connected by name, so that its node number input, where it has one, is tied to
  // the node that the master addresses.
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [1:0] ring_node_id = 2'd0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  logic axi_awvalid;
  logic axi_awready = 1'b1;
  logic [ADDR_BITS-1:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic axi_wvalid;
  logic axi_wready = 1'b1;
  logic [DATA_BITS-1:0] axi_wdata;
  logic [STRB_BITS-1:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid = 1'b0;
  logic axi_bready;
  logic [1:0] axi_bresp = 2'd0;
  logic axi_arvalid;
  logic axi_arready = 1'b1;
  logic [ADDR_BITS-1:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic axi_rvalid = 1'b0;
  logic axi_rready;
  logic [DATA_BITS-1:0] axi_rdata = '0;
  logic [1:0] axi_rresp = 2'd0;
  logic axi_rlast = 1'b0;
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

  rfc dut (.*);

  // ring master
  logic command_valid = 1'b0;
  logic command_write = 1'b0;
  logic [REG_ADDR_BITS-1:0] command_address = '0;
  logic [REG_DATA_BITS-1:0] command_data = '0;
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

  // One access through the master. Only a logged access counts as sent. The self-test's
  // injected write is not logged, so the checks must find it as an access nobody sent.
  bit sent = 1'b0;
  int accesses_logged = 0;

  task automatic ring_access(bit logged, bit write, int address, logic [REG_DATA_BITS-1:0] data,
                             output logic [2:0] status, output logic [REG_DATA_BITS-1:0] read_data);
    if (logged) begin
      sent = 1'b1;
      accesses_logged++;
    end
    command_write = write;
    command_address = REG_ADDR_BITS'(address);
    command_data = data;
    command_valid = 1'b1;
    wait (command_done);
    status = command_status;
    read_data = command_read_data;
    command_valid = 1'b0;
    wait (!command_done);
  endtask

  task automatic expect_register(string name, int address, logic [REG_DATA_BITS-1:0] expected);
    logic [2:0] status;
    logic [REG_DATA_BITS-1:0] data;
    ring_access(1'b1, 1'b0, address, '0, status, data);
    if (status !== 3'd0 || data !== expected)
      fail($sformatf("unsent access: %s reads %h with status %0d after the power-up, reset value %h",
                     name, data, status, expected));
  endtask

  // core side of the ring crossing
  // Until the master has sent its first request the core must see no request at all, so the
  // request that enters the core registers stays low at every core edge from the fall of the
  // resets on. Here and in the count of accesses below the test looks inside the block.
  bit resets_applied = 1'b0;
  real core_release_ns = -1.0;
  real ring_release_ns = -1.0;
  longint core_release_cycle = -1;
  longint request_cycles_in_reset = 0;
  longint request_cycles = 0;
  longint first_request_cycle = -1;

  always @(posedge core_clk)
    if (resets_applied && !sent && dut.u_regs.ring_request !== 1'b0) begin
      if (core_release_ns < 0.0)
        request_cycles_in_reset++;
      else
        request_cycles++;
      if (first_request_cycle < 0) begin
        first_request_cycle = core_cycle;
        fail($sformatf("unsent access: the core registers see a request (%b) in cycle %0d, core_rst_n %b, before the master sent any",
                       dut.u_regs.ring_request, core_cycle, core_rst_n));
      end
    end

  // Every access that the core makes raises its acknowledge once, so the count of rising edges
  // may never pass the count of accesses sent.
  int core_accesses = 0;
  bit unsent_access_seen = 1'b0;
  logic acknowledge_last = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n && core_release_ns >= 0.0) begin
      if (dut.u_regs.ring_acknowledge === 1'b1 && acknowledge_last !== 1'b1) begin
        core_accesses++;
        if (core_accesses > accesses_logged && !unsent_access_seen) begin
          unsent_access_seen = 1'b1;
          fail($sformatf("unsent access: the core made access %0d in cycle %0d, with %0d sent",
                         core_accesses, core_cycle, accesses_logged));
        end
      end
      acknowledge_last = dut.u_regs.ring_acknowledge;
    end
  end

  // core ports
  // Nothing is asked of the core in this test, so no AXI request or fetch response is ever
  // valid, every valid and ready output is low while core_rst_n is low, and fetch_req_ready and
  // recon_ready are high from the 6th edge after the release.
  longint ready_low_cycles = 0;
  int port_faults = 0;

  always @(negedge core_clk) begin
    if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_arvalid !== 1'b0 || fetch_rsp_valid !== 1'b0) begin
      port_faults++;
      if (port_faults == 1)
        fail($sformatf("port: valid output with no work given (awvalid %b wvalid %b arvalid %b fetch_rsp_valid %b)",
                       axi_awvalid, axi_wvalid, axi_arvalid, fetch_rsp_valid));
    end
    if (!core_rst_n && (fetch_req_ready !== 1'b0 || recon_ready !== 1'b0 || axi_bready !== 1'b0
                        || axi_rready !== 1'b0)) begin
      port_faults++;
      if (port_faults == 1)
        fail($sformatf("port: ready output high in core reset (fetch_req_ready %b recon_ready %b bready %b rready %b)",
                       fetch_req_ready, recon_ready, axi_bready, axi_rready));
    end
    if (core_rst_n && core_release_cycle >= 0 && core_cycle >= core_release_cycle + READY_EDGE
        && (fetch_req_ready !== 1'b1 || recon_ready !== 1'b1)) begin
      ready_low_cycles++;
      if (ready_low_cycles == 1)
        fail($sformatf("unsent access: fetch_req_ready %b recon_ready %b in cycle %0d, %0d cycles after the core's release",
                       fetch_req_ready, recon_ready, core_cycle, core_cycle - core_release_cycle));
    end
  end

  // ring output
  // The master checks the ring from its first packet on. Before that, ring_out must show the idle
  // byte from the fall of ring_rst_n, looked at on every core_clk edge and 1 ns after every ring
  // edge, as the master looks.
  int idle_faults_core = 0;
  int idle_faults_ring = 0;

  always @(negedge core_clk)
    if (resets_applied && !sent && ring_out !== 8'h00) begin
      idle_faults_core++;
      if (idle_faults_core == 1)
        fail($sformatf("ring idle: ring_out %h in core cycle %0d, %0d ring edges so far, ring_rst_n %b, before the master's first packet",
                       ring_out, core_cycle, ring_edges, ring_rst_n));
    end

  always @(posedge ring_clk) begin
    #1;
    if (!sent && ring_out !== 8'h00) begin
      idle_faults_ring++;
      if (idle_faults_ring == 1)
        fail($sformatf("ring idle: ring_out %h after ring edge %0d, ring_rst_n %b, before the master's first packet",
                       ring_out, ring_edges, ring_rst_n));
    end
  end

  // watchdog
  initial begin
    #(TIME_LIMIT_NS);
    fail($sformatf("watchdog: run longer than %0.0f ns", TIME_LIMIT_NS));
    finish_run();
  end

  task automatic finish_run();
    error_count += u_ring.error_count;
    if (core_accesses != accesses_logged)
      fail($sformatf("unsent access: the core made %0d accesses, %0d were sent", core_accesses, accesses_logged));
    $display("SUMMARY ring power-up case %s seed %0d: %0d accesses sent, %0d made; before the first, %0d core cycles with a request in core reset and %0d after it, ring_out not idle at %0d core edges and %0d ring edges; %0d core cycles with the fetch port not ready",
             power_case, seed, accesses_logged, core_accesses, request_cycles_in_reset, request_cycles,
             idle_faults_core, idle_faults_ring, ready_low_cycles);
    if (error_count == 0)
      $display("RING POWERUP PASS");
    else
      $display("RING POWERUP FAIL");
    $finish;
  endtask

  task automatic wait_ring_edges(int count);
    repeat (count) @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
  endtask

  // the power-up of one case, then the checks through the ring
  initial begin
    real core_release_at;
    real ring_release_at;
    int ring_delay_cycles;
    int ring_reset_edges;
    int first_edge_cycle;
    logic ring_rst_n_at_first_edge;
    logic [2:0] status;
    logic [REG_DATA_BITS-1:0] data;
    logic [REG_DATA_BITS-1:0] pattern;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("case=%s", power_case))
      power_case = "a";
    inject_write = $test$plusargs("inject_write");
    random_state = 32'h9e37_79b9 ^ unsigned'(seed * 7919);
    void'(random_range(0, 1));
    if (power_case != "a" && power_case != "b" && power_case != "c") begin
      fail($sformatf("unknown case %s", power_case));
      finish_run();
    end

    // both resets low, core_clk running
    // The core's own assertions see its random state until the reset has been clocked in, so
    // they are off until the release. The node's are then on before ring_clk's first edge.
    $assertoff(0, dut);
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #0.01;
    resets_applied = 1'b1;
    core_release_at = (CORE_RESET_CYCLES + 0.3) * period_ns;
    ring_reset_edges = 8;
    ring_release_at = -1.0;
    case (power_case)
      "a": begin
        ring_delay_cycles = random_range(50, 60);
        ring_start_ns = core_release_at + (ring_delay_cycles + 0.15 + random_range(0, 20) / 100.0) * period_ns;
      end
      "b": begin
        ring_delay_cycles = random_range(1, 12);
        ring_reset_edges = random_range(4, 8);
        ring_start_ns = core_release_at + ring_delay_cycles * RING_PERIOD_NS + random_range(15, 35) / 100.0 * period_ns;
      end
      default: begin
        ring_delay_cycles = random_range(50, 60);
        ring_release_at = core_release_at + random_range(20, 30) * period_ns;
        ring_start_ns = core_release_at + (ring_delay_cycles + 0.15 + random_range(0, 20) / 100.0) * period_ns;
      end
    endcase

    #(core_release_at - $realtime);
    $asserton(0, dut);
    core_rst_n = 1'b1;
    core_release_ns = $realtime;
    core_release_cycle = core_cycle;

    if (ring_release_at >= 0.0) begin
      #(ring_release_at - $realtime);
      ring_rst_n = 1'b1;
      ring_release_ns = $realtime;
    end

    // ring_clk starts, and the ring reset is released after some of its edges
    wait (ring_edges == 1);
    first_edge_cycle = int'(core_cycle - core_release_cycle);
    ring_rst_n_at_first_edge = ring_rst_n;
    if (!ring_rst_n) begin
      wait_ring_edges(ring_reset_edges - 1);
      ring_rst_n = 1'b1;
      ring_release_ns = $realtime;
    end
    if (power_case == "c" ? (!ring_rst_n_at_first_edge || first_edge_cycle < 50)
                          : (ring_rst_n_at_first_edge || (power_case == "a" && first_edge_cycle < 50)))
      fail($sformatf("reach: ring_clk's first edge %0d core cycles after the core's release, ring_rst_n %b there",
                     first_edge_cycle, ring_rst_n_at_first_edge));
    $display("REACH case %s seed %0d: core released at %0.3f ns, first ring edge at %0.3f ns (%0d core cycles later), %0d ring edges with ring_rst_n low, ring_rst_n released at %0.3f ns",
             power_case, seed, core_release_ns, ring_start_ns, first_edge_cycle,
             power_case == "c" ? 0 : ring_reset_edges, ring_release_ns);
    wait_ring_edges(SETTLE_RING_EDGES);

    // self-test: a CTRL write that the checks do not know of
    if (inject_write) begin
      ring_access(1'b0, 1'b1, REG_CTRL, 32'h1, status, data);
      $display("NOTE injected CTRL write, status %0d", status);
      wait_ring_edges(4);
    end

    // the registers that a stray write could have changed, at their reset values
    expect_register("CTRL", REG_CTRL, '0);
    expect_register("STATUS", REG_STATUS, STATUS_IDLE);
    for (int p = 0; p < PICTURES; p++) begin
      expect_register($sformatf("TILE_BASE%0d", p), REG_TILE_BASE + p, '0);
      expect_register($sformatf("HDR_BASE%0d", p), REG_HDR_BASE + p, '0);
    end

    // one ordinary round trip
    pattern = {4'h0, 28'(32'h0a5c_3e17 ^ unsigned'(seed))};
    ring_access(1'b1, 1'b1, REG_TILE_BASE + 2, pattern, status, data);
    if (status !== 3'd0 || data !== pattern)
      fail($sformatf("round trip: TILE_BASE2 write of %h answered %h with status %0d", pattern, data, status));
    ring_access(1'b1, 1'b0, REG_TILE_BASE + 2, '0, status, data);
    if (status !== 3'd0 || data !== pattern)
      fail($sformatf("round trip: TILE_BASE2 reads %h with status %0d, %h written", data, status, pattern));
    ring_access(1'b1, 1'b0, REG_ID, '0, status, data);
    if (status !== 3'd0 || data !== ID_VALUE)
      fail($sformatf("round trip: ID reads %h with status %0d", data, status));

    wait_ring_edges(4);
    if (accesses_logged != 13)
      fail($sformatf("reach: %0d accesses sent, 13 planned", accesses_logged));
    finish_run();
  end

endmodule
