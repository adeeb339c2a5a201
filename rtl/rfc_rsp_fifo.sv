// Fetch response FIFO and issue credits
//
// A bank read issues only while an entry is free for its response, so a
// credit is held from bank issue to pop and fetch_rsp_ready may fall at any
// time. We return the credit of a pop one cycle late through a register,
// which keeps the response ready input off the issue path. The sixth entry
// pays for that cycle at one response a cycle.
module rfc_rsp_fifo
  import rfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_enable,
  input  logic scan_en,

  // credits
  input  logic reserve,
  output logic credit_free,
  output logic empty,

  // responses from the crossbar
  input  logic write,
  input  logic [PAIR_BITS-1:0] write_data,

  // fetch response port
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [PAIR_BITS-1:0] rsp_data
);

  localparam int DEPTH = RESPONSE_FIFO_DEPTH;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] reserved_next;
  logic occupied;
  logic pop;
  logic pop_q;
  logic [PAIR_BITS-1:0] entry_data [DEPTH];

  assign rsp_valid = port_enable && occupied;
  assign pop = rsp_valid && rsp_ready;
  assign count_next = count + COUNT_BITS'(write) - COUNT_BITS'(pop);
  assign reserved_next = reserved + COUNT_BITS'(reserve) - COUNT_BITS'(pop_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
      occupied <= 1'b0;
      reserved <= '0;
      pop_q <= 1'b0;
      credit_free <= 1'b1;
      empty <= 1'b1;
    end else begin
      if (write) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count_next;
      occupied <= count_next != '0;
      reserved <= reserved_next;
      pop_q <= pop;
      credit_free <= reserved_next != COUNT_BITS'(DEPTH);
      empty <= reserved_next == '0;
    end
  end

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic [PAIR_BITS-1:0] entry_q;

    rfc_clock_gate u_gate_entry (
      .clk(clk),
      .enable(write && write_select[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_data;
    end

    assign entry_data[e] = entry_q;
  end

  always_comb begin
    rsp_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      rsp_data = rsp_data | ({PAIR_BITS{read_select[e]}} & entry_data[e]);
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(reserve && !credit_free))
        else $error("response FIFO: issue without a credit");
      assert (!(write && count == COUNT_BITS'(DEPTH)))
        else $error("response FIFO: write while full");
      assert (reserved <= COUNT_BITS'(DEPTH) && count <= reserved)
        else $error("response FIFO: credits overrun");
    end
  end

endmodule
