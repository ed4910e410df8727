// ============================================================================
// ple_bist_compare.sv -- sticky BIST compare of one macro read register
// ============================================================================

module ple_bist_compare #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data,
  input  logic             check,
  input  logic             expected,
  input  logic             clear_fail,
  output logic             fail
);

  logic mismatch;

  assign mismatch = check & (data != {WIDTH{expected}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear_fail) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
