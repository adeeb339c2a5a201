--- a/rtl/rfc.sv
+++ b/rtl/rfc.sv
@@ -119,9 +119,11 @@
   logic [DEC_LANES-1:0][SLOT_INDEX_BITS-1:0] lane_start_slot;
   logic [DEC_LANES-1:0][LENGTH_BITS-1:0] lane_start_length;
   logic [DEC_LANES-1:0] lane_start_raw;
+  logic lane_start_error;
   logic [DEC_LANES-1:0] lane_beat_valid;
   logic [DEC_LANES-1:0] lane_beat_ready;
   logic [DATA_BITS-1:0] lane_beat_data;
+  logic lane_beat_error;
   logic [DEC_LANES-1:0] lane_busy;
   logic [DEC_LANES-1:0] lane_row_valid;
   logic [DEC_LANES-1:0] lane_row_parity;
@@ -129,6 +131,7 @@
   logic [DEC_LANES-1:0][2:0] lane_row_index;
   logic [DEC_LANES-1:0][ROW_BITS-1:0] lane_row_data;
   logic [DEC_LANES-1:0] lane_row_grant;
+  logic [DEC_LANES-1:0] lane_end_error;
 
   // write path against the read side
   logic rewrite_open;
@@ -251,6 +254,7 @@
     .lane_row_index(lane_row_index),
     .lane_row_data(lane_row_data),
     .lane_row_grant(lane_row_grant),
+    .lane_end_error(lane_end_error),
     .rewrite_open(rewrite_open),
     .rewrite_valid(rewrite_valid),
     .rewrite_tile(rewrite_tile),
@@ -300,9 +304,11 @@
     .lane_start_slot(lane_start_slot),
     .lane_start_length(lane_start_length),
     .lane_start_raw(lane_start_raw),
+    .lane_start_error(lane_start_error),
     .lane_beat_valid(lane_beat_valid),
     .lane_beat_ready(lane_beat_ready),
     .lane_beat_data(lane_beat_data),
+    .lane_beat_error(lane_beat_error),
     .lane_busy(lane_busy),
     .idle(read_idle),
     .read_error(read_error)
@@ -319,16 +325,19 @@
       .start_slot(lane_start_slot[i]),
       .start_length(lane_start_length[i]),
       .start_raw(lane_start_raw[i]),
+      .start_error(lane_start_error),
       .beat_valid(lane_beat_valid[i]),
       .beat_ready(lane_beat_ready[i]),
       .beat_data(lane_beat_data),
+      .beat_error(lane_beat_error),
       .busy(lane_busy[i]),
       .row_valid(lane_row_valid[i]),
       .row_parity(lane_row_parity[i]),
       .row_slot(lane_row_slot[i]),
       .row_index(lane_row_index[i]),
       .row_data(lane_row_data[i]),
-      .row_grant(lane_row_grant[i])
+      .row_grant(lane_row_grant[i]),
+      .end_error(lane_end_error[i])
     );
   end
 
--- a/rtl/rfc_axi_rd.sv
+++ b/rtl/rfc_axi_rd.sv
@@ -56,9 +56,11 @@
   output logic [DEC_LANES-1:0][SLOT_INDEX_BITS-1:0] lane_start_slot,
   output logic [DEC_LANES-1:0][LENGTH_BITS-1:0] lane_start_length,
   output logic [DEC_LANES-1:0] lane_start_raw,
+  output logic lane_start_error,
   output logic [DEC_LANES-1:0] lane_beat_valid,
   input  logic [DEC_LANES-1:0] lane_beat_ready,
   output logic [DATA_BITS-1:0] lane_beat_data,
+  output logic lane_beat_error,
   input  logic [DEC_LANES-1:0] lane_busy,
 
   // status
@@ -642,6 +644,21 @@
 
   assign lane_beat_valid = m_valid_q ? m_lanes_q : '0;
   assign lane_beat_data = m_data_q;
+  assign lane_beat_error = m_error_q;
+
+  // The lanes start two cycles after the header beat, so its error is kept
+  // for them. A fill that found its header in the cache clears it.
+  logic header_error_q;
+
+  always_ff @(posedge clk) begin
+    if (issue_state_q == ISSUE_RESULT) begin
+      header_error_q <= 1'b0;
+    end else if (header_arrived) begin
+      header_error_q <= m_error_q;
+    end
+  end
+
+  assign lane_start_error = header_error_q;
 
   // lane state updates
   logic [DEC_LANES-1:0] booking;
