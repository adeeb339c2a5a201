// Four blocks on one register ring, each with its own node number
`timescale 1ns/1ps

module node_number_tb;

  localparam int BLOCKS = 4;
  localparam int PACKET_BYTES = 6;
  localparam int RESPONSE_LIMIT = 16;
  localparam int QUIET_EDGES = 16;
  localparam int MAX_MESSAGES = 40;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real TIME_LIMIT_NS = 100000.0;
  localparam logic [31:0] ID_VALUE = 32'h5246_4301;
  localparam int REG_ID = 8'h00;
  localparam int REG_TILE_BASE = 8'h04;

  // Node numbers in ring order, as the parent ties them. The checks always expect this order;
  // +duplicate_node ties the third block to the first one's number instead.
  localparam logic [1:0] RING_ORDER [BLOCKS] = '{2'd2, 2'd0, 2'd3, 2'd1};
  logic [1:0] node_ids [BLOCKS];

  // failures
  int error_count = 0;

  function automatic void fail(string what);
    error_count++;
    if (error_count <= MAX_MESSAGES)
      $display("CHECK FAIL %0.3f ns: %s", $realtime, what);
  endfunction

  // clocks
  real period_ns = 1.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // ring_clk is offset so that its edges never meet those of core_clk
  initial begin
    #1.37;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // blocks, ring_out of each to ring_in of the next
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [7:0] ring_link [BLOCKS + 1];

  for (genvar b = 0; b < BLOCKS; b++) begin : g_block
    rfc u_block (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .ring_clk(ring_clk),
      .ring_rst_n(ring_rst_n),
      .ring_node_id(node_ids[b]),
      .test_mode(1'b0),
      .scan_en(1'b0),
      .scan_in('0),
      .scan_out(),
      .axi_awvalid(),
      .axi_awready(1'b1),
      .axi_awaddr(),
      .axi_awlen(),
      .axi_wvalid(),
      .axi_wready(1'b1),
      .axi_wdata(),
      .axi_wstrb(),
      .axi_wlast(),
      .axi_bvalid(1'b0),
      .axi_bready(),
      .axi_bresp('0),
      .axi_arvalid(),
      .axi_arready(1'b1),
      .axi_araddr(),
      .axi_arlen(),
      .axi_rvalid(1'b0),
      .axi_rready(),
      .axi_rdata('0),
      .axi_rresp('0),
      .axi_rlast(1'b0),
      .fetch_req_valid(1'b0),
      .fetch_req_ready(),
      .fetch_req_picture('0),
      .fetch_req_tile_x('0),
      .fetch_req_tile_y('0),
      .fetch_req_row('0),
      .fetch_req_field(1'b0),
      .fetch_rsp_valid(),
      .fetch_rsp_ready(1'b1),
      .fetch_rsp_data(),
      .recon_valid(1'b0),
      .recon_ready(),
      .recon_picture('0),
      .recon_tile_x('0),
      .recon_tile_y('0),
      .recon_data('0),
      .ring_in(ring_link[b]),
      .ring_out(ring_link[b + 1])
    );
  end

  // packets as a byte stream shows them
  typedef struct {
    bit response;
    bit write;
    logic [1:0] node;
    logic [2:0] status;
    logic [7:0] address;
    logic [31:0] data;
  } packet_t;

  function automatic string access_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string packet_text(packet_t packet);
    string kind;
    kind = "request";
    if (packet.response)
      kind = "response";
    return $sformatf("%s, %s of %h at node %0d, data %h, status %0d", kind, access_name(packet.write),
                     packet.address, packet.node, packet.data, packet.status);
  endfunction

  // A stream is cut into packets at a byte with bit 7 set outside a packet; other non-idle bytes
  // outside a packet are counted as stray.
  class byte_stream;
    int position = 0;
    logic [7:0] bytes [PACKET_BYTES];
    packet_t packets [$];
    int stray = 0;

    function void clear();
      position = 0;
      packets.delete();
      stray = 0;
    endfunction

    function void take(logic [7:0] value);
      packet_t packet;
      if (position == 0 && value !== 8'h00 && value[7] !== 1'b1) begin
        stray++;
        return;
      end
      if (position == 0 && value === 8'h00)
        return;
      bytes[position] = value;
      position++;
      if (position == PACKET_BYTES) begin
        position = 0;
        packet.response = bytes[0][6];
        packet.write = bytes[0][5];
        packet.node = bytes[0][4:3];
        packet.status = bytes[0][2:0];
        packet.address = bytes[1];
        packet.data = {bytes[5], bytes[4], bytes[3], bytes[2]};
        packets.push_back(packet);
      end
    endfunction
  endclass

  // Each block's input and output are cut into packets, looked at half a ring period after the
  // edge, when both the master's byte and the blocks' outputs have settled.
  byte_stream block_in [BLOCKS];
  byte_stream block_out [BLOCKS];
  byte_stream master_in;

  initial begin
    for (int b = 0; b < BLOCKS; b++) begin
      block_in[b] = new;
      block_out[b] = new;
    end
    master_in = new;
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n) begin
      for (int b = 0; b < BLOCKS; b++) begin
        block_in[b].take(ring_link[b]);
        block_out[b].take(ring_link[b + 1]);
      end
      master_in.take(ring_link[BLOCKS]);
    end
  end

  // ring master
  // It sends one request, listens at the last block's output for as long as the slowest answer
  // can take and QUIET_EDGES more, and then judges what every block did with the packet.
  logic [7:0] master_byte = 8'h00;
  assign ring_link[0] = master_byte;
  int transactions = 0;
  int answered_by [BLOCKS];

  function automatic bit same_packet(packet_t first, packet_t second);
    return first.response == second.response && first.write == second.write && first.node == second.node
        && first.status == second.status && first.address == second.address && first.data == second.data;
  endfunction

  task automatic ring_access(bit write, logic [1:0] node, logic [7:0] address, logic [31:0] data,
                             output logic [2:0] status, output logic [31:0] read_data);
    logic [7:0] packet [PACKET_BYTES];
    packet_t request;
    packet_t response;
    int answering;
    int answered;
    string name;

    transactions++;
    name = $sformatf("%s of %h at node %0d", access_name(write), address, node);
    request.response = 1'b0;
    request.write = write;
    request.node = node;
    request.status = 3'd0;
    request.address = address;
    request.data = write ? data : '0;
    packet[0] = {1'b1, 1'b0, write, node, 3'b000};
    packet[1] = address;
    for (int i = 0; i < 4; i++)
      packet[2 + i] = request.data[8*i +: 8];
    for (int b = 0; b < BLOCKS; b++) begin
      block_in[b].clear();
      block_out[b].clear();
    end
    master_in.clear();

    // request, one byte an edge
    for (int i = 0; i < PACKET_BYTES; i++) begin
      @(posedge ring_clk);
      #1;
      master_byte = packet[i];
    end
    @(posedge ring_clk);
    #1;
    master_byte = 8'h00;

    // listen for the longest answer and then some quiet edges
    repeat (RESPONSE_LIMIT + BLOCKS + PACKET_BYTES + QUIET_EDGES) @(negedge ring_clk);
    #0.1;

    // what came back
    status = 3'd7;
    read_data = '0;
    answered = 0;
    foreach (master_in.packets[i]) begin
      if (master_in.packets[i].response) begin
        answered++;
        response = master_in.packets[i];
      end else begin
        fail($sformatf("%s: the request came back round the ring unanswered (%s)", name,
                       packet_text(master_in.packets[i])));
      end
    end
    if (master_in.stray > 0 || master_in.position != 0)
      fail($sformatf("%s: %0d stray bytes and %0d of an unfinished packet at the master", name, master_in.stray,
                     master_in.position));
    if (answered != 1) begin
      fail($sformatf("%s: answered %0d times, expected exactly once", name, answered));
    end else begin
      if (response.node != node || response.write != write || response.address != address)
        fail($sformatf("%s: response carries %s", name, packet_text(response)));
      status = response.status;
      read_data = response.data;
      if (write && response.data != data)
        fail($sformatf("%s: write response data %h, %h written", name, response.data, data));
    end

    // Exactly the block tied to the node number takes the request and sends one response in its
    // place. Every other block passes what it gets unchanged.
    answering = -1;
    for (int b = 0; b < BLOCKS; b++) begin
      bit took;
      bit passed;
      took = block_in[b].packets.size() == 1 && same_packet(block_in[b].packets[0], request)
          && block_out[b].packets.size() == 1 && block_out[b].packets[0].response
          && block_out[b].stray == 0;
      passed = block_in[b].packets.size() == block_out[b].packets.size() && block_out[b].stray == 0
          && block_in[b].stray == 0;
      if (passed)
        foreach (block_in[b].packets[i])
          passed &= same_packet(block_in[b].packets[i], block_out[b].packets[i]);
      if (took) begin
        answered_by[b]++;
        if (answering >= 0)
          fail($sformatf("%s: answered by the blocks in ring places %0d and %0d", name, answering, b));
        answering = b;
        if (RING_ORDER[b] != node)
          fail($sformatf("%s: answered by the block in ring place %0d, whose node number is %0d",
                         name, b, RING_ORDER[b]));
        if (block_out[b].packets[0].node != RING_ORDER[b])
          fail($sformatf("%s: the block in ring place %0d answers with node %0d in its response", name, b,
                         block_out[b].packets[0].node));
      end else if (!passed) begin
        fail($sformatf("%s: the block in ring place %0d neither passed the packets on nor answered (%0d in, %0d out, %0d stray)",
                       name, b, block_in[b].packets.size(), block_out[b].packets.size(), block_out[b].stray));
      end
    end
    if (answering < 0)
      fail($sformatf("%s: no block took the request", name));
  endtask

  task automatic read_expect(logic [1:0] node, logic [7:0] address, logic [31:0] expected, string what);
    logic [2:0] status;
    logic [31:0] data;
    ring_access(1'b0, node, address, '0, status, data);
    if (status !== 3'd0 || data !== expected)
      fail($sformatf("read of %h at node %0d (%s): %h with status %0d, expected %h", address, node, what, data,
                     status, expected));
  endtask

  // watchdog
  initial begin
    #(TIME_LIMIT_NS);
    fail($sformatf("watchdog: run longer than %0.0f ns", TIME_LIMIT_NS));
    finish_run();
  end

  task automatic finish_run();
    $display("SUMMARY node number: ring order %0d %0d %0d %0d, %0d transactions, answered by ring place %0d %0d %0d %0d",
             node_ids[0], node_ids[1], node_ids[2], node_ids[3], transactions, answered_by[0], answered_by[1],
             answered_by[2], answered_by[3]);
    if (error_count == 0)
      $display("NODE NUMBER PASS");
    else
      $display("NODE NUMBER FAIL");
    $finish;
  endtask

  // base register values, distinct for every node
  function automatic logic [31:0] base_value(int node);
    return 32'h0123_4560 + 32'(node) * 32'h0101_0101;
  endfunction

  initial begin
    logic [2:0] status;
    logic [31:0] data;

    for (int b = 0; b < BLOCKS; b++)
      node_ids[b] = RING_ORDER[b];
    if ($test$plusargs("duplicate_node"))
      node_ids[2] = node_ids[0];
    for (int b = 0; b < BLOCKS; b++)
      answered_by[b] = 0;

    // both domains in reset with their clocks running
    // The blocks' assertions see their random start until the reset has been clocked in.
    $assertoff;
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(40 * period_ns);
    $asserton;
    ring_rst_n = 1'b1;
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    #(40 * RING_PERIOD_NS);

    // ID of every node
    for (int node = 0; node < BLOCKS; node++)
      read_expect(2'(node), REG_ID, ID_VALUE, "ID");

    // node n takes its own value in TILE_BASEn
    for (int node = 0; node < BLOCKS; node++) begin
      ring_access(1'b1, 2'(node), 8'(REG_TILE_BASE + node), base_value(node), status, data);
      if (status !== 3'd0)
        fail($sformatf("write of TILE_BASE%0d at node %0d: status %0d", node, node, status));
    end

    // every node holds its own value and no other
    for (int node = 0; node < BLOCKS; node++)
      for (int picture = 0; picture < 4; picture++)
        read_expect(2'(node), 8'(REG_TILE_BASE + picture), picture == node ? base_value(node) : '0,
                    $sformatf("TILE_BASE%0d", picture));

    finish_run();
  end

endmodule
