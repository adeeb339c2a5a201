// AXI register slice, a main entry and a skid entry
module rfc_axi_slice #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic port_enable,

  // from the master
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  // to the AXI port
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic empty
);

  logic main_valid_q;
  logic skid_free_q;
  logic [WIDTH-1:0] main_data_q;
  logic [WIDTH-1:0] skid_data_q;
  logic take;
  logic give;
  logic main_open;
  logic main_load;

  assign take = in_valid & skid_free_q;
  assign give = out_valid & out_ready;
  assign main_open = ~main_valid_q | give;
  assign main_load = main_open & (take | ~skid_free_q);

  // entry flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_free_q <= 1'b1;
    end else if (main_open) begin
      main_valid_q <= take | ~skid_free_q;
      skid_free_q <= 1'b1;
    end else if (take) begin
      skid_free_q <= 1'b0;
    end
  end

  // payload
  // The skid entry copies every beat taken, so that its enable does not wait for out_ready.
  always_ff @(posedge clk) begin
    if (main_load) begin
      main_data_q <= skid_free_q ? in_data : skid_data_q;
    end
    if (take) begin
      skid_data_q <= in_data;
    end
  end

  // The port's ready reaches only these flops, and the master sees the skid entry's free flag.
  assign in_ready = skid_free_q;
  assign out_valid = port_enable & main_valid_q;
  assign out_data = main_data_q;

  // The skid entry fills only behind a held main entry.
  assign empty = ~main_valid_q;

endmodule
