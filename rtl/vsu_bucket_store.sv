// ============================================================================
// vsu_bucket_store.sv
// Bucket lists of two tile buffers
// ============================================================================

module vsu_bucket_store
  import vsu_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_reset,

  // Intake
  output logic [1:0]    bucket_free,
  input  logic          open_valid,
  input  logic          open_parity,
  input  logic          append_valid,
  input  logic          append_parity,
  input  logic [4:0]    append_bucket,
  input  logic [8:0]    append_addr,
  input  logic [9:0]    append_footprint,
  input  logic [127:0]  append_record,
  input  logic          lookup_parity,
  input  logic [4:0]    lookup_bucket,
  input  logic          close_valid,
  input  logic          close_parity,
  input  logic [11:0]   close_threshold,

  // Tile hand-over to the walker, buffer p and bucket b at index 32p + b
  output logic [1:0]    tile_closed,
  output logic [23:0]   tile_threshold,
  output logic [63:0]   head_valid,
  output logic [63:0]   head_single,
  output logic [1215:0] head_word,
  output logic [575:0]  tail_addr,
  input  logic          take_valid,
  input  logic          take_parity,
  input  logic          release_valid,
  input  logic          release_parity,

  // Link chase
  input  logic          chase_parity,
  input  logic          chase_visit,
  input  logic          chase_use_head,
  input  logic          chase_bank,
  input  logic [18:0]   chase_head_word,
  output logic [18:0]   chase_word,

  // Record read, data one cycle after the request, bank j of buffer p at
  // index 2p + j
  input  logic          record_read,
  input  logic          record_parity,
  input  logic [8:0]    record_addr,
  output logic [511:0]  record_data
);

  typedef enum logic [1:0] {
    BUF_FREE    = 2'd0,
    BUF_FILLING = 2'd1,
    BUF_CLOSED  = 2'd2,
    BUF_WALKING = 2'd3
  } buffer_state_t;

  buffer_state_t buffer_state [2];
  logic [11:0]   threshold_q  [2];
  logic [18:0]   chain_word   [2];

  // ==========================================================================
  // Buffer states
  // ==========================================================================
  for (genvar p = 0; p < 2; p++) begin : g_state
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        buffer_state[p] <= BUF_FREE;
      end else begin
        case (buffer_state[p])
          BUF_FREE:    if (open_valid && open_parity == 1'(p))       buffer_state[p] <= BUF_FILLING;
          BUF_FILLING: if (close_valid && close_parity == 1'(p))     buffer_state[p] <= BUF_CLOSED;
          BUF_CLOSED:  if (take_valid && take_parity == 1'(p))       buffer_state[p] <= BUF_WALKING;
          BUF_WALKING: if (release_valid && release_parity == 1'(p)) buffer_state[p] <= BUF_FREE;
          default:                                                   buffer_state[p] <= BUF_FREE;
        endcase
      end
    end

    always_ff @(posedge core_clk) begin
      if (close_valid && close_parity == 1'(p)) threshold_q[p] <= close_threshold;
    end

    assign bucket_free[p]             = (buffer_state[p] == BUF_FREE);
    assign tile_closed[p]             = (buffer_state[p] == BUF_CLOSED);
    assign tile_threshold[12*p +: 12] = threshold_q[p];

    always @(posedge core_clk) begin
      if (!core_reset) begin
        assert (!(open_valid && open_parity == 1'(p) && buffer_state[p] != BUF_FREE))
          else $error("bucket buffer %0d opened while busy", p);
        assert (!(append_valid && append_parity == 1'(p) && buffer_state[p] != BUF_FILLING))
          else $error("record appended to bucket buffer %0d outside its tile", p);
        assert (!(close_valid && close_parity == 1'(p) && buffer_state[p] != BUF_FILLING))
          else $error("bucket buffer %0d closed while not filling", p);
        assert (!(take_valid && take_parity == 1'(p) && buffer_state[p] != BUF_CLOSED))
          else $error("bucket buffer %0d taken while not closed", p);
        assert (!(release_valid && release_parity == 1'(p) && buffer_state[p] != BUF_WALKING))
          else $error("bucket buffer %0d released while not walked", p);
      end
    end
  end

  // ==========================================================================
  // Heads and tails
  // ==========================================================================
  // Every bucket decodes its own write, so no enable depends on a lookup.
  for (genvar p = 0; p < 2; p++) begin : g_head_buffer
    for (genvar b = 0; b < 32; b++) begin : g_head
      logic        hit;
      logic        valid_q;
      logic        single_q;
      logic [18:0] word_q;
      logic [8:0]  tail_q;

      assign hit = append_valid & (append_parity == 1'(p)) & (append_bucket == 5'(b));

      always_ff @(posedge core_clk) begin
        if (core_reset || (open_valid && open_parity == 1'(p))) valid_q <= 1'b0;
        else if (hit)                                           valid_q <= 1'b1;
      end

      // A bucket of a single record has its head equal to its tail
      always_ff @(posedge core_clk) begin
        if (hit) begin
          single_q <= ~valid_q;
          tail_q   <= append_addr;
          if (!valid_q) word_q <= {append_footprint, append_addr};
        end
      end

      assign head_valid[32*p + b]           = valid_q;
      assign head_single[32*p + b]          = single_q;
      assign head_word[19*(32*p + b) +: 19] = word_q;
      assign tail_addr[9*(32*p + b) +: 9]   = tail_q;
    end
  end

  // The bucket of a record is decoded two stages ahead of its append and
  // looked up one stage ahead, with the append of that cycle forwarded.
  logic [63:0] lookup_select;
  logic        lookup_parity_q;
  logic [4:0]  lookup_bucket_q;
  logic        lookup_hit;
  logic [8:0]  lookup_tail;
  logic        append_linked;
  logic [8:0]  append_tail;

  always_ff @(posedge core_clk) begin
    lookup_select   <= 64'd1 << {lookup_parity, lookup_bucket};
    lookup_parity_q <= lookup_parity;
    lookup_bucket_q <= lookup_bucket;
  end

  assign lookup_hit = append_valid & (append_parity == lookup_parity_q) & (append_bucket == lookup_bucket_q);

  for (genvar j = 0; j < 9; j++) begin : g_lookup_tail
    logic [63:0] column;
    for (genvar i = 0; i < 64; i++) begin : g_bucket
      assign column[i] = tail_addr[9*i + j];
    end
    assign lookup_tail[j] = |(lookup_select & column);
  end

  always_ff @(posedge core_clk) begin
    append_linked <= lookup_hit | (|(lookup_select & head_valid));
    append_tail   <= lookup_hit ? append_addr : lookup_tail;
  end

  // ==========================================================================
  // Memories
  // ==========================================================================
  for (genvar p = 0; p < 2; p++) begin : g_buffer
    logic             walked;
    logic             link_write;
    logic [8:0]       other_addr;
    logic [8:0]       link_addr;
    logic [1:0][31:0] link_rdata;

    assign walked = (buffer_state[p] == BUF_WALKING);

    // Link chase: the next address passes the bank select and this one mux
    // only, every other source is settled from flops a cycle ahead.
    assign chain_word[p] = chase_bank ? link_rdata[1][18:0] : link_rdata[0][18:0];
    assign other_addr    = walked ? chase_head_word[8:0] : append_tail;
    assign link_addr     = (walked && !chase_use_head) ? chain_word[p][8:0] : other_addr;
    assign link_write    = ~walked & append_valid & append_linked & (append_parity == 1'(p));

    for (genvar j = 0; j < 2; j++) begin : g_link
      logic enable;

      assign enable = (walked ? chase_visit : link_write) & (link_addr[8] == 1'(j));

      vsu_ram_256x32 link_ram (
        .clk    (core_clk),
        .enable (enable),
        .write  (~walked),
        .addr   (link_addr[7:0]),
        .wdata  ({13'd0, append_footprint, append_addr}),
        .rdata  (link_rdata[j])
      );
    end

    for (genvar j = 0; j < 2; j++) begin : g_record
      logic read_here;
      logic write_here;

      assign read_here  = record_read & (record_parity == 1'(p)) & (record_addr[8] == 1'(j));
      assign write_here = append_valid & (append_parity == 1'(p)) & (append_addr[8] == 1'(j));

      vsu_ram_256x128 record_ram (
        .clk    (core_clk),
        .enable (read_here | write_here),
        .write  (write_here & ~read_here),
        .addr   (read_here ? record_addr[7:0] : append_addr[7:0]),
        .wdata  (append_record),
        .rdata  (record_data[128*(2*p + j) +: 128])
      );

      always @(posedge core_clk) begin
        if (!core_reset) assert (!(read_here && write_here))
          else $error("record bank %0d of buffer %0d read and written together", j, p);
      end
    end

    logic [25:0] link_unused;
    assign link_unused = {link_rdata[1][31:19], link_rdata[0][31:19]};

    always @(posedge core_clk) begin
      if (!core_reset) begin
        assert (!(walked && append_valid && append_parity == 1'(p)))
          else $error("link banks of buffer %0d written while walked", p);
        assert (!(chase_visit && chase_parity == 1'(p) && !walked))
          else $error("link chase on buffer %0d outside its walk", p);
      end
    end
  end

  assign chase_word = chase_use_head ? chase_head_word :
                      chase_parity   ? chain_word[1] : chain_word[0];

endmodule
