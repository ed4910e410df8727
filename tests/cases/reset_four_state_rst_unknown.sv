// ============================================================================
// reset_four_state_rst_unknown.sv -- rst_n unknown through its reset pulse
// ============================================================================

// The reset port reads X while the bench drives its pulse, so the clk domain
// is never reset and the four-state check must fail.
module reset_four_state_rst_unknown;

  initial begin
    @(negedge reset_four_state_tb.rst_n);
    force reset_four_state_tb.dut.rst_n = 1'bx;
    @(posedge reset_four_state_tb.rst_n);
    release reset_four_state_tb.dut.rst_n;
  end

endmodule
