// Scan shift of every chain of the stitched netlist
module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 10ns;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic axi_awvalid;
  logic axi_awready = 1'b0;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic axi_wvalid;
  logic axi_wready = 1'b0;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid = 1'b0;
  logic axi_bready;
  logic [1:0] axi_bresp = '0;
  logic axi_arvalid;
  logic axi_arready = 1'b0;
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
  logic fetch_rsp_ready = 1'b0;
  logic [319:0] fetch_rsp_data;

  logic recon_valid = 1'b0;
  logic recon_ready;
  logic [1:0] recon_picture = '0;
  logic [7:0] recon_tile_x = '0;
  logic [7:0] recon_tile_y = '0;
  logic [319:0] recon_data = '0;

  logic [7:0] ring_in = '0;
  logic [1:0] ring_node_id = 2'd0;
  logic [7:0] ring_out;

  rfc dut (.*);

  // The ring clock stays low: in test mode the ring node must shift on core_clk.
  always #(PERIOD / 2) core_clk = ~core_clk;

  int length [CHAINS];
  bit pattern [CHAINS][$];
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    int longest;
    int cycles;
    int passed;
    int failed;

    // chain lengths from the command line
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN FLUSH ERROR: no length for chain %0d", chain);
        $fatal(1);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // Each chain gets its own random pattern, so that a swap between chains
    // or a wrong length shows as a mismatch.
    cycles = 3 * longest;
    void'($urandom(1));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain].push_back(1'($urandom));
      end
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    // After edge c the last flop of a chain of L stages holds the bit
    // driven before edge c - L + 1, inverted once per stage.
    @(negedge core_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = cycle - length[chain] + 1;
        if (source < 0) continue;
        expected = pattern[chain][source] ^ length[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          wrong[chain]++;
          if (first_wrong[chain] < 0) first_wrong[chain] = cycle;
        end
      end
    end

    // results
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && checked[chain] > length[chain]) begin
        passed++;
        $display("pass chain %0d: %0d flops, %0d bits checked", chain, length[chain], checked[chain]);
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first after edge %0d",
                 chain, length[chain], wrong[chain], checked[chain], first_wrong[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
