// Proof harness for mutant_descriptor_count.patch: the read descriptor count never reaches 4

// header cache with free outputs, so that the proof holds for whatever it answers
module rfc_hdr_cache
  import rfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic flush,
  input  logic lookup_valid,
  output logic lookup_ready,
  input  tile_t lookup_tile,
  output logic result_valid,
  output logic result_hit,
  output logic [11:0] result_top,
  output logic [11:0] result_bottom,
  input  logic read_start,
  input  tile_t read_tile,
  input  logic install_valid,
  input  logic install_error,
  input  logic [3:0][HEADER_WORD_BITS-1:0] install_entries,
  input  logic update_valid,
  input  tile_t update_tile,
  input  logic [HEADER_WORD_BITS-1:0] update_word,
  output logic busy
);
  assign lookup_ready = mutant_proof.cache_free[0];
  assign result_valid = mutant_proof.cache_free[1];
  assign result_hit = mutant_proof.cache_free[2];
  assign result_top = mutant_proof.cache_free[14:3];
  assign result_bottom = mutant_proof.cache_free[26:15];
  assign busy = mutant_proof.cache_free[27];
endmodule

// The block is built with two decompressor lanes, and the lane masks below are two bits wide.
// With four lanes, four field fills could each hold a descriptor.
module mutant_proof
  import rfc_pkg::*;
