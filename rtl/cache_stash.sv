// Stash of promoted flows in flops, searched by every lookup and drained to the tables oldest first.
module cache_stash
  import hhm_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // SEARCH
  input  logic                    search_valid,
  input  logic [DIGEST_BITS-1:0]  search_digest,
  input  logic [EPOCH_BITS-1:0]   search_epoch,
  output logic                    search_found,
  output logic                    search_current,
  output logic [SESSION_BITS-1:0] search_session,

  // PROMOTION
  input  logic                    promote_valid,
  input  logic [DIGEST_BITS-1:0]  promote_digest,
  input  logic [INDEX_BITS-1:0]   promote_index0,
  input  logic [INDEX_BITS-1:0]   promote_index1,
  input  logic [EPOCH_BITS-1:0]   promote_epoch,
  input  logic [SESSION_BITS-1:0] promote_session,
  input  logic [DIGEST_BITS-1:0]  upcoming_digest,    // digest of a promotion in the next cycle
  output logic                    promote_drop,

  // DRAIN ISSUE
  input  logic [1:0]              lookup_read,
  input  logic [1:0][1:0]         lookup_bank,
  output logic                    drain_issue,
  output logic [INDEX_BITS-1:0]   drain_index0,
  output logic [INDEX_BITS-1:0]   drain_index1,

  // DRAIN DECISION
  output logic                    drain_active,
  output logic [DIGEST_BITS-1:0]  drain_digest,       // entry whose slots are being read
  output logic [DIGEST_BITS-1:0]  drained_digest,
  output logic [EPOCH_BITS-1:0]   drained_tag,
  output logic [SESSION_BITS-1:0] drained_session,
  output logic                    drain_evict_table,
  output logic                    drained_evict_table,
  input  logic                    displaced_valid,
  input  logic                    displaced_returning,
  input  logic [63:0]             displaced_read,
  input  logic [63:0]             displaced_entry,
  input  logic [63:0]             last_write_data,

  // EPOCH TURN
  input  logic                    epoch_turn,
  input  logic [EPOCH_BITS-1:0]   dying_tag
);

  localparam logic [2:0] LAST_MOVE = 3'd7;   // the eighth eviction of a chain loses its displaced entry

  function automatic logic live(input logic [EPOCH_BITS-1:0] entry_tag, input logic [EPOCH_BITS-1:0] epoch);
    return (entry_tag == epoch) | (entry_tag == epoch - 2'd1);
  endfunction

  // ENTRIES
  logic [DEPTH-1:0]        valid;
  logic [EPOCH_BITS-1:0]   tag [DEPTH];
  logic [DIGEST_BITS-1:0]  digest [DEPTH];
  logic [SESSION_BITS-1:0] session [DEPTH];
  logic [INDEX_BITS-1:0]   index0 [DEPTH];
  logic [INDEX_BITS-1:0]   index1 [DEPTH];
  logic [DEPTH-1:0]        evict_table;      // table whose slot the next eviction of this entry takes
  logic [2:0]              moves [DEPTH];    // evictions so far in this entry's chain
  logic [DEPTH-1:0]        older_than [DEPTH];

  logic [DEPTH-1:0]        search_match;
  logic [DEPTH-1:0]        search_match_current;

  logic [DEPTH-1:0]        promote_match;
  logic                    refresh;
  logic                    free_seen;
  logic [DEPTH-1:0]        first_free;
  logic                    spare;
  logic [DEPTH-1:0]        claim_hot;
  logic [DEPTH-1:0]        insert_hot;
  logic [DEPTH-1:0]        refresh_hot;

  logic [DEPTH-1:0]        candidate;
  logic [DEPTH-1:0]        pick;
  logic [INDEX_BITS-1:0]   pick_index0;
  logic [INDEX_BITS-1:0]   pick_index1;
  logic                    picked_valid;
  logic [DEPTH-1:0]        picked;
  logic [DEPTH-1:0]        stage_read;
  logic [DEPTH-1:0]        stage_decide;
  logic [2:0]              read_moves;
  logic [2:0]              drained_moves;
  logic                    drain_reading;

  logic [EPOCH_BITS-1:0]   stored_tag;
  logic [SESSION_BITS-1:0] stored_session;
  logic                    forward_match;
  logic                    forward;
  logic                    promote_copy;
  logic [DIGEST_BITS-1:0]  displaced_digest;
  logic [DEPTH-1:0]        displaced_copy;
  logic                    duplicate;
  logic                    dies;
  logic                    keep;
  logic [DEPTH-1:0]        keep_hot;
  logic [DEPTH-1:0]        invalidate;

  // SEARCH
  // Promotions and displaced entries never leave two copies of a digest that are live for one epoch, so the
  // session needs no priority pick.
  always_comb begin
    search_session = '0;
    for (int i = 0; i < DEPTH; i++) begin
      search_match[i] = search_valid & valid[i] & (digest[i] == search_digest) & live(tag[i], search_epoch);
      search_match_current[i] = search_match[i] & (tag[i] == search_epoch);
      search_session = search_session | ({SESSION_BITS{search_match[i]}} & session[i]);
    end
  end

  assign search_found = |search_match;
  assign search_current = |search_match_current;

  // PROMOTION
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      promote_match[i] = valid[i] & (digest[i] == promote_digest) & live(tag[i], promote_epoch);
    end
  end

  always_comb begin
    free_seen = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      first_free[i] = ~valid[i] & ~free_seen;
      free_seen = free_seen | ~valid[i];
    end
  end

  // One slot is held in reserve, so a new flow needs two free slots.
  assign spare = |(~valid & ~first_free);
  assign refresh = |promote_match;
  assign promote_drop = promote_valid & ~refresh & ~spare;
  assign claim_hot = first_free & {DEPTH{promote_valid}};
  assign insert_hot = claim_hot & {DEPTH{~refresh & spare}};
  assign refresh_hot = promote_match & {DEPTH{promote_valid}} & ~stage_decide;

  // DRAIN PICK
  // The oldest entry that is not draining already is picked a cycle ahead.
  assign candidate = valid & ~stage_read & ~stage_decide & ~(picked & {DEPTH{drain_issue}});

  always_comb begin
    pick_index0 = '0;
    pick_index1 = '0;
    for (int i = 0; i < DEPTH; i++) begin
      pick[i] = candidate[i] & ~|(candidate & older_than[i]);
      pick_index0 = pick_index0 | ({INDEX_BITS{pick[i]}} & index0[i]);
      pick_index1 = pick_index1 | ({INDEX_BITS{pick[i]}} & index1[i]);
    end
  end

  // A pick whose entry dies at the epoch turn is dropped, because a promotion can claim the freed slot at the next
  // edge, before the drain reads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_valid <= 1'b0;
      picked <= '0;
    end else begin
      picked_valid <= |(pick & ~invalidate);
      picked <= pick & ~invalidate;
    end
  end

  always_ff @(posedge clk) begin
    drain_index0 <= pick_index0;
    drain_index1 <= pick_index1;
  end

  // DRAIN ISSUE
  // The picked entry reads its two slots when the lookup leaves both banks free.
  assign drain_issue = picked_valid
                     & ~(lookup_read[0] & (drain_index0[8:7] == lookup_bank[0]))
                     & ~(lookup_read[1] & (drain_index1[8:7] == lookup_bank[1]));

  // DRAIN PIPELINE
  // A drain whose entry dies at its read edge or at the edge after it ends there: it writes nothing and no longer
  // holds the slot, which the epoch turn frees for the next promotion.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_read <= '0;
      stage_decide <= '0;
      drain_reading <= 1'b0;
      drain_active <= 1'b0;
    end else begin
      stage_read <= picked & {DEPTH{drain_issue}} & ~invalidate;
      stage_decide <= stage_read & ~invalidate;
      drain_reading <= drain_issue & ~|(picked & invalidate);
      drain_active <= drain_reading & ~|(stage_read & invalidate);
    end
  end

  always_comb begin
    drain_digest = '0;
    drain_evict_table = 1'b0;
    read_moves = '0;
    for (int i = 0; i < DEPTH; i++) begin
      drain_digest = drain_digest | ({DIGEST_BITS{stage_read[i]}} & digest[i]);
      drain_evict_table = drain_evict_table | (stage_read[i] & evict_table[i]);
      read_moves = read_moves | ({3{stage_read[i]}} & moves[i]);
    end
  end

  always_ff @(posedge clk) begin
    forward_match <= upcoming_digest == drain_digest;
  end

  always_ff @(posedge clk) begin
    if (drain_reading) begin
      drained_digest <= drain_digest;
      drained_evict_table <= drain_evict_table;
      drained_moves <= read_moves;
    end
  end

  // DRAINED TAG AND SESSION
  // Tag and session are read when the write is formed. A refresh at the write edge itself is carried by the
  // write, so the table copy is never older than the stash copy it replaces. Its digest is compared a cycle ahead,
  // and its tag needs no check because a draining entry is live for the epoch of any promotion that can meet it.
  always_comb begin
    stored_tag = '0;
    stored_session = '0;
    for (int i = 0; i < DEPTH; i++) begin
      stored_tag = stored_tag | ({EPOCH_BITS{stage_decide[i]}} & tag[i]);
      stored_session = stored_session | ({SESSION_BITS{stage_decide[i]}} & session[i]);
    end
  end

  assign forward = promote_valid & forward_match;
  assign drained_tag = forward ? promote_epoch : stored_tag;
  assign drained_session = forward ? promote_session : stored_session;

  // DISPLACED ENTRY
  // The displaced entry takes the drained entry's slot at the write edge. It is discarded when the stash holds its
  // digest with the same or a newer tag, or the promotion of this edge brings its digest, and lost when its chain
  // has used up its moves. An entry drained at the last edge has no other copy in the stash, so its compare is
  // skipped.
  assign displaced_digest = displaced_entry[60:15];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      displaced_copy[i] = valid[i]
                        & (digest[i] == displaced_read[60:15])
                        & ((tag[i] == displaced_read[62:61]) | (tag[i] == displaced_read[62:61] + 2'd1));
    end
  end

  assign promote_copy = displaced_returning ? (promote_digest == last_write_data[60:15])
                                             : (promote_digest == displaced_read[60:15]);
  assign duplicate = (~displaced_returning & |displaced_copy) | (promote_valid & ~promote_drop & promote_copy);
  assign dies = epoch_turn & (displaced_entry[62:61] == dying_tag);
  assign keep = displaced_valid & ~duplicate & ~dies & (drained_moves != LAST_MOVE);
  assign keep_hot = stage_decide & {DEPTH{keep}};

  // ENTRY UPDATE
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      invalidate[i] = epoch_turn & (tag[i] == dying_tag) & ~refresh_hot[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= insert_hot | keep_hot | (valid & ~stage_decide & ~invalidate);
    end
  end

  // A promotion writes its fields into the first free slot, and a drained entry's slot always takes the displaced
  // entry's fields, because neither slot holds anything afterwards unless its valid bit says so. Only the valid
  // bits wait for the duplicate checks.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (claim_hot[i]) begin
        digest[i] <= promote_digest;
        evict_table[i] <= 1'b0;
        moves[i] <= '0;
      end else if (stage_decide[i]) begin
        digest[i] <= displaced_digest;
        evict_table[i] <= ~drained_evict_table;
        moves[i] <= drained_moves + 3'd1;
      end

      // The displaced entry shares the evicted slot's index with the drained entry, so only its other index changes.
      if (claim_hot[i]) begin
        index0[i] <= promote_index0;
      end else if (stage_decide[i] & drained_evict_table) begin
        index0[i] <= displaced_entry[8:0];
      end

      if (claim_hot[i]) begin
        index1[i] <= promote_index1;
      end else if (stage_decide[i] & ~drained_evict_table) begin
        index1[i] <= displaced_entry[8:0];
      end

      if (claim_hot[i] | refresh_hot[i]) begin
        tag[i] <= promote_epoch;
        session[i] <= promote_session;
      end else if (stage_decide[i]) begin
        tag[i] <= displaced_entry[62:61];
        session[i] <= displaced_entry[14:9];
      end
    end
  end

  // AGE ORDER
  for (genvar i = 0; i < DEPTH; i++) begin : g_age_row
    assign older_than[i][i] = 1'b0;

    for (genvar j = i + 1; j < DEPTH; j++) begin : g_age_pair
      logic first_older;   // entry i was inserted before entry j

      always_ff @(posedge clk) begin
        if (claim_hot[j]) begin
          first_older <= 1'b1;
        end else if (claim_hot[i]) begin
          first_older <= 1'b0;
        end
      end

      assign older_than[j][i] = first_older;
      assign older_than[i][j] = ~first_older;
    end
  end

endmodule
