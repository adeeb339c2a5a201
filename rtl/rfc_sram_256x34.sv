// Header cache memory, 256 words of 34 bits
module rfc_sram_256x34 (
  input  logic clk,
  input  logic test_enable,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [33:0] write_data,
  output logic [33:0] read_data
);

  logic macro_clk;

  // The macro takes its clock only in cycles that it is enabled. The enable
  // pin stays connected, so a running clock changes nothing.
  rfc_clock_gate u_gate_clock (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(macro_clk)
  );

  fakeram7_256x34 u_macro (
    .clk(macro_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
