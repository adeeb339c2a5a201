// Fetch scheduler, tags and tile cache banks
//
// Requests are looked up in order, one a cycle, and a miss sends a fill
// command while the lookup goes on with the requests behind it. The queue
// head reads its two banks once its line holds the fields it needs and a
// response entry is free, so responses leave in request order. A hit takes
// five cycles: queue, tag stage, bank registers, macro, slice read register,
// and the crossbar into the response FIFO.
module rfc_sched
  import rfc_pkg::*;
#(
  parameter int DEC_LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic port_enable,
  input  logic scan_en,

  // fetch port
  input  logic fetch_req_valid,
  output logic fetch_req_ready,
  input  tile_t fetch_req_tile,
  input  logic [3:0] fetch_req_row,
  input  logic fetch_req_field,
  output logic fetch_rsp_valid,
  input  logic fetch_rsp_ready,
  output logic [PAIR_BITS-1:0] fetch_rsp_data,

  // fill commands
  output logic fill_valid,
  input  logic fill_ready,
  output tile_t fill_tile,
  output logic [1:0] fill_fields,
  output logic [SLOT_INDEX_BITS-1:0] fill_slot,

  // decompressor lanes
  input  logic [DEC_LANES-1:0] lane_start,
  input  logic [DEC_LANES-1:0] lane_row_valid,
  input  logic [DEC_LANES-1:0] lane_row_parity,
  input  logic [DEC_LANES-1:0][SLOT_INDEX_BITS-1:0] lane_row_slot,
  input  logic [DEC_LANES-1:0][2:0] lane_row_index,
  input  logic [DEC_LANES-1:0][ROW_BITS-1:0] lane_row_data,
  output logic [DEC_LANES-1:0] lane_row_grant,
  input  logic [DEC_LANES-1:0] lane_end_error,

  // write path
  input  logic rewrite_open,
  input  logic rewrite_valid,
  input  tile_t rewrite_tile,
  output logic rewrite_grant,

  // registers
  input  logic drain,
  input  logic flush,
  input  logic [PICTURES-1:0] base_change,
  output logic idle,
  output logic hit_event,
  output logic miss_event
);

  // request queue
  logic push;
  logic queue_not_full;
  logic queue_empty;
  logic lookup_valid;
  tile_t lookup_tile;
  logic [CACHE_SETS-1:0] lookup_set_select;
  logic [1:0] lookup_need;
  logic [CACHE_WAYS-1:0] lookup_bound;
  logic lookup_done;
  logic [SLOT_INDEX_BITS-1:0] lookup_slot;
  logic [1:0] lookup_wait;
  logic [1:0] lookup_fill;
  logic lookup_hit;
  logic head_ready;
  logic [SLOT_INDEX_BITS-1:0] head_slot;
  logic [BANKS-1:0] head_first_select;
  logic [BANKS-1:0] head_second_select;
  logic [BANKS-1:0][1:0] head_row_high;
  logic fetch_issue;
  logic [1:0] end_valid;
  logic [1:0][SLOT_INDEX_BITS-1:0] end_slot;
  logic [1:0] end_error;

  assign fetch_req_ready = port_enable && queue_not_full && !drain;
  assign push = fetch_req_valid && fetch_req_ready;

  rfc_req_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_tile(fetch_req_tile),
    .push_row(fetch_req_row),
    .push_field(fetch_req_field),
    .not_full(queue_not_full),
    .empty(queue_empty),
    .lookup_valid(lookup_valid),
    .lookup_tile(lookup_tile),
    .lookup_set_select(lookup_set_select),
    .lookup_need(lookup_need),
    .lookup_bound(lookup_bound),
    .lookup_done(lookup_done),
    .lookup_slot(lookup_slot),
    .lookup_wait(lookup_wait),
    .end_valid(end_valid),
    .end_slot(end_slot),
    .head_ready(head_ready),
    .head_slot(head_slot),
    .head_first_select(head_first_select),
    .head_second_select(head_second_select),
    .head_row_high(head_row_high),
    .head_issue(fetch_issue)
  );

  // tag stage
  logic update_pending;
  logic rewrite_pending;
  logic filling_any;
  logic rewrite_decide;

  rfc_tags u_tags (
    .clk(clk),
    .rst_n(rst_n),
    .lookup_valid(lookup_valid),
    .lookup_tile(lookup_tile),
    .lookup_set_select(lookup_set_select),
    .lookup_need(lookup_need),
    .lookup_bound(lookup_bound),
    .fill_busy(fill_valid),
    .lookup_done(lookup_done),
    .lookup_slot(lookup_slot),
    .lookup_wait(lookup_wait),
    .lookup_fill(lookup_fill),
    .lookup_hit(lookup_hit),
    .end_valid(end_valid),
    .end_slot(end_slot),
    .end_error(end_error),
    .rewrite_open(rewrite_open),
    .rewrite_valid(rewrite_decide),
    .rewrite_tile(rewrite_tile),
    .flush(flush),
    .base_change(base_change),
    .update_pending(update_pending),
    .rewrite_pending(rewrite_pending),
    .filling_any(filling_any)
  );

  // fill command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else if (lookup_done && lookup_fill != 2'b00) begin
      fill_valid <= 1'b1;
    end else if (fill_ready) begin
      fill_valid <= 1'b0;
    end
  end

  // The command loads whenever none is held, since a lookup that needs a
  // fill waits for that, and fill_valid tells whether it was a fill.
  always_ff @(posedge clk) begin
    if (!fill_valid) begin
      fill_tile <= lookup_tile;
      fill_fields <= lookup_fill;
      fill_slot <= lookup_slot;
    end
  end

  // rewrite grant
  // We grant a tile's first row pair only while no fill command of the tile waits, because the
  // write table would hold such a fill until it reads the new tile under a request bound to the
  // old rows. The same decision marks the tile's lines stale. Lookups of the tile are held until
  // then, so none of them can make such a command in the decision's cycle.
  logic fill_same_tile;

  assign fill_same_tile = fill_valid && fill_tile == rewrite_tile;
  assign rewrite_decide = rewrite_valid && !rewrite_grant && !fill_same_tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewrite_grant <= 1'b0;
    end else begin
      rewrite_grant <= rewrite_decide;
    end
  end

  // lookup events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_event <= 1'b0;
      miss_event <= 1'b0;
    end else begin
      hit_event <= lookup_done && lookup_hit;
      miss_event <= lookup_done && !lookup_hit;
    end
  end

  // bank arbitration
  logic credit_free;
  logic [BANKS-1:0] bank_valid;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] bank_address;
  logic [BANKS-1:0][DEC_LANES-1:0] bank_lane_select;
  logic end_pending;

  rfc_bank_arbiter #(
    .DEC_LANES(DEC_LANES)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .fetch_request(head_ready && credit_free),
    .fetch_banks(head_first_select | head_second_select),
    .fetch_slot(head_slot),
    .fetch_row_high(head_row_high),
    .fetch_issue(fetch_issue),
    .lane_start(lane_start),
    .lane_row_valid(lane_row_valid),
    .lane_row_parity(lane_row_parity),
    .lane_row_slot(lane_row_slot),
    .lane_row_index(lane_row_index),
    .lane_row_grant(lane_row_grant),
    .bank_valid(bank_valid),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_lane_select(bank_lane_select),
    .end_valid(end_valid),
    .end_slot(end_slot),
    .end_pending(end_pending)
  );

  // crossbar selects follow the read through bank register, macro and slice register
  localparam int READ_STAGES = 3;

  logic [READ_STAGES-1:0] read_valid;
  logic [READ_STAGES-1:0][BANKS-1:0] read_first_select;
  logic [READ_STAGES-1:0][BANKS-1:0] read_second_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[READ_STAGES-2:0], fetch_issue};
    end
  end

  always_ff @(posedge clk) begin
    read_first_select <= {read_first_select[READ_STAGES-2:0], head_first_select};
    read_second_select <= {read_second_select[READ_STAGES-2:0], head_second_select};
  end

  // tile cache slices
  logic [PAIR_BITS-1:0] pair_data;

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic [DEC_LANES-1:0][SLICE_BITS-1:0] lane_data;
    logic [2*SLICE_BITS-1:0] slice_pair;

    for (genvar i = 0; i < DEC_LANES; i++) begin : g_lane
      assign lane_data[i] = lane_row_data[i][SLICE_BITS*k +: SLICE_BITS];
    end

    rfc_tile_slice #(
      .DEC_LANES(DEC_LANES)
    ) u_slice (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .bank_valid(bank_valid),
      .bank_write(bank_write),
      .bank_address(bank_address),
      .bank_lane_select(bank_lane_select),
      .lane_data(lane_data),
      .first_select(read_first_select[READ_STAGES-1]),
      .second_select(read_second_select[READ_STAGES-1]),
      .pair_data(slice_pair)
    );

    assign pair_data[SLICE_BITS*k +: SLICE_BITS] = slice_pair[SLICE_BITS-1:0];
    assign pair_data[ROW_BITS + SLICE_BITS*k +: SLICE_BITS] = slice_pair[2*SLICE_BITS-1:SLICE_BITS];
  end

  // A lane's end error comes with the fill end of its parity, and at most one
  // lane of a parity ends in a cycle, since both write row 7 into one bank.
  always_comb begin
    end_error = '0;
    for (int i = 0; i < DEC_LANES; i++) begin
      if (lane_end_error[i]) begin
        end_error[lane_row_parity[i]] = 1'b1;
      end
    end
  end

  // response FIFO
  logic response_empty;

  rfc_rsp_fifo u_response (
    .clk(clk),
    .rst_n(rst_n),
    .port_enable(port_enable),
    .scan_en(scan_en),
    .reserve(fetch_issue),
    .credit_free(credit_free),
    .empty(response_empty),
    .write(read_valid[READ_STAGES-1]),
    .write_data(pair_data),
    .rsp_valid(fetch_rsp_valid),
    .rsp_ready(fetch_rsp_ready),
    .rsp_data(fetch_rsp_data)
  );

  // grant invariants
  always_ff @(posedge clk) begin
    if (rst_n && rewrite_grant) begin
      assert (!(fill_valid && fill_tile == rewrite_tile))
        else $error("sched: rewrite grant while a fill command of the tile waits");
    end
    if (rst_n && rewrite_open && !rewrite_grant) begin
      assert (!(lookup_done && lookup_tile == rewrite_tile))
        else $error("sched: lookup of a tile whose rewrite waits for its grant");
    end
  end

  // idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= queue_empty && !fill_valid && !update_pending && !rewrite_pending && !filling_any && !end_pending && response_empty;
    end
  end

endmodule
