// Reference model of the RFC block's formats, address map and fetch results
package rfc_model_pkg;
  import rfc_pkg::*;

  typedef logic [ROW_BITS-1:0] row_t;
  typedef logic [SUBTILE_RAW_BITS-1:0] field_bits_t;
  typedef logic [DATA_BITS-1:0] beat_t;
  typedef logic [ADDR_BITS-1:0] address_t;

  localparam int TILE_ROWS = 16;
  localparam int PACK_BUFFER_BITS = SUBTILE_ROWS * PACKED_ROW_MAX;
  localparam longint PAGE_BYTES = 4096;
  localparam longint PICTURE_SLOT_BYTES = 256 * 256 * SLOT_BYTES;
  localparam longint PICTURE_HEADER_BYTES = 256 * 256 * HEADER_ENTRY_BYTES;

  // bench random numbers
  // We keep our own generator so that a seed gives the same run in every simulator. It lives in a
  // class so that the functions below stay free of package state.
  class random_source;
    static longint unsigned state = 64'h9e37_79b9_7f4a_7c15;

    static function void seed(int unsigned value);
      state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(value) * 64'h2545_f491_4f6c_dd1d);
      if (state == 0)
        state = 1;
    endfunction

    static function int unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_f491_4f6c_dd1d) >> 32);
    endfunction
  endclass

  function automatic void random_seed(int unsigned seed);
    random_source::seed(seed);
  endfunction

  function automatic int unsigned random32();
    return random_source::next();
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // samples
  function automatic int sample_of(row_t row, int i);
    /* verilator no_inline_task */
    return int'(row[SAMPLE_BITS*i +: SAMPLE_BITS]);
  endfunction

  function automatic row_t flat_row(int value);
    /* verilator no_inline_task */
    row_t row;
    for (int i = 0; i < ROW_SAMPLES; i++)
      row[SAMPLE_BITS*i +: SAMPLE_BITS] = SAMPLE_BITS'(value);
    return row;
  endfunction

  function automatic int signed_residual(int sample, int prediction);
    /* verilator no_inline_task */
    int residual;
    residual = (sample - prediction) & 1023;
    if (residual >= 512)
      residual -= 1024;
    return residual;
  endfunction

  function automatic int residual_width(int residual);
    /* verilator no_inline_task */
    for (int w = 0; w <= SAMPLE_BITS; w++) begin
      if (w == 0) begin
        if (residual == 0)
          return 0;
      end else if (residual >= -(1 << (w - 1)) && residual <= (1 << (w - 1)) - 1) begin
        return w;
      end
    end
    return SAMPLE_BITS;
  endfunction

  // one packed row
  function automatic int pack_row(row_t row, row_t above, output logic [PACKED_ROW_MAX-1:0] bits);
    /* verilator no_inline_task */
    int width [GROUP_SAMPLES];
    int position;
    int residual;
    bits = '0;
    for (int g = 0; g < GROUP_SAMPLES; g++) begin
      width[g] = 0;
      for (int i = 0; i < GROUP_SAMPLES; i++) begin
        residual = signed_residual(sample_of(row, 4*g + i), sample_of(above, 4*g + i));
        if (residual_width(residual) > width[g])
          width[g] = residual_width(residual);
      end
      bits[WIDTH_CODE_BITS*g +: WIDTH_CODE_BITS] = WIDTH_CODE_BITS'(width[g]);
    end
    position = ROW_HEADER_BITS;
    for (int g = 0; g < GROUP_SAMPLES; g++) begin
      for (int i = 0; i < GROUP_SAMPLES; i++) begin
        residual = signed_residual(sample_of(row, 4*g + i), sample_of(above, 4*g + i));
        for (int b = 0; b < width[g]; b++)
          bits[position + b] = residual[b];
        position += width[g];
      end
    end
    return position;
  endfunction

  // field sub-tile encoder
  function automatic void encode_field(input row_t rows [SUBTILE_ROWS], output field_bits_t bits,
                                       output int length, output bit raw);
    /* verilator no_inline_task */
    logic [PACK_BUFFER_BITS-1:0] buffer;
    logic [PACKED_ROW_MAX-1:0] packed_row;
    row_t above;
    int row_length;
    buffer = '0;
    length = 0;
    for (int j = 0; j < SUBTILE_ROWS; j++) begin
      above = (j == 0) ? flat_row(PREDICT_FIRST) : rows[j-1];
      row_length = pack_row(rows[j], above, packed_row);
      for (int b = 0; b < row_length; b++)
        buffer[length + b] = packed_row[b];
      length += row_length;
    end
    raw = length > SUBTILE_RAW_BITS;
    if (raw) begin
      for (int j = 0; j < SUBTILE_ROWS; j++)
        bits[ROW_BITS*j +: ROW_BITS] = rows[j];
      length = SUBTILE_RAW_BITS;
    end else begin
      bits = buffer[SUBTILE_RAW_BITS-1:0];
    end
  endfunction

  // field sub-tile decoder, for images that the bench builds itself
  function automatic void decode_field(input field_bits_t bits, input int length, input bit raw,
                                       output row_t rows [SUBTILE_ROWS]);
    /* verilator no_inline_task */
    row_t above;
    int position;
    int width [GROUP_SAMPLES];
    int residual;
    int sample;
    if (raw) begin
      for (int j = 0; j < SUBTILE_ROWS; j++)
        rows[j] = bits[ROW_BITS*j +: ROW_BITS];
      return;
    end
    position = 0;
    above = flat_row(PREDICT_FIRST);
    for (int j = 0; j < SUBTILE_ROWS; j++) begin
      for (int g = 0; g < GROUP_SAMPLES; g++)
        width[g] = int'(bits[position + WIDTH_CODE_BITS*g +: WIDTH_CODE_BITS]);
      position += ROW_HEADER_BITS;
      for (int g = 0; g < GROUP_SAMPLES; g++) begin
        for (int i = 0; i < GROUP_SAMPLES; i++) begin
          residual = 0;
          for (int b = 0; b < width[g]; b++)
            residual[b] = bits[position + b];
          if (width[g] > 0 && residual[width[g] - 1])
            residual -= 1 << width[g];
          position += width[g];
          sample = (sample_of(above, 4*g + i) + residual) & 1023;
          rows[j][SAMPLE_BITS*(4*g + i) +: SAMPLE_BITS] = SAMPLE_BITS'(sample);
        end
      end
      above = rows[j];
    end
  endfunction

  function automatic int field_beats(int length);
    /* verilator no_inline_task */
    return (length + DATA_BITS - 1) / DATA_BITS;
  endfunction

  // whole tile: fields, header entry and slot image
  class tile_image;
    row_t rows [TILE_ROWS];
    field_bits_t field_bits [2];
    int length [2];
    bit raw [2];
    int beats_used [2];
    int burst_beats;
    beat_t beats [SLOT_BEATS];
    logic [63:0] entry;

    function new(row_t tile_rows [TILE_ROWS]);
      row_t field_rows [SUBTILE_ROWS];
      rows = tile_rows;
      for (int parity = 0; parity < 2; parity++) begin
        for (int j = 0; j < SUBTILE_ROWS; j++)
          field_rows[j] = rows[2*j + parity];
        encode_field(field_rows, field_bits[parity], length[parity], raw[parity]);
        beats_used[parity] = field_beats(length[parity]);
      end
      build_slot();
    endfunction

    function void build_slot();
      burst_beats = 2 * ((beats_used[0] > beats_used[1]) ? beats_used[0] : beats_used[1]);
      for (int k = 0; k < SUBTILE_BEATS_MAX; k++) begin
        for (int parity = 0; parity < 2; parity++) begin
          if (k < beats_used[parity])
            beats[2*k + parity] = field_bits[parity][DATA_BITS*k +: DATA_BITS];
          else
            beats[2*k + parity] = '0;
        end
      end
      entry = header_entry(length[0], raw[0], length[1], raw[1]);
    endfunction
  endclass

  function automatic logic [63:0] header_entry(int top_length, bit top_raw, int bottom_length, bit bottom_raw);
    /* verilator no_inline_task */
    logic [63:0] entry;
    entry = '0;
    entry[10:0] = 11'(top_length);
    entry[11] = top_raw;
    entry[27:17] = 11'(bottom_length);
    entry[28] = bottom_raw;
    return entry;
  endfunction

  // rows that a fetch of a tile returns, given the tile's contents
  function automatic logic [PAIR_BITS-1:0] fetch_result(row_t rows [TILE_ROWS], int first_row, bit field_order);
    /* verilator no_inline_task */
    int second_row;
    logic [PAIR_BITS-1:0] result;
    second_row = first_row + (field_order ? 2 : 1);
    result[ROW_BITS-1:0] = rows[first_row];
    result[PAIR_BITS-1:ROW_BITS] = (second_row < TILE_ROWS) ? rows[second_row] : '0;
    return result;
  endfunction

  function automatic int second_row_of(int first_row, bit field_order);
    /* verilator no_inline_task */
    return first_row + (field_order ? 2 : 1);
  endfunction

  // fields whose rows a fetch returns, bit p for parity p
  function automatic logic [1:0] fields_of_fetch(int first_row, bit field_order);
    /* verilator no_inline_task */
    logic [1:0] fields;
    int second_row;
    fields = '0;
    fields[first_row % 2] = 1'b1;
    second_row = second_row_of(first_row, field_order);
    if (second_row < TILE_ROWS)
      fields[second_row % 2] = 1'b1;
    return fields;
  endfunction

  // Slot beat 2k + p carries rows of field p only for k below that field's beat count. A read
  // error on any other beat leaves both fields as they would end otherwise.
  function automatic bit beat_carries_rows(int beats_used [2], int slot_beat);
    /* verilator no_inline_task */
    return slot_beat / 2 < beats_used[slot_beat % 2];
  endfunction

  // address map
  function automatic address_t slot_address(logic [BASE_BITS-1:0] tile_base, int tile_y, int tile_x);
    /* verilator no_inline_task */
    return ADDR_BITS'(tile_base) * ADDR_BITS'(PAGE_BYTES) + ADDR_BITS'((tile_y * 256 + tile_x) * SLOT_BYTES);
  endfunction

  function automatic address_t header_address(logic [BASE_BITS-1:0] hdr_base, int tile_y, int tile_x);
    /* verilator no_inline_task */
    return ADDR_BITS'(hdr_base) * ADDR_BITS'(PAGE_BYTES) + ADDR_BITS'((tile_y * 256 + tile_x) * HEADER_ENTRY_BYTES);
  endfunction

  function automatic address_t header_group_address(logic [BASE_BITS-1:0] hdr_base, int tile_y, int tile_x);
    /* verilator no_inline_task */
    return header_address(hdr_base, tile_y, tile_x) & ~address_t'(BEAT_BYTES - 1);
  endfunction

  // a burst split at a 4 KB boundary gives one or two bursts
  function automatic int split_burst(address_t address, int beats, output address_t first_address,
                                     output int first_beats, output address_t second_address,
                                     output int second_beats);
    /* verilator no_inline_task */
    longint room;
    room = (PAGE_BYTES - longint'(address % PAGE_BYTES)) / BEAT_BYTES;
    first_address = address;
    second_address = '0;
    second_beats = 0;
    if (beats <= room) begin
      first_beats = beats;
      return 1;
    end
    first_beats = int'(room);
    second_address = address + ADDR_BITS'(room * BEAT_BYTES);
    second_beats = beats - int'(room);
    return 2;
  endfunction

  function automatic bit crosses_page(address_t address, int beats);
    /* verilator no_inline_task */
    return (address % PAGE_BYTES) + longint'(beats) * BEAT_BYTES > PAGE_BYTES;
  endfunction

  // registers whose writes STATUS.idle guards
  localparam int REGISTER_STATUS = 'h02;
  localparam int REGISTER_TILE_BASE = 'h04;
  localparam int REGISTER_HDR_BASE = 'h08;
  localparam int STATUS_BASE_REFUSED = 3;

  function automatic bit base_register(int address);
    /* verilator no_inline_task */
    return address >= REGISTER_TILE_BASE && address < REGISTER_HDR_BASE + PICTURES;
  endfunction

  // STATUS.base_refused
  // A base write while STATUS.idle is 0 leaves the register as it was and sets the flag. Writing
  // STATUS with bit 3 set clears it, a core reset clears it and a ring reset leaves it. Where the
  // bench cannot tell idle at the access, or whether a cut-off access was made, the flag may be
  // either value until the next STATUS read shows it.
  class base_refused_model;
    bit value;
    bit known;

    function new();
      value = 1'b0;
      known = 1'b1;
    endfunction

    function void core_reset();
      value = 1'b0;
      known = 1'b1;
    endfunction

    // idle and made are 1, 0, or -1 where the bench cannot tell
    function void write(int address, logic [31:0] data, int idle, int made);
      if (made == 0)
        return;
      if (base_register(address) && idle != 1) begin
        if (idle == 0 && made == 1) begin
          value = 1'b1;
          known = 1'b1;
        end else if (!value) begin
          known = 1'b0;
        end
      end else if (address == REGISTER_STATUS && data[STATUS_BASE_REFUSED]) begin
        if (made == 1) begin
          value = 1'b0;
          known = 1'b1;
        end else if (value) begin
          known = 1'b0;
        end
      end
    endfunction

    // a STATUS read against the flag, which it settles where the flag was open
    function bit agrees(logic [31:0] status);
      if (!known) begin
        value = status[STATUS_BASE_REFUSED];
        known = 1'b1;
      end
      return status[STATUS_BASE_REFUSED] == value;
    endfunction
  endclass

  // one AXI burst as the memory saw it
  class axi_burst;
    address_t address;
    int beats;
    longint address_cycle;
    longint first_cycle;
    longint last_cycle;
    longint due_cycle;
    bit error;
    int error_beat;
    bit scramble;
    bit snapshot;
    beat_t data [$];
    logic [STRB_BITS-1:0] strobes [$];
  endclass

  // tile contents for tests
  typedef enum int {
    PATTERN_SMOOTH,
    PATTERN_NOISY,
    PATTERN_FLAT,
    PATTERN_RANDOM,
    PATTERN_WIDEST_ROW,
    PATTERN_EXACT_LIMIT,
    PATTERN_JUST_RAW,
    PATTERN_COUNT
  } pattern_t;

  function automatic row_t offset_row(row_t above, int offsets [ROW_SAMPLES]);
    /* verilator no_inline_task */
    row_t row;
    for (int i = 0; i < ROW_SAMPLES; i++)
      row[SAMPLE_BITS*i +: SAMPLE_BITS] = SAMPLE_BITS'((sample_of(above, i) + offsets[i]) & 1023);
    return row;
  endfunction

  // Rows are built field by field, so the residual of every sample is chosen directly. A class
  // method keeps the simulator from copying this loop into every caller.
  class tile_maker;
    static function void make(pattern_t pattern, output row_t rows [TILE_ROWS]);
      int offsets [ROW_SAMPLES];
      int spread;
      row_t above;
      spread = random_range(1, 12);
      for (int parity = 0; parity < 2; parity++) begin
        above = flat_row(PREDICT_FIRST);
        for (int j = 0; j < SUBTILE_ROWS; j++) begin
          for (int i = 0; i < ROW_SAMPLES; i++) begin
            case (pattern)
              PATTERN_SMOOTH: offsets[i] = random_range(-spread, spread);
              PATTERN_NOISY: offsets[i] = random_range(-90, 90);
              PATTERN_FLAT: offsets[i] = (j == 0 && i == 0) ? random_range(-500, 500) : 0;
              PATTERN_RANDOM: offsets[i] = random_range(0, 1023);
              PATTERN_WIDEST_ROW: offsets[i] = (j == 3 - parity && i % 4 == parity) ? -512 : 0;
              PATTERN_EXACT_LIMIT: offsets[i] = (i % 4 == j % 4) ? -256 : random_range(-255, 255);
              PATTERN_JUST_RAW: offsets[i] = (i == 12 + j % 4) ? -512 : (i % 4 == 0) ? -256 : random_range(-100, 100);
              default: offsets[i] = 0;
            endcase
          end
          rows[2*j + parity] = offset_row(above, offsets);
          above = rows[2*j + parity];
        end
      end
    endfunction
  endclass

  function automatic void make_tile(pattern_t pattern, output row_t rows [TILE_ROWS]);
    tile_maker::make(pattern, rows);
  endfunction

  // known answer of the packer, worked by hand
  function automatic bit packer_self_check();
    /* verilator no_inline_task */
    row_t row;
    logic [PACKED_ROW_MAX-1:0] bits;
    int length;
    int samples [ROW_SAMPLES] = '{512, 513, 511, 512, 512, 512, 512, 512, 515, 509, 512, 512, 0, 512, 512, 512};
    for (int i = 0; i < ROW_SAMPLES; i++)
      row[SAMPLE_BITS*i +: SAMPLE_BITS] = SAMPLE_BITS'(samples[i]);
    length = pack_row(row, flat_row(PREDICT_FIRST), bits);
    return length == 76 && bits == PACKED_ROW_MAX'(76'h2000_2b34_a302);
  endfunction

endpackage
