// Replay queue: transactions held at S4, each waiting for an entry or for nothing
//
// A held transaction takes a free slot and keeps it through every replay until
// an S4 pass completes it. A slot that waits for an entry becomes ready when
// that entry is freed, in the same cycle as the hold if need be. Ready slots go
// to the arbiter oldest first, one candidate per bank, chosen a cycle ahead.
module hce_replay
  import hce_pkg::*;
#(
  parameter int PENDING_ENTRIES = 32,
  localparam int SLOT_W = $clog2(REPLAY_SLOTS)
) (
  input  logic                        clk,
  input  logic                        rst,

  // from S4
  input  logic                        hold_valid,
  input  txn_t                        hold_txn,
  input  logic                        hold_replayed,
  input  logic [SLOT_W-1:0]           hold_slot,
  input  logic                        hold_wait,
  input  logic [ENTRY_W-1:0]          hold_entry,
  input  logic                        release_valid,
  input  logic [SLOT_W-1:0]           release_slot,
  input  logic [PENDING_ENTRIES-1:0]  entry_freed,

  // to and from the arbiter
  output logic [1:0]                  candidate_valid,
  output txn_t [1:0]                  candidate_txn,
  output logic [1:0][SLOT_W-1:0]      candidate_slot,
  input  logic                        grant_valid,
  input  logic [SLOT_W-1:0]           grant_slot,
  output logic [SLOT_W:0]             free_slots,
  output logic                        active
);

  localparam int N = REPLAY_SLOTS;
  localparam int INDEX_W = $clog2(PENDING_ENTRIES);

  logic [N-1:0]              valid;
  logic [N-1:0]              waiting;
  logic [N-1:0]              ready;
  txn_t [N-1:0]              txn;
  logic [N-1:0][INDEX_W-1:0] wait_entry;
  logic [N*N-1:0]            older;

  assign active = |valid;

  // Free slots are counted in a register, which the arbiter's admission check
  // reads. A new hold takes a slot and a replayed pass that completes gives
  // its slot back; a replayed hold keeps the slot it has.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_slots <= (SLOT_W + 1)'(N);
    end else begin
      free_slots <= free_slots - (SLOT_W + 1)'(hold_valid && !hold_replayed) + (SLOT_W + 1)'(release_valid);
    end
  end

  // slot for a new hold
  logic [SLOT_W-1:0] new_slot;

  always_comb begin
    new_slot = '0;
    for (int s = N - 1; s >= 0; s--) begin
      if (!valid[s]) begin
        new_slot = SLOT_W'(s);
      end
    end
  end

  logic [SLOT_W-1:0] hold_target;
  logic              hold_ready;

  assign hold_target = hold_replayed ? hold_slot : new_slot;
  assign hold_ready = ~hold_wait | entry_freed[hold_entry[INDEX_W-1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      waiting <= '0;
      ready <= '0;
    end else begin
      for (int s = 0; s < N; s++) begin
        if (waiting[s] && entry_freed[wait_entry[s]]) begin
          waiting[s] <= 1'b0;
          ready[s] <= 1'b1;
        end
      end
      if (grant_valid) begin
        ready[grant_slot] <= 1'b0;
      end
      if (release_valid) begin
        valid[release_slot] <= 1'b0;
      end
      if (hold_valid) begin
        valid[hold_target] <= 1'b1;
        waiting[hold_target] <= ~hold_ready;
        ready[hold_target] <= hold_ready;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hold_valid) begin
      wait_entry[hold_target] <= hold_entry[INDEX_W-1:0];
      if (!hold_replayed) begin
        txn[hold_target] <= hold_txn;
      end
    end
  end

  // age order, older[r * N + s] set when slot r is older than slot s
  always_ff @(posedge clk) begin
    if (hold_valid && !hold_replayed) begin
      for (int s = 0; s < N; s++) begin
        older[int'(hold_target) * N + s] <= 1'b0;
        if (SLOT_W'(s) != hold_target) begin
          older[s * N + int'(hold_target)] <= valid[s];
        end
      end
    end
  end

  // Oldest ready slot of each bank, registered for the next cycle. The arbiter
  // then serves the other bank than in this cycle, so this cycle's grant never
  // takes the slot registered for it.
  logic [1:0]             next_valid;
  logic [1:0][SLOT_W-1:0] next_slot;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [N-1:0] eligible;
      next_valid[b] = 1'b0;
      next_slot[b] = '0;
      for (int s = 0; s < N; s++) begin
        eligible[s] = valid[s] & ready[s] & (txn[s].addr[0] == b[0]);
      end
      for (int s = 0; s < N; s++) begin
        if (eligible[s] && !(|(eligible & older_column(SLOT_W'(s))))) begin
          next_valid[b] = 1'b1;
          next_slot[b] = SLOT_W'(s);
        end
      end
    end
  end

  // the source is registered too, because the arbiter's credit check needs it first
  logic [1:0][2:0]   candidate_source;
  logic [1:0][2:0]   next_source;
  logic [N-1:0][2:0] slot_source;

  always_comb begin
    for (int s = 0; s < N; s++) begin
      slot_source[s] = txn[s].source;
    end
    for (int b = 0; b < 2; b++) begin
      next_source[b] = slot_source[next_slot[b]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= '0;
      candidate_slot <= '0;
      candidate_source <= '0;
    end else begin
      candidate_valid <= next_valid;
      candidate_slot <= next_slot;
      candidate_source <= next_source;
    end
  end

  always_comb begin
    txn_t offered;
    for (int b = 0; b < 2; b++) begin
      offered = txn[candidate_slot[b]];
      offered.source = candidate_source[b];
      candidate_txn[b] = offered;
    end
  end

  function automatic logic [N-1:0] older_column(input logic [SLOT_W-1:0] s);
    logic [N-1:0] column;
    for (int r = 0; r < N; r++) begin
      column[r] = older[r * N + int'(s)];
    end
    return column;
  endfunction

endmodule
