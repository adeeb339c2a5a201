// Bank arbitration between the fetch read and the decompressor lanes
//
// Each bank does one read or one write a cycle. The fetch read at the queue
// head wins its banks, unless a lane that wants one of them has lost two
// cycles in a row; then the fetch waits this cycle and wins the next one
// whatever the lanes want. Between lanes the one whose fill started first
// wins. The grants go back to the lanes in the same cycle.
module rfc_bank_arbiter
  import rfc_pkg::*;
#(
  parameter int DEC_LANES = 4
) (
  input  logic clk,
  input  logic rst_n,

  // fetch read at the queue head
  input  logic fetch_request,
  input  logic [BANKS-1:0] fetch_banks,
  input  logic [SLOT_INDEX_BITS-1:0] fetch_slot,
  input  logic [BANKS-1:0][1:0] fetch_row_high,
  output logic fetch_issue,

  // decompressor lanes
  input  logic [DEC_LANES-1:0] lane_start,
  input  logic [DEC_LANES-1:0] lane_row_valid,
  input  logic [DEC_LANES-1:0] lane_row_parity,
  input  logic [DEC_LANES-1:0][SLOT_INDEX_BITS-1:0] lane_row_slot,
  input  logic [DEC_LANES-1:0][2:0] lane_row_index,
  output logic [DEC_LANES-1:0] lane_row_grant,

  // bank operations, registered in the slices
  output logic [BANKS-1:0] bank_valid,
  output logic [BANKS-1:0] bank_write,
  output logic [BANKS-1:0][BANK_ADDR_BITS-1:0] bank_address,
  output logic [BANKS-1:0][DEC_LANES-1:0] bank_lane_select,

  // fill ends, one per field parity
  output logic [1:0] end_valid,
  output logic [1:0][SLOT_INDEX_BITS-1:0] end_slot,
  output logic end_pending
);

  // lane age: older[i][j] is set while lane i started before lane j
  logic [DEC_LANES-1:0][DEC_LANES-1:0] older;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEC_LANES; i++) begin
      for (int j = 0; j < DEC_LANES; j++) begin
        if (!rst_n) begin
          older[i][j] <= i < j;
        end else if (lane_start[i] && lane_start[j]) begin
          older[i][j] <= i < j;
        end else if (lane_start[i]) begin
          older[i][j] <= 1'b0;
        end else if (lane_start[j]) begin
          older[i][j] <= i != j;
        end
      end
    end
  end

  // lane banks
  logic [DEC_LANES-1:0][1:0] lane_bank;
  logic [DEC_LANES-1:0][BANKS-1:0] lane_want;

  always_comb begin
    for (int i = 0; i < DEC_LANES; i++) begin
      lane_bank[i] = {lane_row_parity[i], lane_row_index[i][0]};
      lane_want[i] = lane_row_valid[i] ? BANKS'(1) << lane_bank[i] : '0;
    end
  end

  // lanes among themselves
  logic [DEC_LANES-1:0] lane_first;

  always_comb begin
    for (int i = 0; i < DEC_LANES; i++) begin
      lane_first[i] = lane_row_valid[i];
      for (int j = 0; j < DEC_LANES; j++) begin
        if (j != i && lane_row_valid[j] && lane_bank[j] == lane_bank[i] && older[j][i]) begin
          lane_first[i] = 1'b0;
        end
      end
    end
  end

  // fetch against lanes that lost two cycles in a row
  logic [DEC_LANES-1:0][1:0] lost;
  logic [DEC_LANES-1:0] starving;
  logic [BANKS-1:0] starving_banks;
  logic deferred;
  logic defer;
  logic [BANKS-1:0] fetch_bank;

  always_comb begin
    starving_banks = '0;
    for (int i = 0; i < DEC_LANES; i++) begin
      starving[i] = lost[i][1];
      starving_banks = starving_banks | ({BANKS{starving[i]}} & lane_want[i]);
    end
  end

  assign defer = fetch_request && (fetch_banks & starving_banks) != '0 && !deferred;
  assign fetch_issue = fetch_request && !defer;
  assign fetch_bank = {BANKS{fetch_issue}} & fetch_banks;

  always_comb begin
    for (int i = 0; i < DEC_LANES; i++) begin
      lane_row_grant[i] = lane_first[i] && (lane_want[i] & fetch_bank) == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred <= 1'b0;
      lost <= '0;
    end else begin
      deferred <= defer;
      for (int i = 0; i < DEC_LANES; i++) begin
        if (lane_row_valid[i] && !lane_row_grant[i]) begin
          lost[i] <= lost[i][1] ? 2'd2 : lost[i] + 2'd1;
        end else begin
          lost[i] <= '0;
        end
      end
    end
  end

  // bank operations
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] lane_address;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lane_address[b] = '0;
      for (int i = 0; i < DEC_LANES; i++) begin
        bank_lane_select[b][i] = lane_row_grant[i] && lane_want[i][b];
        lane_address[b] = lane_address[b] | ({BANK_ADDR_BITS{bank_lane_select[b][i]}} & {lane_row_slot[i], lane_row_index[i][2:1]});
      end
      bank_write[b] = |bank_lane_select[b];
      bank_valid[b] = fetch_bank[b] || bank_write[b];
      bank_address[b] = fetch_bank[b] ? {fetch_slot, fetch_row_high[b]} : lane_address[b];
    end
  end

  // fill ends: row 7 of a field has been granted
  logic [1:0] end_valid_next;
  logic [1:0][SLOT_INDEX_BITS-1:0] end_slot_next;

  always_comb begin
    end_valid_next = '0;
    end_slot_next = '0;
    for (int i = 0; i < DEC_LANES; i++) begin
      for (int p = 0; p < 2; p++) begin
        if (lane_row_grant[i] && lane_row_index[i] == 3'd7 && lane_row_parity[i] == p[0]) begin
          end_valid_next[p] = 1'b1;
          end_slot_next[p] = end_slot_next[p] | lane_row_slot[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid <= '0;
    end else begin
      end_valid <= end_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    end_slot <= end_slot_next;
  end

  assign end_pending = |end_valid;

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        assert ($onehot0({fetch_bank[b], bank_lane_select[b]}))
          else $error("bank arbiter: two operations on bank %0d", b);
      end
      assert (!(deferred && defer))
        else $error("bank arbiter: fetch deferred twice in a row");
    end
  end

endmodule
