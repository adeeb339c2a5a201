// Generic gates and flops of the ring side netlist, one delay for every gate
`timescale 1ps/100fs

`ifndef RING_GATE_PS
`define RING_GATE_PS 20
`endif
`ifndef RING_SETUP_PS
`define RING_SETUP_PS 10
`endif
`ifndef RING_HOLD_PS
`define RING_HOLD_PS 5
`endif

// samples taken inside a flop's window, in the netlist and in the testbench's core
package ring_gate_pkg;
  int unsigned netlist_window_hits = 0;
  int unsigned core_window_hits = 0;
endpackage

module \$_NOT_ (A, Y);
  input A;
  output Y;
  assign #(`RING_GATE_PS) Y = ~A;
endmodule

module \$_AND_ (A, B, Y);
  input A, B;
  output Y;
  assign #(`RING_GATE_PS) Y = A & B;
endmodule

module \$_OR_ (A, B, Y);
  input A, B;
  output Y;
  assign #(`RING_GATE_PS) Y = A | B;
endmodule

module \$_XOR_ (A, B, Y);
  input A, B;
  output Y;
  assign #(`RING_GATE_PS) Y = A ^ B;
endmodule

module \$_MUX_ (A, B, S, Y);
  input A, B, S;
  output Y;
  assign #(`RING_GATE_PS) Y = S ? B : A;
endmodule

// Rising-edge flop with an active-low clear, clock-to-Q and clear-to-Q of one gate delay.
// A change of D from RING_SETUP_PS before an edge to RING_HOLD_PS after it leaves Q at a
// random 0 or 1, drawn from the run's seed, as a metastable flop may settle either way. A
// release of the clear as close to an edge leaves Q at 0 or at D.
module ring_gate_flop #(
  parameter bit CORE_MODEL = 1'b0
) (
  input C,
  input D,
  input R,
  output reg Q
);
  import ring_gate_pkg::*;

  realtime data_time = -1.0e9;
  realtime release_time = -1.0e9;
  realtime clock_time = -1.0e9;
  reg sample;
  reg settling = 1'b0;

  initial Q = 1'bx;

  function automatic reg coin();
    if (CORE_MODEL)
      core_window_hits++;
    else
      netlist_window_hits++;
    return reg'($urandom & 1);
  endfunction

  // setup window and clock-to-Q
  always @(posedge C) begin
    clock_time = $realtime;
    if (R !== 1'b0) begin
      if ($realtime - data_time < `RING_SETUP_PS)
        sample = coin();
      else if ($realtime - release_time < `RING_SETUP_PS)
        sample = coin() ? D : 1'b0;
      else
        sample = D;
      settling = 1'b1;
      #(`RING_GATE_PS);
      settling = 1'b0;
      if (R !== 1'b0)
        Q = sample;
    end
  end

  // hold window
  always @(D) begin
    data_time = $realtime;
    if (R !== 1'b0 && $realtime - clock_time < `RING_HOLD_PS) begin
      sample = coin();
      if (!settling)
        Q = sample;
    end
  end

  // clear, also one held from time 0, and its release just after an edge that it held off
  initial begin
    #0;
    if (R === 1'b0)
      Q <= #(`RING_GATE_PS) 1'b0;
  end

  always @(negedge R)
    Q <= #(`RING_GATE_PS) 1'b0;

  always @(posedge R) begin
    release_time = $realtime;
    if ($realtime - clock_time < `RING_HOLD_PS) begin
      sample = coin() ? D : 1'b0;
      Q <= #(`RING_GATE_PS) sample;
    end
  end
endmodule

module \$_DFF_P_ (C, D, Q);
  input C, D;
  output Q;
  ring_gate_flop flop (.C(C), .D(D), .R(1'b1), .Q(Q));
endmodule

module \$_DFF_PN0_ (C, D, R, Q);
  input C, D, R;
  output Q;
  ring_gate_flop flop (.C(C), .D(D), .R(R), .Q(Q));
endmodule
