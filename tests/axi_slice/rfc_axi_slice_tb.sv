// Unit testbench of the AXI register slice
`timescale 1ns/1ps

module rfc_axi_slice_tb;
  logic [2:0] done;

  // a single bit, the AW and AR payload, the W payload
  rfc_axi_slice_check #(.WIDTH(1)) u_width_1 (.done(done[0]));
  rfc_axi_slice_check #(.WIDTH(48)) u_width_48 (.done(done[1]));
  rfc_axi_slice_check #(.WIDTH(289)) u_width_289 (.done(done[2]));

  initial begin
    wait (&done);
    $display("SLICE PASS");
    $finish;
  end
endmodule

