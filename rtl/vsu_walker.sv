// ============================================================================
// vsu_walker.sv
// Bucket walk, link chase and pair issue
// ============================================================================

module vsu_walker
  import vsu_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset,

  // Bucket store
  input  logic [1:0]             tile_closed,
  input  logic [23:0]            tile_threshold,
  input  logic [63:0]            head_valid,
  input  logic [63:0]            head_single,
  input  logic [1215:0]          head_word,
  input  logic [575:0]           tail_addr,
  output logic                   take_valid,
  output logic                   take_parity,
  output logic                   bucket_release_valid,
  output logic                   bucket_release_parity,
  output logic                   chase_parity,
  output logic                   chase_visit,
  output logic                   chase_use_head,
  output logic                   chase_bank,
  output logic [18:0]            chase_head_word,
  input  logic [18:0]            chase_word,
  output logic                   record_read,
  output logic                   record_parity,
  output logic [8:0]             record_addr,
  input  logic [511:0]           record_data,

  // Depth buffers
  input  logic [1535:0]          far_depth,
  output logic                   depth_release_valid,
  output logic                   depth_release_parity,
  output logic                   depth_read_valid,
  output logic                   depth_read_parity,
  output logic [4:0]             depth_read_subtile,

  // Pair pipeline
  output logic                   iss_valid,
  output logic                   iss_pending,
  output logic                   iss_tile_end,
  output logic                   iss_parity,
  output logic [4:0]             iss_subtile,
  output logic [127:0]           iss_record,
  output logic [11:0]            iss_threshold,
  input  logic                   credit_ok,
  input  logic                   sat_valid,
  input  logic                   sat_parity,
  input  logic [4:0]             sat_subtile,
  input  logic                   resid_done
);

  // Records held from the visit to the pop from the head
  localparam int QUEUE = 6;

  // Lowest set bit, with the OR of the bits below formed by doubling
  function automatic logic [31:0] lowest_one(input logic [31:0] bits);
    logic [31:0] below;
    below = bits << 1;
    for (int shift = 1; shift < 32; shift = shift * 2) below = below | (below << shift);
    return bits & ~below;
  endfunction

  function automatic logic [4:0] encode(input logic [31:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < 32; i++) if (onehot[i]) index = index | 5'(i);
    return index;
  endfunction

  // Tree of (any, several) pairs, shallower than clearing the lowest bit
  function automatic logic at_most_one(input logic [31:0] bits);
    logic [31:0] any;
    logic [31:0] several;
    any     = bits;
    several = '0;
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        several[i] = several[2*i] | several[2*i + 1] | (any[2*i] & any[2*i + 1]);
        any[i]     = any[2*i] | any[2*i + 1];
      end
    end
    return ~several[0];
  endfunction

  logic [31:0] saturated;
  logic [11:0] threshold_copy [2];

  // ==========================================================================
  // Link chase
  // ==========================================================================
  // One record is visited per cycle. The visited record comes either from
  // the link word just read or from the head of the next bucket. Heads are
  // fetched ahead in two steps (pick the lowest pending bucket, then select
  // its head) into a three-entry buffer, so a run of one-record buckets
  // still gives one visit per cycle.
  localparam int HEADS = 3;

  logic             running;
  logic             walk_parity;
  logic [31:0]      pending;
  logic             pick;
  logic             pick_valid;
  logic [31:0]      pick_onehot;
  logic [1:0]       heads_reserved;
  logic [28:0]      incoming;
  logic [HEADS-1:0] head_buffer_valid;
  logic [28:0]      head_buffer [HEADS];
  logic             use_head;
  logic             bank_q;
  logic [8:0]       current_tail;
  logic [2:0]       reserved;
  logic             room;
  logic             tile_start;
  logic             visit;
  logic             end_push;
  logic             visit_last;
  logic             consume;
  logic             first_single;
  logic [8:0]       first_tail;
  logic [18:0]      first_word;

  // A head buffer entry is {single, tail, word}
  assign {first_single, first_tail, first_word} = head_buffer[0];

  assign tile_start = ~running & tile_closed[walk_parity];
  assign visit      = running & room & (~use_head | head_buffer_valid[0]);
  assign end_push   = running & room & use_head & ~head_buffer_valid[0] & ~pick_valid & (pending == 32'd0);
  assign consume    = visit & use_head;
  assign visit_last = use_head ? first_single : (chase_word[8:0] == current_tail);
  assign pick       = running & (pending != 32'd0) & ((heads_reserved != 2'(HEADS)) | consume);

  // Head select, one OR tree per buffer and bit
  logic [28:0] incoming_even;
  logic [28:0] incoming_odd;

  for (genvar j = 0; j < 29; j++) begin : g_incoming
    logic [31:0] column_even;
    logic [31:0] column_odd;
    for (genvar b = 0; b < 32; b++) begin : g_bucket
      if (j < 19) begin : g_word
        assign column_even[b] = head_word[19*b + j];
        assign column_odd[b]  = head_word[19*(32 + b) + j];
      end else if (j < 28) begin : g_tail
        assign column_even[b] = tail_addr[9*b + j - 19];
        assign column_odd[b]  = tail_addr[9*(32 + b) + j - 19];
      end else begin : g_single
        assign column_even[b] = head_single[b];
        assign column_odd[b]  = head_single[32 + b];
      end
    end
    assign incoming_even[j] = |(pick_onehot & column_even);
    assign incoming_odd[j]  = |(pick_onehot & column_odd);
  end

  assign incoming = walk_parity ? incoming_odd : incoming_even;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      running           <= 1'b0;
      walk_parity       <= 1'b0;
      pending           <= '0;
      pick_valid        <= 1'b0;
      heads_reserved    <= '0;
      head_buffer_valid <= '0;
      use_head          <= 1'b1;
      bank_q            <= 1'b0;
    end else if (tile_start) begin
      running           <= 1'b1;
      pending           <= head_valid[32*walk_parity +: 32];
      pick_valid        <= 1'b0;
      heads_reserved    <= '0;
      head_buffer_valid <= '0;
      use_head          <= 1'b1;
    end else begin
      pick_valid     <= pick;
      heads_reserved <= heads_reserved + 2'(pick) - 2'(consume);
      if (pick) pending <= pending & ~lowest_one(pending);

      // Entries stay packed from index 0, a new head joins behind them
      for (int i = 0; i < HEADS; i++) begin
        logic kept;
        logic kept_before;
        kept        = consume ? ((i + 1 < HEADS) && head_buffer_valid[(i + 1) % HEADS]) : head_buffer_valid[i];
        kept_before = (i == 0) || (consume ? head_buffer_valid[i % HEADS] : head_buffer_valid[(i + HEADS - 1) % HEADS]);
        head_buffer_valid[i] <= kept | (pick_valid & kept_before);
      end

      if (end_push) begin
        running     <= 1'b0;
        walk_parity <= ~walk_parity;
      end else if (visit) begin
        use_head <= visit_last;
        bank_q   <= chase_word[8];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (pick) pick_onehot <= lowest_one(pending);
    if (consume) current_tail <= first_tail;

    for (int i = 0; i < HEADS; i++) begin
      logic kept;
      kept = consume ? ((i + 1 < HEADS) && head_buffer_valid[(i + 1) % HEADS]) : head_buffer_valid[i];
      if (kept) begin
        if (consume) head_buffer[i] <= head_buffer[(i + 1) % HEADS];
      end else begin
        head_buffer[i] <= incoming;
      end
    end
  end

  assign take_valid      = tile_start;
  assign take_parity     = walk_parity;
  assign chase_parity    = walk_parity;
  assign chase_visit     = visit;
  assign chase_use_head  = use_head;
  assign chase_bank      = bank_q;
  assign chase_head_word = first_word;

  // Threshold copied at the walk start
  always_ff @(posedge core_clk) begin
    if (tile_start) threshold_copy[walk_parity] <= tile_threshold[12*walk_parity +: 12];
  end

  // ==========================================================================
  // Record read
  // ==========================================================================
  logic       read_valid;
  logic       read_end;
  logic       read_parity;
  logic [8:0] read_addr;
  logic [9:0] read_footprint;

  always_ff @(posedge core_clk) begin
    if (core_reset) read_valid <= 1'b0;
    else            read_valid <= visit | end_push;
  end

  always_ff @(posedge core_clk) begin
    read_end       <= end_push;
    read_parity    <= walk_parity;
    read_addr      <= chase_word[8:0];
    read_footprint <= chase_word[18:9];
  end

  assign record_read           = read_valid & ~read_end;
  assign record_parity         = read_parity;
  assign record_addr           = read_addr;
  assign bucket_release_valid  = read_valid & read_end;
  assign bucket_release_parity = read_parity;

  // ==========================================================================
  // Record fetch and mask
  // ==========================================================================
  logic         fetch_valid;
  logic         fetch_end;
  logic         fetch_parity;
  logic         fetch_bank;
  logic [9:0]   fetch_footprint;
  logic [127:0] fetch_record;

  always_ff @(posedge core_clk) begin
    if (core_reset) fetch_valid <= 1'b0;
    else            fetch_valid <= read_valid;
  end

  always_ff @(posedge core_clk) begin
    fetch_end       <= read_end;
    fetch_parity    <= read_parity;
    fetch_bank      <= read_addr[8];
    fetch_footprint <= read_footprint;
  end

  assign fetch_record = record_data[128*{fetch_parity, fetch_bank} +: 128];

  // Subtiles of the box in front of the opaque depth
  logic        mask_valid;
  logic        mask_end;
  logic        mask_parity;
  logic [23:0] mask_depth;
  logic [9:0]  mask_footprint;
  logic [31:0] mask_nearer;

  always_ff @(posedge core_clk) begin
    if (core_reset) mask_valid <= 1'b0;
    else            mask_valid <= fetch_valid;
  end

  always_ff @(posedge core_clk) begin
    mask_end       <= fetch_end;
    mask_parity    <= fetch_parity;
    mask_depth     <= fetch_record[REC_DEPTH +: 24];
    mask_footprint <= fetch_footprint;
  end

  // Both buffers are compared and the result selected, which keeps the
  // parity select off the wide far bus.
  logic [31:0] nearer_even;
  logic [31:0] nearer_odd;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      nearer_even[k] = depth_less(mask_depth, far_depth[24*k +: 24]);
      nearer_odd[k]  = depth_less(mask_depth, far_depth[24*(32 + k) +: 24]);
    end
  end

  assign mask_nearer = mask_parity ? nearer_odd : nearer_even;

  // ==========================================================================
  // Queue
  // ==========================================================================
  // An entry is written when its record arrives and committed a cycle later
  // with its mask. It stays until the head pops it, and the record goes to
  // the pair pipeline straight from the entry. Pointers are one-hot to keep
  // the select fanout low.
  logic [127:0]     entry_record [QUEUE];
  logic [31:0]      entry_mask   [QUEUE];
  logic             entry_end    [QUEUE];
  logic             entry_parity [QUEUE];
  logic [QUEUE-1:0] write_select;
  logic [QUEUE-1:0] mask_select;
  logic [QUEUE-1:0] read_select;
  logic [QUEUE-1:0] next_select;
  logic [2:0]       waiting;
  logic             head_load;
  logic [33:0]      entry_at_read;
  logic [33:0]      entry_at_next;

  assign next_select = {read_select[QUEUE-2:0], read_select[QUEUE-1]};

  always_ff @(posedge core_clk) begin
    mask_select <= write_select;
    for (int i = 0; i < QUEUE; i++) begin
      if (fetch_valid && write_select[i]) begin
        entry_record[i] <= fetch_record;
        entry_end[i]    <= fetch_end;
        entry_parity[i] <= fetch_parity;
      end
      if (mask_valid && mask_select[i])
        entry_mask[i] <= mask_end ? 32'd0 : footprint_mask(mask_footprint) & mask_nearer;
    end
  end

  // {end, parity, mask} of the entry under the head and of the one after it
  always_comb begin
    iss_record    = '0;
    entry_at_read = '0;
    entry_at_next = '0;
    for (int i = 0; i < QUEUE; i++) begin
      iss_record    = iss_record    | ({128{read_select[i]}} & entry_record[i]);
      entry_at_read = entry_at_read | ({34{read_select[i]}}  & {entry_end[i], entry_parity[i], entry_mask[i]});
      entry_at_next = entry_at_next | ({34{next_select[i]}}  & {entry_end[i], entry_parity[i], entry_mask[i]});
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================
  // The issue stage works from the head register, so the subtile pick starts
  // straight from flops.
  typedef enum logic [1:0] {
    ISSUE_RUN  = 2'd0,
    ISSUE_MARK = 2'd1,
    ISSUE_WAIT = 2'd2
  } issue_state_t;

  issue_state_t issue_state;
  logic         issue_parity;
  logic         head_valid_q;
  logic [31:0]  head_mask;
  logic         head_end;
  logic         head_parity;
  logic         head_pop;
  logic [31:0]  available;
  logic [31:0]  chosen;
  logic         issue_pair;
  logic         skip_record;
  logic         reach_end;
  logic         issue_marker;

  assign available    = head_mask & ~saturated;
  assign chosen       = lowest_one(available);

  assign issue_pair   = (issue_state == ISSUE_RUN) & head_valid_q & ~head_end & (available != 32'd0) & credit_ok;
  assign skip_record  = (issue_state == ISSUE_RUN) & head_valid_q & ~head_end & (available == 32'd0);
  assign reach_end    = (issue_state == ISSUE_RUN) & head_valid_q & head_end;
  assign issue_marker = (issue_state == ISSUE_MARK) & credit_ok;

  assign head_pop  = skip_record | (issue_pair & at_most_one(available)) |
                     ((issue_state == ISSUE_WAIT) & resid_done);
  assign head_load = (waiting != 3'd0) & (~head_valid_q | head_pop);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      issue_state  <= ISSUE_RUN;
      issue_parity <= 1'b0;
      head_valid_q <= 1'b0;
      write_select <= QUEUE'(1);
      read_select  <= QUEUE'(1);
      waiting      <= '0;
    end else begin
      case (issue_state)
        ISSUE_RUN:  if (reach_end)    issue_state <= ISSUE_MARK;
        ISSUE_MARK: if (issue_marker) issue_state <= ISSUE_WAIT;
        ISSUE_WAIT: if (resid_done) begin
          issue_state  <= ISSUE_RUN;
          issue_parity <= ~issue_parity;
        end
        default:                      issue_state <= ISSUE_RUN;
      endcase

      if (head_load)     head_valid_q <= 1'b1;
      else if (head_pop) head_valid_q <= 1'b0;

      if (fetch_valid) write_select <= {write_select[QUEUE-2:0], write_select[QUEUE-1]};
      if (head_pop)    read_select  <= next_select;
      waiting <= waiting + 3'(mask_valid) - 3'(head_load);
    end
  end

  // An empty head loads the entry under the read pointer, a popping head the
  // entry after it.
  always_ff @(posedge core_clk) begin
    if (head_load)
      {head_end, head_parity, head_mask} <= head_valid_q ? entry_at_next : entry_at_read;
    else if (issue_pair)
      head_mask <= head_mask & ~chosen;
  end

  // Occupancy, counted from the visit to the pop from the head. Both
  // outcomes are formed ahead of the late pop, which only selects.
  logic [2:0] reserved_kept;
  logic [2:0] reserved_popped;

  assign reserved_kept   = reserved + 3'(visit | end_push);
  assign reserved_popped = reserved_kept - 3'd1;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reserved <= '0;
      room     <= 1'b1;
    end else begin
      reserved <= head_pop ? reserved_popped : reserved_kept;
      room     <= head_pop ? (reserved_popped < 3'(QUEUE)) : (reserved_kept < 3'(QUEUE));
    end
  end

  assign iss_valid          = issue_pair;
  assign iss_pending        = head_valid_q | (issue_state == ISSUE_MARK);
  assign iss_tile_end       = issue_marker;
  assign iss_parity         = issue_parity;
  assign iss_subtile        = encode(chosen);
  assign iss_threshold      = threshold_copy[issue_parity];

  assign depth_read_valid   = issue_pair;
  assign depth_read_parity  = issue_parity;
  assign depth_read_subtile = iss_subtile;

  assign depth_release_valid  = reach_end;
  assign depth_release_parity = issue_parity;

  // ==========================================================================
  // Saturated flags
  // ==========================================================================
  // Only the issued tile can saturate a subtile, because the next tile
  // issues after resid_done and so after the last pulse of this one. The
  // flags therefore belong to the issued tile and clear at its end.
  always_ff @(posedge core_clk) begin
    if (core_reset || (issue_state == ISSUE_WAIT && resid_done)) saturated <= '0;
    else if (sat_valid) saturated[sat_subtile] <= 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always @(posedge core_clk) begin
    if (!core_reset) begin
      assert (!((iss_valid || iss_tile_end) && !credit_ok))
        else $error("issue without credit");
      assert (!(iss_valid && iss_tile_end))
        else $error("pair and tile end issued together");
      assert (!((iss_valid || iss_tile_end) && !iss_pending))
        else $error("issue without a pending head or marker");
      assert (!(iss_valid && saturated[iss_subtile]))
        else $error("pair issued on saturated subtile %0d", iss_subtile);
      assert (!(sat_valid && sat_parity != issue_parity))
        else $error("saturation reported for a tile that is not issued");
      assert (!(head_valid_q && head_parity != issue_parity))
        else $error("queue head belongs to another tile");
      assert (!(resid_done && issue_state != ISSUE_WAIT))
        else $error("residual reads reported outside a tile end");
      assert (!(mask_valid && !mask_end && (footprint_mask(mask_footprint) & mask_nearer) == 32'd0))
        else $error("stored record has no visible subtile");
      assert (reserved <= 3'(QUEUE))
        else $error("walker queue overrun");
    end
  end

endmodule
