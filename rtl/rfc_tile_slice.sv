// Tile cache bit slice
//
// A slice holds one 32-bit part of each of the four banks, with the bank
// operation registers at the macro pins, the read registers behind the
// macros and the crossbar part that puts the two rows of a fetch in order.
module rfc_tile_slice
  import rfc_pkg::*;
#(
  parameter int DEC_LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // bank operations of the coming cycle
  input  logic [BANKS-1:0] bank_valid,
  input  logic [BANKS-1:0] bank_write,
  input  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] bank_address,
  input  logic [BANKS-1:0][DEC_LANES-1:0] bank_lane_select,
  input  logic [DEC_LANES-1:0][SLICE_BITS-1:0] lane_data,

  // crossbar, one bank for each row of the response
  input  logic [BANKS-1:0] first_select,
  input  logic [BANKS-1:0] second_select,
  output logic [2*SLICE_BITS-1:0] pair_data
);

  logic [SLICE_BITS-1:0] read_q [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic enable_q;
    logic write_q;
    logic [BANK_ADDR_BITS-1:0] address_q;
    logic [SLICE_BITS-1:0] write_data;
    logic [SLICE_BITS-1:0] write_data_q;
    logic [SLICE_BITS-1:0] read_data;
    logic sampled_q;
    logic [SLICE_BITS-1:0] read_data_q;
    logic write_clk;
    logic read_clk;

    // operation register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        write_q <= 1'b0;
      end else begin
        enable_q <= bank_valid[b];
        write_q <= bank_write[b];
      end
    end

    always_ff @(posedge clk) begin
      address_q <= bank_address[b];
    end

    // lane write data
    always_comb begin
      write_data = '0;
      for (int i = 0; i < DEC_LANES; i++) begin
        write_data = write_data | ({SLICE_BITS{bank_lane_select[b][i]}} & lane_data[i]);
      end
    end

    rfc_clock_gate u_gate_write (
      .clk(clk),
      .enable(bank_write[b]),
      .test_enable(scan_en),
      .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_data_q <= write_data;
    end

    rfc_sram_256x32 u_sram (
      .clk(clk),
      .test_enable(scan_en),
      .enable(enable_q),
      .write(write_q),
      .address(address_q),
      .write_data(write_data_q),
      .read_data(read_data)
    );

    // read register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sampled_q <= 1'b0;
      end else begin
        sampled_q <= enable_q && !write_q;
      end
    end

    rfc_clock_gate u_gate_read (
      .clk(clk),
      .enable(sampled_q),
      .test_enable(scan_en),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data_q <= read_data;
    end

    assign read_q[b] = read_data_q;
  end

  // crossbar
  always_comb begin
    pair_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      pair_data[SLICE_BITS-1:0] = pair_data[SLICE_BITS-1:0] | ({SLICE_BITS{first_select[b]}} & read_q[b]);
      pair_data[2*SLICE_BITS-1:SLICE_BITS] = pair_data[2*SLICE_BITS-1:SLICE_BITS] | ({SLICE_BITS{second_select[b]}} & read_q[b]);
    end
  end

endmodule
