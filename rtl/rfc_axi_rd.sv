// Read master and fill control
//
// Fills start in order, one at a time through the issue sequence: header lookup, a header beat
// read on a miss, lane starts, then the data reads. R beats enter a two-entry buffer, tagged on
// entry with their lane from a queue of read descriptors kept in AR order, so axi_rready comes
// from a flop. Slot and header addresses are built in two pipelined steps while the header
// lookup runs.
module rfc_axi_rd
  import rfc_pkg::*;
#(
  parameter int DEC_LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic port_enable,
  input  logic scan_en,

  // fill commands
  input  logic fill_valid,
  output logic fill_ready,
  input  tile_t fill_tile,
  input  logic [1:0] fill_fields,
  input  logic [SLOT_INDEX_BITS-1:0] fill_slot,

  // AXI read address
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [ADDR_BITS-1:0] axi_araddr,
  output logic [7:0] axi_arlen,
  input  logic ar_slice_empty,

  // AXI read data
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [DATA_BITS-1:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,

  // configuration
  input  logic [PICTURES-1:0][BASE_BITS-1:0] tile_base,
  input  logic [PICTURES-1:0][BASE_BITS-1:0] hdr_base,
  input  logic flush,
  input  logic [PICTURES-1:0] base_change,

  // write path state
  input  logic [WRITE_TABLE_DEPTH-1:0] write_table_valid,
  input  tile_t [WRITE_TABLE_DEPTH-1:0] write_table_tile,
  input  logic [WRITE_TABLE_DEPTH-1:0] write_table_header_pending,
  input  logic header_update_valid,
  input  tile_t header_update_tile,
  input  logic [HEADER_WORD_BITS-1:0] header_update_word,
  output logic [DEC_LANES-1:0] fill_reading_valid,
  output tile_t [DEC_LANES-1:0] fill_reading_tile,

  // decompressor lanes
  output logic [DEC_LANES-1:0] lane_start,
  output logic [DEC_LANES-1:0] lane_start_parity,
  output logic [DEC_LANES-1:0][SLOT_INDEX_BITS-1:0] lane_start_slot,
  output logic [DEC_LANES-1:0][LENGTH_BITS-1:0] lane_start_length,
  output logic [DEC_LANES-1:0] lane_start_raw,
  output logic lane_start_error,
  output logic [DEC_LANES-1:0] lane_beat_valid,
  input  logic [DEC_LANES-1:0] lane_beat_ready,
  output logic [DATA_BITS-1:0] lane_beat_data,
  output logic lane_beat_error,
  input  logic [DEC_LANES-1:0] lane_busy,

  // status
  output logic idle,
  output logic read_error
);
  localparam int LANE_INDEX_BITS = DEC_LANES > 1 ? $clog2(DEC_LANES) : 1;
  localparam int DESCRIPTORS = 4;
  localparam int GROUP_BITS = PICTURE_BITS + TILE_COORD_BITS + TILE_COORD_BITS - 2;
  localparam int PAGE_BITS = ADDR_BITS - 12;
  localparam int PACKED_LENGTH_MAX = SUBTILE_RAW_BITS;

  // field beats n from a field header, raw fields and bad lengths read all five
  function automatic logic [2:0] field_beats(input logic [LENGTH_BITS-1:0] length, input logic raw);
    logic [2:0] beats;
    beats = length[10:8] + {2'b00, |length[7:0]};
    if (raw || length > LENGTH_BITS'(PACKED_LENGTH_MAX)) begin
      beats = 3'(SUBTILE_BEATS_MAX);
    end
    return beats;
  endfunction

  function automatic logic [GROUP_BITS-1:0] group_of(input tile_t tile);
    return {tile.picture, tile.tile_y, tile.tile_x[7:2]};
  endfunction

  function automatic logic [DEC_LANES-1:0] lane_bit(input logic [LANE_INDEX_BITS-1:0] lane);
    return DEC_LANES'(1) << lane;
  endfunction

  // lane bookkeeping
  // A lane is taken from fill start until its lane_start, and then held by its own busy. It is
  // also held while its fill still reads, because the rows of one field of a frame fill can end
  // before the burst does, and the burst's last beat clears the reading flags of both lanes.
  logic [DEC_LANES-1:0] lane_allocated_q;
  logic [DEC_LANES-1:0] lane_parity_q;
  logic [DEC_LANES-1:0] lane_reading_q;
  tile_t [DEC_LANES-1:0] lane_tile_q;
  logic [DEC_LANES-1:0] lane_start_q;

  logic [DEC_LANES-1:0] lane_free;
  logic [DEC_LANES-1:0] lane_active;
  logic [1:0][2:0] parity_count;
  logic [LANE_INDEX_BITS-1:0] first_lane;
  logic [LANE_INDEX_BITS-1:0] second_lane;
  logic first_found;
  logic second_found;

  assign lane_free = ~lane_allocated_q & ~lane_busy & ~lane_reading_q;
  assign lane_active = lane_allocated_q | lane_busy;

  always_comb begin
    parity_count = '0;
    first_lane = '0;
    second_lane = '0;
    first_found = 1'b0;
    second_found = 1'b0;
    for (int i = 0; i < DEC_LANES; i++) begin
      if (lane_active[i]) begin
        parity_count[lane_parity_q[i]] = parity_count[lane_parity_q[i]] + 3'd1;
      end
    end
    for (int i = DEC_LANES - 1; i >= 0; i--) begin
      if (lane_free[i]) begin
        second_lane = first_lane;
        second_found = first_found;
        first_lane = LANE_INDEX_BITS'(i);
        first_found = 1'b1;
      end
    end
  end

  // fill acceptance
  typedef enum logic [2:0] {
    ISSUE_IDLE,
    ISSUE_LOOKUP,
    ISSUE_RESULT,
    ISSUE_HEADER_HOLD,
    ISSUE_HEADER_WAIT,
    ISSUE_START,
    ISSUE_READ
  } issue_state_t;

  issue_state_t issue_state_q;
  logic in_write_table;
  logic lanes_ok;
  logic fill_take;

  always_comb begin
    in_write_table = 1'b0;
    for (int k = 0; k < WRITE_TABLE_DEPTH; k++) begin
      if (write_table_valid[k] && write_table_tile[k] == fill_tile) begin
        in_write_table = 1'b1;
      end
    end
    case (fill_fields)
      2'b11: lanes_ok = second_found & (parity_count[0] < 3'd2) & (parity_count[1] < 3'd2);
      2'b01: lanes_ok = first_found & (parity_count[0] < 3'd2);
      2'b10: lanes_ok = first_found & (parity_count[1] < 3'd2);
      default: lanes_ok = 1'b0;
    endcase
  end

  assign fill_take = fill_valid & (issue_state_q == ISSUE_IDLE) & ~in_write_table & lanes_ok;
  assign fill_ready = fill_take;

  // current fill
  tile_t fill_tile_q;
  logic [1:0] fill_fields_q;
  logic [SLOT_INDEX_BITS-1:0] fill_slot_q;
  logic [LANE_INDEX_BITS-1:0] top_lane_q;
  logic [LANE_INDEX_BITS-1:0] bottom_lane_q;
  logic [FIELD_HEADER_BITS-6:0] top_header_q;
  logic [FIELD_HEADER_BITS-6:0] bottom_header_q;

  // The command is captured in every idle cycle, and the lanes are booked in the cycle after
  // acceptance, so fill_ready only drives the issue state and the booking flag.
  logic booking_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      booking_q <= 1'b0;
    end else begin
      booking_q <= fill_take;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_state_q == ISSUE_IDLE) begin
      fill_tile_q <= fill_tile;
      fill_fields_q <= fill_fields;
      fill_slot_q <= fill_slot;
      top_lane_q <= first_lane;
      bottom_lane_q <= fill_fields == 2'b11 ? second_lane : first_lane;
    end
  end

  // address steps
  // Step one forms (tile_y * 256 + tile_x) * 5 and picks the bases, step two adds the page. Both
  // run every cycle on the current fill and are read only from the header result on.
  logic [18:0] tile_times_five_q;
  logic [PAGE_BITS-1:0] tile_base_q;
  logic [PAGE_BITS-1:0] hdr_base_q;
  logic [15:0] tile_number;
  logic [PAGE_BITS-1:0] slot_page_q;
  logic [PAGE_BITS-1:0] slot_next_page_q;
  logic [5:0] slot_low_q;
  logic [ADDR_BITS-1:0] header_address_q;

  assign tile_number = {fill_tile_q.tile_y, fill_tile_q.tile_x};

  always_ff @(posedge clk) begin
    tile_times_five_q <= {1'b0, tile_number, 2'b00} + 19'(tile_number);
    tile_base_q <= tile_base[fill_tile_q.picture];
    hdr_base_q <= hdr_base[fill_tile_q.picture];
  end

  always_ff @(posedge clk) begin
    slot_page_q <= tile_base_q + PAGE_BITS'(tile_times_five_q[18:6]);
    slot_next_page_q <= tile_base_q + PAGE_BITS'(tile_times_five_q[18:6]) + PAGE_BITS'(1);
    slot_low_q <= tile_times_five_q[5:0];
    header_address_q <= {hdr_base_q + PAGE_BITS'(tile_number[15:9]), tile_number[8:2], 5'b00000};
  end

  // header cache
  logic lookup_valid;
  logic lookup_ready;
  logic result_valid;
  logic result_hit;
  logic [11:0] result_top;
  logic [11:0] result_bottom;
  logic header_read_start;
  logic header_install;
  logic [3:0][HEADER_WORD_BITS-1:0] header_entries;
  logic header_error;
  logic cache_busy;

  rfc_hdr_cache u_hdr_cache (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .base_change(base_change),
    .lookup_valid(lookup_valid),
    .lookup_ready(lookup_ready),
    .lookup_tile(fill_tile_q),
    .result_valid(result_valid),
    .result_hit(result_hit),
    .result_top(result_top),
    .result_bottom(result_bottom),
    .read_start(header_read_start),
    .read_tile(fill_tile_q),
    .install_valid(header_install),
    .install_error(header_error),
    .install_entries(header_entries),
    .update_valid(header_update_valid),
    .update_tile(header_update_tile),
    .update_word(header_update_word),
    .busy(cache_busy)
  );

  // header write hold
  logic header_write_hazard;

  always_comb begin
    header_write_hazard = header_update_valid & (group_of(header_update_tile) == group_of(fill_tile_q));
    for (int k = 0; k < WRITE_TABLE_DEPTH; k++) begin
      if (write_table_valid[k] && write_table_header_pending[k]
          && group_of(write_table_tile[k]) == group_of(fill_tile_q)) begin
        header_write_hazard = 1'b1;
      end
    end
  end

  // read descriptors in AR order
  typedef struct packed {
    logic header;
    logic frame;
    logic parity;
    logic [LANE_INDEX_BITS-1:0] top_lane;
    logic [LANE_INDEX_BITS-1:0] bottom_lane;
    logic [2:0] top_beats;
    logic [2:0] bottom_beats;
    logic [3:0] total;
  } descriptor_t;

  descriptor_t [DESCRIPTORS-1:0] descriptor_q;
  logic [1:0] descriptor_head_q;
  logic [1:0] descriptor_tail_q;
  logic [2:0] descriptor_count_q;
  logic descriptor_push;
  logic descriptor_pop;
  descriptor_t descriptor_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_head_q <= '0;
      descriptor_tail_q <= '0;
      descriptor_count_q <= '0;
    end else begin
      if (descriptor_push) begin
        descriptor_tail_q <= descriptor_tail_q + 2'd1;
      end
      if (descriptor_pop) begin
        descriptor_head_q <= descriptor_head_q + 2'd1;
      end
      descriptor_count_q <= descriptor_count_q + 3'(descriptor_push) - 3'(descriptor_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_push) begin
      descriptor_q[descriptor_tail_q] <= descriptor_in;
    end
  end

  // issue sequence
  logic ar_free;
  logic ar_load;
  logic [ADDR_BITS-1:0] ar_address;
  logic [7:0] ar_length;
  logic arvalid_q;
  logic [ADDR_BITS-1:0] araddr_q;
  logic [7:0] arlen_q;

  logic [2:0] top_beats;
  logic [2:0] bottom_beats;
  logic [2:0] field_count;
  logic [3:0] frame_total;
  logic [7:0] boundary_beats;

  logic plan_frame_q;
  logic plan_parity_q;
  logic plan_split_q;
  logic [3:0] plan_total_q;
  logic [3:0] plan_first_q;
  logic [2:0] read_index_q;
  logic read_last;
  logic header_arrived;
  logic [11:0] header_top;
  logic [11:0] header_bottom;

  logic m_valid_q;
  logic m_header_q;
  logic m_error_q;
  logic [DATA_BITS-1:0] m_data_q;

  assign ar_free = ~arvalid_q | axi_arready;
  assign lookup_valid = issue_state_q == ISSUE_LOOKUP;

  assign top_beats = fill_fields_q[0] ? field_beats(top_header_q[10:0], top_header_q[11]) : 3'd0;
  assign bottom_beats = fill_fields_q[1] ? field_beats(bottom_header_q[10:0], bottom_header_q[11]) : 3'd0;
  assign field_count = fill_fields_q[1] ? bottom_beats : top_beats;
  assign frame_total = top_beats > bottom_beats ? {top_beats, 1'b0} : {bottom_beats, 1'b0};
  assign boundary_beats = 8'd128 - {1'b0, slot_low_q, 1'b0};

  assign header_arrived = (issue_state_q == ISSUE_HEADER_WAIT) & m_valid_q & m_header_q;
  assign header_top = m_data_q[64 * fill_tile_q.tile_x[1:0] +: 12];
  assign header_bottom = m_data_q[64 * fill_tile_q.tile_x[1:0] + FIELD_HEADER_BITS +: 12];
  assign header_install = header_arrived;
  assign header_error = m_error_q;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      header_entries[e] = m_data_q[64 * e +: HEADER_WORD_BITS];
    end
  end

  // A header read starts only while the AR register and the AR slice are empty, so that it
  // reaches the port no later than any header write to its group issued from this cycle on. An
  // older AR held in the slice under a low axi_arready would otherwise hold it back.
  assign header_read_start = (issue_state_q == ISSUE_HEADER_HOLD) & ~header_write_hazard
                             & ~arvalid_q & ar_slice_empty;

  // next AR of the data reads
  logic [6:0] field_low;

  assign field_low = {1'b0, slot_low_q} + {4'b0, read_index_q};

  always_comb begin
    if (plan_frame_q) begin
      if (read_index_q == 3'd0) begin
        ar_address = {slot_page_q, slot_low_q, 6'b000000};
        ar_length = 8'(plan_split_q ? plan_first_q : plan_total_q) - 8'd1;
      end else begin
        ar_address = {slot_next_page_q, 12'h000};
        ar_length = 8'(plan_total_q - plan_first_q) - 8'd1;
      end
      read_last = !plan_split_q || read_index_q != 3'd0;
    end else begin
      ar_address = {field_low[6] ? slot_next_page_q : slot_page_q, field_low[5:0], plan_parity_q, 5'b00000};
      ar_length = 8'd0;
      read_last = read_index_q == plan_total_q[2:0] - 3'd1;
    end
  end

  always_comb begin
    descriptor_push = 1'b0;
    descriptor_in = '0;
    descriptor_in.top_lane = top_lane_q;
    descriptor_in.bottom_lane = bottom_lane_q;
    descriptor_in.top_beats = top_beats;
    descriptor_in.bottom_beats = bottom_beats;
    descriptor_in.frame = fill_fields_q == 2'b11;
    descriptor_in.parity = fill_fields_q[1];
    descriptor_in.total = fill_fields_q == 2'b11 ? frame_total : {1'b0, field_count};
    if (header_read_start) begin
      descriptor_push = 1'b1;
      descriptor_in.header = 1'b1;
      descriptor_in.total = 4'd1;
    end
    if (issue_state_q == ISSUE_START && descriptor_in.total != 4'd0) begin
      descriptor_push = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_state_q <= ISSUE_IDLE;
      read_index_q <= '0;
    end else begin
      case (issue_state_q)
        ISSUE_IDLE: begin
          if (fill_take) begin
            issue_state_q <= ISSUE_LOOKUP;
          end
        end
        ISSUE_LOOKUP: begin
          if (lookup_ready) begin
            issue_state_q <= ISSUE_RESULT;
          end
        end
        ISSUE_RESULT: begin
          if (result_valid) begin
            issue_state_q <= result_hit ? ISSUE_START : ISSUE_HEADER_HOLD;
          end
        end
        ISSUE_HEADER_HOLD: begin
          if (header_read_start) begin
            issue_state_q <= ISSUE_HEADER_WAIT;
          end
        end
        ISSUE_HEADER_WAIT: begin
          if (header_arrived) begin
            issue_state_q <= ISSUE_START;
          end
        end
        ISSUE_START: begin
          read_index_q <= '0;
          issue_state_q <= descriptor_in.total == 4'd0 ? ISSUE_IDLE : ISSUE_READ;
        end
        default: begin
          if (ar_free) begin
            read_index_q <= read_index_q + 3'd1;
            if (read_last) begin
              issue_state_q <= ISSUE_IDLE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (issue_state_q == ISSUE_RESULT && result_valid) begin
      top_header_q <= result_top;
      bottom_header_q <= result_bottom;
    end
    if (header_arrived) begin
      top_header_q <= header_top;
      bottom_header_q <= header_bottom;
    end
    if (issue_state_q == ISSUE_START) begin
      plan_frame_q <= fill_fields_q == 2'b11;
      plan_parity_q <= fill_fields_q[1];
      plan_total_q <= descriptor_in.total;
      plan_split_q <= {4'b0000, frame_total} > boundary_beats;
      plan_first_q <= boundary_beats[3:0];
    end
  end

  // AR register
  assign ar_load = ar_free & (header_read_start | (issue_state_q == ISSUE_READ));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
    end else if (ar_free) begin
      arvalid_q <= ar_load;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      araddr_q <= header_read_start ? header_address_q : ar_address;
      arlen_q <= header_read_start ? 8'd0 : ar_length;
    end
  end

  assign axi_arvalid = port_enable & arvalid_q;
  assign axi_araddr = araddr_q;
  assign axi_arlen = arlen_q;

  // lane starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_start_q <= '0;
    end else begin
      lane_start_q <= '0;
      if (issue_state_q == ISSUE_START) begin
        if (fill_fields_q[0]) begin
          lane_start_q[top_lane_q] <= 1'b1;
        end
        if (fill_fields_q[1]) begin
          lane_start_q[bottom_lane_q] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEC_LANES; i++) begin
      lane_start[i] = lane_start_q[i];
      lane_start_parity[i] = lane_parity_q[i];
      lane_start_slot[i] = fill_slot_q;
      lane_start_length[i] = lane_parity_q[i] ? bottom_header_q[10:0] : top_header_q[10:0];
      lane_start_raw[i] = lane_parity_q[i] ? bottom_header_q[11] : top_header_q[11];
    end
  end

  // R routing of the next beat
  descriptor_t head;
  logic [3:0] beat_index_q;
  logic [2:0] route_field_beat;
  logic route_parity;
  logic [LANE_INDEX_BITS-1:0] route_lane;
  logic [2:0] route_beats;
  logic route_deliver;
  logic route_last;
  logic [DEC_LANES-1:0] route_lanes;
  logic [DEC_LANES-1:0] reading_done;

  assign head = descriptor_q[descriptor_head_q];
  assign route_field_beat = head.frame ? beat_index_q[3:1] : beat_index_q[2:0];
  assign route_parity = head.frame ? beat_index_q[0] : head.parity;
  assign route_lane = route_parity ? head.bottom_lane : head.top_lane;
  assign route_beats = route_parity ? head.bottom_beats : head.top_beats;
  assign route_deliver = ~head.header & (route_field_beat < route_beats);
  assign route_last = beat_index_q == head.total - 4'd1;
  assign route_lanes = route_deliver ? lane_bit(route_lane) : '0;

  always_comb begin
    reading_done = '0;
    if (head.frame || !head.parity) begin
      reading_done = reading_done | lane_bit(head.top_lane);
    end
    if (head.frame || head.parity) begin
      reading_done = reading_done | lane_bit(head.bottom_lane);
    end
  end

  // R buffer
  // Two entries so that axi_rready can come from a flop: it is high exactly while the second
  // entry is free.
  logic rready_q;
  logic capture;
  logic read_bad;
  logic [DEC_LANES-1:0] m_lanes_q;
  logic m_accept;
  logic m_pop;
  logic s_valid_q;
  logic s_header_q;
  logic s_error_q;
  logic [DEC_LANES-1:0] s_lanes_q;
  logic [DATA_BITS-1:0] s_data_q;
  logic m_load;
  logic s_load;
  logic m_clk;
  logic s_clk;

  assign axi_rready = port_enable & rready_q;
  assign capture = axi_rvalid & axi_rready;
  assign read_bad = axi_rresp inside {2'b10, 2'b11};
  assign m_accept = m_header_q | ~|(m_lanes_q & ~lane_beat_ready);
  assign m_pop = m_valid_q & m_accept;
  assign m_load = (~m_valid_q | m_pop) & (s_valid_q | capture);
  assign s_load = capture & m_valid_q;
  assign descriptor_pop = capture & route_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid_q <= 1'b0;
      s_valid_q <= 1'b0;
      rready_q <= 1'b0;
      beat_index_q <= '0;
      read_error <= 1'b0;
    end else begin
      if (!m_valid_q || m_pop) begin
        m_valid_q <= s_valid_q | capture;
        s_valid_q <= s_valid_q & capture;
      end else if (capture) begin
        s_valid_q <= 1'b1;
      end
      rready_q <= ~((m_valid_q & ~m_pop & (s_valid_q | capture)) | (s_valid_q & capture));
      if (capture) begin
        beat_index_q <= route_last ? 4'd0 : beat_index_q + 4'd1;
      end
      read_error <= capture & read_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (m_load) begin
      m_lanes_q <= s_valid_q ? s_lanes_q : route_lanes;
      m_header_q <= s_valid_q ? s_header_q : head.header;
      m_error_q <= s_valid_q ? s_error_q : read_bad;
    end
    if (s_load) begin
      s_lanes_q <= route_lanes;
      s_header_q <= head.header;
      s_error_q <= read_bad;
    end
  end

  rfc_clock_gate u_m_gate (
    .clk(clk),
    .enable(m_load),
    .test_enable(scan_en),
    .gated_clk(m_clk)
  );

  rfc_clock_gate u_s_gate (
    .clk(clk),
    .enable(s_load),
    .test_enable(scan_en),
    .gated_clk(s_clk)
  );

  always_ff @(posedge m_clk) begin
    m_data_q <= s_valid_q ? s_data_q : axi_rdata;
  end

  always_ff @(posedge s_clk) begin
    s_data_q <= axi_rdata;
  end

  assign lane_beat_valid = m_valid_q ? m_lanes_q : '0;
  assign lane_beat_data = m_data_q;
  assign lane_beat_error = m_error_q;

  // The lanes start two cycles after the header beat, so its error is kept
  // for them. A fill that found its header in the cache clears it.
  logic header_error_q;

  always_ff @(posedge clk) begin
    if (issue_state_q == ISSUE_RESULT) begin
      header_error_q <= 1'b0;
    end else if (header_arrived) begin
      header_error_q <= m_error_q;
    end
  end

  assign lane_start_error = header_error_q;

  // lane state updates
  logic [DEC_LANES-1:0] booking;

  logic [DEC_LANES-1:0] reading_clear;

  assign booking = booking_q ? ((fill_fields_q[0] ? lane_bit(top_lane_q) : '0) | (fill_fields_q[1] ? lane_bit(bottom_lane_q) : '0)) : '0;

  always_comb begin
    reading_clear = '0;
    if (capture && route_last && !head.header) begin
      reading_clear = reading_clear | reading_done;
    end
    if (issue_state_q == ISSUE_START && descriptor_in.total == 4'd0) begin
      reading_clear = reading_clear | lane_bit(top_lane_q) | lane_bit(bottom_lane_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_allocated_q <= '0;
      lane_parity_q <= '0;
      lane_reading_q <= '0;
    end else begin
      lane_allocated_q <= (lane_allocated_q & ~lane_start_q) | booking;
      lane_reading_q <= (lane_reading_q & ~reading_clear) | booking;
      if (booking_q) begin
        if (fill_fields_q[0]) begin
          lane_parity_q[top_lane_q] <= 1'b0;
        end
        if (fill_fields_q[1]) begin
          lane_parity_q[bottom_lane_q] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEC_LANES; i++) begin
      if (booking[i]) begin
        lane_tile_q[i] <= fill_tile_q;
      end
    end
  end

  // A fill reads from its acceptance edge on, so the lanes being booked show it at once.
  always_comb begin
    for (int i = 0; i < DEC_LANES; i++) begin
      fill_reading_valid[i] = lane_reading_q[i] | booking[i];
      fill_reading_tile[i] = booking[i] ? fill_tile_q : lane_tile_q[i];
    end
  end

  assign idle = (issue_state_q == ISSUE_IDLE) & ~|lane_active & (descriptor_count_q == 3'd0)
              & ~m_valid_q & ~s_valid_q & ~arvalid_q & ~cache_busy;

  // invariants
  logic [8:0] burst_last_beat;

  assign burst_last_beat = {2'b00, araddr_q[11:5]} + {1'b0, arlen_q};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      burst_in_page: assert (!arvalid_q || burst_last_beat < 9'd128);
      descriptor_room: assert (!(descriptor_push && descriptor_count_q == 3'(DESCRIPTORS)));
      beat_expected: assert (!(capture && descriptor_count_q == 3'd0));
      header_beat_single: assert (!(capture && head.header && !axi_rlast));
      header_beat_awaited: assert (!(m_valid_q && m_header_q && issue_state_q != ISSUE_HEADER_WAIT));
      beat_to_idle_lane: assert (!(|(lane_beat_valid & ~lane_busy)));
      lane_start_free: assert (!(|(lane_start_q & lane_busy)));
      parity_limit: assert (parity_count[0] <= 3'd2 && parity_count[1] <= 3'd2);
    end
  end

endmodule
