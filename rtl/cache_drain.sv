// Placement of a drained stash entry into one of its two candidate slots.
module cache_drain
  import hhm_pkg::*;
(
  input  logic                       clk,

  // READ DATA
  input  logic [1:0][63:0]           drain_entry,
  input  logic [1:0]                 drain_rewrite,
  input  logic                       drain_evict_table,
  input  logic [1:0][2:0]            drained_state,
  input  logic [1:0]                 drained_match,
  input  logic [1:0]                 drained_written,
  input  logic [1:0]                 drained_cleared,
  input  logic [63:0]                last_write_data,

  // DRAINED ENTRY
  input  logic                       drain_active,
  input  logic [DIGEST_BITS-1:0]     drained_digest,
  input  logic [EPOCH_BITS-1:0]      drained_tag,
  input  logic [SESSION_BITS-1:0]    drained_session,
  input  logic                       drained_evict_table,
  input  logic [1:0][INDEX_BITS-1:0] drained_slot,
  input  logic [EPOCH_BITS-1:0]      dead_tag,

  // DECISION
  output logic [1:0]                 drain_write,
  output logic [63:0]                drain_data,
  output logic                       displaced_valid,
  output logic                       displaced_returning,   // displaced entry was drained at the last edge
  output logic [63:0]                displaced_read,        // entry read from the eviction table
  output logic [63:0]                displaced_entry
);

  logic [1:0] dead;
  logic [1:0] same;
  logic       target;
  logic       evicting;
  logic       writing;

  // EVICTION CANDIDATE
  // Only the slot of the chain's eviction table can be displaced, so only that entry is kept whole. When the
  // deciding drain writes that slot, the displaced entry will be the one it writes.
  always_ff @(posedge clk) begin
    displaced_read <= drain_entry[drain_evict_table];
    displaced_returning <= drain_write[drain_evict_table] & drain_rewrite[drain_evict_table];
  end

  // SLOT STATE
  // A slot written at the last edge holds what that write left. A sweep write leaves an empty slot. A drain write
  // leaves an entry of another digest, because two drainable stash entries never share a digest, and that entry
  // is judged by its tag: written at the edge at which S changes, it can carry the tag that dies there.
  for (genvar t = 0; t < 2; t++) begin : g_slot
    logic read_dead;

    assign read_dead = ~drained_state[t][2] | (drained_state[t][1:0] == dead_tag);
    assign dead[t] = drained_cleared[t] | (drained_written[t] ? (last_write_data[62:61] == dead_tag) : read_dead);
    assign same[t] = ~drained_written[t] & ~drained_cleared[t] & ~read_dead & drained_match[t];
  end

  // TARGET
  // A slot holding the same digest comes first, so a flow never sits in both tables. Then an empty or dead slot,
  // table 0 first, and otherwise the entry in the chain's eviction table is displaced.
  always_comb begin
    if (same[0]) begin
      target = 1'b0;
    end else if (same[1]) begin
      target = 1'b1;
    end else if (dead[0]) begin
      target = 1'b0;
    end else if (dead[1]) begin
      target = 1'b1;
    end else begin
      target = drained_evict_table;
    end
  end

  assign evicting = ~|same & ~|dead;

  // OUTPUTS
  // An entry that died while it waited to drain leaves the stash without a write. Otherwise a write after the
  // epoch turn could land behind the sweep and come back to life two epochs later.
  assign writing = drain_active & (drained_tag != dead_tag);
  assign drain_write[0] = writing & ~target;
  assign drain_write[1] = writing & target;
  assign drain_data = {1'b1, drained_tag, drained_digest, drained_session, drained_slot[~target]};
  assign displaced_valid = writing & evicting;
  assign displaced_entry = displaced_returning ? last_write_data : displaced_read;

endmodule
