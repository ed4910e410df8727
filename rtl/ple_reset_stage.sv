// ============================================================================
// ple_reset_stage.sv -- local reset stage of one switched unit
// ============================================================================

module ple_reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic release_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_q <= 1'b0;
    end else begin
      release_q <= 1'b1;
    end
  end

  // Bypass in test mode
  assign rst_n_out = test_mode ? rst_n_in : release_q;

endmodule
