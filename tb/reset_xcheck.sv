// Control outputs known after reset, from an unknown start, with idle inputs
module reset_xcheck_tb;

  localparam realtime CORE_PERIOD = 1ns;
  localparam realtime RING_PERIOD = 5ns;
  localparam int RESET_CYCLES = 10;
  localparam int ACT_EDGES = 5;
  localparam int CHECK_CYCLES = 200;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic axi_awvalid;
  logic axi_awready = 1'b1;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic axi_wvalid;
  logic axi_wready = 1'b1;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid = 1'b0;
  logic axi_bready;
  logic [1:0] axi_bresp = '0;
  logic axi_arvalid;
  logic axi_arready = 1'b1;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic axi_rvalid = 1'b0;
  logic axi_rready;
  logic [255:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;

  logic fetch_req_valid = 1'b0;
  logic fetch_req_ready;
  logic [1:0] fetch_req_picture = '0;
  logic [7:0] fetch_req_tile_x = '0;
  logic [7:0] fetch_req_tile_y = '0;
  logic [3:0] fetch_req_row = '0;
  logic fetch_req_field = 1'b0;
  logic fetch_rsp_valid;
  logic fetch_rsp_ready = 1'b1;
  logic [319:0] fetch_rsp_data;

  logic recon_valid = 1'b0;
  logic recon_ready;
  logic [1:0] recon_picture = '0;
  logic [7:0] recon_tile_x = '0;
  logic [7:0] recon_tile_y = '0;
  logic [319:0] recon_data = '0;

  logic [7:0] ring_in = '0;
  logic [7:0] ring_out;
  logic [1:0] ring_node_id = 2'd0;

  rfc dut (.*);

  // clocks, offset so that no edges coincide
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #(CORE_PERIOD / 4);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // control outputs, one bit each
  localparam int OUTPUTS = 25;
  localparam string NAMES [OUTPUTS] = '{
    "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready", "axi_arvalid", "axi_rready",
    "fetch_req_ready", "fetch_rsp_valid", "recon_ready",
    "ring_out[0]", "ring_out[1]", "ring_out[2]", "ring_out[3]",
    "ring_out[4]", "ring_out[5]", "ring_out[6]", "ring_out[7]",
    "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
    "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"};
  logic [OUTPUTS-1:0] controls;
  assign controls = {scan_out, ring_out, recon_ready, fetch_rsp_valid, fetch_req_ready,
                     axi_rready, axi_arvalid, axi_bready, axi_wlast, axi_wvalid, axi_awvalid};

  bit checking = 1'b0;
  int samples = 0;
  int unknown_at_start = -1;
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  // Outputs are sampled between edges of core_clk, which is often enough
  // for ring_out as well.
  always @(negedge core_clk) begin
    if (unknown_at_start < 0) begin
      unknown_at_start = 0;
      for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
        unknown_at_start += $isunknown(controls[bit_index]);
      end
      $display("unknown at the first sample: %0d of %0d control bits", unknown_at_start, OUTPUTS);
    end
    if (checking) begin
      samples++;
      for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
        if ($isunknown(controls[bit_index])) begin
          if (unknown[bit_index] == 0) first_unknown[bit_index] = $realtime;
          unknown[bit_index]++;
        end
      end
    end
  end

  // Each reset is held for ten cycles of its own clock, and both are
  // released together.
  initial begin
    int passed;
    int failed;

    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("resets released at %0.1f ns", $realtime / 1ns);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    passed = 0;
    failed = 0;
    for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
      if (unknown[bit_index] == 0) begin
        passed++;
        $display("pass %s", NAMES[bit_index]);
      end else begin
        failed++;
        $display("FAIL %s: unknown in %0d of %0d samples, first at %0.1f ns", NAMES[bit_index],
                 unknown[bit_index], samples, first_unknown[bit_index] / 1ns);
      end
    end
    $display("%0d passed, %0d failed, %0d samples", passed, failed, samples);
    if (failed != 0) $error("control outputs unknown after reset");
    $finish;
  end

  // Checking starts once both resets have acted, within five edges of each clock.
  initial begin
    fork
      repeat (ACT_EDGES) @(posedge core_clk);
      repeat (ACT_EDGES) @(posedge ring_clk);
    join
    @(negedge core_clk);
    checking = 1'b1;
    $display("checking from %0.1f ns", $realtime / 1ns);
  end

endmodule
