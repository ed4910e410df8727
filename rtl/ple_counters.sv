// ============================================================================
// ple_counters.sv -- event counters and their snapshot registers
// ============================================================================

module ple_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             apb_alive,

  // Result register (E8)
  input  logic             res_valid,
  input  logic [1:0]       res_action,
  input  logic             res_da_hit,
  input  logic             res_sa_hit,

  // Clamped events of u_pbb
  input  logic             ev_learned_cust,
  input  logic             ev_learned_bb,
  input  logic [3:0]       ev_dropped,
  input  logic [1:0]       ev_duplicate,
  input  logic             ev_table_full,
  input  logic [1:0]       ev_aged,
  input  logic             ev_evicted,

  // Snapshot handshake, request from pclk
  input  logic             snapshot_request,
  output logic             snapshot_ack,
  output logic [9:0][31:0] snapshot
);

  localparam int COUNTERS = 10;

  // Counter order as in the register map (CNT_DESC first)
  localparam int DESC       = 0;
  localparam int DA_HIT     = 1;
  localparam int FLOOD      = 2;
  localparam int SA_HIT     = 3;
  localparam int LEARNED    = 4;
  localparam int DROPPED    = 5;
  localparam int DUPLICATE  = 6;
  localparam int TABLE_FULL = 7;
  localparam int AGED       = 8;
  localparam int EVICTED    = 9;

  logic [COUNTERS-1:0][2:0]  increment;
  logic [COUNTERS-1:0][31:0] count_q;
  logic [COUNTERS-1:0][31:0] snapshot_q;
  logic                      learned_cust_q;
  logic                      learned_bb_q;
  logic [3:0]                dropped_q;
  logic [1:0]                duplicate_q;
  logic                      table_full_q;
  logic [1:0]                aged_q;
  logic                      evicted_q;
  logic                      request_sync;
  logic                      snapshot_ack_q;

  // ----------------------------------------------------------------------------
  // Event register
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      learned_cust_q <= 1'b0;
      learned_bb_q   <= 1'b0;
      dropped_q      <= '0;
      duplicate_q    <= '0;
      table_full_q   <= 1'b0;
      aged_q         <= '0;
      evicted_q      <= 1'b0;
    end else begin
      learned_cust_q <= ev_learned_cust;
      learned_bb_q   <= ev_learned_bb;
      dropped_q      <= ev_dropped;
      duplicate_q    <= ev_duplicate;
      table_full_q   <= ev_table_full;
      aged_q         <= ev_aged;
      evicted_q      <= ev_evicted;
    end
  end

  // ----------------------------------------------------------------------------
  // Increments
  // ----------------------------------------------------------------------------

  assign increment[DESC]       = {2'b00, res_valid};
  assign increment[DA_HIT]     = {2'b00, res_valid & res_da_hit};
  assign increment[FLOOD]      = {2'b00, res_valid & (res_action == 2'd3)};
  assign increment[SA_HIT]     = {2'b00, res_valid & res_sa_hit};
  assign increment[LEARNED]    = 3'(learned_cust_q) + 3'(learned_bb_q);
  assign increment[DROPPED]    = 3'(dropped_q[0]) + 3'(dropped_q[1]) + 3'(dropped_q[2]) + 3'(dropped_q[3]);
  assign increment[DUPLICATE]  = 3'(duplicate_q[0]) + 3'(duplicate_q[1]);
  assign increment[TABLE_FULL] = {2'b00, table_full_q};
  assign increment[AGED]       = 3'(aged_q[0]) + 3'(aged_q[1]);
  assign increment[EVICTED]    = {2'b00, evicted_q};

  // ----------------------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------------------

  // The increments are registered first, so that the result register's
  // fan-out and the event decode stay out of the 32-bit carry.
  logic [COUNTERS-1:0][2:0] increment_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment_q <= '0;
      count_q     <= '0;
    end else begin
      increment_q <= increment;
      for (int index = 0; index < COUNTERS; index++) begin
        count_q[index] <= count_q[index] + 32'(increment_q[index]);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Snapshot
  // ----------------------------------------------------------------------------

  ple_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_request),
    .q     (request_sync)
  );

  // Every counter is copied at one edge. APB reads the copies as held data
  // once it has seen the acknowledge.
  logic snapshot_take;

  assign snapshot_take = apb_alive & request_sync & ~snapshot_ack_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_ack_q <= 1'b0;
    end else if (!apb_alive) begin
      snapshot_ack_q <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_ack_q <= 1'b1;
    end else if (!request_sync) begin
      snapshot_ack_q <= 1'b0;
    end
  end

  // The copies have no asynchronous reset, so that rst_n never changes them
  // under an APB read. The first edge after rst_n is released copies the
  // counters, which are 0 then, when pclk has long seen the clk side in
  // reset.
  logic released_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released_q <= 1'b0;
    end else begin
      released_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n & (~released_q | snapshot_take)) begin
      snapshot_q <= count_q;
    end
  end

  assign snapshot_ack = snapshot_ack_q;
  assign snapshot     = snapshot_q;

endmodule
