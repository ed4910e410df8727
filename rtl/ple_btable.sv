// ============================================================================
// ple_btable.sv -- backbone table ways, read registers and compare
// ============================================================================

module ple_btable (
  input  logic         clk,
  input  logic         rst_n,

  // Access of the next slot, taken into the port registers at this edge
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [7:0]   access_index,
  input  logic [1:0]   access_way_write,
  input  logic [2:0]   access_tag,

  // Write data
  input  logic         write_load,
  input  logic [63:0]  write_word,
  input  logic         update_aging,

  // Compare keys
  input  logic [47:0]  search_key,
  input  logic [47:0]  engine_key,
  input  logic [47:0]  resolve_key,

  // Read registers
  output logic [2:0]   read_tag,
  output logic [127:0] read_words,

  // APB table read, one edge after the read register
  input  logic [1:0]   apb_read_way,
  output logic [63:0]  apb_word,

  // Compare registered at the edge after the read register
  output logic [2:0]   found_tag,
  output logic [1:0]   found_mac_equal,
  output logic [1:0]   found_valid,
  output logic [1:0]   found_static,
  output logic [3:0]   found_age,
  output logic [1:0]   found_used,
  output logic [5:0]   found_generation,
  output logic [1:0]   found_uplink,
  output logic [1:0]   found_expire,

  // BIST
  input  logic         bist_enable,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check_stage,
  input  logic         bist_expect_stage,
  input  logic         bist_clear_fail,
  output logic [1:0]   bist_fail
);

  localparam logic [2:0] TAG_NONE    = 3'd0;
  localparam logic [2:0] TAG_SEARCH  = 3'd1;
  localparam logic [2:0] TAG_ENGINE  = 3'd3;
  localparam logic [2:0] TAG_RESOLVE = 3'd4;

  // ==========================================================================
  // Access tag and compare key
  // ==========================================================================

  logic [2:0]  port_tag;
  logic [2:0]  sample_tag;
  logic [2:0]  stage_read_tag;
  logic [47:0] compare_key;
  logic [47:0] compare_key_next;
  logic        engine_update;

  always_comb begin
    case (sample_tag)
      TAG_SEARCH:  compare_key_next = search_key;
      TAG_RESOLVE: compare_key_next = resolve_key;
      default:     compare_key_next = engine_key;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_tag       <= TAG_NONE;
      sample_tag     <= TAG_NONE;
      stage_read_tag <= TAG_NONE;
      compare_key    <= '0;
    end else begin
      port_tag       <= (access_valid && !access_write) ? access_tag : TAG_NONE;
      sample_tag     <= port_tag;
      stage_read_tag <= sample_tag;
      compare_key    <= compare_key_next;
    end
  end

  assign read_tag      = stage_read_tag;
  assign engine_update = (stage_read_tag == TAG_ENGINE) && update_aging;

  // ==========================================================================
  // BIST address range
  // ==========================================================================

  // The 256-word macros take part in the lower half of the March only. The
  // upper-half flag follows the read to the edge before its compare, where
  // it masks the check stage, so a read register that was not refreshed is
  // never checked.
  logic bist_men_lower;
  logic bist_upper_sampled;
  logic bist_check_stage_lower;

  assign bist_men_lower = bist_men & ~bist_addr[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_upper_sampled <= 1'b0;
    end else begin
      bist_upper_sampled <= bist_addr[8];
    end
  end

  assign bist_check_stage_lower = bist_check_stage & ~bist_upper_sampled;

  // ==========================================================================
  // Ways
  // ==========================================================================

  logic [1:0] way_mac_equal;
  logic [1:0] way_valid;
  logic [1:0] way_static;
  logic [1:0] way_used;
  logic [1:0] way_uplink;
  logic [1:0] way_expire;
  logic [3:0] way_age;
  logic [5:0] way_generation;
  logic [63:0] way_apb_word [2];

  for (genvar way = 0; way < 2; way++) begin : g_way
    logic        men_q;
    logic        wen_q;
    logic        ren_q;
    logic [7:0]  index_q;
    logic [63:0] din_q;
    logic [63:0] dout;
    logic [63:0] read_q;
    logic [63:0] updated;
    logic        valid;
    logic        entry_static;
    logic [1:0]  age;
    logic        apb_select_q;
    logic [63:0] apb_word_q;

    // Port registers
    // Macro inputs have no asynchronous reset. rst_n clears the enables
    // through D.
    always_ff @(posedge clk) begin
      men_q   <= rst_n & access_valid & (~access_write | access_way_write[way]);
      wen_q   <= rst_n & access_valid & access_write & access_way_write[way];
      ren_q   <= rst_n & access_valid & ~access_write;
      index_q <= access_index;
    end

    always_ff @(posedge clk) begin
      if (engine_update) begin
        din_q <= updated;
      end else if (write_load) begin
        din_q <= write_word;
      end
    end

    // Macro
    ple_sram_256x64 u_way (
      .clk         (clk),
      .men         (men_q),
      .wen         (wen_q),
      .ren         (ren_q),
      .addr        (index_q),
      .din         (din_q),
      .dout        (dout),
      .bist_enable (bist_enable),
      .bist_men    (bist_men_lower),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr[7:0]),
      .bist_data   (bist_data)
    );

    // Read register, straight from the macro output and without reset
    always_ff @(posedge clk) begin
      read_q <= dout;
    end

    assign read_words[64*way +: 64] = read_q;

    // APB read word, zero unless the APB command reads this way
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        apb_select_q <= 1'b0;
      end else begin
        apb_select_q <= apb_read_way[way];
      end
    end

    always_ff @(posedge clk) begin
      apb_word_q <= apb_select_q ? read_q : '0;
    end

    assign way_apb_word[way] = apb_word_q;

    // Way compare
    assign valid        = read_q[49];
    assign entry_static = read_q[50];
    assign age          = read_q[52:51];

    assign way_mac_equal[way]          = (read_q[47:0] == compare_key);
    assign way_valid[way]              = valid;
    assign way_static[way]             = entry_static;
    assign way_used[way]               = read_q[56];
    assign way_uplink[way]             = read_q[48];
    assign way_expire[way]             = valid & ~entry_static & (age == 2'd3);
    assign way_age[2*way +: 2]         = age;
    assign way_generation[3*way +: 3]  = read_q[55:53];

    // Aging rewrites the word just read
    always_comb begin
      updated = read_q;
      if (valid && !entry_static) begin
        if (age == 2'd3) begin
          updated[49] = 1'b0;
        end else begin
          updated[52:51] = age + 2'd1;
        end
      end
    end

    // BIST compare
    ple_bist_compare #(.WIDTH(64)) u_compare (
      .clk            (clk),
      .rst_n          (rst_n),
      .data           (read_q),
      .check_stage    (bist_check_stage_lower),
      .expected_stage (bist_expect_stage),
      .clear_fail     (bist_clear_fail),
      .fail           (bist_fail[way])
    );
  end

  assign apb_word = way_apb_word[0] | way_apb_word[1];

  // ==========================================================================
  // Compare registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_tag        <= TAG_NONE;
      found_mac_equal  <= '0;
      found_valid      <= '0;
      found_static     <= '0;
      found_age        <= '0;
      found_used       <= '0;
      found_generation <= '0;
      found_uplink     <= '0;
      found_expire     <= '0;
    end else begin
      found_tag        <= stage_read_tag;
      found_mac_equal  <= way_mac_equal;
      found_valid      <= way_valid;
      found_static     <= way_static;
      found_age        <= way_age;
      found_used       <= way_used;
      found_generation <= way_generation;
      found_uplink     <= way_uplink;
      found_expire     <= way_expire;
    end
  end

endmodule
