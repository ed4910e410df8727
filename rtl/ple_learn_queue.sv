// ============================================================================
// ple_learn_queue.sv -- learn request FIFO with duplicate detection
// ============================================================================

module ple_learn_queue #(
  parameter int DEPTH       = 8,
  parameter int KEY_WIDTH   = 57,
  parameter int DATA_WIDTH  = 66,
  parameter bit WAIT_ENABLE = 1'b0,
  parameter int WAIT_WIDTH  = 5,
  parameter int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   flush,

  input  logic                   offer,
  input  logic                   request,
  input  logic [KEY_WIDTH-1:0]   request_key,
  input  logic [KEY_WIDTH-1:0]   next_key,
  input  logic [DATA_WIDTH-1:0]  request_data,
  input  logic [WAIT_WIDTH-1:0]  request_wait,
  output logic                   duplicate,
  output logic                   full,
  output logic                   accepted,

  input  logic                   release_wait,

  output logic                   head_valid,
  output logic                   head_ready,
  output logic [KEY_WIDTH-1:0]   head_key,
  output logic [DATA_WIDTH-1:0]  head_data,
  input  logic                   pop,

  output logic                   empty,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(DEPTH - 1);

  logic [KEY_WIDTH-1:0]     entry_key   [DEPTH];
  logic [DATA_WIDTH-1:0]    entry_data  [DEPTH];
  logic [DEPTH-1:0]         entry_valid;
  logic [DEPTH-1:0]         entry_match;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic                     do_pop;

  // Duplicate and full checks
  // The stored keys are compared one cycle ahead, with next_key, which is
  // the request key of the next cycle whenever that cycle has an offer. The
  // cycle before an offer never stores (offers are never in consecutive
  // cycles and a store needs one), so the stored keys are the same in both
  // cycles. The valid bits are taken in the cycle of the request, so entries
  // popped or flushed in between do not count. The duplicate check then
  // starts at registers instead of at the wide comparison.
  logic [DEPTH-1:0] key_match_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_match_q <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        key_match_q[entry] <= (entry_key[entry] == next_key);
      end
    end
  end

  assign entry_match = entry_valid & key_match_q;

  assign duplicate  = |entry_match;
  assign full       = (count == COUNT_WIDTH'(DEPTH));
  assign accepted   = request & ~duplicate & ~full & ~flush;
  assign do_pop     = pop & head_valid & ~flush;

  assign empty      = (count == '0);
  assign head_valid = entry_valid[read_pointer];
  assign head_key   = entry_key[read_pointer];
  assign head_data  = entry_data[read_pointer];

  // Entry storage
  // The free entry at the write pointer takes every offer, a superset of the
  // requests (a request is only raised in a cycle with an offer), because
  // only the valid bit and the pointer follow the request, the duplicate
  // check and the flush. An entry that is not valid is never read, so its
  // contents are free. This keeps the table result, the wide comparison,
  // the rail status and the flush out of the storage enables, which load
  // every entry bit.
  logic store;

  assign store = offer & ~full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        entry_key[entry]  <= '0;
        entry_data[entry] <= '0;
      end
    end else if (store) begin
      entry_key[write_pointer]  <= request_key;
      entry_data[write_pointer] <= request_data;
    end
  end

  // Pointers, valid bits and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else if (flush) begin
      entry_valid   <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (accepted) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer              <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (do_pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer              <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      if (accepted && !do_pop) begin
        count <= count + 1'b1;
      end else if (do_pop && !accepted) begin
        count <= count - 1'b1;
      end
    end
  end

  // Wait counters
  // An entry waits until release_wait has pulsed request_wait times, counted
  // from its push. Every entry counts down in parallel, so the order of
  // releases against pops does not matter.
  if (WAIT_ENABLE) begin : g_wait
    logic [WAIT_WIDTH-1:0] entry_wait [DEPTH];

    assign head_ready = head_valid & (entry_wait[read_pointer] == '0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
          entry_wait[entry] <= '0;
        end
      end else begin
        for (int entry = 0; entry < DEPTH; entry++) begin
          if (store && (write_pointer == POINTER_WIDTH'(entry))) begin
            entry_wait[entry] <= request_wait;
          end else if (release_wait && (entry_wait[entry] != '0)) begin
            entry_wait[entry] <= entry_wait[entry] - 1'b1;
          end
        end
      end
    end
  end else begin : g_no_wait
    assign head_ready = head_valid;
  end

endmodule