#(
  parameter int DEC_LANES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic port_enable,
  input  logic fill_valid,
  input  tile_t fill_tile,
  input  logic [1:0] fill_fields,
  input  logic [SLOT_INDEX_BITS-1:0] fill_slot,
  input  logic axi_arready,
  input  logic axi_rvalid,
  input  logic [DATA_BITS-1:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,
  input  logic [PICTURES-1:0][BASE_BITS-1:0] tile_base,
  input  logic [PICTURES-1:0][BASE_BITS-1:0] hdr_base,
  input  logic flush,
  input  logic [WRITE_TABLE_DEPTH-1:0] write_table_valid,
  input  tile_t [WRITE_TABLE_DEPTH-1:0] write_table_tile,
  input  logic [WRITE_TABLE_DEPTH-1:0] write_table_header_pending,
  input  logic header_update_valid,
  input  tile_t header_update_tile,
  input  logic [HEADER_WORD_BITS-1:0] header_update_word,
  input  logic [DEC_LANES-1:0] lane_beat_ready,
  input  logic [DEC_LANES-1:0] lane_busy,
  input  logic [27:0] cache_free
);
  logic fill_ready;
  logic axi_arvalid;
  logic [ADDR_BITS-1:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic axi_rready;
  logic [DEC_LANES-1:0] fill_reading_valid;
  tile_t [DEC_LANES-1:0] fill_reading_tile;
  logic [DEC_LANES-1:0] lane_start;
  logic [DEC_LANES-1:0] lane_start_parity;
  logic [DEC_LANES-1:0][SLOT_INDEX_BITS-1:0] lane_start_slot;
  logic [DEC_LANES-1:0][LENGTH_BITS-1:0] lane_start_length;
  logic [DEC_LANES-1:0] lane_start_raw;
  logic lane_start_error;
  logic [DEC_LANES-1:0] lane_beat_valid;
  logic [DATA_BITS-1:0] lane_beat_data;
  logic lane_beat_error;
  logic idle;
  logic read_error;

  rfc_axi_rd #(
    .DEC_LANES(DEC_LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .port_enable(port_enable),
    .scan_en(1'b0),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_tile(fill_tile),
    .fill_fields(fill_fields),
    .fill_slot(fill_slot),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .tile_base(tile_base),
    .hdr_base(hdr_base),
    .flush(flush),
    .write_table_valid(write_table_valid),
    .write_table_tile(write_table_tile),
    .write_table_header_pending(write_table_header_pending),
    .header_update_valid(header_update_valid),
    .header_update_tile(header_update_tile),
    .header_update_word(header_update_word),
    .fill_reading_valid(fill_reading_valid),
    .fill_reading_tile(fill_reading_tile),
    .lane_start(lane_start),
    .lane_start_parity(lane_start_parity),
    .lane_start_slot(lane_start_slot),
    .lane_start_length(lane_start_length),
    .lane_start_raw(lane_start_raw),
    .lane_start_error(lane_start_error),
    .lane_beat_valid(lane_beat_valid),
    .lane_beat_ready(lane_beat_ready),
    .lane_beat_data(lane_beat_data),
    .lane_beat_error(lane_beat_error),
    .lane_busy(lane_busy),
    .idle(idle),
    .read_error(read_error)
  );

  // reset first
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  // memory
  // The memory is reset with the core and answers only reads that it has taken. Without this
  // rule four R beats with no read outstanding take the count from 0 to 4, which the mutant
  // reads as 0, so the proof relies on it.
  logic [7:0] beats_owed;

  always_ff @(posedge clk)
    if (!rst_n)
      beats_owed <= '0;
    else
      beats_owed <= beats_owed + (axi_arvalid && axi_arready ? 8'(axi_arlen) + 8'd1 : 8'd0)
                    - 8'(axi_rvalid && axi_rready);

  always_comb begin
    assume (reset_seen || !rst_n);
    assume (!axi_rvalid || beats_owed != 8'd0);
  end

  // helper invariants
  // Every outstanding data descriptor owns lanes that read, owned lanes of two descriptors or of
  // the fill in issue never overlap, a header descriptor belongs to the fill that waits for its
  // beat, and the memory owes no more beats than the descriptors still expect.
  localparam logic [2:0] ISSUE_IDLE = 3'd0;
  localparam logic [2:0] ISSUE_LOOKUP = 3'd1;
  localparam logic [2:0] ISSUE_HEADER_WAIT = 3'd4;
  localparam logic [2:0] ISSUE_READ = 3'd6;

  logic [3:0] slot_valid;
  logic [3:0] slot_header;
  logic [3:0][1:0] slot_lanes;
  logic [1:0] owned_lanes;
  logic lanes_overlap;
  logic [1:0] fill_lanes;
  logic [2:0] headers;
  logic [7:0] remaining;
  logic [9:0] unissued;
  logic totals_ok;

  always_comb begin
    owned_lanes = '0;
    lanes_overlap = 1'b0;
    remaining = '0;
    totals_ok = 1'b1;
    headers = '0;
    for (int i = 0; i < 4; i++) begin
      slot_valid[i] = {1'b0, 2'(2'(i) - dut.descriptor_head_q)} < dut.descriptor_count_q;
      slot_header[i] = slot_valid[i] && dut.descriptor_q[i].header;
      slot_lanes[i] = '0;
      if (slot_valid[i] && !dut.descriptor_q[i].header) begin
        if (dut.descriptor_q[i].frame || !dut.descriptor_q[i].parity)
          slot_lanes[i] = slot_lanes[i] | (2'd1 << dut.descriptor_q[i].top_lane);
        if (dut.descriptor_q[i].frame || dut.descriptor_q[i].parity)
          slot_lanes[i] = slot_lanes[i] | (2'd1 << dut.descriptor_q[i].bottom_lane);
      end
      lanes_overlap = lanes_overlap | (|(owned_lanes & slot_lanes[i]));
      owned_lanes = owned_lanes | slot_lanes[i];
      headers = headers + 3'(slot_header[i]);
      if (slot_valid[i]) begin
        if (dut.descriptor_q[i].total == 4'd0 || dut.descriptor_q[i].total > 4'd10)
          totals_ok = 1'b0;
        if (dut.descriptor_q[i].header && dut.descriptor_q[i].total != 4'd1)
          totals_ok = 1'b0;
        if (2'(i) == dut.descriptor_head_q)
          remaining = remaining + 8'(dut.descriptor_q[i].total) - 8'(dut.beat_index_q);
        else
          remaining = remaining + 8'(dut.descriptor_q[i].total);
      end
    end
    fill_lanes = (dut.fill_fields_q[0] ? 2'd1 << dut.top_lane_q : 2'd0)
                 | (dut.fill_fields_q[1] ? 2'd1 << dut.bottom_lane_q : 2'd0);
    unissued = dut.arvalid_q ? 10'(dut.arlen_q) + 10'd1 : 10'd0;
    if (dut.issue_state_q == ISSUE_READ) begin
      if (dut.plan_frame_q)
        unissued = unissued + 10'(dut.read_index_q == 3'd0 ? dut.plan_total_q : dut.plan_total_q - dut.plan_first_q);
      else
        unissued = unissued + 10'(dut.plan_total_q) - 10'(dut.read_index_q);
    end
  end

  always_comb
    if (reset_seen && rst_n) begin
      assert (dut.descriptor_count_q <= 3'd2);
      assert (dut.descriptor_tail_q == dut.descriptor_head_q + dut.descriptor_count_q[1:0]);
      assert (totals_ok);
      assert (dut.descriptor_count_q != 3'd0 || dut.beat_index_q == 4'd0);
      assert (dut.descriptor_count_q == 3'd0
              || dut.beat_index_q < dut.descriptor_q[dut.descriptor_head_q].total);
      assert (10'(beats_owed) + unissued <= 10'(remaining));
      assert (!dut.arvalid_q || dut.arlen_q < 8'd10);
      assert (dut.issue_state_q != ISSUE_READ || dut.plan_total_q <= 4'd10);
      assert (dut.issue_state_q != ISSUE_READ || dut.plan_total_q != 4'd0);
      assert (dut.issue_state_q != ISSUE_READ || dut.plan_frame_q || dut.read_index_q < 3'(dut.plan_total_q));
      assert (dut.issue_state_q != ISSUE_READ || !dut.plan_frame_q || dut.read_index_q == 3'd0
              || (dut.read_index_q == 3'd1 && dut.plan_split_q));
      assert (dut.issue_state_q != ISSUE_READ || !dut.plan_frame_q || !dut.plan_split_q
              || (dut.plan_first_q != 4'd0 && dut.plan_first_q < dut.plan_total_q));
      assert (!lanes_overlap);
      assert ((owned_lanes & ~dut.lane_reading_q) == 2'd0);
      assert (!dut.booking_q || dut.issue_state_q == ISSUE_LOOKUP);
      assert (dut.issue_state_q == ISSUE_IDLE || fill_lanes != 2'd0);
      assert (dut.issue_state_q == ISSUE_IDLE || dut.fill_fields_q != 2'b11 || dut.top_lane_q != dut.bottom_lane_q);
      assert (!dut.booking_q || (fill_lanes & dut.lane_reading_q) == 2'd0);
      assert (dut.issue_state_q == ISSUE_IDLE || dut.fill_fields_q == 2'b11 || dut.top_lane_q == dut.bottom_lane_q);
      assert (dut.issue_state_q == ISSUE_IDLE || dut.issue_state_q == ISSUE_READ || dut.booking_q
              || ((fill_lanes & ~dut.lane_reading_q) == 2'd0 && (fill_lanes & owned_lanes) == 2'd0));
      assert (headers <= 3'(dut.issue_state_q == ISSUE_HEADER_WAIT));
      assert (dut.issue_state_q != ISSUE_HEADER_WAIT
              || 3'(headers) + 3'(dut.m_valid_q && dut.m_header_q) + 3'(dut.s_valid_q && dut.s_header_q) == 3'd1);
      assert (dut.issue_state_q == ISSUE_HEADER_WAIT
              || (!(dut.m_valid_q && dut.m_header_q) && !(dut.s_valid_q && dut.s_header_q)));
      assert (!dut.s_valid_q || dut.m_valid_q);
    end

  // count with the patch's bit 2 stuck at 0
  // The mutant's count equals the RTL's as long as the RTL's next count stays below 4.
  logic [2:0] count_next;
  assign count_next = dut.descriptor_count_q + 3'(dut.descriptor_push) - 3'(dut.descriptor_pop);

  always_comb
    if (reset_seen && rst_n)
      assert (count_next < 3'd4);
endmodule
