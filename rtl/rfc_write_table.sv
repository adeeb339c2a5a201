// Write table: tiles from their first row pair to the response of their header write
//
// Entries are taken and freed in tile order. Each field records its sub-tile's length and raw
// flag when its compressor lane finishes it, and the write master marks the entry when the
// tile's data is written and while its header write is outstanding.
module rfc_write_table
  import rfc_pkg::*;
#(
  localparam int ENTRY_BITS = $clog2(WRITE_TABLE_DEPTH)
) (
  input  logic clk,
  input  logic rst_n,

  // first row pair of a tile
  input  logic allocate,
  input  tile_t allocate_tile,
  output logic full,
  output logic empty,

  // finished sub-tiles, in tile order for each field
  input  logic [1:0] subtile_valid,
  input  logic [1:0][LENGTH_BITS-1:0] subtile_length,
  input  logic [1:0] subtile_raw,
  output logic [1:0][ENTRY_BITS:0] subtile_count,

  // write master progress
  input  logic data_done_valid,
  input  logic [ENTRY_BITS-1:0] data_done_entry,
  input  logic header_issue_valid,
  input  logic [ENTRY_BITS-1:0] header_issue_entry,
  input  logic header_done_valid,

  // entries
  output logic [WRITE_TABLE_DEPTH-1:0] entry_valid,
  output tile_t [WRITE_TABLE_DEPTH-1:0] entry_tile,
  output logic [WRITE_TABLE_DEPTH-1:0][1:0][LENGTH_BITS-1:0] entry_length,
  output logic [WRITE_TABLE_DEPTH-1:0][1:0] entry_raw,
  output logic [WRITE_TABLE_DEPTH-1:0] entry_data_done,
  output logic [WRITE_TABLE_DEPTH-1:0] entry_header_pending
);

  logic [ENTRY_BITS:0] allocate_pointer_q;
  logic [ENTRY_BITS:0] free_pointer_q;
  logic [1:0][ENTRY_BITS:0] subtile_pointer_q;

  assign full = allocate_pointer_q - free_pointer_q == (ENTRY_BITS+1)'(WRITE_TABLE_DEPTH);
  assign empty = allocate_pointer_q == free_pointer_q;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_pointer_q <= '0;
      free_pointer_q <= '0;
      subtile_pointer_q <= '0;
    end else begin
      allocate_pointer_q <= allocate_pointer_q + (ENTRY_BITS+1)'(allocate);
      free_pointer_q <= free_pointer_q + (ENTRY_BITS+1)'(header_done_valid);
      for (int f = 0; f < 2; f++) begin
        subtile_pointer_q[f] <= subtile_pointer_q[f] + (ENTRY_BITS+1)'(subtile_valid[f]);
      end
    end
  end

  assign subtile_count = subtile_pointer_q;

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_data_done <= '0;
      entry_header_pending <= '0;
    end else begin
      for (int e = 0; e < WRITE_TABLE_DEPTH; e++) begin
        if (allocate && allocate_pointer_q[ENTRY_BITS-1:0] == ENTRY_BITS'(e)) begin
          entry_valid[e] <= 1'b1;
          entry_data_done[e] <= 1'b0;
        end else if (header_done_valid && free_pointer_q[ENTRY_BITS-1:0] == ENTRY_BITS'(e)) begin
          entry_valid[e] <= 1'b0;
        end
        if (data_done_valid && data_done_entry == ENTRY_BITS'(e)) begin
          entry_data_done[e] <= 1'b1;
        end
        if (header_issue_valid && header_issue_entry == ENTRY_BITS'(e)) begin
          entry_header_pending[e] <= 1'b1;
        end else if (header_done_valid && free_pointer_q[ENTRY_BITS-1:0] == ENTRY_BITS'(e)) begin
          entry_header_pending[e] <= 1'b0;
        end
      end
    end
  end

  // entry contents
  always_ff @(posedge clk) begin
    for (int e = 0; e < WRITE_TABLE_DEPTH; e++) begin
      if (allocate && allocate_pointer_q[ENTRY_BITS-1:0] == ENTRY_BITS'(e)) begin
        entry_tile[e] <= allocate_tile;
      end
      for (int f = 0; f < 2; f++) begin
        if (subtile_valid[f] && subtile_pointer_q[f][ENTRY_BITS-1:0] == ENTRY_BITS'(e)) begin
          entry_length[e][f] <= subtile_length[f];
          entry_raw[e][f] <= subtile_raw[f];
        end
      end
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      allocate_when_free: assert (!(allocate && full));
      subtile_of_entry: assert (!(subtile_valid[0] && subtile_pointer_q[0] == allocate_pointer_q)
                                && !(subtile_valid[1] && subtile_pointer_q[1] == allocate_pointer_q));
      free_when_valid: assert (!(header_done_valid && empty));
      depth_power_of_two: assert (WRITE_TABLE_DEPTH == 1 << ENTRY_BITS);
      data_once: assert (!(data_done_valid && entry_data_done[data_done_entry]));
    end
  end

endmodule
