// Tile cache tags, field states and victim choice
//
// Each of the 64 lines keeps its tag, a stale flag and a filling and a valid
// bit per field, all in flops. A lookup compares the four ways of one set and
// picks the line in one cycle, and its changes to the line are registered and
// written one cycle later, which keeps the wide line update off the compare
// path. A lookup that changes a line also loads the fill command, and no
// lookup completes while a command is held, so the next lookup never needs
// the pending change. Fill ends and rewrites that land meanwhile are bypassed.
module rfc_tags
  import rfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // lookup of the request at the tag stage
  input  logic lookup_valid,
  input  tile_t lookup_tile,
  input  logic [CACHE_SETS-1:0] lookup_set_select,
  input  logic [1:0] lookup_need,
  input  logic [CACHE_WAYS-1:0] lookup_bound,
  input  logic fill_busy,
  output logic lookup_done,
  output logic [SLOT_INDEX_BITS-1:0] lookup_slot,
  output logic [1:0] lookup_wait,
  output logic [1:0] lookup_fill,
  output logic lookup_hit,

  // fill ends, one per field parity
  input  logic [1:0] end_valid,
  input  logic [1:0][SLOT_INDEX_BITS-1:0] end_slot,
  input  logic [1:0] end_error,

  // rewrite of a tile by the compressor
  input  logic rewrite_open,
  input  logic rewrite_valid,
  input  tile_t rewrite_tile,

  input  logic flush,
  input  logic [PICTURES-1:0] base_change,
  output logic update_pending,
  output logic rewrite_pending,
  output logic filling_any
);

  localparam int SET_BITS = 4;
  localparam int WAY_BITS = 2;
  localparam int LINES = CACHE_SETS * CACHE_WAYS;

  typedef logic [TAG_BITS-1:0] tag_t;

  // line storage
  tag_t [CACHE_SETS-1:0][CACHE_WAYS-1:0] line_tag;
  logic [CACHE_SETS-1:0][CACHE_WAYS-1:0] line_stale;
  logic [CACHE_SETS-1:0][CACHE_WAYS-1:0][1:0] line_filling;
  logic [CACHE_SETS-1:0][CACHE_WAYS-1:0][1:0] line_valid;
  logic [CACHE_SETS-1:0][WAY_BITS-1:0] victim_pointer;

  // registered lookup result, written into the lines in the next cycle
  logic update_valid;
  logic update_alloc;
  logic [SET_BITS-1:0] update_set;
  logic [CACHE_SETS-1:0] update_set_select;
  logic [CACHE_WAYS-1:0] update_way_select;
  tag_t update_tag;
  logic [1:0] update_fill;

  // registered rewrite
  logic rewrite_q;
  tile_t rewrite_tile_q;

  function automatic tag_t tile_tag(tile_t tile);
    return {tile.picture, tile.tile_y[7:2], tile.tile_x[7:2]};
  endfunction

  // set read for the lookup
  tag_t [CACHE_WAYS-1:0] set_tag;
  logic [CACHE_WAYS-1:0] set_stale;
  logic [CACHE_WAYS-1:0][1:0] set_filling;
  logic [CACHE_WAYS-1:0][1:0] set_valid;
  logic [WAY_BITS-1:0] set_pointer;

  always_comb begin
    set_tag = '0;
    set_stale = '0;
    set_filling = '0;
    set_valid = '0;
    set_pointer = '0;
    for (int s = 0; s < CACHE_SETS; s++) begin
      set_tag = set_tag | ({CACHE_WAYS * TAG_BITS{lookup_set_select[s]}} & line_tag[s]);
      set_stale = set_stale | ({CACHE_WAYS{lookup_set_select[s]}} & line_stale[s]);
      set_filling = set_filling | ({CACHE_WAYS * 2{lookup_set_select[s]}} & line_filling[s]);
      set_valid = set_valid | ({CACHE_WAYS * 2{lookup_set_select[s]}} & line_valid[s]);
      set_pointer = set_pointer | ({WAY_BITS{lookup_set_select[s]}} & victim_pointer[s]);
    end
  end

  // bypass of the fill ends and the rewrite
  tag_t request_tag;
  logic [SET_BITS-1:0] request_set;
  logic rewrite_same_tile;
  logic rewrite_waiting;
  logic [CACHE_WAYS-1:0][1:0] ending_here;

  assign request_tag = tile_tag(lookup_tile);
  assign request_set = {lookup_tile.tile_y[1:0], lookup_tile.tile_x[1:0]};
  assign rewrite_same_tile = rewrite_q && rewrite_tile_q == lookup_tile;
  assign rewrite_waiting = rewrite_open && !rewrite_q && rewrite_tile == lookup_tile;

  always_comb begin
    for (int w = 0; w < CACHE_WAYS; w++) begin
      for (int f = 0; f < 2; f++) begin
        ending_here[w][f] = end_valid[f] && end_slot[f] == {request_set, WAY_BITS'(w)};
      end
    end
  end

  // compare
  logic [CACHE_WAYS-1:0] way_match;
  logic [CACHE_WAYS-1:0][1:0] way_filling;
  logic [CACHE_WAYS-1:0][1:0] way_valid;

  always_comb begin
    for (int w = 0; w < CACHE_WAYS; w++) begin
      way_match[w] = set_tag[w] == request_tag && !set_stale[w] && !rewrite_same_tile;
      for (int f = 0; f < 2; f++) begin
        way_filling[w][f] = set_filling[w][f] && !ending_here[w][f];
        way_valid[w][f] = set_valid[w][f] || (set_filling[w][f] && ending_here[w][f]);
      end
    end
  end

  // victim: invalid or stale lines first, then the set's round-robin pointer
  logic [CACHE_WAYS-1:0] way_eligible;
  logic [CACHE_WAYS-1:0] way_preferred;
  logic [CACHE_WAYS-1:0] way_after_pointer;
  logic victim_found;
  logic [WAY_BITS-1:0] victim_way;

  always_comb begin
    for (int w = 0; w < CACHE_WAYS; w++) begin
      way_eligible[w] = !set_filling[w][0] && !set_filling[w][1] && !lookup_bound[w];
      way_preferred[w] = way_eligible[w] && (set_stale[w] || (!set_valid[w][0] && !set_valid[w][1]));
      way_after_pointer[w] = way_eligible[w] && WAY_BITS'(w) >= set_pointer;
    end
    victim_found = |way_eligible;
    victim_way = '0;
    if (|way_preferred) begin
      for (int w = CACHE_WAYS - 1; w >= 0; w--) begin
        if (way_preferred[w]) begin
          victim_way = WAY_BITS'(w);
        end
      end
    end else if (|way_after_pointer) begin
      for (int w = CACHE_WAYS - 1; w >= 0; w--) begin
        if (way_after_pointer[w]) begin
          victim_way = WAY_BITS'(w);
        end
      end
    end else begin
      for (int w = CACHE_WAYS - 1; w >= 0; w--) begin
        if (way_eligible[w]) begin
          victim_way = WAY_BITS'(w);
        end
      end
    end
  end

  // way select and lookup result
  logic matched;
  logic [WAY_BITS-1:0] match_way;
  logic [1:0] match_filling;
  logic [1:0] match_valid;
  logic [WAY_BITS-1:0] chosen_way;
  logic [1:0] need_fill;

  always_comb begin
    matched = |way_match;
    match_way = '0;
    match_filling = '0;
    match_valid = '0;
    for (int w = 0; w < CACHE_WAYS; w++) begin
      match_way = match_way | ({WAY_BITS{way_match[w]}} & WAY_BITS'(w));
      match_filling = match_filling | ({2{way_match[w]}} & way_filling[w]);
      match_valid = match_valid | ({2{way_match[w]}} & way_valid[w]);
    end
  end

  assign chosen_way = matched ? match_way : victim_way;
  assign need_fill = matched ? lookup_need & ~match_filling & ~match_valid : lookup_need;

  // We hold every lookup while a fill command waits, not only those that need
  // a fill. That keeps the fill decision off this path, and the pending line
  // change out of the compare. Fills start in order and the requests behind
  // that fill answer after it, so nothing is lost.
  assign lookup_done = lookup_valid && (matched || victim_found) && !fill_busy && !rewrite_waiting;
  assign lookup_slot = {request_set, chosen_way};
  assign lookup_fill = need_fill;
  assign lookup_wait = matched ? lookup_need & ~match_valid : lookup_need;
  assign lookup_hit = matched && (lookup_need & ~match_valid) == 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= lookup_done;
    end
  end

  always_ff @(posedge clk) begin
    update_alloc <= !matched;
    update_set <= request_set;
    update_set_select <= lookup_set_select;
    update_way_select <= CACHE_WAYS'(1) << chosen_way;
    update_tag <= request_tag;
    update_fill <= need_fill;
  end

  // rewrite: mark every live line of the tile stale
  tag_t rewrite_line_tag;
  logic [SET_BITS-1:0] rewrite_set;
  logic [CACHE_SETS-1:0] rewrite_set_select;
  tag_t [CACHE_WAYS-1:0] rewrite_set_tag;
  logic [CACHE_WAYS-1:0] rewrite_set_stale;
  logic rewrite_pending_same_set;
  logic [CACHE_WAYS-1:0] rewrite_mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewrite_q <= 1'b0;
    end else begin
      rewrite_q <= rewrite_valid;
    end
  end

  always_ff @(posedge clk) begin
    rewrite_tile_q <= rewrite_tile;
  end

  assign rewrite_line_tag = tile_tag(rewrite_tile_q);
  assign rewrite_set = {rewrite_tile_q.tile_y[1:0], rewrite_tile_q.tile_x[1:0]};
  assign rewrite_set_select = CACHE_SETS'(1) << rewrite_set;
  assign rewrite_pending_same_set = update_valid && update_set == rewrite_set;

  always_comb begin
    rewrite_set_tag = '0;
    rewrite_set_stale = '0;
    for (int s = 0; s < CACHE_SETS; s++) begin
      rewrite_set_tag = rewrite_set_tag | ({CACHE_WAYS * TAG_BITS{rewrite_set_select[s]}} & line_tag[s]);
      rewrite_set_stale = rewrite_set_stale | ({CACHE_WAYS{rewrite_set_select[s]}} & line_stale[s]);
    end
    for (int w = 0; w < CACHE_WAYS; w++) begin
      if (rewrite_pending_same_set && update_way_select[w] && update_alloc) begin
        rewrite_mark[w] = rewrite_q && update_tag == rewrite_line_tag;
      end else begin
        rewrite_mark[w] = rewrite_q && rewrite_set_tag[w] == rewrite_line_tag && !rewrite_set_stale[w];
      end
    end
  end

  // line updates
  logic [LINES-1:0][1:0] end_select;

  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      for (int f = 0; f < 2; f++) begin
        end_select[l][f] = end_valid[f] && end_slot[f] == SLOT_INDEX_BITS'(l);
      end
    end
  end

  logic [CACHE_SETS-1:0][CACHE_WAYS-1:0] line_update;
  logic [CACHE_SETS-1:0][CACHE_WAYS-1:0] line_alloc;

  always_comb begin
    for (int s = 0; s < CACHE_SETS; s++) begin
      for (int w = 0; w < CACHE_WAYS; w++) begin
        line_update[s][w] = update_valid && update_set_select[s] && update_way_select[w];
        line_alloc[s][w] = line_update[s][w] && update_alloc;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < CACHE_SETS; s++) begin
      for (int w = 0; w < CACHE_WAYS; w++) begin
        if (line_alloc[s][w]) begin
          line_tag[s][w] <= update_tag;
        end
      end
    end
  end

  // lines of a picture whose base changed
  logic [CACHE_SETS-1:0][CACHE_WAYS-1:0] line_dropped;

  always_comb begin
    for (int s = 0; s < CACHE_SETS; s++) begin
      for (int w = 0; w < CACHE_WAYS; w++) begin
        line_dropped[s][w] = 1'b0;
        for (int p = 0; p < PICTURES; p++) begin
          if (base_change[p] && line_tag[s][w][TAG_BITS-1 -: PICTURE_BITS] == PICTURE_BITS'(p)) begin
            line_dropped[s][w] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < CACHE_SETS; s++) begin
      for (int w = 0; w < CACHE_WAYS; w++) begin
        if (!rst_n || flush || line_dropped[s][w]) begin
          line_stale[s][w] <= 1'b1;
          line_filling[s][w] <= '0;
          line_valid[s][w] <= '0;
        end else begin
          if (rewrite_mark[w] && rewrite_set_select[s]) begin
            line_stale[s][w] <= 1'b1;
          end else if (line_alloc[s][w]) begin
            line_stale[s][w] <= 1'b0;
          end
          for (int f = 0; f < 2; f++) begin
            if (line_update[s][w] && update_fill[f]) begin
              line_filling[s][w][f] <= 1'b1;
              line_valid[s][w][f] <= 1'b0;
            end else if (line_alloc[s][w]) begin
              line_filling[s][w][f] <= 1'b0;
              line_valid[s][w][f] <= 1'b0;
            end else if (end_select[s * CACHE_WAYS + w][f]) begin
              line_filling[s][w][f] <= 1'b0;
              line_valid[s][w][f] <= !line_stale[s][w] && !end_error[f];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      victim_pointer <= '0;
    end else if (update_valid && update_alloc) begin
      for (int s = 0; s < CACHE_SETS; s++) begin
        if (update_set_select[s]) begin
          for (int w = 0; w < CACHE_WAYS; w++) begin
            if (update_way_select[w]) begin
              victim_pointer[s] <= WAY_BITS'(w + 1);
            end
          end
        end
      end
    end
  end

  assign update_pending = update_valid;
  assign rewrite_pending = rewrite_q;
  assign filling_any = |line_filling;

  // invariants
  logic [LINES-1:0][1:0] update_select;

  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      for (int f = 0; f < 2; f++) begin
        update_select[l][f] = update_valid && update_set_select[l / CACHE_WAYS] && update_way_select[l % CACHE_WAYS] && update_fill[f];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(lookup_done && update_valid && update_fill != 2'b00))
        else $error("tags: lookup completed before the line change ahead of it was written");
    end
    if (rst_n && lookup_valid) begin
      assert ($onehot0(way_match))
        else $error("tags: two live lines match one tile");
    end
    if (rst_n && lookup_done && !matched) begin
      assert (!set_filling[victim_way][0] && !set_filling[victim_way][1] && !lookup_bound[victim_way])
        else $error("tags: victim is filling or bound");
    end
    if (rst_n) begin
      for (int f = 0; f < 2; f++) begin
        if (end_valid[f]) begin
          assert (line_filling[end_slot[f][5:2]][end_slot[f][1:0]][f])
            else $error("tags: fill end on a field that is not filling");
        end
      end
      assert ((update_select & end_select) == '0)
        else $error("tags: fill start and fill end on one field");
    end
  end

endmodule
