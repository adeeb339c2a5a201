// Register ring master for the testbench, one packet at a time
module rfc_ring_master
  import rfc_pkg::*;
#(
  parameter logic [1:0] NODE_ID = 2'd0
) (
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic [RING_BITS-1:0] ring_in /* verilator public_flat_rw */,
  input  logic [RING_BITS-1:0] ring_out,

  // command from the bench, four-phase
  input  logic command_valid,
  input  logic command_write,
  input  logic command_response,
  input  logic [1:0] command_node,
  input  logic [REG_ADDR_BITS-1:0] command_address,
  input  logic [REG_DATA_BITS-1:0] command_data,
  output logic command_done /* verilator public_flat_rw */,
  output logic [2:0] command_status /* verilator public_flat_rw */,
  output logic [REG_DATA_BITS-1:0] command_read_data /* verilator public_flat_rw */
);

  localparam int PACKET_BYTES = 6;
  localparam int RESPONSE_LIMIT = 16;
  localparam logic [2:0] STATUS_ABORTED = 3'd7;

  int error_count /* verilator public_flat_rw */ = 0;
  bit listening /* verilator public_flat_rw */ = 0;
  int edges_since_reset_fall /* verilator public_flat_rw */ = 0;
  realtime request_end_time /* verilator public_flat_rw */ = 0;
  realtime response_start_time /* verilator public_flat_rw */ = -1;

  function automatic void fail(string what);
    error_count++;
    $display("CHECK FAIL %0t ns ring: %s", $realtime, what);
  endfunction

  // idle ring outside a transaction
  always @(posedge ring_clk) begin
    #1;
    if (!ring_rst_n)
      edges_since_reset_fall++;
    else
      edges_since_reset_fall = 0;
    if (!ring_rst_n && edges_since_reset_fall > 3 && ring_out != '0)
      fail($sformatf("ring_out %h during ring reset", ring_out));
    else if (ring_rst_n && !listening && ring_out != '0)
      fail($sformatf("ring_out %h with no packet expected", ring_out));
  end

  task automatic run_command();
    logic [RING_BITS-1:0] packet [PACKET_BYTES];
    logic [RING_BITS-1:0] response [PACKET_BYTES];
    logic [RING_BITS-1:0] expected_first;
    bit forwarded;
    int edge_count;
    int first_edge;
    int received;

    packet[0] = {1'b1, command_response, command_write, command_node, 3'b000};
    packet[1] = command_address;
    for (int i = 0; i < 4; i++)
      packet[2 + i] = command_data[8*i +: 8];
    forwarded = command_node != NODE_ID || command_response;
    listening = 1;
    command_status = STATUS_ABORTED;
    command_read_data = '0;

    // We drive and look 1 ns after each edge. The node takes byte t at edge t+1, and what it sends
    // after edge t is seen here at edge t.
    received = 0;
    first_edge = -1;
    edge_count = 0;
    response_start_time = -1;
    #1;
    ring_in = packet[0];
    forever begin
      @(posedge ring_clk);
      edge_count++;
      #1;
      if (!ring_rst_n) begin
        ring_in = '0;
        listening = 0;
        return;
      end
      ring_in = (edge_count < PACKET_BYTES) ? packet[edge_count] : '0;
      if (edge_count == PACKET_BYTES)
        request_end_time = $realtime - 1.0;

      if (forwarded) begin
        if (edge_count >= 1 && edge_count <= PACKET_BYTES) begin
          if (ring_out != packet[edge_count - 1])
            fail($sformatf("passed byte %0d: expected %h, got %h", edge_count - 1, packet[edge_count - 1], ring_out));
        end else if (ring_out != '0) begin
          fail($sformatf("passed packet: expected idle at edge %0d, got %h", edge_count, ring_out));
        end
        if (edge_count == PACKET_BYTES + 2) begin
          command_status = 3'd0;
          break;
        end
      end else if (first_edge < 0) begin
        if (ring_out != '0) begin
          first_edge = edge_count;
          response_start_time = $realtime - 1.0;
          response[0] = ring_out;
          received = 1;
          if (edge_count < PACKET_BYTES)
            fail($sformatf("response byte %h while the request was still going in", ring_out));
        end else if (edge_count > PACKET_BYTES + RESPONSE_LIMIT) begin
          fail($sformatf("no response %0d ring cycles after the request to %h", RESPONSE_LIMIT, command_address));
          break;
        end
      end else begin
        response[received] = ring_out;
        received++;
        if (received == PACKET_BYTES) begin
          expected_first = {1'b1, 1'b1, command_write, command_node, response[0][2:0]};
          if (response[0] != expected_first)
            fail($sformatf("response byte 0: expected %h with a status, got %h", expected_first, response[0]));
          if (response[1] != command_address)
            fail($sformatf("response address: expected %h, got %h", command_address, response[1]));
          command_status = response[0][2:0];
          command_read_data = {response[5], response[4], response[3], response[2]};
          if (command_write && command_status == 3'd0 && command_read_data != command_data)
            fail($sformatf("write response data: expected %h, got %h", command_data, command_read_data));
          if (!command_write && command_status != 3'd0 && command_read_data != '0)
            fail($sformatf("read with status %0d: expected data 0, got %h", command_status, command_read_data));
          @(posedge ring_clk);
          #1;
          if (ring_out != '0)
            fail($sformatf("expected idle after the response, got %h", ring_out));
          break;
        end
      end
    end
    listening = 0;
  endtask

  initial begin
    ring_in = '0;
    command_done = 1'b0;
    command_status = '0;
    command_read_data = '0;
    forever begin
      @(posedge ring_clk);
      if (command_valid && !command_done && ring_rst_n) begin
        run_command();
        command_done <= 1'b1;
      end else if (!command_valid) begin
        command_done <= 1'b0;
      end
    end
  end

endmodule
