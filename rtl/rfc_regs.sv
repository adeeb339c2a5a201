// Core registers and the core side of the ring crossing
//
// A ring request enters through a two-flop synchronizer. We copy the held
// request fields into core flops, do the register access in the next cycle,
// and raise acknowledge with read data and status held until the request
// falls. After a core reset a request is served only once it has been seen low
// and the ring side has had time to notice the reset.
module rfc_regs
  import rfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // ring crossing, request held by the ring node
  input  logic ring_request,
  input  logic ring_write,
  input  logic [REG_ADDR_BITS-1:0] ring_address,
  input  logic [REG_DATA_BITS-1:0] ring_write_data,
  output logic ring_acknowledge,
  output logic [REG_DATA_BITS-1:0] ring_read_data,
  output logic [1:0] ring_status,

  // configuration
  output logic [PICTURES-1:0][BASE_BITS-1:0] tile_base,
  output logic [PICTURES-1:0][BASE_BITS-1:0] hdr_base,
  output logic drain,
  output logic flush,
  output logic [PICTURES-1:0] base_change,

  // status and counters
  input  logic idle,
  input  logic read_error,
  input  logic write_error,
  input  logic hit_event,
  input  logic miss_event,
  input  logic tile_event
);

  // register map
  localparam logic [REG_ADDR_BITS-1:0] ADDRESS_ID = 8'h00;
  localparam logic [REG_ADDR_BITS-1:0] ADDRESS_CTRL = 8'h01;
  localparam logic [REG_ADDR_BITS-1:0] ADDRESS_STATUS = 8'h02;
  localparam logic [REG_ADDR_BITS-1:0] ADDRESS_TILE_BASE = 8'h04;
  localparam logic [REG_ADDR_BITS-1:0] ADDRESS_HDR_BASE = 8'h08;
  localparam logic [REG_ADDR_BITS-1:0] ADDRESS_HIT_COUNT = 8'h10;
  localparam logic [REG_ADDR_BITS-1:0] ADDRESS_MISS_COUNT = 8'h11;
  localparam logic [REG_ADDR_BITS-1:0] ADDRESS_TILE_COUNT = 8'h12;
  localparam logic [REG_DATA_BITS-1:0] ID_VALUE = 32'h5246_4301;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_UNMAPPED = 2'd2;

  // A short core reset can be over before the ring node notices it, which
  // takes up to four ring cycles (20 core cycles). We serve no request in the
  // first 24 cycles after reset, so that the node withdraws such a request
  // before we act on it.
  localparam int ARM_CYCLES = 24;

  logic request_sync;
  logic seen_low;
  logic [4:0] arm_count;
  logic armed;
  logic take_request;
  logic access;
  logic access_write;
  logic [REG_ADDR_BITS-1:0] access_address;
  logic [BASE_BITS-1:0] access_data;
  logic read_error_flag;
  logic write_error_flag;
  logic base_refused;
  logic base_write;
  logic base_write_taken;
  logic [REG_DATA_BITS-1:0] hit_count;
  logic [REG_DATA_BITS-1:0] miss_count;
  logic [REG_DATA_BITS-1:0] tile_count;
  logic mapped;
  logic [REG_DATA_BITS-1:0] read_value;
  logic write_ctrl;
  logic write_status;

  // request from the ring domain
  rfc_sync u_sync_request (
    .clk(clk),
    .d(ring_request),
    .q(request_sync)
  );

  // arming after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_low <= 1'b0;
      arm_count <= '0;
    end else begin
      if (!request_sync) begin
        seen_low <= 1'b1;
      end
      if (arm_count != 5'(ARM_CYCLES)) begin
        arm_count <= arm_count + 5'd1;
      end
    end
  end

  assign armed = seen_low && (arm_count == 5'(ARM_CYCLES));
  assign take_request = request_sync && armed && !access && !ring_acknowledge;

  // held request fields into core flops
  always_ff @(posedge clk) begin
    if (take_request) begin
      access_write <= ring_write;
      access_address <= ring_address;
      access_data <= ring_write_data[BASE_BITS-1:0];
    end
  end

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
      ring_acknowledge <= 1'b0;
    end else begin
      access <= take_request;
      if (access) begin
        ring_acknowledge <= 1'b1;
      end else if (!request_sync) begin
        ring_acknowledge <= 1'b0;
      end
    end
  end

  // The ring node reads these only while acknowledge is high.
  held_while_acknowledged: assert property (
    @(posedge clk) disable iff (!rst_n)
    ring_acknowledge && $past(ring_acknowledge) |-> $stable(ring_read_data) && $stable(ring_status)
  );

  // address decode and read mux
  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (access_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CTRL: read_value = {31'd0, drain};
      ADDRESS_STATUS: read_value = {28'd0, base_refused, write_error_flag, read_error_flag, idle};
      ADDRESS_TILE_BASE: read_value = {4'd0, tile_base[0]};
      ADDRESS_TILE_BASE + 8'd1: read_value = {4'd0, tile_base[1]};
      ADDRESS_TILE_BASE + 8'd2: read_value = {4'd0, tile_base[2]};
      ADDRESS_TILE_BASE + 8'd3: read_value = {4'd0, tile_base[3]};
      ADDRESS_HDR_BASE: read_value = {4'd0, hdr_base[0]};
      ADDRESS_HDR_BASE + 8'd1: read_value = {4'd0, hdr_base[1]};
      ADDRESS_HDR_BASE + 8'd2: read_value = {4'd0, hdr_base[2]};
      ADDRESS_HDR_BASE + 8'd3: read_value = {4'd0, hdr_base[3]};
      ADDRESS_HIT_COUNT: read_value = hit_count;
      ADDRESS_MISS_COUNT: read_value = miss_count;
      ADDRESS_TILE_COUNT: read_value = tile_count;
      default: mapped = 1'b0;
    endcase
  end

  // read data and status, held while acknowledge is high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_read_data <= '0;
      ring_status <= STATUS_DONE;
    end else if (access) begin
      ring_read_data <= read_value;
      ring_status <= mapped ? STATUS_DONE : STATUS_UNMAPPED;
    end
  end

  // configuration writes
  assign write_ctrl = access && access_write && (access_address == ADDRESS_CTRL);
  assign write_status = access && access_write && (access_address == ADDRESS_STATUS);

  // A base changed while busy would move the later beats of a tile, so such a
  // write is refused and flagged in STATUS. The access itself still ends well.
  assign base_write = access && access_write &&
                      (access_address[REG_ADDR_BITS-1:2] == ADDRESS_TILE_BASE[REG_ADDR_BITS-1:2] ||
                       access_address[REG_ADDR_BITS-1:2] == ADDRESS_HDR_BASE[REG_ADDR_BITS-1:2]);
  assign base_write_taken = base_write && idle;

  // A taken write that changes a picture's base drops what the caches hold of
  // that picture, in the same edge, so that a request taken with the write
  // already looks up the new slots. Other pictures stay cached.
  always_comb begin
    for (int p = 0; p < PICTURES; p++) begin
      base_change[p] = base_write_taken &&
                       ((access_address == ADDRESS_TILE_BASE + 8'(p) && access_data != tile_base[p]) ||
                        (access_address == ADDRESS_HDR_BASE + 8'(p) && access_data != hdr_base[p]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_base <= '0;
      hdr_base <= '0;
      drain <= 1'b0;
      flush <= 1'b0;
    end else begin
      for (int p = 0; p < PICTURES; p++) begin
        if (base_write_taken && access_address == ADDRESS_TILE_BASE + 8'(p)) begin
          tile_base[p] <= access_data;
        end
        if (base_write_taken && access_address == ADDRESS_HDR_BASE + 8'(p)) begin
          hdr_base[p] <= access_data;
        end
      end
      if (write_ctrl) begin
        drain <= access_data[0];
      end

      // Flush looks at drain as it was before this write.
      flush <= write_ctrl && access_data[1] && drain && idle;
    end
  end

  // error flags, an event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_error_flag <= 1'b0;
      write_error_flag <= 1'b0;
      base_refused <= 1'b0;
    end else begin
      if (base_write && !idle) begin
        base_refused <= 1'b1;
      end else if (write_status && access_data[3]) begin
        base_refused <= 1'b0;
      end
      if (read_error) begin
        read_error_flag <= 1'b1;
      end else if (write_status && access_data[1]) begin
        read_error_flag <= 1'b0;
      end
      if (write_error) begin
        write_error_flag <= 1'b1;
      end else if (write_status && access_data[2]) begin
        write_error_flag <= 1'b0;
      end
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_count <= '0;
      miss_count <= '0;
      tile_count <= '0;
    end else begin
      if (hit_event) begin
        hit_count <= hit_count + 32'd1;
      end
      if (miss_event) begin
        miss_count <= miss_count + 32'd1;
      end
      if (tile_event) begin
        tile_count <= tile_count + 32'd1;
      end
    end
  end

endmodule
