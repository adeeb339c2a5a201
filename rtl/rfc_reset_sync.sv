// Reset synchronizer with clock-aligned assertion and release
module rfc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n,
  output logic port_enable
);

  logic [1:0] release_stage;
  logic [1:0] align_stage;

  // asynchronous clear, synchronized release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // The asynchronous assertion is retimed here as well, because an assertion
  // close to an edge could otherwise reset only part of a synchronous-reset
  // register group.
  always_ff @(posedge clk) begin
    align_stage <= {align_stage[0], release_stage[1]};
  end

  // outputs, held inactive in test mode
  assign rst_n = align_stage[1] | test_mode;
  assign port_enable = (release_stage[1] & align_stage[1]) | test_mode;

endmodule
