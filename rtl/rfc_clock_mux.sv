// Clock multiplexer for the ring node, from kit cells
module rfc_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_func;

  // We instantiate the cells so that synthesis keeps a single and-or gate on
  // the clock path. The select is static in each mode, so the mux cannot glitch.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A(select_test),
    .Y(select_func)
  );

  AO22x1_ASAP7_75t_R u_cell (
    .A1(clk_func),
    .A2(select_func),
    .B1(clk_test),
    .B2(select_test),
    .Y(clk_out)
  );

endmodule