--- a/rtl/rfc_dec_lane.sv
+++ b/rtl/rfc_dec_lane.sv
@@ -18,11 +18,13 @@
   input  logic [SLOT_INDEX_BITS-1:0] start_slot,
   input  logic [LENGTH_BITS-1:0] start_length,
   input  logic start_raw,
+  input  logic start_error,
 
   // field beats
   input  logic beat_valid,
   output logic beat_ready,
   input  logic [DATA_BITS-1:0] beat_data,
+  input  logic beat_error,
   output logic busy,
 
   // rebuilt rows
@@ -31,7 +33,8 @@
   output logic [SLOT_INDEX_BITS-1:0] row_slot,
   output logic [2:0] row_index,
   output logic [ROW_BITS-1:0] row_data,
-  input  logic row_grant
+  input  logic row_grant,
+  output logic end_error
 );
 
   localparam int BEAT_NIBBLES = DATA_BITS / 4;
@@ -205,6 +208,31 @@
 
   assign busy = busy_q;
 
+  // read errors of the field
+  logic error_q;
+  logic end_error_q;
+  logic rows_end;
+
+  assign rows_end = out_pop && out_index_q == 3'd7 && !rows_done_q;
+
+  always_ff @(posedge clk) begin
+    if (start) begin
+      error_q <= start_error;
+    end else if (beat_take && beat_error) begin
+      error_q <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || start) begin
+      end_error_q <= 1'b0;
+    end else begin
+      end_error_q <= rows_end && error_q;
+    end
+  end
+
+  assign end_error = end_error_q;
+
   // window update
   logic low_valid_kept;
   logic high_valid_kept;
--- a/rtl/rfc_sched.sv
+++ b/rtl/rfc_sched.sv
@@ -41,6 +41,7 @@
   input  logic [DEC_LANES-1:0][2:0] lane_row_index,
   input  logic [DEC_LANES-1:0][ROW_BITS-1:0] lane_row_data,
   output logic [DEC_LANES-1:0] lane_row_grant,
+  input  logic [DEC_LANES-1:0] lane_end_error,
 
   // write path
   input  logic rewrite_open,
@@ -78,6 +79,7 @@
   logic fetch_issue;
   logic [1:0] end_valid;
   logic [1:0][SLOT_INDEX_BITS-1:0] end_slot;
+  logic [1:0] end_error;
 
   assign fetch_req_ready = port_enable && queue_not_full && !drain;
   assign push = fetch_req_valid && fetch_req_ready;
@@ -132,6 +134,7 @@
     .lookup_hit(lookup_hit),
     .end_valid(end_valid),
     .end_slot(end_slot),
+    .end_error(end_error),
     .rewrite_open(rewrite_open),
     .rewrite_valid(rewrite_decide),
     .rewrite_tile(rewrite_tile),
@@ -275,6 +278,17 @@
     assign pair_data[ROW_BITS + SLICE_BITS*k +: SLICE_BITS] = slice_pair[2*SLICE_BITS-1:SLICE_BITS];
   end
 
+  // A lane's end error comes with the fill end of its parity, and at most one
+  // lane of a parity ends in a cycle, since both write row 7 into one bank.
+  always_comb begin
+    end_error = '0;
+    for (int i = 0; i < DEC_LANES; i++) begin
+      if (lane_end_error[i]) begin
+        end_error[lane_row_parity[i]] = 1'b1;
+      end
+    end
+  end
+
   // response FIFO
   logic response_empty;
 
--- a/rtl/rfc_tags.sv
+++ b/rtl/rfc_tags.sv
@@ -29,6 +29,7 @@
   // fill ends, one per field parity
   input  logic [1:0] end_valid,
   input  logic [1:0][SLOT_INDEX_BITS-1:0] end_slot,
+  input  logic [1:0] end_error,
 
   // rewrite of a tile by the compressor
   input  logic rewrite_open,
@@ -311,7 +312,7 @@
               line_valid[s][w][f] <= 1'b0;
             end else if (end_select[s * CACHE_WAYS + w][f]) begin
               line_filling[s][w][f] <= 1'b0;
-              line_valid[s][w][f] <= !line_stale[s][w];
+              line_valid[s][w][f] <= !line_stale[s][w] && !end_error[f];
             end
           end
         end
