// Register ring node
//
// The node forwards ring bytes with one cycle of delay and tracks packet
// boundaries on its input. A request packet whose node field equals node_id,
// which the parent ties to the pipe's number, is replaced by idle
// bytes and turned into a four-phase handshake with the core registers, and the
// response packet goes out once acknowledge has fallen again. A core reset seen
// during an access, or a core held in reset at its start, ends the access with
// status 1 and zero read data.
module rfc_ring_node
  import rfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_enable,
  input  logic [1:0] node_id,
  input  logic core_in_reset,

  // ring
  input  logic [RING_BITS-1:0] ring_in,
  output logic [RING_BITS-1:0] ring_out,

  // crossing to the core registers
  output logic ring_request,
  output logic ring_write,
  output logic [REG_ADDR_BITS-1:0] ring_address,
  output logic [REG_DATA_BITS-1:0] ring_write_data,
  input  logic ring_acknowledge,
  input  logic [REG_DATA_BITS-1:0] ring_read_data,
  input  logic [1:0] ring_status
);

  localparam int PACKET_BYTES = 6;
  localparam logic [RING_BITS-1:0] IDLE_BYTE = 8'h00;
  localparam logic [2:0] STATUS_CORE_RESET = 3'd1;

  typedef enum logic [2:0] {
    NODE_IDLE,
    NODE_CAPTURE,
    NODE_START,
    NODE_REQUEST,
    NODE_RELEASE,
    NODE_RESPOND
  } node_state_t;

  node_state_t state;
  logic request_q;
  logic [RING_BITS-1:0] ring_out_q;
  logic [2:0] in_position;
  logic [2:0] out_position;
  logic error_flag;
  logic acknowledge_sync;
  logic acknowledge_low;
  logic packet_start;
  logic own_request;
  logic core_error;
  logic access_start;
  logic respond_start;
  logic [2:0] response_status;
  logic [REG_DATA_BITS-1:0] response_data;
  logic [REG_DATA_BITS-1:0] byte_data;
  logic [RING_BITS-1:0] response_byte;

  // acknowledge from the core domain
  rfc_sync u_sync_acknowledge (
    .clk(clk),
    .d(ring_acknowledge),
    .q(acknowledge_sync)
  );

  // packet boundaries on the input
  assign packet_start = (in_position == 3'd0) && ring_in[7];
  assign own_request = packet_start && !ring_in[6] && (ring_in[4:3] == node_id);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_position <= 3'd0;
    end else if (packet_start || (in_position != 3'd0)) begin
      if (in_position == 3'(PACKET_BYTES - 1)) begin
        in_position <= 3'd0;
      end else begin
        in_position <= in_position + 3'd1;
      end
    end
  end

  // request fields
  // These registers have no reset. They change only while the request has
  // been low for several cycles, so the core never samples them in motion.
  always_ff @(posedge clk) begin
    if (state == NODE_IDLE && own_request) begin
      ring_write <= ring_in[5];
    end
    if (state == NODE_CAPTURE) begin
      case (in_position)
        3'd1: ring_address <= ring_in;
        3'd2: ring_write_data[7:0] <= ring_in;
        3'd3: ring_write_data[15:8] <= ring_in;
        3'd4: ring_write_data[23:16] <= ring_in;
        3'd5: ring_write_data[31:24] <= ring_in;
        default: ;
      endcase
    end
  end

  // The core samples the fields once after its synchronized request.
  fields_held_while_requested: assert property (
    @(posedge clk) disable iff (!rst_n)
    request_q |-> $stable(ring_write) && $stable(ring_address) && $stable(ring_write_data)
  );

  // core reset flag
  assign core_error = error_flag || core_in_reset;
  assign access_start = (state == NODE_START) && !core_in_reset && !acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flag <= 1'b0;
    end else if (core_in_reset) begin
      error_flag <= 1'b1;
    end else if (access_start) begin
      error_flag <= 1'b0;
    end
  end

  // handshake and response sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= NODE_IDLE;
      request_q <= 1'b0;
      out_position <= 3'd0;
    end else begin
      case (state)
        NODE_IDLE: begin
          if (own_request) begin
            state <= NODE_CAPTURE;
          end
        end

        NODE_CAPTURE: begin
          if (in_position == 3'(PACKET_BYTES - 1)) begin
            state <= NODE_START;
          end
        end

        NODE_START: begin
          if (core_in_reset) begin
            state <= NODE_RELEASE;
          end else if (!acknowledge_sync) begin
            request_q <= 1'b1;
            state <= NODE_REQUEST;
          end
        end

        NODE_REQUEST: begin
          if (core_error || acknowledge_sync) begin
            request_q <= 1'b0;
            state <= NODE_RELEASE;
          end
        end

        NODE_RELEASE: begin
          if (respond_start) begin
            out_position <= 3'd0;
            state <= NODE_RESPOND;
          end
        end

        NODE_RESPOND: begin
          if (out_position == 3'(PACKET_BYTES - 1)) begin
            state <= NODE_IDLE;
          end else begin
            out_position <= out_position + 3'd1;
          end
        end

        default: begin
          state <= NODE_IDLE;
        end
      endcase
    end
  end

  // response fields
  // Read data and status are held by the core while acknowledge is high. A
  // core reset clears acknowledge together with the read data, at the first or
  // second core_clk edge after the fall, while core_in_reset comes through a
  // synchronizer of its own. The two falls can reach their first stages at the
  // same ring_clk edge, and metastability can then put core_in_reset one edge
  // behind. We wait one more edge after acknowledge has fallen, so that the
  // status accounts for a reset that cleared the data we took.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_low <= 1'b0;
    end else begin
      acknowledge_low <= !acknowledge_sync;
    end
  end

  assign respond_start = (state == NODE_RELEASE) && !acknowledge_sync && acknowledge_low;

  always_ff @(posedge clk) begin
    if (state == NODE_REQUEST && acknowledge_sync && !core_error) begin
      response_status <= {1'b0, ring_status};
      response_data <= ring_read_data;
    end else if (respond_start && core_error) begin
      response_status <= STATUS_CORE_RESET;
      response_data <= '0;
    end
  end

  // A write response carries the written data whatever its status.
  assign byte_data = ring_write ? ring_write_data : response_data;

  always_comb begin
    case (out_position)
      3'd0: response_byte = {1'b1, 1'b1, ring_write, node_id, response_status};
      3'd1: response_byte = ring_address;
      3'd2: response_byte = byte_data[7:0];
      3'd3: response_byte = byte_data[15:8];
      3'd4: response_byte = byte_data[23:16];
      default: response_byte = byte_data[31:24];
    endcase
  end

  // ring output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_q <= IDLE_BYTE;
    end else if (state == NODE_RESPOND) begin
      ring_out_q <= response_byte;
    end else if (state == NODE_IDLE && !own_request) begin
      ring_out_q <= ring_in;
    end else begin
      ring_out_q <= IDLE_BYTE;
    end
  end

  // The flops hold their power-up state until the first edge of a clock
  // that may start long after power-up, so the request to the core and the
  // ring output stay idle until the reset has been clocked through.
  assign ring_request = request_q & port_enable;
  assign ring_out = port_enable ? ring_out_q : IDLE_BYTE;

endmodule
