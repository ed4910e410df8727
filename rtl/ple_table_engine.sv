// ============================================================================
// ple_table_engine.sv -- read-verify-write engine of one table
// ============================================================================

module ple_table_engine #(
  parameter int TABLE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         abort,
  input  logic         clear_start,
  output logic         clearing,
  output logic         idle,

  // Operation start from the arbiter, only while idle
  input  logic         apb_pending,
  input  logic         start_apb,
  input  logic         start_learn,
  input  logic         start_age,
  input  logic         start_purge,

  // APB table command, stable while it is served
  input  logic [8:0]   tbl_index,
  input  logic [1:0]   tbl_way,
  input  logic         tbl_write,
  input  logic [79:0]  tbl_wdata,
  output logic         apb_capture,
  output logic         apb_done,
  output logic         apb_wait,

  // Learn queue head
  input  logic [56:0]  head_key,
  input  logic [69:0]  head_data,
  output logic         head_pop,
  output logic         learn_wait,

  // Own table
  output logic         access_request,
  output logic         access_write,
  output logic [8:0]   access_index,
  output logic [3:0]   access_key_write,
  output logic [3:0]   access_result_write,
  input  logic         access_grant,
  output logic         write_load,
  output logic [63:0]  write_key_word,
  output logic [15:0]  write_result_word,
  output logic [1:0]   update_mode,
  output logic [56:0]  engine_key,
  input  logic         read_engine,
  input  logic         found_engine,
  input  logic [3:0]   found_match,
  input  logic [3:0]   found_valid,
  input  logic [3:0]   found_static,
  input  logic [3:0]   found_expire,
  input  logic [3:0]   found_purge,
  input  logic [3:0]   found_age,
  input  logic [1:0]   found_used,
  input  logic [5:0]   found_generation,

  // Peer resolution in the backbone table
  output logic         resolve_request,
  output logic [7:0]   resolve_index,
  output logic [47:0]  resolve_key,
  input  logic         resolve_grant,
  input  logic         resolve_found,
  input  logic [1:0]   resolve_mac_equal,
  input  logic [1:0]   resolve_valid,
  input  logic [5:0]   resolve_generation,

  // Purge of the customer table
  input  logic         purge_start_in,
  input  logic [8:0]   purge_location_in,
  input  logic [2:0]   purge_generation_in,
  input  logic         purge_active,
  output logic         purge_start,
  output logic         purge_running,
  output logic [8:0]   purge_location,
  output logic [2:0]   purge_generation,

  // Events
  output logic         event_learned,
  output logic         event_dropped,
  output logic         event_table_full,
  output logic         event_aged,
  output logic         event_evicted
);

  localparam bit CUSTOMER = (TABLE == 0);
  localparam logic [8:0] LAST_INDEX = CUSTOMER ? 9'd511 : 9'd255;

  localparam logic [2:0] STATE_IDLE         = 3'd0;
  localparam logic [2:0] STATE_CLEAR        = 3'd1;
  localparam logic [2:0] STATE_RESOLVE      = 3'd2;
  localparam logic [2:0] STATE_RESOLVE_WAIT = 3'd3;
  localparam logic [2:0] STATE_READ         = 3'd4;
  localparam logic [2:0] STATE_READ_WAIT    = 3'd5;
  localparam logic [2:0] STATE_WRITE        = 3'd6;

  localparam logic [2:0] OP_APB_READ  = 3'd0;
  localparam logic [2:0] OP_APB_WRITE = 3'd1;
  localparam logic [2:0] OP_LEARN     = 3'd2;
  localparam logic [2:0] OP_AGE       = 3'd3;
  localparam logic [2:0] OP_PURGE     = 3'd4;

  localparam logic [1:0] UPDATE_NONE  = 2'd0;
  localparam logic [1:0] UPDATE_AGING = 2'd1;
  localparam logic [1:0] UPDATE_PURGE = 2'd2;

  logic [2:0]  state;
  logic [2:0]  operation;
  logic [8:0]  index;
  logic [3:0]  key_mask;
  logic [3:0]  result_mask;
  logic [3:0]  expire_mask;
  logic        evict;
  logic        generation_change;
  logic [8:0]  peer_location;
  logic [2:0]  peer_generation;
  logic [8:0]  clear_index;
  logic [8:0]  age_pointer;
  logic [8:0]  purge_pointer;
  logic [3:0]  aged_pending;

  // Learn request fields
  logic        learn_decap;
  logic [3:0]  learn_port;
  logic [47:0] learn_backbone_mac;
  logic [7:0]  learn_backbone_index;
  logic        learn_uplink;

  assign learn_decap          = CUSTOMER & head_data[9];
  assign learn_port           = head_data[13:10];
  assign learn_backbone_mac   = head_data[61:14];
  assign learn_backbone_index = head_data[69:62];
  assign learn_uplink         = head_data[8];

  // ==========================================================================
  // Decision after the read
  // ==========================================================================

  logic        decide;
  logic        decide_write;
  logic        decide_finish;
  logic        decide_wait;
  logic        decide_table_full;
  logic        decide_dropped;
  logic        decide_evict;
  logic        decide_generation_change;
  logic [3:0]  decide_key_mask;
  logic [3:0]  decide_result_mask;
  logic [63:0] decide_word;

  assign decide = (state == STATE_READ_WAIT) && found_engine;

  if (CUSTOMER) begin : g_customer_decision
    logic [3:0] invalid;
    logic [3:0] first_invalid;
    logic       match_static;

    assign invalid       = ~found_valid;
    assign first_invalid = invalid & (~invalid + 4'd1);
    assign match_static  = |(found_match & found_static);

    always_comb begin
      decide_key_mask          = '0;
      decide_result_mask       = '0;
      decide_table_full        = 1'b0;
      decide_dropped           = 1'b0;
      decide_evict             = 1'b0;
      decide_generation_change = 1'b0;
      decide_wait              = 1'b0;
      decide_word              = '0;
      case (operation)
        OP_LEARN: begin
          if (|found_match) begin
            if (!match_static) begin
              decide_key_mask    = found_match;
              decide_result_mask = found_match;
            end
          end else if (|invalid) begin
            decide_key_mask    = first_invalid;
            decide_result_mask = first_invalid;
          end else begin
            decide_table_full = 1'b1;
          end
        end
        OP_AGE: begin
          decide_key_mask = found_valid & ~found_static;
        end
        OP_PURGE: begin
          decide_key_mask = found_purge;
        end
        default: begin
        end
      endcase
    end
  end else begin : g_backbone_decision
    logic [1:0] match;
    logic [1:0] chosen;
    logic       chosen_way;
    logic       used;
    logic       mac_equal;
    logic [2:0] generation;
    logic [2:0] new_generation;
    logic [1:0] age_way0;
    logic [1:0] age_way1;

    assign match    = found_match[1:0] & found_valid[1:0];
    assign age_way0 = found_age[1:0];
    assign age_way1 = found_age[3:2];

    // Way to write: the matching way, else the lowest invalid way, else
    // the older non-static way with way 0 on a tie
    always_comb begin
      chosen         = 2'b00;
      decide_dropped = 1'b0;
      decide_evict   = 1'b0;
      if (operation == OP_APB_WRITE) begin
        chosen = key_mask[1:0];
      end else if (|match) begin
        chosen = match;
      end else if (!found_valid[0]) begin
        chosen = 2'b01;
      end else if (!found_valid[1]) begin
        chosen = 2'b10;
      end else if (found_static[0] && found_static[1]) begin
        decide_dropped = (operation == OP_LEARN);
      end else if (found_static[0]) begin
        chosen       = 2'b10;
        decide_evict = 1'b1;
      end else if (found_static[1]) begin
        chosen       = 2'b01;
        decide_evict = 1'b1;
      end else begin
        chosen       = (age_way1 > age_way0) ? 2'b10 : 2'b01;
        decide_evict = 1'b1;
      end
    end

    assign chosen_way     = chosen[1];
    assign used           = chosen_way ? found_used[1] : found_used[0];
    assign mac_equal      = chosen_way ? found_match[1] : found_match[0];
    assign generation     = chosen_way ? found_generation[5:3] : found_generation[2:0];
    assign new_generation = generation + {2'b00, decide_generation_change};

    always_comb begin
      decide_key_mask          = '0;
      decide_result_mask       = '0;
      decide_table_full        = 1'b0;
      decide_generation_change = 1'b0;
      decide_wait              = 1'b0;
      decide_word              = '0;
      case (operation)
        OP_LEARN: begin
          if (!((|match) && (|(match & found_static[1:0])))) begin
            decide_key_mask          = {2'b00, chosen};
            decide_generation_change = used & ~mac_equal;
          end
          decide_word = {7'd0, 1'b1, new_generation, 2'd0, 1'b0, 1'b1, learn_uplink, head_key[47:0]};
        end
        OP_APB_WRITE: begin
          decide_key_mask          = {2'b00, chosen};
          decide_generation_change = used & ~mac_equal;
          decide_word              = {tbl_wdata[63:57], used | tbl_wdata[49], new_generation, tbl_wdata[52:0]};
        end
        OP_AGE: begin
          decide_key_mask = {2'b00, found_valid[1:0] & ~found_static[1:0]};
        end
        default: begin
        end
      endcase

      // A generation change waits until no purge runs, so two purges never
      // overlap and a generation never returns while an old entry holds it
      if (decide_generation_change && purge_active) begin
        decide_wait     = 1'b1;
        decide_key_mask = '0;
      end
    end
  end

  assign decide_write  = decide && (|decide_key_mask || |decide_result_mask);
  assign decide_finish = decide && !decide_write;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic write_done;
  logic resolve_hit;
  logic resolve_way;
  logic slot_wait;
  logic yield_to_apb;

  assign write_done  = (state == STATE_WRITE) && access_grant;
  assign resolve_hit = |(resolve_mac_equal & resolve_valid);
  assign resolve_way = resolve_mac_equal[1] & resolve_valid[1];

  // A learn, aging or purge step that still waits for a slot gives the
  // engine back to a pending APB access and is started again later. It has
  // changed nothing yet, so the repeat reads the index afresh.
  assign slot_wait    = ((state == STATE_RESOLVE) && !resolve_grant)
                      || ((state == STATE_READ) && !access_grant)
                      || ((state == STATE_WRITE) && !access_grant);
  assign yield_to_apb = apb_pending && slot_wait && (operation != OP_APB_READ) && (operation != OP_APB_WRITE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= STATE_IDLE;
      operation         <= OP_APB_READ;
      index             <= '0;
      key_mask          <= '0;
      result_mask       <= '0;
      expire_mask       <= '0;
      evict             <= 1'b0;
      generation_change <= 1'b0;
      peer_location     <= '0;
      peer_generation   <= '0;
      clear_index       <= '0;
    end else if (clear_start) begin
      state       <= STATE_CLEAR;
      clear_index <= '0;
    end else if (state == STATE_CLEAR) begin
      if (access_grant) begin
        clear_index <= clear_index + 9'd1;
        if (clear_index == LAST_INDEX) begin
          state <= STATE_IDLE;
        end
      end
    end else if (abort || yield_to_apb) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_apb) begin
            operation   <= tbl_write ? OP_APB_WRITE : OP_APB_READ;
            index       <= tbl_index;
            key_mask    <= 4'b0001 << tbl_way;
            result_mask <= 4'b0001 << tbl_way;
            if (CUSTOMER && tbl_write) begin
              state <= STATE_WRITE;
            end else begin
              state <= STATE_READ;
            end
          end else if (start_learn) begin
            operation <= OP_LEARN;
            index     <= CUSTOMER ? head_data[8:0] : {1'b0, head_data[7:0]};
            if (learn_decap) begin
              state <= STATE_RESOLVE;
            end else begin
              state <= STATE_READ;
            end
          end else if (start_age) begin
            operation <= OP_AGE;
            index     <= age_pointer;
            state     <= STATE_READ;
          end else if (start_purge) begin
            operation <= OP_PURGE;
            index     <= purge_pointer;
            state     <= STATE_READ;
          end
        end
        STATE_RESOLVE: begin
          if (resolve_grant) begin
            state <= STATE_RESOLVE_WAIT;
          end
        end
        STATE_RESOLVE_WAIT: begin
          if (resolve_found) begin
            peer_location   <= {resolve_way, learn_backbone_index};
            peer_generation <= resolve_way ? resolve_generation[5:3] : resolve_generation[2:0];
            state           <= resolve_hit ? STATE_READ : STATE_IDLE;
          end
        end
        STATE_READ: begin
          if (access_grant) begin
            state <= STATE_READ_WAIT;
          end
        end
        STATE_READ_WAIT: begin
          if (decide) begin
            key_mask          <= decide_key_mask;
            result_mask       <= decide_result_mask;
            expire_mask       <= found_expire & decide_key_mask;
            evict             <= decide_evict;
            generation_change <= decide_generation_change;
            state             <= decide_write ? STATE_WRITE : STATE_IDLE;
          end
        end
        STATE_WRITE: begin
          if (access_grant) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign clearing = (state == STATE_CLEAR);
  assign idle     = (state == STATE_IDLE);

  // ==========================================================================
  // Table access
  // ==========================================================================

  logic new_word_load;
  logic decide_load;

  assign access_request      = (state == STATE_CLEAR) || (state == STATE_READ) || (state == STATE_WRITE);
  assign access_write        = (state == STATE_CLEAR) || (state == STATE_WRITE);
  assign access_index        = (state == STATE_CLEAR) ? clear_index : index;
  assign access_key_write    = (state == STATE_CLEAR) ? 4'b1111 : key_mask;
  assign access_result_write = (state == STATE_CLEAR) ? 4'b1111 : (CUSTOMER ? result_mask : 4'b0000);

  assign resolve_request = (state == STATE_RESOLVE);
  assign resolve_index   = learn_backbone_index;
  assign resolve_key     = learn_backbone_mac;

  always_comb begin
    if (operation == OP_AGE) begin
      update_mode = UPDATE_AGING;
    end else if (operation == OP_PURGE) begin
      update_mode = UPDATE_PURGE;
    end else begin
      update_mode = UPDATE_NONE;
    end
  end

  assign engine_key = (!CUSTOMER && (operation == OP_APB_WRITE)) ? {9'd0, tbl_wdata[47:0]} : head_key;

  // Write data: zero while clearing, the APB word at the start of a
  // customer write, else the learned or backbone word after the read
  assign new_word_load = (state == STATE_IDLE) && start_apb && tbl_write && CUSTOMER && !abort && !clear_start;
  assign decide_load   = decide_write && ((operation == OP_LEARN) || (operation == OP_APB_WRITE)) && !abort && !clear_start;
  assign write_load    = (state == STATE_CLEAR) || new_word_load || decide_load;

  always_comb begin
    write_key_word    = '0;
    write_result_word = '0;
    if (state == STATE_CLEAR) begin
      write_key_word    = '0;
      write_result_word = '0;
    end else if (state == STATE_IDLE) begin
      write_key_word    = tbl_wdata[63:0];
      write_result_word = tbl_wdata[79:64];
    end else if (CUSTOMER) begin
      write_key_word = {3'd0, 2'd0, 1'b0, 1'b1, head_key};
      if (learn_decap) begin
        write_result_word = {3'd0, peer_generation, peer_location, 1'b1};
      end else begin
        write_result_word = {11'd0, learn_port, 1'b0};
      end
    end else begin
      write_key_word = decide_word;
    end
  end

  // ==========================================================================
  // Completion and events
  // ==========================================================================

  logic finish;
  logic resolve_miss;
  logic [2:0] expire_count;

  assign finish       = !abort && !clear_start && (decide_finish || write_done);
  assign resolve_miss = !abort && !clear_start && (state == STATE_RESOLVE_WAIT) && resolve_found && !resolve_hit;

  assign apb_capture = (state == STATE_READ_WAIT) && read_engine && (operation == OP_APB_READ);
  assign head_pop    = (finish && (operation == OP_LEARN) && !(decide && decide_wait)) || resolve_miss;
  assign apb_wait    = decide && decide_wait && (operation == OP_APB_WRITE) && !abort && !clear_start;
  assign learn_wait  = decide && decide_wait && (operation == OP_LEARN) && !abort && !clear_start;
  assign purge_start = write_done && generation_change && !abort && !clear_start;

  always_comb begin
    expire_count = '0;
    for (int way = 0; way < 4; way++) begin
      expire_count = expire_count + {2'b00, expire_mask[way]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_done         <= 1'b0;
      event_learned    <= 1'b0;
      event_dropped    <= 1'b0;
      event_table_full <= 1'b0;
      event_evicted    <= 1'b0;
    end else begin
      apb_done         <= finish && ((operation == OP_APB_READ) || (operation == OP_APB_WRITE)) && !(decide && decide_wait);
      event_learned    <= write_done && (operation == OP_LEARN) && !abort && !clear_start;
      event_dropped    <= resolve_miss || (finish && decide && decide_dropped);
      event_table_full <= finish && decide && decide_table_full;
      event_evicted    <= write_done && (operation == OP_LEARN) && evict && !abort && !clear_start;
    end
  end

  // Aged entries leave one per cycle, because a step can remove several
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aged_pending <= '0;
      event_aged   <= 1'b0;
    end else if (clear_start) begin
      aged_pending <= '0;
      event_aged   <= 1'b0;
    end else begin
      event_aged <= (aged_pending != '0);
      if (write_done && (operation == OP_AGE) && !abort) begin
        aged_pending <= aged_pending + {1'b0, expire_count} - {3'b000, (aged_pending != '0)};
      end else if (aged_pending != '0) begin
        aged_pending <= aged_pending - 4'd1;
      end
    end
  end

  // ==========================================================================
  // Aging and purge pointers
  // ==========================================================================

  logic step_done;

  assign step_done = finish && ((operation == OP_AGE) || (operation == OP_PURGE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_pointer <= '0;
    end else if (clear_start) begin
      age_pointer <= '0;
    end else if (step_done && (operation == OP_AGE)) begin
      age_pointer <= (age_pointer == LAST_INDEX) ? 9'd0 : age_pointer + 9'd1;
    end
  end

  if (CUSTOMER) begin : g_purge
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        purge_running    <= 1'b0;
        purge_location   <= '0;
        purge_generation <= '0;
        purge_pointer    <= '0;
      end else if (clear_start || abort) begin
        purge_running <= 1'b0;
        purge_pointer <= '0;
      end else if (purge_start_in) begin
        purge_running    <= 1'b1;
        purge_location   <= purge_location_in;
        purge_generation <= purge_generation_in;
        purge_pointer    <= '0;
      end else if (step_done && (operation == OP_PURGE)) begin
        purge_pointer <= purge_pointer + 9'd1;
        if (purge_pointer == LAST_INDEX) begin
          purge_running <= 1'b0;
        end
      end
    end
  end else begin : g_purge_source
    logic [2:0] written_generation;

    // Location and generation of the word being written
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        written_generation <= '0;
      end else if (decide) begin
        written_generation <= decide_word[55:53];
      end
    end

    assign purge_running    = 1'b0;
    assign purge_pointer    = '0;
    assign purge_location   = {key_mask[1], index[7:0]};
    assign purge_generation = written_generation;
  end

endmodule
