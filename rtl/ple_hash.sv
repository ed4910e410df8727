// ============================================================================
// ple_hash.sv -- CRC-16 hash of a table key to an index
// ============================================================================

module ple_hash #(
  parameter int KEY_WIDTH   = 57,
  parameter int INDEX_WIDTH = 9
) (
  input  logic [KEY_WIDTH-1:0]   key,
  output logic [INDEX_WIDTH-1:0] index
);

  localparam logic [15:0] POLYNOMIAL = 16'h1021;

  // CRC-16, initial value 0, most significant key bit first
  function automatic logic [15:0] crc16(input logic [KEY_WIDTH-1:0] data);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'h0000;
    for (int bit_index = KEY_WIDTH - 1; bit_index >= 0; bit_index--) begin
      feedback = crc[15] ^ data[bit_index];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ POLYNOMIAL;
      end
    end
    return crc;
  endfunction

  // Key bits that feed one CRC bit. With an initial value of 0 the CRC is
  // linear in the key, so each index bit is the parity of a fixed subset.
  function automatic logic [KEY_WIDTH-1:0] tap_mask(input int crc_bit);
    logic [KEY_WIDTH-1:0] mask;
    logic [15:0]          column;
    for (int key_bit = 0; key_bit < KEY_WIDTH; key_bit++) begin
      column        = crc16(KEY_WIDTH'(1) << key_bit);
      mask[key_bit] = column[crc_bit];
    end
    return mask;
  endfunction

  // Balanced parity trees keep the hash to a few gate levels
  for (genvar crc_bit = 0; crc_bit < INDEX_WIDTH; crc_bit++) begin : g_index
    localparam logic [KEY_WIDTH-1:0] TAPS = tap_mask(crc_bit);

    assign index[crc_bit] = ^(key & TAPS);
  end

endmodule
