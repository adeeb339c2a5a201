// Reset synchronizer: asynchronous assertion, release after four edges
module rfc_reset_sync #(
  parameter bit CLEAR_ALIGN = 1'b1
) (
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

  // second pair
  // Cleared at once by default, so that the synchronous-reset flops see reset
  // from power-up even while the clock has not yet run. An assertion close to an
  // edge may then reset part of a register group one cycle early, which
  // port_enable hides, since it falls at once and gates the domain's outputs.
  // Logic that reads rst_n as data and is not reset by it needs the assertion
  // clocked as well, so such an instance sets CLEAR_ALIGN to 0.
  if (CLEAR_ALIGN) begin : g_clear
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        align_stage <= 2'b00;
      end else begin
        align_stage <= {align_stage[0], release_stage[1]};
      end
    end
  end else begin : g_clocked
    always_ff @(posedge clk) begin
      align_stage <= {align_stage[0], release_stage[1]};
    end
  end

  // outputs, held inactive in test mode
  assign rst_n = align_stage[1] | test_mode;
  assign port_enable = (release_stage[1] & align_stage[1]) | test_mode;

endmodule
