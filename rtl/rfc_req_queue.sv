// Fetch request queue
//
// Requests wait here in arrival order from acceptance until their bank reads
// issue. The tail takes new requests, the lookup pointer names the next entry
// for the tag stage and the head is the next to issue. Entries between head
// and lookup pointer are bound to a line and keep the fields they wait for.
// The entry at the lookup pointer is copied into a register of its own, so
// the tag stage starts from flops.
module rfc_req_queue
  import rfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // accept
  input  logic push,
  input  tile_t push_tile,
  input  logic [3:0] push_row,
  input  logic push_field,
  output logic not_full,
  output logic empty,

  // tag stage
  output logic lookup_valid,
  output tile_t lookup_tile,
  output logic [CACHE_SETS-1:0] lookup_set_select,
  output logic [1:0] lookup_need,
  output logic [CACHE_WAYS-1:0] lookup_bound,
  input  logic lookup_done,
  input  logic [SLOT_INDEX_BITS-1:0] lookup_slot,
  input  logic [1:0] lookup_wait,

  // fill ends
  input  logic [1:0] end_valid,
  input  logic [1:0][SLOT_INDEX_BITS-1:0] end_slot,

  // head
  output logic head_ready,
  output logic [SLOT_INDEX_BITS-1:0] head_slot,
  output logic [BANKS-1:0] head_first_select,
  output logic [BANKS-1:0] head_second_select,
  output logic [BANKS-1:0][1:0] head_row_high,
  input  logic head_issue
);

  localparam int DEPTH = REQUEST_QUEUE_DEPTH;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  typedef struct packed {
    tile_t tile;
    logic [1:0] need;
    logic [BANKS-1:0] first_select;
    logic [BANKS-1:0] second_select;
    logic [BANKS-1:0][1:0] row_high;
  } entry_t;

  entry_t entry [DEPTH];
  logic [DEPTH-1:0] entry_bound;
  logic [DEPTH-1:0][SLOT_INDEX_BITS-1:0] entry_slot;
  logic [DEPTH-1:0][1:0] entry_wait;

  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] look;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS-1:0] look_next;
  logic [POINTER_BITS-1:0] tail_next;
  logic [POINTER_BITS-1:0] count_next;

  // row banks of the new request
  logic [3:0] second_row;
  logic second_valid;
  entry_t push_entry;

  always_comb begin
    second_row = push_field ? push_row + 4'd2 : push_row + 4'd1;
    second_valid = push_field ? push_row < 4'd14 : push_row != 4'd15;
    push_entry.tile = push_tile;
    if (!push_field) begin
      push_entry.need = 2'b11;
    end else if (push_row[0]) begin
      push_entry.need = 2'b10;
    end else begin
      push_entry.need = 2'b01;
    end
    push_entry.first_select = BANKS'(1) << {push_row[0], push_row[1]};
    push_entry.second_select = second_valid ? BANKS'(1) << {second_row[0], second_row[1]} : '0;
    for (int b = 0; b < BANKS; b++) begin
      push_entry.row_high[b] = push_entry.first_select[b] ? push_row[3:2] : second_row[3:2];
    end
  end

  // pointers
  assign look_next = look + POINTER_BITS'(lookup_done);
  assign tail_next = tail + POINTER_BITS'(push);
  assign count_next = tail_next - (head + POINTER_BITS'(head_issue));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      look <= '0;
      tail <= '0;
      not_full <= 1'b1;
      empty <= 1'b1;
    end else begin
      head <= head + POINTER_BITS'(head_issue);
      look <= look_next;
      tail <= tail_next;
      not_full <= count_next != POINTER_BITS'(DEPTH);
      empty <= count_next == '0;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;
    entry_t entry_q;

    rfc_clock_gate u_gate_entry (
      .clk(clk),
      .enable(push && tail[INDEX_BITS-1:0] == INDEX_BITS'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_entry;
    end

    assign entry[e] = entry_q;
  end

  // lookup register
  // lookup_done is the latest signal of the tag stage, so it only picks
  // between two prepared values at the end.
  logic [INDEX_BITS-1:0] look_after;
  logic after_from_queue;
  tile_t after_tile;
  logic [1:0] after_need;
  logic [CACHE_SETS-1:0] after_set_select;
  logic [CACHE_SETS-1:0] push_set_select;
  logic lookup_clk;
  logic [1:0] lookup_need_q;

  assign look_after = look[INDEX_BITS-1:0] + INDEX_BITS'(1);
  assign after_from_queue = look + POINTER_BITS'(1) != tail;
  assign after_tile = after_from_queue ? entry[look_after].tile : push_entry.tile;
  assign after_need = after_from_queue ? entry[look_after].need : push_entry.need;
  assign after_set_select = CACHE_SETS'(1) << {after_tile.tile_y[1:0], after_tile.tile_x[1:0]};
  assign push_set_select = CACHE_SETS'(1) << {push_tile.tile_y[1:0], push_tile.tile_x[1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= look_next != tail_next;
    end
  end

  // loads after a lookup, or while empty
  rfc_clock_gate u_gate_lookup (
    .clk(clk),
    .enable(lookup_done || !lookup_valid),
    .test_enable(scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_tile <= lookup_done ? after_tile : push_entry.tile;
    lookup_need_q <= lookup_done ? after_need : push_entry.need;
    lookup_set_select <= lookup_done ? after_set_select : push_set_select;
  end

  assign lookup_need = lookup_need_q;

  // lines bound by queued requests in the lookup set
  always_comb begin
    lookup_bound = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (entry_bound[e] && entry_slot[e][5:2] == {lookup_tile.tile_y[1:0], lookup_tile.tile_x[1:0]}) begin
        lookup_bound[entry_slot[e][1:0]] = 1'b1;
      end
    end
  end

  // bound state
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (!rst_n) begin
        entry_bound[e] <= 1'b0;
      end else if (lookup_done && look[INDEX_BITS-1:0] == INDEX_BITS'(e)) begin
        entry_bound[e] <= 1'b1;
      end else if (head_issue && head[INDEX_BITS-1:0] == INDEX_BITS'(e)) begin
        entry_bound[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (lookup_done && look[INDEX_BITS-1:0] == INDEX_BITS'(e)) begin
        entry_slot[e] <= lookup_slot;
        entry_wait[e] <= lookup_wait;
      end else begin
        for (int f = 0; f < 2; f++) begin
          if (end_valid[f] && end_slot[f] == entry_slot[e]) begin
            entry_wait[e][f] <= 1'b0;
          end
        end
      end
    end
  end

  // head
  logic [DEPTH-1:0] head_select;
  entry_t head_entry;

  assign head_select = DEPTH'(1) << head[INDEX_BITS-1:0];

  always_comb begin
    head_entry = '0;
    head_slot = '0;
    head_ready = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      head_entry = head_entry | ({$bits(entry_t){head_select[e]}} & entry[e]);
      head_slot = head_slot | ({SLOT_INDEX_BITS{head_select[e]}} & entry_slot[e]);
      head_ready = head_ready | (head_select[e] && entry_bound[e] && entry_wait[e] == 2'b00);
    end
  end

  assign head_first_select = head_entry.first_select;
  assign head_second_select = head_entry.second_select;
  assign head_row_high = head_entry.row_high;

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !not_full))
        else $error("request queue: push while full");
      assert (!(head_issue && !head_ready))
        else $error("request queue: issue of an entry that is not ready");
      assert (!(lookup_done && !lookup_valid))
        else $error("request queue: lookup without a request");
      assert (!head_ready || head != look)
        else $error("request queue: head ready before its lookup");
      assert (tail - head <= POINTER_BITS'(DEPTH) && look - head <= tail - head)
        else $error("request queue: pointers out of order");
    end
  end

endmodule
