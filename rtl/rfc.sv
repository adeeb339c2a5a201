// RFC block top level
module rfc
  import rfc_pkg::*;
#(
  parameter int DEC_LANES = 2
) (
  // clocks and resets
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  // test
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  // north, AXI4 write address
  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [ADDR_BITS-1:0] axi_awaddr,
  output logic [7:0] axi_awlen,

  // north, AXI4 write data
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [DATA_BITS-1:0] axi_wdata,
  output logic [STRB_BITS-1:0] axi_wstrb,
  output logic axi_wlast,

  // north, AXI4 write response
  input  logic axi_bvalid,
  output logic axi_bready,
  input  logic [1:0] axi_bresp,

  // north, AXI4 read address
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [ADDR_BITS-1:0] axi_araddr,
  output logic [7:0] axi_arlen,

  // north, AXI4 read data
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [DATA_BITS-1:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,

  // east, fetch request
  input  logic fetch_req_valid,
  output logic fetch_req_ready,
  input  logic [PICTURE_BITS-1:0] fetch_req_picture,
  input  logic [TILE_COORD_BITS-1:0] fetch_req_tile_x,
  input  logic [TILE_COORD_BITS-1:0] fetch_req_tile_y,
  input  logic [3:0] fetch_req_row,
  input  logic fetch_req_field,

  // east, fetch response
  output logic fetch_rsp_valid,
  input  logic fetch_rsp_ready,
  output logic [PAIR_BITS-1:0] fetch_rsp_data,

  // south, reconstruction input
  input  logic recon_valid,
  output logic recon_ready,
  input  logic [PICTURE_BITS-1:0] recon_picture,
  input  logic [TILE_COORD_BITS-1:0] recon_tile_x,
  input  logic [TILE_COORD_BITS-1:0] recon_tile_y,
  input  logic [PAIR_BITS-1:0] recon_data,

  // west, register ring
  input  logic [RING_BITS-1:0] ring_in,
  output logic [RING_BITS-1:0] ring_out,
  input  logic [1:0] ring_node_id = 2'd0
);

  // clocks and resets
  logic core_reset_n;
  logic port_enable;
  logic ring_node_clk;
  logic ring_reset_n;
  logic ring_port_enable;
  logic core_reset_n_ring;

  // ring crossing
  logic ring_request;
  logic ring_write;
  logic [REG_ADDR_BITS-1:0] ring_address;
  logic [REG_DATA_BITS-1:0] ring_write_data;
  logic ring_acknowledge;
  logic [REG_DATA_BITS-1:0] ring_read_data;
  logic [1:0] ring_status;

  // registers
  logic [PICTURES-1:0][BASE_BITS-1:0] tile_base;
  logic [PICTURES-1:0][BASE_BITS-1:0] hdr_base;
  logic drain;
  logic flush;
  logic [PICTURES-1:0] base_change;
  logic idle;
  logic sched_idle;
  logic read_idle;
  logic stage_idle;
  logic read_error;
  logic write_error;
  logic hit_event;
  logic miss_event;
  logic tile_event;

  // fill commands
  logic fill_valid;
  logic fill_ready;
  tile_t fill_tile;
  logic [1:0] fill_fields;
  logic [SLOT_INDEX_BITS-1:0] fill_slot;

  // decompressor lanes
  logic [DEC_LANES-1:0] lane_start;
  logic [DEC_LANES-1:0] lane_start_parity;
  logic [DEC_LANES-1:0][SLOT_INDEX_BITS-1:0] lane_start_slot;
  logic [DEC_LANES-1:0][LENGTH_BITS-1:0] lane_start_length;
  logic [DEC_LANES-1:0] lane_start_raw;
  logic lane_start_error;
  logic [DEC_LANES-1:0] lane_beat_valid;
  logic [DEC_LANES-1:0] lane_beat_ready;
  logic [DATA_BITS-1:0] lane_beat_data;
  logic lane_beat_error;
  logic [DEC_LANES-1:0] lane_busy;
  logic [DEC_LANES-1:0] lane_row_valid;
  logic [DEC_LANES-1:0] lane_row_parity;
  logic [DEC_LANES-1:0][SLOT_INDEX_BITS-1:0] lane_row_slot;
  logic [DEC_LANES-1:0][2:0] lane_row_index;
  logic [DEC_LANES-1:0][ROW_BITS-1:0] lane_row_data;
  logic [DEC_LANES-1:0] lane_row_grant;
  logic [DEC_LANES-1:0] lane_end_error;

  // write path against the read side
  logic rewrite_open;
  logic rewrite_valid;
  tile_t rewrite_tile;
  logic rewrite_grant;
  logic [WRITE_TABLE_DEPTH-1:0] write_table_valid;
  tile_t [WRITE_TABLE_DEPTH-1:0] write_table_tile;
  logic [WRITE_TABLE_DEPTH-1:0] write_table_header_pending;
  logic header_update_valid;
  tile_t header_update_tile;
  logic [HEADER_WORD_BITS-1:0] header_update_word;
  logic [DEC_LANES-1:0] fill_reading_valid;
  tile_t [DEC_LANES-1:0] fill_reading_tile;

  // masters' side of the AXI register slices
  logic master_awvalid;
  logic master_awready;
  logic [ADDR_BITS-1:0] master_awaddr;
  logic [7:0] master_awlen;
  logic master_wvalid;
  logic master_wready;
  logic [DATA_BITS-1:0] master_wdata;
  logic [STRB_BITS-1:0] master_wstrb;
  logic master_wlast;
  logic master_arvalid;
  logic master_arready;
  logic [ADDR_BITS-1:0] master_araddr;
  logic [7:0] master_arlen;
  logic [ADDR_BITS+7:0] aw_slice_data;
  logic [DATA_BITS+STRB_BITS:0] w_slice_data;
  logic [ADDR_BITS+7:0] ar_slice_data;
  logic aw_slice_empty;
  logic w_slice_empty;
  logic ar_slice_empty;

  // core reset
  rfc_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_reset_n),
    .port_enable(port_enable)
  );

  // ring clock, core_clk in test mode
  rfc_clock_mux u_ring_clock_mux (
    .clk_func(ring_clk),
    .clk_test(core_clk),
    .select_test(test_mode),
    .clk_out(ring_node_clk)
  );

  // ring reset
  rfc_reset_sync u_ring_reset (
    .clk(ring_node_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n(ring_reset_n),
    .port_enable(ring_port_enable)
  );

  // core reset as seen from the ring
  // The node reads this as data (core_in_reset) and is reset by ring_rst_n
  // alone, so the assertion is clocked into the ring domain as well.
  rfc_reset_sync #(
    .CLEAR_ALIGN(1'b0)
  ) u_core_reset_ring (
    .clk(ring_node_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_reset_n_ring),
    .port_enable()
  );

  // register ring node
  rfc_ring_node u_ring_node (
    .clk(ring_node_clk),
    .rst_n(ring_reset_n),
    .port_enable(ring_port_enable),
    .node_id(ring_node_id),
    .core_in_reset(!core_reset_n_ring),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .ring_request(ring_request),
    .ring_write(ring_write),
    .ring_address(ring_address),
    .ring_write_data(ring_write_data),
    .ring_acknowledge(ring_acknowledge),
    .ring_read_data(ring_read_data),
    .ring_status(ring_status)
  );

  // core registers
  // STATUS.idle needs every unit empty, the decompressor lanes and the AXI slices included. The
  // write master's B count and the read descriptors already cover what a slice holds, but a beat
  // or address in a slice is outstanding in its own right, so the drain, the flush and the base
  // register guard see it here.
  assign idle = sched_idle && read_idle && stage_idle && !(|lane_busy)
                && aw_slice_empty && w_slice_empty && ar_slice_empty;

  rfc_regs u_regs (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .ring_request(ring_request),
    .ring_write(ring_write),
    .ring_address(ring_address),
    .ring_write_data(ring_write_data),
    .ring_acknowledge(ring_acknowledge),
    .ring_read_data(ring_read_data),
    .ring_status(ring_status),
    .tile_base(tile_base),
    .hdr_base(hdr_base),
    .drain(drain),
    .flush(flush),
    .base_change(base_change),
    .idle(idle),
    .read_error(read_error),
    .write_error(write_error),
    .hit_event(hit_event),
    .miss_event(miss_event),
    .tile_event(tile_event)
  );

  // fetch scheduler, tags and tile cache
  rfc_sched #(
    .DEC_LANES(DEC_LANES)
  ) u_sched (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .port_enable(port_enable),
    .scan_en(scan_en),
    .fetch_req_valid(fetch_req_valid),
    .fetch_req_ready(fetch_req_ready),
    .fetch_req_tile({fetch_req_picture, fetch_req_tile_y, fetch_req_tile_x}),
    .fetch_req_row(fetch_req_row),
    .fetch_req_field(fetch_req_field),
    .fetch_rsp_valid(fetch_rsp_valid),
    .fetch_rsp_ready(fetch_rsp_ready),
    .fetch_rsp_data(fetch_rsp_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_tile(fill_tile),
    .fill_fields(fill_fields),
    .fill_slot(fill_slot),
    .lane_start(lane_start),
    .lane_row_valid(lane_row_valid),
    .lane_row_parity(lane_row_parity),
    .lane_row_slot(lane_row_slot),
    .lane_row_index(lane_row_index),
    .lane_row_data(lane_row_data),
    .lane_row_grant(lane_row_grant),
    .lane_end_error(lane_end_error),
    .rewrite_open(rewrite_open),
    .rewrite_valid(rewrite_valid),
    .rewrite_tile(rewrite_tile),
    .rewrite_grant(rewrite_grant),
    .drain(drain),
    .flush(flush),
    .base_change(base_change),
    .idle(sched_idle),
    .hit_event(hit_event),
    .miss_event(miss_event)
  );

  // read master, header cache and fill control
  rfc_axi_rd #(
    .DEC_LANES(DEC_LANES)
  ) u_axi_rd (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .port_enable(port_enable),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_tile(fill_tile),
    .fill_fields(fill_fields),
    .fill_slot(fill_slot),
    .axi_arvalid(master_arvalid),
    .axi_arready(master_arready),
    .axi_araddr(master_araddr),
    .axi_arlen(master_arlen),
    .ar_slice_empty(ar_slice_empty),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .tile_base(tile_base),
    .hdr_base(hdr_base),
    .flush(flush),
    .base_change(base_change),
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
    .idle(read_idle),
    .read_error(read_error)
  );

  // decompressor lanes
  for (genvar i = 0; i < DEC_LANES; i++) begin : g_dec
    rfc_dec_lane u_dec_lane (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .start(lane_start[i]),
      .start_parity(lane_start_parity[i]),
      .start_slot(lane_start_slot[i]),
      .start_length(lane_start_length[i]),
      .start_raw(lane_start_raw[i]),
      .start_error(lane_start_error),
      .beat_valid(lane_beat_valid[i]),
      .beat_ready(lane_beat_ready[i]),
      .beat_data(lane_beat_data),
      .beat_error(lane_beat_error),
      .busy(lane_busy[i]),
      .row_valid(lane_row_valid[i]),
      .row_parity(lane_row_parity[i]),
      .row_slot(lane_row_slot[i]),
      .row_index(lane_row_index[i]),
      .row_data(lane_row_data[i]),
      .row_grant(lane_row_grant[i]),
      .end_error(lane_end_error[i])
    );
  end

  // compressor lanes, write staging and write master
  rfc_stage #(
    .DEC_LANES(DEC_LANES)
  ) u_stage (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .port_enable(port_enable),
    .scan_en(scan_en),
    .recon_valid(recon_valid),
    .recon_ready(recon_ready),
    .recon_tile({recon_picture, recon_tile_y, recon_tile_x}),
    .recon_data(recon_data),
    .axi_awvalid(master_awvalid),
    .axi_awready(master_awready),
    .axi_awaddr(master_awaddr),
    .axi_awlen(master_awlen),
    .axi_wvalid(master_wvalid),
    .axi_wready(master_wready),
    .axi_wdata(master_wdata),
    .axi_wstrb(master_wstrb),
    .axi_wlast(master_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .tile_base(tile_base),
    .hdr_base(hdr_base),
    .drain(drain),
    .rewrite_open(rewrite_open),
    .rewrite_valid(rewrite_valid),
    .rewrite_tile(rewrite_tile),
    .rewrite_grant(rewrite_grant),
    .write_table_valid(write_table_valid),
    .write_table_tile(write_table_tile),
    .write_table_header_pending(write_table_header_pending),
    .header_update_valid(header_update_valid),
    .header_update_tile(header_update_tile),
    .header_update_word(header_update_word),
    .fill_reading_valid(fill_reading_valid),
    .fill_reading_tile(fill_reading_tile),
    .idle(stage_idle),
    .write_error(write_error),
    .tile_event(tile_event)
  );

  // AXI register slices
  // The ready inputs end at these flops. AW and AR have the same depth, so that a header read
  // that enters an empty AR path reaches the port no later than a header write issued with it.
  rfc_axi_slice #(
    .WIDTH(ADDR_BITS + 8)
  ) u_aw_slice (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .port_enable(port_enable),
    .in_valid(master_awvalid),
    .in_ready(master_awready),
    .in_data({master_awaddr, master_awlen}),
    .out_valid(axi_awvalid),
    .out_ready(axi_awready),
    .out_data(aw_slice_data),
    .empty(aw_slice_empty)
  );

  assign {axi_awaddr, axi_awlen} = aw_slice_data;

  rfc_axi_slice #(
    .WIDTH(DATA_BITS + STRB_BITS + 1)
  ) u_w_slice (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .port_enable(port_enable),
    .in_valid(master_wvalid),
    .in_ready(master_wready),
    .in_data({master_wdata, master_wstrb, master_wlast}),
    .out_valid(axi_wvalid),
    .out_ready(axi_wready),
    .out_data(w_slice_data),
    .empty(w_slice_empty)
  );

  // The payload flops have no reset, so WLAST is held low with WVALID to stay known after reset.
  assign {axi_wdata, axi_wstrb} = w_slice_data[DATA_BITS+STRB_BITS:1];
  assign axi_wlast = w_slice_data[0] & axi_wvalid;

  rfc_axi_slice #(
    .WIDTH(ADDR_BITS + 8)
  ) u_ar_slice (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .port_enable(port_enable),
    .in_valid(master_arvalid),
    .in_ready(master_arready),
    .in_data({master_araddr, master_arlen}),
    .out_valid(axi_arvalid),
    .out_ready(axi_arready),
    .out_data(ar_slice_data),
    .empty(ar_slice_empty)
  );

  assign {axi_araddr, axi_arlen} = ar_slice_data;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

endmodule
