// Compressor lane
//
// We take one field row a cycle, subtract the row above (512 for row 0), find the width of each
// group of four residuals and pack the row behind its four width codes. Packed rows are appended
// to a nibble-aligned accumulator that writes at most one 64-bit word a cycle into the staging
// memory. The eight raw rows of the field stay in a flop buffer, and a sub-tile that packs to more
// than 1280 bits is written again from that buffer as raw rows over the same staging words.
module rfc_comp_lane
  import rfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // field rows
  input  logic row_valid,
  output logic row_ready,
  input  logic [2:0] row_index,
  input  logic [ROW_BITS-1:0] row_data,

  // staging memory
  output logic word_valid,
  output logic [5:0] word_address,
  output logic [63:0] word_data,
  input  logic [6:0] read_pointer,

  // finished sub-tiles
  output logic subtile_valid,
  output logic [LENGTH_BITS-1:0] subtile_length,
  output logic subtile_raw,

  output logic busy
);

  localparam int GROUPS = ROW_SAMPLES / GROUP_SAMPLES;
  localparam int GROUP_BITS = GROUP_SAMPLES * SAMPLE_BITS;
  localparam int PAIR_GROUP_BITS = 2 * GROUP_BITS;
  localparam int WORD_BITS = 64;
  localparam int WORD_NIBBLES = WORD_BITS / 4;
  localparam int ACCUMULATOR_BITS = PACKED_ROW_MAX + WORD_BITS;
  localparam int RAW_ROW_NIBBLES = ROW_BITS / 4;
  localparam int HEADER_NIBBLES = ROW_HEADER_BITS / 4;
  localparam int STAGING_WORDS = 64;
  localparam logic [2:0] LAST_ROW = 3'(SUBTILE_ROWS - 1);

  // smallest width that holds every residual of a group
  function automatic logic [3:0] group_width(input logic [GROUP_BITS-1:0] residuals);
    logic [SAMPLE_BITS-2:0] magnitude;
    logic nonzero;
    logic [3:0] width;
    magnitude = '0;
    nonzero = 1'b0;
    for (int k = 0; k < GROUP_SAMPLES; k++) begin
      magnitude = magnitude | (residuals[SAMPLE_BITS*k +: SAMPLE_BITS-1]
                               ^ {(SAMPLE_BITS-1){residuals[SAMPLE_BITS*k + SAMPLE_BITS-1]}});
      nonzero = nonzero | (|residuals[SAMPLE_BITS*k +: SAMPLE_BITS]);
    end
    width = 4'd1;
    for (int b = 0; b < SAMPLE_BITS - 1; b++) begin
      if (magnitude[b]) begin
        width = 4'(b + 2);
      end
    end
    if (!nonzero) begin
      width = 4'd0;
    end
    return width;
  endfunction

  // low width bits of the four residuals, sample 0 first
  function automatic logic [GROUP_BITS-1:0] pack_group(input logic [GROUP_BITS-1:0] residuals,
                                                       input logic [3:0] width);
    logic [GROUP_BITS-1:0] packed_bits;
    packed_bits = '0;
    for (int w = 1; w <= SAMPLE_BITS; w++) begin
      for (int k = 0; k < GROUP_SAMPLES; k++) begin
        for (int b = 0; b < w; b++) begin
          packed_bits[w*k + b] = packed_bits[w*k + b] | (width == 4'(w) && residuals[SAMPLE_BITS*k + b]);
        end
      end
    end
    return packed_bits;
  endfunction

  // Once the length up to row j leaves room for the remaining rows at their largest size, the
  // sub-tile cannot fall back to raw and its buffer rows may be overwritten.
  function automatic logic [LENGTH_BITS-1:0] safe_limit(input logic [2:0] index);
    return LENGTH_BITS'(SUBTILE_RAW_BITS - PACKED_ROW_MAX * (int'(LAST_ROW) - int'(index)));
  endfunction

  // pipeline control
  // Every stage from residual to group moves together when the merge register is free, and the
  // merge register is fed from the buffer instead while a raw replay runs.
  logic residual_valid_q;
  logic merge_valid_q;
  logic merge_take;
  logic merge_free;
  logic front_move;
  logic replay_active_q;
  logic replay_done;
  logic open_tag_q;
  logic released_q;
  logic release_subtile;

  assign merge_free = !merge_valid_q || merge_take;
  assign front_move = merge_free && !replay_active_q;

  // A sub-tile's first row overwrites the buffer, so it waits until the sub-tile before it is
  // known to stay packed or has been replayed raw.
  assign row_ready = (front_move || !residual_valid_q) && (row_index != 3'd0 || released_q);

  // raw row buffer
  logic [ROW_BITS-1:0] raw_rows [SUBTILE_ROWS];

  for (genvar j = 0; j < SUBTILE_ROWS; j++) begin : g_raw
    logic raw_clk;
    logic [ROW_BITS-1:0] row_q;

    rfc_clock_gate u_raw_gate (
      .clk(clk),
      .enable(row_valid && row_index == 3'(j)),
      .test_enable(scan_en),
      .gated_clk(raw_clk)
    );

    always_ff @(posedge raw_clk) begin
      row_q <= row_data;
    end

    assign raw_rows[j] = row_q;
  end

  // sub-tile that owns the buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_tag_q <= 1'b0;
      released_q <= 1'b1;
    end else if (row_valid && row_index == 3'd0) begin
      open_tag_q <= ~open_tag_q;
      released_q <= 1'b0;
    end else if (release_subtile) begin
      released_q <= 1'b1;
    end
  end

  // residual stage, loaded straight from the port
  // The subtraction sits on the port path, which the 400 ps input budget leaves about 570 ps for.
  logic [2:0] residual_index_q;
  logic residual_tag_q;
  logic [ROW_BITS-1:0] residual_row_q;
  logic [ROW_BITS-1:0] previous_row_q;
  logic [ROW_BITS-1:0] residual;
  logic residual_clk;

  always_comb begin
    for (int s = 0; s < ROW_SAMPLES; s++) begin
      if (row_index == 3'd0) begin
        residual[SAMPLE_BITS*s +: SAMPLE_BITS] = row_data[SAMPLE_BITS*s +: SAMPLE_BITS] - SAMPLE_BITS'(PREDICT_FIRST);
      end else begin
        residual[SAMPLE_BITS*s +: SAMPLE_BITS] = row_data[SAMPLE_BITS*s +: SAMPLE_BITS]
                                                 - previous_row_q[SAMPLE_BITS*s +: SAMPLE_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residual_valid_q <= 1'b0;
      residual_index_q <= '0;
      residual_tag_q <= 1'b0;
    end else if (row_valid) begin
      residual_valid_q <= 1'b1;
      residual_index_q <= row_index;
      residual_tag_q <= row_index == 3'd0 ? ~open_tag_q : open_tag_q;
    end else if (front_move) begin
      residual_valid_q <= 1'b0;
    end
  end

  rfc_clock_gate u_residual_gate (
    .clk(clk),
    .enable(row_valid),
    .test_enable(scan_en),
    .gated_clk(residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    residual_row_q <= residual;
    previous_row_q <= row_data;
  end

  // width stage
  logic width_valid_q;
  logic [2:0] width_index_q;
  logic width_tag_q;
  logic [ROW_BITS-1:0] width_row_q;
  logic [GROUPS-1:0][3:0] width_code_q;
  logic [4:0] width_offset_q;
  logic [5:0] width_nibbles_q;
  logic [GROUPS-1:0][3:0] width_code;
  logic width_load;
  logic width_clk;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      width_code[g] = group_width(residual_row_q[GROUP_BITS*g +: GROUP_BITS]);
    end
  end

  assign width_load = front_move && residual_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width_valid_q <= 1'b0;
      width_index_q <= '0;
      width_tag_q <= 1'b0;
    end else if (front_move) begin
      width_valid_q <= residual_valid_q;
      width_index_q <= residual_index_q;
      width_tag_q <= residual_tag_q;
    end
  end

  rfc_clock_gate u_width_gate (
    .clk(clk),
    .enable(width_load),
    .test_enable(scan_en),
    .gated_clk(width_clk)
  );

  always_ff @(posedge width_clk) begin
    width_row_q <= residual_row_q;
    width_code_q <= width_code;
    width_offset_q <= 5'(width_code[0]) + 5'(width_code[1]);
    width_nibbles_q <= 6'(HEADER_NIBBLES) + 6'(width_code[0]) + 6'(width_code[1])
                       + 6'(width_code[2]) + 6'(width_code[3]);
  end

  // group stage
  logic group_valid_q;
  logic [2:0] group_index_q;
  logic [PAIR_GROUP_BITS-1:0] group_low_q;
  logic [PAIR_GROUP_BITS-1:0] group_high_q;
  logic [ROW_HEADER_BITS-1:0] group_header_q;
  logic [4:0] group_offset_q;
  logic [5:0] group_nibbles_q;
  logic [LENGTH_BITS-1:0] group_total_q;
  logic group_drop_q;
  logic [LENGTH_BITS-1:0] running_total_q;
  logic [LENGTH_BITS-1:0] total;
  logic [GROUPS-1:0][GROUP_BITS-1:0] group_bits;
  logic [PAIR_GROUP_BITS-1:0] group_low;
  logic [PAIR_GROUP_BITS-1:0] group_high;
  logic group_load;
  logic group_clk;

  assign total = (width_index_q == 3'd0 ? '0 : running_total_q) + LENGTH_BITS'({width_nibbles_q, 2'b00});

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_bits[g] = pack_group(width_row_q[GROUP_BITS*g +: GROUP_BITS], width_code_q[g]);
    end
  end

  assign group_low = {GROUP_BITS'(0), group_bits[0]}
                     | ({GROUP_BITS'(0), group_bits[1]} << {width_code_q[0], 2'b00});
  assign group_high = {GROUP_BITS'(0), group_bits[2]}
                      | ({GROUP_BITS'(0), group_bits[3]} << {width_code_q[2], 2'b00});
  assign group_load = front_move && width_valid_q;
  assign release_subtile = (group_load && width_tag_q == open_tag_q && total <= safe_limit(width_index_q))
                           || replay_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid_q <= 1'b0;
      group_index_q <= '0;
      running_total_q <= '0;
    end else if (front_move) begin
      group_valid_q <= width_valid_q;
      group_index_q <= width_index_q;
      if (width_valid_q) begin
        running_total_q <= total;
      end
    end
  end

  rfc_clock_gate u_group_gate (
    .clk(clk),
    .enable(group_load),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_low_q <= group_low;
    group_high_q <= group_high;
    group_header_q <= width_code_q;
    group_offset_q <= width_offset_q;
    group_nibbles_q <= width_nibbles_q;
    group_total_q <= total;
    group_drop_q <= total > LENGTH_BITS'(SUBTILE_RAW_BITS);
  end

  // merge stage, also loaded with buffer rows during a raw replay
  logic [2:0] merge_index_q;
  logic [PACKED_ROW_MAX-1:0] merge_row_q;
  logic [5:0] merge_nibbles_q;
  logic [LENGTH_BITS-1:0] merge_total_q;
  logic merge_drop_q;
  logic merge_raw_q;
  logic [2:0] replay_index_q;
  logic [PACKED_ROW_MAX-1:0] merged;
  logic replay_load;
  logic merge_load;
  logic merge_clk;

  assign merged = PACKED_ROW_MAX'(group_header_q)
                  | (PACKED_ROW_MAX'(group_low_q) << ROW_HEADER_BITS)
                  | ((PACKED_ROW_MAX'(group_high_q) << {group_offset_q, 2'b00}) << ROW_HEADER_BITS);
  assign replay_load = replay_active_q && merge_free;
  assign merge_load = replay_load || (front_move && group_valid_q);
  assign replay_done = replay_load && replay_index_q == LAST_ROW;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid_q <= 1'b0;
    end else if (replay_load) begin
      merge_valid_q <= 1'b1;
    end else if (front_move) begin
      merge_valid_q <= group_valid_q;
    end
  end

  rfc_clock_gate u_merge_gate (
    .clk(clk),
    .enable(merge_load),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (replay_active_q) begin
      merge_index_q <= replay_index_q;
      merge_row_q <= PACKED_ROW_MAX'(raw_rows[replay_index_q]);
      merge_nibbles_q <= 6'(RAW_ROW_NIBBLES);
      merge_total_q <= LENGTH_BITS'(SUBTILE_RAW_BITS);
      merge_drop_q <= 1'b0;
      merge_raw_q <= 1'b1;
    end else begin
      merge_index_q <= group_index_q;
      merge_row_q <= merged;
      merge_nibbles_q <= group_nibbles_q;
      merge_total_q <= group_total_q;
      merge_drop_q <= group_drop_q;
      merge_raw_q <= 1'b0;
    end
  end

  // append stage
  // The fill counts nibbles waiting in the accumulator. A row is placed only while at most one
  // full word waits ahead of it, so the shift stays within 0 to 64 bits. The last row of a
  // sub-tile rounds the fill up to a whole word, so the next sub-tile starts on a word.
  logic [6:0] fill_q;
  logic [ACCUMULATOR_BITS-1:0] accumulator_q;
  logic [6:0] write_pointer_q;
  logic [6:0] start_pointer_q;
  logic space_q;
  logic [2:0] closing_q;
  logic [LENGTH_BITS-1:0] closing_length_q;
  logic closing_raw_q;
  logic subtile_valid_q;
  logic emit;
  logic [6:0] fill_after;
  logic place_ok;
  logic rewind;
  logic discard;
  logic append;
  logic append_last;
  logic [6:0] fill_sum;
  logic [6:0] fill_rounded;
  logic [6:0] fill_next;
  logic [6:0] write_pointer_next;
  logic [6:0] staging_used;
  logic [ACCUMULATOR_BITS-1:0] accumulator_kept;
  logic [ACCUMULATOR_BITS-1:0] placed;
  logic accumulator_load;
  logic accumulator_clk;

  assign emit = fill_q >= 7'(WORD_NIBBLES) && space_q;
  assign fill_after = emit ? fill_q - 7'(WORD_NIBBLES) : fill_q;
  assign place_ok = fill_after <= 7'(WORD_NIBBLES);
  assign rewind = merge_valid_q && merge_drop_q && merge_index_q == LAST_ROW && closing_q == 3'd0;
  assign discard = merge_valid_q && merge_drop_q && merge_index_q != LAST_ROW;
  assign append = merge_valid_q && !merge_drop_q && place_ok;
  assign append_last = append && merge_index_q == LAST_ROW;
  assign merge_take = rewind || discard || append;

  assign fill_sum = fill_after + 7'(merge_nibbles_q);
  assign fill_rounded = {fill_sum[6:4] + 3'(|fill_sum[3:0]), 4'b0000};

  always_comb begin
    if (rewind) begin
      fill_next = '0;
    end else if (append_last) begin
      fill_next = fill_rounded;
    end else if (append) begin
      fill_next = fill_sum;
    end else begin
      fill_next = fill_after;
    end
  end

  assign write_pointer_next = rewind ? start_pointer_q : write_pointer_q + 7'(emit);
  assign staging_used = write_pointer_next - read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= '0;
      write_pointer_q <= '0;
      start_pointer_q <= '0;
      space_q <= 1'b1;
      closing_q <= '0;
      subtile_valid_q <= 1'b0;
    end else begin
      fill_q <= fill_next;
      write_pointer_q <= write_pointer_next;
      space_q <= staging_used < 7'(STAGING_WORDS);
      if (append && merge_index_q == 3'd0) begin
        start_pointer_q <= write_pointer_next + 7'(fill_after[4]);
      end
      if (append_last) begin
        closing_q <= fill_rounded[6:4];
      end else if (emit && closing_q != 3'd0) begin
        closing_q <= closing_q - 3'd1;
      end
      subtile_valid_q <= emit && closing_q == 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (append_last) begin
      closing_length_q <= merge_total_q;
      closing_raw_q <= merge_raw_q;
    end
  end

  // accumulator, cleared at reset and on a rewind so that bits past the fill stay zero
  assign accumulator_kept = emit ? {WORD_BITS'(0), accumulator_q[ACCUMULATOR_BITS-1:WORD_BITS]} : accumulator_q;
  assign placed = ACCUMULATOR_BITS'(merge_row_q) << {fill_after[4:0], 2'b00};
  assign accumulator_load = !rst_n || rewind || emit || append;

  rfc_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(accumulator_load),
    .test_enable(scan_en),
    .gated_clk(accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (!rst_n || rewind) begin
      accumulator_q <= '0;
    end else if (append) begin
      accumulator_q <= accumulator_kept | placed;
    end else begin
      accumulator_q <= accumulator_kept;
    end
  end

  // raw replay from the row buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_active_q <= 1'b0;
      replay_index_q <= '0;
    end else if (rewind) begin
      replay_active_q <= 1'b1;
      replay_index_q <= '0;
    end else if (replay_load) begin
      replay_index_q <= replay_index_q + 3'd1;
      if (replay_index_q == LAST_ROW) begin
        replay_active_q <= 1'b0;
      end
    end
  end

  // outputs
  assign word_valid = emit;
  assign word_address = write_pointer_q[5:0];
  assign word_data = accumulator_q[WORD_BITS-1:0];
  assign subtile_valid = subtile_valid_q;
  assign subtile_length = closing_length_q;
  assign subtile_raw = closing_raw_q;
  assign busy = residual_valid_q || width_valid_q || group_valid_q || merge_valid_q
                || fill_q != 7'd0 || closing_q != 3'd0 || replay_active_q;

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      staging_no_overrun: assert (write_pointer_q - read_pointer <= 7'(STAGING_WORDS));
      row_when_ready: assert (!(row_valid && !row_ready));
      one_closing_subtile: assert (!(append_last && closing_q != 3'd0));
      replay_front_empty: assert (!(rewind && (group_valid_q || width_valid_q || residual_valid_q)));
      fill_in_range: assert (fill_q <= 7'(ACCUMULATOR_BITS / 4) || fill_q[3:0] == 4'd0);
    end
  end

endmodule
