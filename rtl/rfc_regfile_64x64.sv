// Write staging memory, 64 words of 64 bits, one write and one read port
module rfc_regfile_64x64 (
  input  logic clk,
  input  logic test_enable,
  input  logic write_enable,
  input  logic [5:0] write_address,
  input  logic [63:0] write_data,
  input  logic read_enable,
  input  logic [5:0] read_address,
  output logic [63:0] read_data
);

  logic write_clk;
  logic read_clk;

  // Each port takes its clock only in cycles that it is enabled, and its
  // enable pin stays connected. The read port keeps its data while idle.
  rfc_clock_gate u_gate_write_clock (
    .clk(clk),
    .enable(write_enable),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  rfc_clock_gate u_gate_read_clock (
    .clk(clk),
    .enable(read_enable),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk(write_clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rclk(read_clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data)
  );

endmodule
