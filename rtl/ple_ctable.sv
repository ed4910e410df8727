// ============================================================================
// ple_ctable.sv -- customer table ways, read registers and compare
// ============================================================================

module ple_ctable (
  input  logic         clk,
  input  logic         rst_n,

  // Access of the next slot, taken into the port registers at this edge
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [8:0]   access_index,
  input  logic [3:0]   access_key_write,
  input  logic [3:0]   access_result_write,
  input  logic [1:0]   access_tag,

  // Write data
  input  logic         write_load,
  input  logic [63:0]  write_key_word,
  input  logic [15:0]  write_result_word,
  input  logic [1:0]   update_mode,

  // Compare keys
  input  logic [56:0]  da_key,
  input  logic [56:0]  sa_key,
  input  logic [56:0]  engine_key,
  input  logic [8:0]   purge_location,
  input  logic [2:0]   purge_generation,

  // Read registers
  output logic [1:0]   read_tag,

  // APB table read, one edge after the read register
  input  logic [3:0]   apb_read_way,
  output logic [79:0]  apb_word,

  // Compare in the current cycle
  output logic         compare_hit,
  output logic [15:0]  compare_result,

  // Compare registered at the edge after the read register
  output logic [1:0]   found_tag,
  output logic         found_hit,
  output logic [15:0]  found_result,
  output logic         found_hit_static,
  output logic [1:0]   found_age,
  output logic [3:0]   found_match,
  output logic [3:0]   found_valid,
  output logic [3:0]   found_static,
  output logic [3:0]   found_expire,
  output logic [3:0]   found_purge,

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
  output logic [7:0]   bist_fail
);

  localparam logic [1:0] TAG_NONE   = 2'd0;
  localparam logic [1:0] TAG_DA     = 2'd1;
  localparam logic [1:0] TAG_SA     = 2'd2;
  localparam logic [1:0] TAG_ENGINE = 2'd3;

  localparam logic [1:0] UPDATE_PURGE = 2'd2;

  // ==========================================================================
  // Access tag and compare key
  // ==========================================================================

  logic [1:0]  port_tag;
  logic [1:0]  sample_tag;
  logic [1:0]  stage_read_tag;
  logic [56:0] compare_key;
  logic [56:0] compare_key_next;

  always_comb begin
    case (sample_tag)
      TAG_DA:  compare_key_next = da_key;
      TAG_SA:  compare_key_next = sa_key;
      default: compare_key_next = engine_key;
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

  assign read_tag = stage_read_tag;

  // ==========================================================================
  // Ways
  // ==========================================================================

  logic [3:0]  way_match;
  logic [3:0]  way_valid;
  logic [3:0]  way_static;
  logic [3:0]  way_expire;
  logic [3:0]  way_purge;
  logic [1:0]  way_age    [4];
  logic [15:0] way_result [4];
  logic [79:0] way_apb_word [4];
  logic [79:0] row_apb_word_q [2];

  for (genvar way = 0; way < 4; way++) begin : g_way
    logic        key_men_q;
    logic        key_wen_q;
    logic        result_men_q;
    logic        result_wen_q;
    logic        ren_q;
    logic [8:0]  index_q;
    logic [63:0] key_din_q;
    logic [15:0] result_din_q;
    logic [63:0] key_dout;
    logic [15:0] result_dout;
    logic [63:0] key_read_q;
    logic [15:0] result_read_q;
    logic [63:0] key_updated;
    logic        valid;
    logic        entry_static;
    logic [1:0]  age;
    logic        update_q;
    logic        purge_q;
    logic        apb_select_q;

    // Port registers
    // These drive the macro pins and have no asynchronous reset, so a reset
    // never changes a macro input between clock edges. rst_n is a register
    // output in functional mode and clears the enables through D.
    always_ff @(posedge clk) begin
      key_men_q    <= rst_n & access_valid & (~access_write | access_key_write[way]);
      key_wen_q    <= rst_n & access_valid & access_write & access_key_write[way];
      result_men_q <= rst_n & access_valid & (~access_write | access_result_write[way]);
      result_wen_q <= rst_n & access_valid & access_write & access_result_write[way];
      ren_q        <= rst_n & access_valid & ~access_write;
      index_q      <= access_index;
    end

    // Rewrite decision
    // Each way decodes the aging or purge rewrite one edge early, from
    // sample_tag, so that the engine's operation decode does not fan out to
    // the write data of all four ways within the read register cycle. This
    // is exact because update_mode holds while an engine read is in flight.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        update_q <= 1'b0;
      end else begin
        update_q <= (sample_tag == TAG_ENGINE) && (update_mode != 2'd0);
      end
    end

    always_ff @(posedge clk) begin
      purge_q <= (update_mode == UPDATE_PURGE);
    end

    // The copies must match the decision of the read register stage
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (update_q == ((stage_read_tag == TAG_ENGINE) && (update_mode != 2'd0)));
        assert (!update_q || (purge_q == (update_mode == UPDATE_PURGE)));
      end
    end

    // Write data registers
    always_ff @(posedge clk) begin
      if (update_q) begin
        key_din_q <= key_updated;
      end else if (write_load) begin
        key_din_q    <= write_key_word;
        result_din_q <= write_result_word;
      end
    end

    // Macros
    ple_sram_512x64 u_key (
      .clk         (clk),
      .men         (key_men_q),
      .wen         (key_wen_q),
      .ren         (ren_q),
      .addr        (index_q),
      .din         (key_din_q),
      .dout        (key_dout),
      .bist_enable (bist_enable),
      .bist_men    (bist_men),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data)
    );

    ple_sram_512x16 u_result (
      .clk         (clk),
      .men         (result_men_q),
      .wen         (result_wen_q),
      .ren         (ren_q),
      .addr        (index_q),
      .din         (result_din_q),
      .dout        (result_dout),
      .bist_enable (bist_enable),
      .bist_men    (bist_men),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data)
    );

    // Read registers
    // Nothing may sit between the macro output and these flops, because the
    // macro's clock to output leaves about 0.6 ns of the cycle. They have no
    // reset, which keeps the switched reset tree off the read path.
    always_ff @(posedge clk) begin
      key_read_q    <= key_dout;
      result_read_q <= result_dout;
    end

    // APB read word
    // The way takes its own read registers while the APB command reads it,
    // and zero otherwise, so the core only ORs the ways into tbl_rdata. The
    // select is a copy of the command decode registered beside the macros.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        apb_select_q <= 1'b0;
      end else begin
        apb_select_q <= apb_read_way[way];
      end
    end

    assign way_apb_word[way] = apb_select_q ? {result_read_q, key_read_q} : '0;

    // Way compare
    assign valid        = key_read_q[57];
    assign entry_static = key_read_q[58];
    assign age          = key_read_q[60:59];

    assign way_match[way]  = valid & (key_read_q[56:0] == compare_key);
    assign way_valid[way]  = valid;
    assign way_static[way] = entry_static;
    assign way_expire[way] = valid & ~entry_static & (age == 2'd3);
    assign way_age[way]    = age;
    assign way_result[way] = result_read_q;

    assign way_purge[way] = valid
                          & result_read_q[0]
                          & (result_read_q[9:1] == purge_location)
                          & (result_read_q[12:10] != purge_generation);

    // Aging and purge rewrite the word just read
    always_comb begin
      key_updated = key_read_q;
      if (purge_q) begin
        key_updated[57] = 1'b0;
      end else if (valid && !entry_static) begin
        if (age == 2'd3) begin
          key_updated[57] = 1'b0;
        end else begin
          key_updated[60:59] = age + 2'd1;
        end
      end
    end

    // BIST compare
    ple_bist_compare #(.WIDTH(64)) u_key_compare (
      .clk            (clk),
      .rst_n          (rst_n),
      .data           (key_read_q),
      .check_stage    (bist_check_stage),
      .expected_stage (bist_expect_stage),
      .clear_fail     (bist_clear_fail),
      .fail           (bist_fail[way])
    );

    ple_bist_compare #(.WIDTH(16)) u_result_compare (
      .clk            (clk),
      .rst_n          (rst_n),
      .data           (result_read_q),
      .check_stage    (bist_check_stage),
      .expected_stage (bist_expect_stage),
      .clear_fail     (bist_clear_fail),
      .fail           (bist_fail[4 + way])
    );
  end

  // ==========================================================================
  // Way select
  // ==========================================================================

  logic        select_static;
  logic [1:0]  select_age;

  always_comb begin
    compare_result = '0;
    select_static  = 1'b0;
    select_age     = '0;
    for (int way = 0; way < 4; way++) begin
      compare_result = compare_result | (way_result[way] & {16{way_match[way]}});
      select_static  = select_static | (way_static[way] & way_match[way]);
      select_age     = select_age | (way_age[way] & {2{way_match[way]}});
    end
  end

  assign compare_hit = |way_match;

  // APB word
  // One register set for each macro row (ways 0 and 1, ways 2 and 3), so
  // that the far row sends one word across the near row instead of two.
  always_ff @(posedge clk) begin
    row_apb_word_q[0] <= way_apb_word[0] | way_apb_word[1];
    row_apb_word_q[1] <= way_apb_word[2] | way_apb_word[3];
  end

  assign apb_word = row_apb_word_q[0] | row_apb_word_q[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_tag        <= TAG_NONE;
      found_hit        <= 1'b0;
      found_result     <= '0;
      found_hit_static <= 1'b0;
      found_age        <= '0;
      found_match      <= '0;
      found_valid      <= '0;
      found_static     <= '0;
      found_expire     <= '0;
      found_purge      <= '0;
    end else begin
      found_tag        <= stage_read_tag;
      found_hit        <= compare_hit;
      found_result     <= compare_result;
      found_hit_static <= select_static;
      found_age        <= select_age;
      found_match      <= way_match;
      found_valid      <= way_valid;
      found_static     <= way_static;
      found_expire     <= way_expire;
      found_purge      <= way_purge;
    end
  end

endmodule
