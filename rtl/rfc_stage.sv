// Compressor lanes, write staging and write master
//
// Reconstructed row pairs wait in a two-entry buffer and are split by field into two compressor
// lanes, each writing its packed
// sub-tiles into its own staging memory. The write table follows every tile from its first row
// pair to the response of its header write, and the write master drains the staging memories
// into tile and header bursts in table order.
module rfc_stage
  import rfc_pkg::*;
#(
  parameter int DEC_LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic port_enable,
  input  logic scan_en,

  // reconstruction port
  input  logic recon_valid,
  output logic recon_ready,
  input  tile_t recon_tile,
  input  logic [PAIR_BITS-1:0] recon_data,

  // AXI write address
  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [ADDR_BITS-1:0] axi_awaddr,
  output logic [7:0] axi_awlen,

  // AXI write data
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [DATA_BITS-1:0] axi_wdata,
  output logic [STRB_BITS-1:0] axi_wstrb,
  output logic axi_wlast,

  // AXI write response
  input  logic axi_bvalid,
  output logic axi_bready,
  input  logic [1:0] axi_bresp,

  // configuration
  input  logic [PICTURES-1:0][BASE_BITS-1:0] tile_base,
  input  logic [PICTURES-1:0][BASE_BITS-1:0] hdr_base,
  input  logic drain,

  // ordering against the read side
  output logic rewrite_open,
  output logic rewrite_valid,
  output tile_t rewrite_tile,
  input  logic rewrite_grant,
  output logic [WRITE_TABLE_DEPTH-1:0] write_table_valid,
  output tile_t [WRITE_TABLE_DEPTH-1:0] write_table_tile,
  output logic [WRITE_TABLE_DEPTH-1:0] write_table_header_pending,
  output logic header_update_valid,
  output tile_t header_update_tile,
  output logic [HEADER_WORD_BITS-1:0] header_update_word,
  input  logic [DEC_LANES-1:0] fill_reading_valid,
  input  tile_t [DEC_LANES-1:0] fill_reading_tile,

  // status
  output logic idle,
  output logic write_error,
  output logic tile_event
);

  // Row pairs are counted 0 to 7 per tile, once at the port and once at the lanes. The pair
  // buffer lets the port take a tile's first pair at once and ask for its rewrite grant while the
  // lanes finish the tile before. The first pair leaves the buffer only from its grant on, and the
  // tile enters the write table with the grant.
  localparam int BUFFER_DEPTH = 2;

  logic [2:0] port_index_q;
  logic [2:0] lane_index_q;
  logic [1:0] lane_ready;
  logic table_full;
  logic port_first;
  logic accept;
  logic open_tile;
  logic take;
  logic head_first;
  logic tile_event_q;
  logic rewrite_open_q;
  logic granted_q;
  tile_t rewrite_tile_q;

  // pair buffer
  logic [BUFFER_DEPTH-1:0][PAIR_BITS-1:0] buffer_data_q;
  logic write_pointer_q;
  logic read_pointer_q;
  logic [1:0] buffer_count_q;
  logic [PAIR_BITS-1:0] head_data;

  assign port_first = port_index_q == 3'd0;
  assign head_first = lane_index_q == 3'd0;
  assign take = buffer_count_q != 2'd0 && lane_ready == 2'b11 && (!head_first || granted_q || rewrite_grant);
  assign recon_ready = port_enable && (buffer_count_q != 2'(BUFFER_DEPTH) || take) && !(port_first && drain);
  assign accept = recon_valid && recon_ready;
  assign open_tile = accept && port_first;
  assign head_data = buffer_data_q[read_pointer_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_index_q <= '0;
      lane_index_q <= '0;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      buffer_count_q <= '0;
      tile_event_q <= 1'b0;
    end else begin
      port_index_q <= port_index_q + 3'(accept);
      lane_index_q <= lane_index_q + 3'(take);
      write_pointer_q <= write_pointer_q ^ accept;
      read_pointer_q <= read_pointer_q ^ take;
      buffer_count_q <= buffer_count_q + 2'(accept) - 2'(take);
      tile_event_q <= open_tile;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      if (accept && write_pointer_q == 1'(e)) begin
        buffer_data_q[e] <= recon_data;
      end
    end
  end

  assign tile_event = tile_event_q;

  // rewrite request
  // From the first pair's acceptance to the grant, the scheduler holds lookups of the tile, so
  // that a fetch accepted at or after that edge reads the new contents. The request itself waits
  // for a free write table entry, which only the grant can take.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewrite_open_q <= 1'b0;
      granted_q <= 1'b0;
    end else begin
      rewrite_open_q <= open_tile || (rewrite_open_q && !rewrite_grant);
      granted_q <= (granted_q || rewrite_grant) && !(take && head_first);
    end
  end

  always_ff @(posedge clk) begin
    if (open_tile) begin
      rewrite_tile_q <= recon_tile;
    end
  end

  assign rewrite_open = rewrite_open_q;
  assign rewrite_valid = rewrite_open_q && !table_full;
  assign rewrite_tile = rewrite_tile_q;

  // compressor lanes and their staging memories
  logic [1:0] lane_busy;
  logic [1:0] subtile_valid;
  logic [1:0][LENGTH_BITS-1:0] subtile_length;
  logic [1:0] subtile_raw;
  logic [1:0] staging_read_enable;
  logic [1:0][5:0] staging_read_address;
  logic [1:0][63:0] staging_read_data;
  logic [1:0][6:0] staging_read_pointer;

  for (genvar f = 0; f < 2; f++) begin : g_comp
    logic word_valid;
    logic [5:0] word_address;
    logic [63:0] word_data;

    rfc_comp_lane u_comp_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .row_valid(take),
      .row_ready(lane_ready[f]),
      .row_index(lane_index_q),
      .row_data(head_data[ROW_BITS*f +: ROW_BITS]),
      .word_valid(word_valid),
      .word_address(word_address),
      .word_data(word_data),
      .read_pointer(staging_read_pointer[f]),
      .subtile_valid(subtile_valid[f]),
      .subtile_length(subtile_length[f]),
      .subtile_raw(subtile_raw[f]),
      .busy(lane_busy[f])
    );
  end

  for (genvar f = 0; f < 2; f++) begin : g_lane
    rfc_regfile_64x64 u_regfile (
      .clk(clk),
      .test_enable(scan_en),
      .write_enable(g_comp[f].word_valid),
      .write_address(g_comp[f].word_address),
      .write_data(g_comp[f].word_data),
      .read_enable(staging_read_enable[f]),
      .read_address(staging_read_address[f]),
      .read_data(staging_read_data[f])
    );
  end

  // write table
  logic table_empty;
  localparam int ENTRY_BITS = $clog2(WRITE_TABLE_DEPTH);

  logic [1:0][ENTRY_BITS:0] subtile_count;
  logic [WRITE_TABLE_DEPTH-1:0][1:0][LENGTH_BITS-1:0] entry_length;
  logic [WRITE_TABLE_DEPTH-1:0][1:0] entry_raw;
  logic [WRITE_TABLE_DEPTH-1:0] entry_data_done;
  logic data_done_valid;
  logic [ENTRY_BITS-1:0] data_done_entry;
  logic header_issue_valid;
  logic [ENTRY_BITS-1:0] header_issue_entry;
  logic header_done_valid;

  rfc_write_table u_write_table (
    .clk(clk),
    .rst_n(rst_n),
    .allocate(rewrite_grant),
    .allocate_tile(rewrite_tile_q),
    .full(table_full),
    .empty(table_empty),
    .subtile_valid(subtile_valid),
    .subtile_length(subtile_length),
    .subtile_raw(subtile_raw),
    .subtile_count(subtile_count),
    .data_done_valid(data_done_valid),
    .data_done_entry(data_done_entry),
    .header_issue_valid(header_issue_valid),
    .header_issue_entry(header_issue_entry),
    .header_done_valid(header_done_valid),
    .entry_valid(write_table_valid),
    .entry_tile(write_table_tile),
    .entry_length(entry_length),
    .entry_raw(entry_raw),
    .entry_data_done(entry_data_done),
    .entry_header_pending(write_table_header_pending)
  );

  // write master
  logic master_busy;

  rfc_axi_wr #(
    .DEC_LANES(DEC_LANES)
  ) u_axi_wr (
    .clk(clk),
    .rst_n(rst_n),
    .port_enable(port_enable),
    .scan_en(scan_en),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .tile_base(tile_base),
    .hdr_base(hdr_base),
    .fill_reading_valid(fill_reading_valid),
    .fill_reading_tile(fill_reading_tile),
    .entry_valid(write_table_valid),
    .entry_tile(write_table_tile),
    .entry_length(entry_length),
    .entry_raw(entry_raw),
    .entry_data_done(entry_data_done),
    .subtile_count(subtile_count),
    .data_done_valid(data_done_valid),
    .data_done_entry(data_done_entry),
    .header_issue_valid(header_issue_valid),
    .header_issue_entry(header_issue_entry),
    .header_done_valid(header_done_valid),
    .staging_read_enable(staging_read_enable),
    .staging_read_address(staging_read_address),
    .staging_read_data(staging_read_data),
    .staging_read_pointer(staging_read_pointer),
    .header_update_valid(header_update_valid),
    .header_update_tile(header_update_tile),
    .header_update_word(header_update_word),
    .write_error(write_error),
    .busy(master_busy)
  );

  // idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !accept && port_first && buffer_count_q == 2'd0 && !rewrite_open_q && !granted_q && table_empty
              && lane_busy == 2'b00 && !master_busy;
    end
  end

  // buffer invariants
  always_ff @(posedge clk) begin
    if (rst_n && port_enable) begin
      assert (buffer_count_q <= 2'(BUFFER_DEPTH))
        else $error("stage: pair buffer over its depth");
      assert (!(rewrite_grant && !rewrite_open_q))
        else $error("stage: rewrite grant with no tile waiting for it");
    end
  end

endmodule
