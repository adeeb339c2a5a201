// Write master
//
// Tiles leave in write table order. A tile's data goes out as one burst over its slot beats, or
// as two back-to-back bursts where the slot crosses a 4 KB boundary, and its header beat follows
// once every data response of the tile is in. Each field has a staging reader that assembles
// its beats from four words of its staging memory, and both readers run together, so the W
// channel alternates top and bottom beats at one beat every two cycles.
module rfc_axi_wr
  import rfc_pkg::*;
#(
  parameter int DEC_LANES = 4,
  localparam int ENTRY_BITS = $clog2(WRITE_TABLE_DEPTH)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic port_enable,
  input  logic scan_en,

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

  // fills still receiving data
  input  logic [DEC_LANES-1:0] fill_reading_valid,
  input  tile_t [DEC_LANES-1:0] fill_reading_tile,

  // write table
  input  logic [WRITE_TABLE_DEPTH-1:0] entry_valid,
  input  tile_t [WRITE_TABLE_DEPTH-1:0] entry_tile,
  input  logic [WRITE_TABLE_DEPTH-1:0][1:0][LENGTH_BITS-1:0] entry_length,
  input  logic [WRITE_TABLE_DEPTH-1:0][1:0] entry_raw,
  input  logic [WRITE_TABLE_DEPTH-1:0] entry_data_done,
  input  logic [1:0][ENTRY_BITS:0] subtile_count,
  output logic data_done_valid,
  output logic [ENTRY_BITS-1:0] data_done_entry,
  output logic header_issue_valid,
  output logic [ENTRY_BITS-1:0] header_issue_entry,
  output logic header_done_valid,

  // staging memories
  output logic [1:0] staging_read_enable,
  output logic [1:0][5:0] staging_read_address,
  input  logic [1:0][63:0] staging_read_data,
  output logic [1:0][6:0] staging_read_pointer,

  // header cache update
  output logic header_update_valid,
  output tile_t header_update_tile,
  output logic [HEADER_WORD_BITS-1:0] header_update_word,

  // status
  output logic write_error,
  output logic busy
);

  localparam int WORD_BITS = 64;
  localparam int BEAT_WORDS = DATA_BITS / WORD_BITS;
  localparam int PAGE_BEATS = 4096 / BEAT_BYTES;
  localparam int W_QUEUE_DEPTH = 2;
  localparam int B_LOG_DEPTH = 16;

  // kinds of write burst
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_DATA_LAST = 2'd1;
  localparam logic [1:0] KIND_HEADER = 2'd2;

  // field beats and staging words of a sub-tile
  function automatic logic [2:0] field_beats(input logic [LENGTH_BITS-1:0] length);
    return length[10:8] + 3'(|length[7:0]);
  endfunction

  function automatic logic [4:0] field_words(input logic [LENGTH_BITS-1:0] length);
    return length[10:6] + 5'(|length[5:0]);
  endfunction

  function automatic logic [HEADER_WORD_BITS-1:0] header_word(input logic [1:0][LENGTH_BITS-1:0] length,
                                                              input logic [1:0] raw);
    return {5'b0, raw[1], length[1], 5'b0, raw[0], length[0]};
  endfunction

  // handshakes
  logic aw_valid_q;
  logic aw_handshake;
  logic w_valid;
  logic w_handshake;
  logic b_handshake;

  assign axi_awvalid = aw_valid_q && port_enable;
  assign axi_wvalid = w_valid && port_enable;
  assign axi_bready = port_enable;
  assign aw_handshake = axi_awvalid && axi_awready;
  assign w_handshake = axi_wvalid && axi_wready;
  assign b_handshake = axi_bvalid && axi_bready;

  // fills still receiving data, registered at the port of this unit
  // A fill of a tile cannot start once the tile is in the write table, and the tile's data
  // burst waits at least for its eight row pairs, so a one-cycle old view is enough.
  logic [DEC_LANES-1:0] reading_valid_q;
  tile_t [DEC_LANES-1:0] reading_tile_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_valid_q <= '0;
    end else begin
      reading_valid_q <= fill_reading_valid;
    end
  end

  always_ff @(posedge clk) begin
    reading_tile_q <= fill_reading_tile;
  end

  // tile slot address of the next data write
  logic [ENTRY_BITS:0] data_pointer_q;
  logic [1:0] data_age_q;
  tile_t data_tile_q;
  logic [24:0] data_offset_q;
  logic [ADDR_BITS-1:0] data_address_q;
  logic data_complete_q;
  logic [3:0] data_beats_q;
  logic [ENTRY_BITS-1:0] data_entry;
  logic [2:0] top_beats;
  logic [2:0] bottom_beats;
  logic [15:0] data_index;
  logic data_advance;

  assign data_entry = data_pointer_q[ENTRY_BITS-1:0];
  assign top_beats = field_beats(entry_length[data_entry][0]);
  assign bottom_beats = field_beats(entry_length[data_entry][1]);
  assign data_index = {data_tile_q.tile_y, data_tile_q.tile_x};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_pointer_q <= '0;
      data_age_q <= '0;
      data_complete_q <= 1'b0;
    end else begin
      data_pointer_q <= data_pointer_q + (ENTRY_BITS+1)'(data_advance);
      if (data_advance) begin
        data_age_q <= '0;
      end else if (data_age_q != 2'd3) begin
        data_age_q <= data_age_q + 2'd1;
      end
      data_complete_q <= subtile_count[0] != data_pointer_q && subtile_count[1] != data_pointer_q;
    end
  end

  // slot = TILE_BASE * 4096 + index * 256 + index * 64
  always_ff @(posedge clk) begin
    data_tile_q <= entry_tile[data_entry];
    data_offset_q <= {1'b0, data_index, 8'b0} + {3'b0, data_index, 6'b0};
    data_address_q <= {tile_base[data_tile_q.picture] + BASE_BITS'(data_offset_q[24:12]), data_offset_q[11:0]};
    data_beats_q <= {top_beats > bottom_beats ? top_beats : bottom_beats, 1'b0};
  end

  // a fill of the tile still receiving its old data holds the data write
  logic reading_block;

  always_comb begin
    reading_block = 1'b0;
    for (int i = 0; i < DEC_LANES; i++) begin
      if (reading_valid_q[i] && reading_tile_q[i] == data_tile_q) begin
        reading_block = 1'b1;
      end
    end
  end

  // header group address of the next header write
  logic [ENTRY_BITS:0] header_pointer_q;
  logic [1:0] header_age_q;
  tile_t header_tile_q;
  logic [ADDR_BITS-1:0] header_address_q;
  logic [HEADER_WORD_BITS-1:0] header_word_q;
  logic header_ready_q;
  logic [ENTRY_BITS-1:0] header_entry;
  logic header_advance;

  assign header_entry = header_pointer_q[ENTRY_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_pointer_q <= '0;
      header_age_q <= '0;
      header_ready_q <= 1'b0;
    end else begin
      header_pointer_q <= header_pointer_q + (ENTRY_BITS+1)'(header_advance);
      if (header_advance) begin
        header_age_q <= '0;
      end else if (header_age_q != 2'd3) begin
        header_age_q <= header_age_q + 2'd1;
      end
      header_ready_q <= entry_data_done[header_entry] && header_pointer_q != data_pointer_q && !header_advance;
    end
  end

  // header = HDR_BASE * 4096 + index * 8, rounded down to the 32-byte group
  always_ff @(posedge clk) begin
    header_tile_q <= entry_tile[header_entry];
    header_word_q <= header_word(entry_length[header_entry], entry_raw[header_entry]);
    header_address_q <= {hdr_base[header_tile_q.picture] + BASE_BITS'(header_tile_q.tile_y[7:1]),
                         header_tile_q.tile_y[0], header_tile_q.tile_x[7:2], 5'b0};
  end

  // write address channel
  // A split tile's second burst goes out right behind its first, and a header write goes ahead
  // of the next tile's data so that its table entry is freed early.
  logic [ADDR_BITS-1:0] aw_address_q;
  logic [7:0] aw_length_q;
  logic [1:0] aw_kind_q;
  logic [ENTRY_BITS-1:0] aw_entry_q;
  logic aw_first_q;
  logic second_pending_q;
  logic [3:0] second_beats_q;
  logic [1:0] w_count_q;
  logic [4:0] b_count_q;
  logic aw_free;
  logic queue_room;
  logic header_candidate;
  logic data_candidate;
  logic load_second;
  logic load_header;
  logic load_data;
  logic [7:0] page_beats_left;
  logic split;
  logic [3:0] first_beats;

  assign aw_free = !aw_valid_q || aw_handshake;
  assign queue_room = 3'(w_count_q) + 3'(aw_valid_q) <= 3'(W_QUEUE_DEPTH - 1)
                      && 6'(b_count_q) + 6'(aw_valid_q) <= 6'(B_LOG_DEPTH - 1);
  assign header_candidate = header_age_q >= 2'd2 && header_ready_q;
  assign data_candidate = data_age_q == 2'd3 && data_complete_q && !reading_block;
  assign load_second = aw_free && queue_room && second_pending_q;
  assign load_header = aw_free && queue_room && !second_pending_q && header_candidate;
  assign load_data = aw_free && queue_room && !second_pending_q && !header_candidate && data_candidate;
  assign data_advance = load_second || (load_data && !split);
  assign header_advance = load_header;

  assign page_beats_left = 8'(PAGE_BEATS) - {1'b0, data_address_q[11:5]};
  assign split = page_beats_left < {4'b0, data_beats_q};
  assign first_beats = split ? page_beats_left[3:0] : data_beats_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid_q <= 1'b0;
      second_pending_q <= 1'b0;
    end else begin
      if (load_second || load_header || load_data) begin
        aw_valid_q <= 1'b1;
      end else if (aw_handshake) begin
        aw_valid_q <= 1'b0;
      end
      if (load_data && split) begin
        second_pending_q <= 1'b1;
      end else if (load_second) begin
        second_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_second) begin
      aw_address_q <= {data_address_q[ADDR_BITS-1:12] + BASE_BITS'(1), 12'b0};
      aw_length_q <= 8'(second_beats_q) - 8'd1;
      aw_kind_q <= KIND_DATA_LAST;
      aw_entry_q <= data_entry;
      aw_first_q <= 1'b0;
    end else if (load_header) begin
      aw_address_q <= header_address_q;
      aw_length_q <= '0;
      aw_kind_q <= KIND_HEADER;
      aw_entry_q <= header_entry;
      aw_first_q <= 1'b0;
    end else if (load_data) begin
      aw_address_q <= data_address_q;
      aw_length_q <= 8'(first_beats) - 8'd1;
      aw_kind_q <= split ? KIND_DATA : KIND_DATA_LAST;
      aw_entry_q <= data_entry;
      aw_first_q <= 1'b1;
    end
    if (load_data) begin
      second_beats_q <= data_beats_q - first_beats;
    end
  end

  assign axi_awaddr = aw_address_q;
  assign axi_awlen = aw_length_q;

  // header cache update and header pending, at the header address issue
  // The update pulse comes in the cycle the header address is presented. The header registers
  // still hold that tile then, because they are loaded from the old pointer at the issuing edge.
  logic header_update_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_update_valid_q <= 1'b0;
    end else begin
      header_update_valid_q <= load_header;
    end
  end

  assign header_issue_valid = load_header;
  assign header_issue_entry = header_entry;
  assign header_update_valid = header_update_valid_q;
  assign header_update_tile = header_tile_q;
  assign header_update_word = header_word_q;

  // W queue, one descriptor per issued burst
  typedef struct packed {
    logic [1:0] kind;
    logic [ENTRY_BITS-1:0] entry;
    logic first;
    logic [3:0] beats;
  } w_burst_t;

  w_burst_t [W_QUEUE_DEPTH-1:0] w_queue_q;
  logic w_queue_write_q;
  logic w_queue_read_q;
  w_burst_t w_head;
  logic w_pop;

  assign w_head = w_queue_q[w_queue_read_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_count_q <= '0;
      w_queue_write_q <= 1'b0;
      w_queue_read_q <= 1'b0;
    end else begin
      w_count_q <= w_count_q + 2'(aw_handshake) - 2'(w_pop);
      w_queue_write_q <= w_queue_write_q ^ aw_handshake;
      w_queue_read_q <= w_queue_read_q ^ w_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_handshake) begin
      w_queue_q[w_queue_write_q] <= '{kind: aw_kind_q, entry: aw_entry_q, first: aw_first_q,
                                      beats: aw_length_q[3:0] + 4'd1};
    end
  end

  // B log, one kind and entry per issued burst
  logic [B_LOG_DEPTH-1:0][1:0] b_kind_q;
  logic [B_LOG_DEPTH-1:0][ENTRY_BITS-1:0] b_entry_q;
  logic [3:0] b_write_q;
  logic [3:0] b_read_q;
  logic write_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_count_q <= '0;
      b_write_q <= '0;
      b_read_q <= '0;
      write_error_q <= 1'b0;
    end else begin
      b_count_q <= b_count_q + 5'(aw_handshake) - 5'(b_handshake);
      b_write_q <= b_write_q + 4'(aw_handshake);
      b_read_q <= b_read_q + 4'(b_handshake);
      write_error_q <= b_handshake && (axi_bresp == 2'b10 || axi_bresp == 2'b11);
    end
  end

  always_ff @(posedge clk) begin
    if (aw_handshake) begin
      b_kind_q[b_write_q] <= aw_kind_q;
      b_entry_q[b_write_q] <= aw_entry_q;
    end
  end

  assign data_done_valid = b_handshake && b_kind_q[b_read_q] == KIND_DATA_LAST;
  assign data_done_entry = b_entry_q[b_read_q];
  assign header_done_valid = b_handshake && b_kind_q[b_read_q] == KIND_HEADER;
  assign write_error = write_error_q;

  // W beat sequence
  // Beat 2k + f of a tile comes from field f's reader while k is below that field's beat count,
  // and is zero beyond it. The selects are registered so that the data pins see one AND-OR level.
  logic w_active_q;
  logic w_header_q;
  logic w_tile_last_q;
  logic [3:0] w_index_q;
  logic [3:0] w_left_q;
  logic [1:0][2:0] w_beats_q;
  logic [1:0] w_lane_q;
  logic [BEAT_WORDS-1:0][1:0] w_word_lane_q;
  logic [BEAT_WORDS-1:0] w_header_select_q;
  logic [HEADER_WORD_BITS-1:0] w_header_word_q;
  logic [1:0] asm_full;
  logic w_last;
  logic [3:0] index_base;
  logic [3:0] index_next;
  logic [1:0][2:0] beats_next;
  logic [1:0] lane_next;

  assign w_last = w_left_q == 4'd1;
  assign w_valid = w_active_q && (w_header_q || w_lane_q == 2'b00 || (w_lane_q & asm_full) != 2'b00);
  assign w_pop = w_count_q != 2'd0 && (!w_active_q || (w_handshake && w_last));
  assign index_base = w_handshake ? w_index_q + 4'd1 : w_index_q;

  always_comb begin
    if (w_pop) begin
      index_next = w_head.first ? 4'd0 : index_base;
      for (int f = 0; f < 2; f++) begin
        beats_next[f] = field_beats(entry_length[w_head.entry][f]);
      end
    end else begin
      index_next = index_base;
      beats_next = w_beats_q;
    end
    for (int f = 0; f < 2; f++) begin
      lane_next[f] = index_next[0] == 1'(f) && index_next[3:1] < beats_next[f];
    end
  end

  // Each data word has its own copy of the lane select, to keep the select fan-out off the
  // output paths of the W data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_active_q <= 1'b0;
      w_index_q <= '0;
      w_left_q <= '0;
      w_lane_q <= '0;
      w_word_lane_q <= '0;
      w_header_q <= 1'b0;
    end else if (w_pop) begin
      w_active_q <= 1'b1;
      w_index_q <= index_next;
      w_left_q <= w_head.beats;
      w_header_q <= w_head.kind == KIND_HEADER;
      w_lane_q <= w_head.kind == KIND_HEADER ? 2'b00 : lane_next;
      w_word_lane_q <= {BEAT_WORDS{w_head.kind == KIND_HEADER ? 2'b00 : lane_next}};
    end else if (w_handshake) begin
      w_index_q <= index_next;
      w_left_q <= w_left_q - 4'd1;
      w_lane_q <= lane_next;
      w_word_lane_q <= {BEAT_WORDS{lane_next}};
      if (w_last) begin
        w_active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_pop) begin
      w_tile_last_q <= w_head.kind == KIND_DATA_LAST;
      w_beats_q <= beats_next;
      w_header_word_q <= header_word(entry_length[w_head.entry], entry_raw[w_head.entry]);
      for (int j = 0; j < BEAT_WORDS; j++) begin
        w_header_select_q[j] <= w_head.kind == KIND_HEADER && entry_tile[w_head.entry].tile_x[1:0] == 2'(j);
      end
    end
  end

  // staging readers
  // Each reader walks its field's finished sub-tiles in table order. The issue side reads one
  // word ahead into the memory's output, which holds it until the beat register takes it. The
  // beat register fills its four quarters in order, with zero past the sub-tile's last word.
  logic [1:0][BEAT_WORDS-1:0][WORD_BITS-1:0] asm_quarter;
  logic [1:0] reader_busy;

  for (genvar f = 0; f < 2; f++) begin : g_reader
    logic [ENTRY_BITS:0] issue_pointer_q;
    logic [4:0] issue_left_q;
    logic [6:0] read_address_q;
    logic output_valid_q;
    logic [ENTRY_BITS:0] load_pointer_q;
    logic [4:0] load_left_q;
    logic load_active_q;
    logic [1:0] quarter_q;
    logic full_q;
    logic take;
    logic open;
    logic real_word;
    logic consume;
    logic consume_real;
    logic issue_start;
    logic [4:0] issue_count;
    logic read;
    logic load_start;
    logic load_active;
    logic [4:0] load_count;
    logic [WORD_BITS-1:0] quarter_data;

    // A sub-tile's first read and first load come in the cycle that starts it, because at one row
    // pair a cycle the readers have no spare cycle between the sub-tiles of a stream.
    assign take = w_handshake && w_lane_q[f];
    assign open = !full_q || take;
    assign issue_start = issue_left_q == 5'd0 && issue_pointer_q != subtile_count[f];
    assign issue_count = issue_start ? field_words(entry_length[issue_pointer_q[ENTRY_BITS-1:0]][f]) : issue_left_q;
    assign load_start = !load_active_q && load_pointer_q != subtile_count[f];
    assign load_active = load_active_q || load_start;
    assign load_count = load_start ? field_words(entry_length[load_pointer_q[ENTRY_BITS-1:0]][f]) : load_left_q;
    assign real_word = load_count != 5'd0;
    assign consume = load_active && open && (!real_word || output_valid_q);
    assign consume_real = consume && real_word;
    assign read = issue_count != 5'd0 && (!output_valid_q || consume_real);
    assign quarter_data = real_word ? staging_read_data[f] : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issue_pointer_q <= '0;
        issue_left_q <= '0;
        read_address_q <= '0;
        output_valid_q <= 1'b0;
        load_pointer_q <= '0;
        load_left_q <= '0;
        load_active_q <= 1'b0;
        quarter_q <= '0;
        full_q <= 1'b0;
      end else begin
        if (issue_start) begin
          issue_pointer_q <= issue_pointer_q + (ENTRY_BITS+1)'(1);
        end
        issue_left_q <= issue_count - 5'(read);
        read_address_q <= read_address_q + 7'(read);
        output_valid_q <= read || (output_valid_q && !consume_real);

        if (load_start) begin
          load_pointer_q <= load_pointer_q + (ENTRY_BITS+1)'(1);
        end
        if (consume) begin
          load_left_q <= load_count - 5'(real_word);
          quarter_q <= quarter_q + 2'd1;
          load_active_q <= !(quarter_q == 2'd3 && load_count - 5'(real_word) == 5'd0);
        end else if (load_start) begin
          load_left_q <= load_count;
          load_active_q <= 1'b1;
        end

        if (consume && quarter_q == 2'd3) begin
          full_q <= 1'b1;
        end else if (take) begin
          full_q <= 1'b0;
        end
      end
    end

    for (genvar q = 0; q < BEAT_WORDS; q++) begin : g_quarter
      logic quarter_clk;
      logic [WORD_BITS-1:0] word_q;

      rfc_clock_gate u_quarter_gate (
        .clk(clk),
        .enable(consume && quarter_q == 2'(q)),
        .test_enable(scan_en),
        .gated_clk(quarter_clk)
      );

      always_ff @(posedge quarter_clk) begin
        word_q <= quarter_data;
      end

      assign asm_quarter[f][q] = word_q;
    end

    assign asm_full[f] = full_q;
    assign staging_read_enable[f] = read;
    assign staging_read_address[f] = read_address_q[5:0];
    assign staging_read_pointer[f] = read_address_q;
    assign reader_busy[f] = issue_left_q != 5'd0 || output_valid_q || load_active_q || full_q;

    always_ff @(posedge clk) begin
      if (rst_n) begin
        take_when_full: assert (!(take && !full_q));
        start_on_first_quarter: assert (!(load_start && quarter_q != 2'd0));
      end
    end
  end

  // W data, strobes and last
  always_comb begin
    for (int j = 0; j < BEAT_WORDS; j++) begin
      axi_wdata[WORD_BITS*j +: WORD_BITS] = ({WORD_BITS{w_word_lane_q[j][0]}} & asm_quarter[0][j])
                                            | ({WORD_BITS{w_word_lane_q[j][1]}} & asm_quarter[1][j])
                                            | ({WORD_BITS{w_header_select_q[j]}} & WORD_BITS'(w_header_word_q));
      axi_wstrb[8*j +: 8] = {8{!w_header_q || w_header_select_q[j]}};
    end
  end

  assign axi_wlast = w_last;

  assign busy = aw_valid_q || second_pending_q || w_count_q != 2'd0 || w_active_q || b_count_q != 5'd0
                || reader_busy != 2'b00;

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      burst_in_page: assert (!aw_valid_q
                             || 13'(aw_address_q[11:0]) + 13'(BEAT_BYTES) * (13'(aw_length_q) + 13'd1) <= 13'd4096);
      burst_size: assert (!aw_valid_q || aw_kind_q == KIND_HEADER || aw_length_q < 8'(SLOT_BEATS));
      header_after_data: assert (!(load_header && !entry_data_done[header_entry]));
      header_one_beat: assert (!(aw_valid_q && aw_kind_q == KIND_HEADER && aw_length_q != 8'd0));
      data_of_valid_entry: assert (!(load_data && !entry_valid[data_entry]));
      response_expected: assert (!(b_handshake && b_count_q == 5'd0));
      tile_beats_complete: assert (!(w_handshake && w_last && w_tile_last_q && !w_header_q
                                     && w_index_q + 4'd1 != {w_beats_q[0] > w_beats_q[1] ? w_beats_q[0] : w_beats_q[1], 1'b0}));
    end
  end

endmodule
