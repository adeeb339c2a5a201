// Header cache
//
// 128 header groups, direct mapped, with the group tags in flops and the entries in two SRAMs
// split by tile_x[0]. The group index takes tile_y[2:0] and tile_x[5:2], with the picture folded
// into tile_x[5:4], so a window of 8 tile rows by 64 tile columns of one picture fits, and the
// same place in another reference picture lands 16 tile columns away. Updates from the write path
// share the tag read with lookups and own the SRAM port two cycles after their pulse.
module rfc_hdr_cache
  import rfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic flush,
  input  logic [PICTURES-1:0] base_change,

  // lookup, result two cycles after acceptance
  input  logic lookup_valid,
  output logic lookup_ready,
  input  tile_t lookup_tile,
  output logic result_valid,
  output logic result_hit,
  output logic [11:0] result_top,
  output logic [11:0] result_bottom,

  // header beat read of the group of read_tile
  input  logic read_start,
  input  tile_t read_tile,
  input  logic install_valid,
  input  logic install_error,
  input  logic [3:0][HEADER_WORD_BITS-1:0] install_entries,

  // header writes of the write path
  input  logic update_valid,
  input  tile_t update_tile,
  input  logic [HEADER_WORD_BITS-1:0] update_word,

  output logic busy
);

  localparam int INDEX_BITS = $clog2(HEADER_GROUPS);
  localparam int GROUP_BITS = PICTURE_BITS + TILE_COORD_BITS + TILE_COORD_BITS - 2;

  function automatic logic [INDEX_BITS-1:0] group_index(input tile_t tile);
    return {tile.tile_y[2:0], tile.tile_x[5:4] ^ tile.picture, tile.tile_x[3:2]};
  endfunction

  function automatic logic [HEADER_GROUP_TAG_BITS-1:0] group_tag(input tile_t tile);
    return {tile.picture, tile.tile_y[7:3], tile.tile_x[7:6]};
  endfunction

  function automatic logic [GROUP_BITS-1:0] group_of(input tile_t tile);
    return {tile.picture, tile.tile_y, tile.tile_x[7:2]};
  endfunction

  // group tags
  logic [HEADER_GROUPS-1:0] group_valid_q;
  logic [HEADER_GROUPS-1:0][HEADER_GROUP_TAG_BITS-1:0] group_tag_q;

  // outstanding header beat read
  // A header write to the group between read_start and the end of the install poisons the beat:
  // it still serves its fill but the group is left invalid. A write in the cycle the beat
  // arrives is caught at the end of the install, which keeps the write pulse off the tag enables.
  logic read_pending_q;
  logic [GROUP_BITS-1:0] read_group_q;
  logic read_poisoned_q;
  logic update_hits_read;
  logic poisoned_now;

  assign update_hits_read = update_valid & (group_of(update_tile) == read_group_q);
  assign poisoned_now = read_poisoned_q | update_hits_read;

  // update stages
  // An update is registered, checks its group through the lookup's tag read in the next cycle and
  // writes its entry in the cycle after that. Lookups and installs wait for it.
  logic update_check_q;
  tile_t update_tile_q;
  logic [HEADER_WORD_BITS-1:0] update_word_q;
  logic update_pending_q;
  logic update_sram_q;
  logic [7:0] update_address_q;
  logic [HEADER_WORD_BITS-1:0] update_write_word_q;
  logic update_present;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_check_q <= 1'b0;
      update_pending_q <= 1'b0;
    end else begin
      update_check_q <= update_valid;
      update_pending_q <= update_check_q & update_present;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      update_tile_q <= update_tile;
      update_word_q <= update_word;
    end
    if (update_check_q) begin
      update_sram_q <= update_tile_q.tile_x[0];
      update_address_q <= {group_index(update_tile_q), update_tile_q.tile_x[1]};
      update_write_word_q <= update_word_q;
    end
  end

  // install sequence
  typedef enum logic [1:0] {
    INSTALL_IDLE,
    INSTALL_LOW,
    INSTALL_HIGH
  } install_state_t;

  install_state_t install_state_q;
  logic [INDEX_BITS-1:0] install_index_q;
  logic [HEADER_GROUP_TAG_BITS-1:0] install_tag_q;
  logic [3:0][HEADER_WORD_BITS-1:0] install_entries_q;
  logic install_begin;
  logic install_write;
  logic install_end;
  logic entries_clk;

  assign install_begin = install_valid & ~read_poisoned_q & ~install_error;
  assign install_write = (install_state_q != INSTALL_IDLE) & ~update_pending_q;
  assign install_end = (install_state_q == INSTALL_HIGH) & ~update_pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_state_q <= INSTALL_IDLE;
      read_pending_q <= 1'b0;
      read_poisoned_q <= 1'b0;
    end else begin
      if (read_start) begin
        read_pending_q <= 1'b1;
        read_poisoned_q <= update_valid & (group_of(update_tile) == group_of(read_tile));
      end else if (update_hits_read) begin
        read_poisoned_q <= 1'b1;
      end

      if (install_valid && !install_begin) begin
        read_pending_q <= 1'b0;
      end
      if (install_end) begin
        read_pending_q <= 1'b0;
      end

      case (install_state_q)
        INSTALL_IDLE: begin
          if (install_begin) begin
            install_state_q <= INSTALL_LOW;
          end
        end
        INSTALL_LOW: begin
          if (install_write) begin
            install_state_q <= INSTALL_HIGH;
          end
        end
        default: begin
          if (install_write) begin
            install_state_q <= INSTALL_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_group_q <= group_of(read_tile);
      install_index_q <= group_index(read_tile);
      install_tag_q <= group_tag(read_tile);
    end
  end

  rfc_clock_gate u_entries_gate (
    .clk(clk),
    .enable(install_begin),
    .test_enable(scan_en),
    .gated_clk(entries_clk)
  );

  always_ff @(posedge entries_clk) begin
    install_entries_q <= install_entries;
  end

  // tags
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      group_valid_q <= '0;
    end else begin
      for (int g = 0; g < HEADER_GROUPS; g++) begin
        for (int p = 0; p < PICTURES; p++) begin
          if (base_change[p] && group_tag_q[g][HEADER_GROUP_TAG_BITS-1 -: PICTURE_BITS] == PICTURE_BITS'(p)) begin
            group_valid_q[g] <= 1'b0;
          end
        end
      end
      if (install_begin) begin
        group_valid_q[install_index_q] <= 1'b0;
      end
      if (install_end) begin
        group_valid_q[install_index_q] <= ~poisoned_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (install_begin) begin
      group_tag_q[install_index_q] <= install_tag_q;
    end
  end

  // lookup
  logic lookup_take;
  logic look_valid_q;
  logic look_sram_q;
  logic [HEADER_GROUP_TAG_BITS-1:0] look_tag_q;
  logic entry_valid_q;
  logic [HEADER_GROUP_TAG_BITS-1:0] entry_tag_q;
  logic [INDEX_BITS-1:0] tag_read_index;
  logic tag_read_valid;
  logic [HEADER_GROUP_TAG_BITS-1:0] tag_read_tag;

  assign lookup_ready = ~update_check_q & ~update_pending_q & (install_state_q == INSTALL_IDLE);
  assign lookup_take = lookup_valid & lookup_ready;

  assign tag_read_index = update_check_q ? group_index(update_tile_q) : group_index(lookup_tile);
  assign tag_read_valid = group_valid_q[tag_read_index];
  assign tag_read_tag = group_tag_q[tag_read_index];
  assign update_present = tag_read_valid & (tag_read_tag == group_tag(update_tile_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid_q <= 1'b0;
    end else begin
      look_valid_q <= lookup_take;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_take) begin
      look_sram_q <= lookup_tile.tile_x[0];
      look_tag_q <= group_tag(lookup_tile);
      entry_valid_q <= tag_read_valid;
      entry_tag_q <= tag_read_tag;
    end
  end

  // entry memories
  logic [1:0][HEADER_WORD_BITS-1:0] read_data;
  logic [1:0] sram_enable;
  logic [1:0] sram_write;
  logic [1:0][7:0] sram_address;
  logic [1:0][HEADER_WORD_BITS-1:0] sram_write_data;

  for (genvar i = 0; i < 2; i++) begin : g_sram
    always_comb begin
      sram_write[i] = 1'b0;
      sram_address[i] = {group_index(lookup_tile), lookup_tile.tile_x[1]};
      sram_write_data[i] = update_write_word_q;
      if (update_pending_q) begin
        sram_write[i] = update_sram_q == 1'(i);
        sram_address[i] = update_address_q;
      end else if (install_state_q != INSTALL_IDLE) begin
        sram_write[i] = 1'b1;
        sram_address[i] = {install_index_q, install_state_q == INSTALL_HIGH};
        sram_write_data[i] = install_entries_q[{install_state_q == INSTALL_HIGH, 1'(i)}];
      end
      sram_enable[i] = sram_write[i] | (lookup_take & (lookup_tile.tile_x[0] == 1'(i)));
    end

    rfc_sram_256x34 u_sram (
      .clk(clk),
      .test_enable(scan_en),
      .enable(sram_enable[i]),
      .write(sram_write[i]),
      .address(sram_address[i]),
      .write_data(sram_write_data[i]),
      .read_data(read_data[i])
    );
  end

  // result
  // The zero bits of the entry are stored as read and never looked at.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [HEADER_WORD_BITS-1:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_word = read_data[look_sram_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= look_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (look_valid_q) begin
      result_hit <= entry_valid_q & (entry_tag_q == look_tag_q);
      result_top <= read_word[11:0];
      result_bottom <= read_word[28:17];
    end
  end

  assign busy = read_pending_q | (install_state_q != INSTALL_IDLE) | update_check_q | update_pending_q;

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      install_after_read: assert (!(install_valid && !read_pending_q));
      one_read_at_a_time: assert (!(read_start && read_pending_q));
      flush_when_quiet: assert (!(flush && busy));
    end
  end

endmodule
