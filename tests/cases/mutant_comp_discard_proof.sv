// Proof harness for mutant_comp_discard.patch: the mutated take of the merge register never differs
module mutant_proof
  import rfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic row_valid,
  input  logic [2:0] row_index,
  input  logic [ROW_BITS-1:0] row_data,
  input  logic [6:0] read_pointer
);
  logic row_ready;
  logic word_valid;
  logic [5:0] word_address;
  logic [63:0] word_data;
  logic subtile_valid;
  logic [LENGTH_BITS-1:0] subtile_length;
  logic subtile_raw;
  logic busy;

  rfc_comp_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_index(row_index),
    .row_data(row_data),
    .word_valid(word_valid),
    .word_address(word_address),
    .word_data(word_data),
    .read_pointer(read_pointer),
    .subtile_valid(subtile_valid),
    .subtile_length(subtile_length),
    .subtile_raw(subtile_raw),
    .busy(busy)
  );

  // reset first
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  // rows as the stage sends them
  // The stage counts rows 0 to 7 from reset and sends one only when both lanes are ready. The
  // staging read pointer is left free.
  logic [2:0] next_index;

  always_ff @(posedge clk)
    if (!rst_n)
      next_index <= '0;
    else if (row_valid)
      next_index <= next_index + 3'd1;

  always_comb begin
    assume (reset_seen || !rst_n);
    assume (row_index == next_index);
    assume (!row_valid || row_ready);
  end

  // helper invariants
  // Rows sit in the stages in order from the next one to be placed, the running length grows by
  // at most 176 bits a row, a released sub-tile stays within 1280 bits, and while closing words
  // of a sub-tile wait in the accumulator at most the first row of the next one has been placed.
  logic [2:0] rows_placed;

  always_ff @(posedge clk)
    if (!rst_n || dut.rewind)
      rows_placed <= '0;
    else if (dut.append)
      rows_placed <= dut.merge_index_q + 3'd1;

  // tags of the rows in the group and merge registers, and of the last row added to the running
  // length, which the lane does not keep
  logic loaded_tag;
  logic group_tag;
  logic merge_tag;

  always_ff @(posedge clk)
    if (!rst_n) begin
      loaded_tag <= 1'b0;
    end else begin
      if (dut.front_move && dut.width_valid_q) begin
        loaded_tag <= dut.width_tag_q;
        group_tag <= dut.width_tag_q;
      end
      if (dut.front_move && dut.group_valid_q)
        merge_tag <= group_tag;
    end

  logic [2:0] after_merge;
  logic [2:0] after_group;
  logic [2:0] after_width;
  logic [2:0] after_residual;
  logic [2:0] first_unloaded;

  assign after_merge = dut.merge_valid_q ? rows_placed + 3'd1 : rows_placed;
  assign after_group = dut.group_valid_q ? dut.group_index_q + 3'd1 : after_merge;
  assign after_width = dut.width_valid_q ? dut.width_index_q + 3'd1 : after_group;
  assign after_residual = dut.residual_valid_q ? dut.residual_index_q + 3'd1 : after_width;
  assign first_unloaded = dut.width_valid_q ? dut.width_index_q : dut.residual_valid_q ? dut.residual_index_q : next_index;

  always_comb
    if (reset_seen && rst_n) begin
      // row order
      assert (!dut.merge_valid_q || dut.merge_index_q == rows_placed);
      assert (dut.replay_active_q || !dut.group_valid_q || dut.group_index_q == after_merge);
      assert (dut.replay_active_q || !dut.width_valid_q || dut.width_index_q == after_group);
      assert (dut.replay_active_q || !dut.residual_valid_q || dut.residual_index_q == after_width);
      assert (dut.replay_active_q || next_index == after_residual);
      assert (!dut.replay_active_q || (!dut.group_valid_q && !dut.width_valid_q && !dut.residual_valid_q
                                       && next_index == 3'd0 && dut.replay_index_q == after_merge
                                       && !dut.released_q && dut.closing_q == 3'd0
                                       && (!dut.merge_valid_q || (dut.merge_raw_q && dut.merge_index_q != 3'd7))));

      // lengths
      assert (!dut.width_valid_q || (dut.width_nibbles_q >= 6'd4 && dut.width_nibbles_q <= 6'd44));
      assert (first_unloaded == 3'd0 || 14'(dut.running_total_q) <= 14'd176 * 14'(first_unloaded));
      assert (!dut.group_valid_q || (dut.group_nibbles_q >= 6'd4 && dut.group_nibbles_q <= 6'd44));
      assert (!dut.group_valid_q || 14'(dut.group_total_q) <= 14'd176 * (14'(dut.group_index_q) + 14'd1));
      assert (!dut.group_valid_q || dut.group_drop_q == (dut.group_total_q > 11'd1280));
      assert (!dut.merge_valid_q || (dut.merge_nibbles_q >= 6'd4 && dut.merge_nibbles_q <= 6'd44));
      assert (!dut.merge_valid_q || (dut.merge_raw_q ? !dut.merge_drop_q
              : 14'(dut.merge_total_q) <= 14'd176 * (14'(dut.merge_index_q) + 14'd1)
                && dut.merge_drop_q == (dut.merge_total_q > 11'd1280)));

      // tags change at every row 0, and the newest row carries the open tag
      assert (!dut.residual_valid_q || dut.residual_tag_q == dut.open_tag_q);
      assert (!dut.width_valid_q || dut.width_tag_q
              == (dut.residual_valid_q ? dut.residual_tag_q ^ (dut.residual_index_q == 3'd0) : dut.open_tag_q));
      assert (loaded_tag
              == (dut.width_valid_q ? dut.width_tag_q ^ (dut.width_index_q == 3'd0)
                  : dut.residual_valid_q ? dut.residual_tag_q ^ (dut.residual_index_q == 3'd0) : dut.open_tag_q));
      assert (dut.replay_active_q || !dut.group_valid_q || group_tag == loaded_tag);
      assert (dut.replay_active_q || !dut.merge_valid_q || dut.merge_raw_q
              || merge_tag == (dut.group_valid_q ? group_tag ^ (dut.group_index_q == 3'd0) : loaded_tag));
      assert (!dut.group_valid_q || dut.group_total_q == dut.running_total_q);
      assert (!dut.merge_valid_q || dut.merge_raw_q || merge_tag != loaded_tag
              || dut.merge_total_q <= dut.running_total_q);

      // released sub-tiles
      assert (!(loaded_tag != dut.open_tag_q || dut.released_q) || first_unloaded == 3'd0
              || 14'(dut.running_total_q) + 14'd176 * (14'd8 - 14'(first_unloaded)) <= 14'd1280);
      assert (!dut.merge_valid_q || dut.merge_raw_q || !(merge_tag != dut.open_tag_q || dut.released_q)
              || !dut.merge_drop_q);
      assert (!dut.group_valid_q || !(group_tag != dut.open_tag_q || dut.released_q) || !dut.group_drop_q);
      assert (!dut.released_q || loaded_tag == dut.open_tag_q);
      assert (!dut.merge_valid_q || !dut.merge_raw_q || dut.merge_index_q == 3'd7 || dut.replay_active_q);

      // closing words
      assert (dut.fill_q <= 7'd64);
      assert (8'(dut.fill_q) >= 8'd16 * 8'(dut.closing_q));
      assert (dut.closing_q == 3'd0 || rows_placed <= 3'd1);
      assert (dut.closing_q == 3'd0 || rows_placed == 3'd0 || 8'(dut.fill_q) > 8'd16 * 8'(dut.closing_q));
    end

  // take with the patch's discard
  logic mutant_discard;
  logic mutant_take;

  assign mutant_discard = dut.merge_valid_q && dut.merge_drop_q && dut.merge_index_q == 3'(SUBTILE_ROWS - 1);
  assign mutant_take = dut.rewind || mutant_discard || dut.append;

  always_comb
    if (reset_seen)
      assert (mutant_take == dut.merge_take);
endmodule
