// ============================================================================
// ple_bist_compare.sv -- sticky BIST compare of one macro read register
// ============================================================================

module ple_bist_compare #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data,
  input  logic             check_stage,
  input  logic             expected_stage,
  input  logic             clear_fail,
  output logic             fail
);

  logic check_q;
  logic expected_q;
  logic mismatch;

  // Local check and expected bit
  // These duplicate check_q and expect_q of the BIST sequencer, loaded from
  // the same stage registers, so that the broadcast from the south edge has
  // a whole cycle and only the reduction is left before the fail flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q    <= 1'b0;
      expected_q <= 1'b0;
    end else begin
      check_q    <= check_stage;
      expected_q <= expected_stage;
    end
  end

  assign mismatch = check_q & (data != {WIDTH{expected_q}});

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
