// ============================================================================
// vsu_out.sv
// Output queue, credits and east edge registers
// ============================================================================

module vsu_out (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        core_open,
  input  logic        scan_en,

  // one slot issued: pair, tile-end marker or residual read
  input  logic        slot_issue,
  output logic        credit_ok,

  // W stage
  input  logic        w_valid,
  input  logic        w_pair,
  input  logic [4:0]  w_subtile,
  input  logic [15:0] w_id,
  input  logic [95:0] w_beat_value,
  input  logic [7:0]  w_changed,

  output logic        tile_sent,

  // east port
  output logic        bl_valid,
  input  logic        bl_ready,
  output logic        bl_kind,
  output logic        bl_last,
  output logic [4:0]  bl_subtile,
  output logic [15:0] bl_id,
  output logic [95:0] bl_weight
);

  // A slot holds its credit from issue until its beat leaves the east
  // register, or until W for a suppressed pair. Issue to departure is 12
  // cycles, so 12 beats of room keep one issue per cycle with bl_ready high.
  // With 4 lanes a pair takes two cycles, and the credit is withheld in the
  // cycle after each issue, which the pair's second half takes.
  localparam bit SPACED = vsu_pkg::LANES < 8;
  localparam int QUEUE_DEPTH = 11;
  localparam int CAPACITY    = QUEUE_DEPTH + 1;
  localparam int BEAT_WIDTH  = 1 + 1 + 5 + 16 + 96;

  // --------------------------------------------------------------------------
  // Beat from W
  // --------------------------------------------------------------------------

  logic                  push;
  logic                  suppress;
  logic [BEAT_WIDTH-1:0] w_beat;

  assign push     = w_valid & (~w_pair | (|w_changed));
  assign suppress = w_valid & w_pair & ~(|w_changed);
  assign w_beat   = {~w_pair,
                     ~w_pair & (w_subtile == 5'd31),
                     w_subtile,
                     w_pair ? w_id : 16'd0,
                     w_beat_value};

  // --------------------------------------------------------------------------
  // Queue control
  // --------------------------------------------------------------------------

  logic       out_valid;
  logic       out_last;
  logic       transfer;
  logic       out_free;
  logic [3:0] queue_count;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic       queue_empty;
  logic       bypass;
  logic       load_out;
  logic       queue_write;
  logic       queue_read;

  assign bl_valid    = out_valid & core_open;
  assign transfer    = bl_valid & bl_ready;
  assign out_free    = ~out_valid | transfer;
  assign queue_empty = queue_count == 4'd0;
  assign bypass      = push & queue_empty & out_free;
  assign load_out    = out_free & (push | ~queue_empty);
  assign queue_write = push & ~bypass;
  assign queue_read  = out_free & ~queue_empty;

  function automatic logic [3:0] next_pointer(input logic [3:0] pointer);
    return (pointer == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : pointer + 4'd1;
  endfunction

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      out_valid     <= 1'b0;
      queue_count   <= 4'd0;
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
    end else begin
      if (load_out)
        out_valid <= 1'b1;
      else if (transfer)
        out_valid <= 1'b0;
      if (queue_write)
        write_pointer <= next_pointer(write_pointer);
      if (queue_read)
        read_pointer <= next_pointer(read_pointer);
      queue_count <= queue_count + 4'(queue_write) - 4'(queue_read);
    end
  end

  // --------------------------------------------------------------------------
  // Queue storage
  // --------------------------------------------------------------------------

  logic [BEAT_WIDTH-1:0] entry [QUEUE_DEPTH];

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic clk_entry;

    // The gate opens on every push to this slot, bypass or not, so its enable does not wait
    // for bl_ready. A bypassed beat lands in a free slot that is never read.
    vsu_clock_gate u_gate_entry (
      .clk         (core_clk),
      .enable      (push && write_pointer == 4'(index)),
      .test_enable (scan_en),
      .gclk        (clk_entry)
    );

    logic [BEAT_WIDTH-1:0] beat;

    always_ff @(posedge clk_entry)
      beat <= w_beat;

    assign entry[index] = beat;
  end

  // --------------------------------------------------------------------------
  // East edge registers
  // --------------------------------------------------------------------------

  logic clk_out;

  vsu_clock_gate u_gate_out (
    .clk         (core_clk),
    .enable      (load_out),
    .test_enable (scan_en),
    .gclk        (clk_out)
  );

  always_ff @(posedge clk_out) begin
    {bl_kind, out_last, bl_subtile, bl_id, bl_weight} <= queue_empty ? w_beat : entry[read_pointer];
  end

  assign bl_last = out_last;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      tile_sent <= 1'b0;
    else
      tile_sent <= transfer & out_last;
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  logic [3:0] reserved;
  logic [3:0] reserved_next;

  assign reserved_next = reserved + 4'(slot_issue) - 4'(suppress) - 4'(transfer);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reserved  <= 4'd0;
      credit_ok <= 1'b0;
    end else begin
      reserved  <= reserved_next;
      credit_ok <= (reserved_next < 4'(CAPACITY)) & ~(SPACED & slot_issue);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (!core_reset) begin
      assert (!(slot_issue && !credit_ok))
        else $error("vsu_out: slot issued without credit");
      assert (!(queue_write && queue_count == 4'(QUEUE_DEPTH)))
        else $error("vsu_out: queue overflow");
    end
  end

endmodule
