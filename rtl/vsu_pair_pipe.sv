// ============================================================================
// vsu_pair_pipe.sv
// Pair pipeline from R1 to the east port
// ============================================================================

module vsu_pair_pipe (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         core_open,
  input  logic         scan_en,

  input  logic         iss_valid,
  input  logic         iss_pending,
  input  logic         iss_tile_end,
  input  logic         iss_parity,
  input  logic [4:0]   iss_subtile,
  input  logic [127:0] iss_record,
  input  logic [11:0]  iss_threshold,

  input  logic [191:0] r1_pix_depth,

  output logic         credit_ok,
  output logic         sat_valid,
  output logic         sat_parity,
  output logic [4:0]   sat_subtile,
  output logic         resid_done,
  output logic         tile_sent,

  output logic         bl_valid,
  input  logic         bl_ready,
  output logic         bl_kind,
  output logic         bl_last,
  output logic [4:0]   bl_subtile,
  output logic [15:0]  bl_id,
  output logic [95:0]  bl_weight
);

  // With 8 lanes a pair is one slot, one lane per pixel of the 4x2 subtile.
  // With 4 lanes a pair is two slots in consecutive cycles: half 0 takes
  // pixels 0-3 (row 0) and half 1 pixels 4-7 (row 1), lane k taking column k
  // in both. The output queue withholds its credit in the cycle after each
  // issue, so the walker and the residual reads leave that cycle to half 1.
  localparam int LANES  = vsu_pkg::LANES;
  localparam int HALVES = 8 / LANES;

  if (LANES != 8 && LANES != 4) begin : g_lanes_check
    $error("vsu_pair_pipe: LANES = %0d is not supported, only 4 or 8", LANES);
  end

  // --------------------------------------------------------------------------
  // Slot pipeline
  // --------------------------------------------------------------------------

  // Index 0 is R1 and index 9 is W. A pair issued in cycle t is in stage S
  // in cycle t + 1 + S.
  localparam int R1 = 0;
  localparam int A1 = 1;
  localparam int A2 = 2;
  localparam int A3 = 3;
  localparam int P1 = 4;
  localparam int P2 = 5;
  localparam int E1 = 6;
  localparam int E2 = 7;
  localparam int U  = 8;
  localparam int W  = 9;
  localparam int STAGES = 10;

  logic                    resid_issue;
  logic                    resid_busy;
  logic                    resid_parity;
  logic [4:0]              resid_subtile;

  logic                    issue_slot;
  logic                    enter_second;
  logic                    enter_slot;
  logic [STAGES-1:0]       slot_valid;
  logic [STAGES-1:0]       slot_half;
  logic [STAGES-1:0]       slot_pair;
  logic [STAGES-1:0]       slot_parity;
  logic [STAGES-1:0][4:0]  slot_subtile;
  logic [STAGES-1:0][15:0] slot_id;

  assign issue_slot = iss_valid | resid_issue;

  // Half 1 follows half 0 into R1 one cycle later, with its pair, parity,
  // subtile and ID copied from R1
  assign enter_second = (HALVES == 2) & slot_valid[R1] & ~slot_half[R1];
  assign enter_slot   = issue_slot | enter_second;

  // The gate opens whenever a slot may issue, from flops of the walker and the
  // residual sequencer rather than from the issue decision, which arrived too late for
  // the gate's early clock (-49 ps after the tree, run c5). A cycle with no slot shifts
  // zeros through slot_valid, as a closed gate would leave it.
  logic clk_control;

  vsu_clock_gate u_gate_control (
    .clk         (core_clk),
    .enable      (core_reset | iss_pending | resid_busy | (|slot_valid)),
    .test_enable (scan_en),
    .gclk        (clk_control)
  );

  always_ff @(posedge clk_control) begin
    if (core_reset) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= {slot_valid[STAGES-2:0], enter_slot};
    end
  end

  always_ff @(posedge clk_control) begin
    slot_half    <= {slot_half[STAGES-2:0], enter_second};
    slot_pair    <= {slot_pair[STAGES-2:0], enter_second ? slot_pair[R1] : iss_valid};
    slot_parity  <= {slot_parity[STAGES-2:0], enter_second ? slot_parity[R1]
                                            : iss_valid    ? iss_parity : resid_parity};
    slot_subtile <= {slot_subtile[STAGES-2:0], enter_second ? slot_subtile[R1]
                                             : iss_valid    ? iss_subtile : resid_subtile};
    slot_id      <= {slot_id[STAGES-2:0], enter_second ? slot_id[R1] : iss_record[127:112]};
  end

  // The axis works once a pair, on its first slot, and holds its results
  // while half 1 follows
  logic [STAGES-1:0] slot_has_pair;
  logic [STAGES-1:0] slot_first_pair;
  assign slot_has_pair   = slot_valid & slot_pair;
  assign slot_first_pair = slot_has_pair & ~slot_half;

  // --------------------------------------------------------------------------
  // Tile threshold
  // --------------------------------------------------------------------------

  logic [1:0][11:0] threshold;
  logic [11:0]      e2_threshold;

  always_ff @(posedge clk_control) begin
    if (iss_valid || iss_tile_end)
      threshold[iss_parity] <= iss_threshold;
    e2_threshold <= threshold[slot_parity[E1]];
  end

  // --------------------------------------------------------------------------
  // Forward selects
  // --------------------------------------------------------------------------

  // Each lane registers its own copy one stage ahead. A residual read never
  // writes and is a destination only. Slots of different halves hold
  // different pixels and never forward to each other, so with 4 lanes
  // e2_matches_u is never set: consecutive slots are always of different
  // halves.
  logic e1_matches_u;
  logic e1_matches_w;
  logic e2_matches_u;

  assign e1_matches_u = slot_valid[E1] & slot_has_pair[U] & (slot_half[E1] == slot_half[U])
                      & (slot_subtile[E1] == slot_subtile[U]) & (slot_parity[E1] == slot_parity[U]);
  assign e1_matches_w = slot_valid[E1] & slot_has_pair[W] & (slot_half[E1] == slot_half[W])
                      & (slot_subtile[E1] == slot_subtile[W]) & (slot_parity[E1] == slot_parity[W]);
  assign e2_matches_u = slot_valid[E2] & slot_has_pair[U] & (slot_half[E2] == slot_half[U])
                      & (slot_subtile[E2] == slot_subtile[U]) & (slot_parity[E2] == slot_parity[U]);

  // --------------------------------------------------------------------------
  // Axis
  // --------------------------------------------------------------------------

  logic [23:0]      r1_depth;
  logic [1:0][26:0] a2_cross_factor;
  logic [3:0][15:0] a2_dx_magnitude;
  logic [7:0]       a2_cross_negative;
  logic [4:0]       a2_cross_shift;
  logic [3:0][45:0] p1_column_term;
  logic [1:0][45:0] p1_row_term;
  logic [7:0]       p1_opacity;

  vsu_axis u_axis (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .load_r1           (iss_valid),
    .load_a1           (slot_first_pair[R1]),
    .load_a2           (slot_first_pair[A1]),
    .load_a3           (slot_first_pair[A2]),
    .load_p1           (slot_first_pair[A3]),
    .iss_record        (iss_record[111:0]),
    .iss_subtile       (iss_subtile),
    .r1_depth          (r1_depth),
    .a2_cross_factor   (a2_cross_factor),
    .a2_dx_magnitude   (a2_dx_magnitude),
    .a2_cross_negative (a2_cross_negative),
    .a2_cross_shift    (a2_cross_shift),
    .p1_column_term    (p1_column_term),
    .p1_row_term       (p1_row_term),
    .p1_opacity        (p1_opacity)
  );

  logic [7:0] p2_opacity;

  always_ff @(posedge clk_control) begin
    p2_opacity <= p1_opacity;
  end

  // --------------------------------------------------------------------------
  // Transmittance store
  // --------------------------------------------------------------------------

  logic [103:0] e2_stored;
  logic [103:0] w_word;

  vsu_trans_store u_trans_store (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .e1_read       (slot_valid[E1]),
    .e1_parity     (slot_parity[E1]),
    .e1_subtile    (slot_subtile[E1]),
    .e2_stored     (e2_stored),
    .w_write       (slot_has_pair[W]),
    .w_release     (slot_valid[W] & ~slot_pair[W]),
    .w_half        (slot_half[W]),
    .w_parity      (slot_parity[W]),
    .w_subtile     (slot_subtile[W]),
    .w_word        (w_word),
    .iss_tile_end  (iss_tile_end),
    .iss_parity    (iss_parity),
    .credit_ok     (credit_ok),
    .resid_issue   (resid_issue),
    .resid_busy    (resid_busy),
    .resid_parity  (resid_parity),
    .resid_subtile (resid_subtile),
    .resid_done    (resid_done)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [LANES-1:0][11:0] w_transmittance;
  logic [LANES-1:0]       w_done;
  logic [LANES-1:0][11:0] w_beat_value;
  logic [LANES-1:0]       w_changed;

  // Lane k evaluates pixel k + LANES * half. The row inputs and the pixel's
  // own depth, sign and stored word are selected by the half of the slot in
  // the stage that takes them; the column inputs are the same for both
  // halves.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [23:0] r1_lane_depth;
    logic [26:0] a2_lane_cross_factor;
    logic        a2_lane_cross_negative;
    logic [45:0] p1_lane_row_term;
    logic [12:0] e2_lane_stored;

    if (HALVES == 1) begin : g_whole
      assign r1_lane_depth          = r1_pix_depth[24*lane +: 24];
      assign a2_lane_cross_factor   = a2_cross_factor[lane / 4];
      assign a2_lane_cross_negative = a2_cross_negative[lane];
      assign p1_lane_row_term       = p1_row_term[lane / 4];
      assign e2_lane_stored         = e2_stored[13*lane +: 13];
    end else begin : g_halves
      assign r1_lane_depth          = slot_half[R1] ? r1_pix_depth[24*(lane + 4) +: 24]
                                                    : r1_pix_depth[24*lane +: 24];
      assign a2_lane_cross_factor   = a2_cross_factor[slot_half[A2]];
      assign a2_lane_cross_negative = a2_cross_negative[{slot_half[A2], 2'(lane)}];
      assign p1_lane_row_term       = p1_row_term[slot_half[P1]];
      assign e2_lane_stored         = slot_half[E2] ? e2_stored[13*(lane + 4) +: 13]
                                                    : e2_stored[13*lane +: 13];
    end

    vsu_lane u_lane (
      .core_clk          (core_clk),
      .scan_en           (scan_en),
      .load_a1           (slot_has_pair[R1]),
      .load_a2           (slot_has_pair[A1]),
      .load_a3           (slot_has_pair[A2]),
      .load_p1           (slot_has_pair[A3]),
      .load_p2           (slot_has_pair[P1]),
      .load_e1           (slot_has_pair[P2]),
      .load_e2           (slot_has_pair[E1]),
      .load_select       (slot_valid[E1]),
      .load_u            (slot_valid[E2]),
      .load_w            (slot_valid[U]),
      .load_w2           (slot_valid[W]),
      .r1_depth          (r1_depth),
      .r1_pix_depth      (r1_lane_depth),
      .a2_cross_factor   (a2_lane_cross_factor),
      .a2_dx_magnitude   (a2_dx_magnitude[lane % 4]),
      .a2_cross_negative (a2_lane_cross_negative),
      .a2_cross_shift    (a2_cross_shift),
      .p1_column_term    (p1_column_term[lane % 4]),
      .p1_row_term       (p1_lane_row_term),
      .p2_opacity        (p2_opacity),
      .e1_matches_u      (e1_matches_u),
      .e1_matches_w      (e1_matches_w),
      .e2_matches_u      (e2_matches_u),
      .e2_stored         (e2_lane_stored),
      .e2_threshold      (e2_threshold),
      .w_pair            (slot_pair[W]),
      .w_transmittance   (w_transmittance[lane]),
      .w_done            (w_done[lane]),
      .w_beat_value      (w_beat_value[lane]),
      .w_changed         (w_changed[lane])
    );
  end

  // The store word holds 8 pixels. A slot's lanes fill the pixels of its
  // half, both halves carry the same bits, and the store's write mask keeps
  // the slot's own.
  for (genvar pixel = 0; pixel < 8; pixel++) begin : g_word
    assign w_word[13*pixel +: 13] = {w_done[pixel % LANES], w_transmittance[pixel % LANES]};
  end

  // --------------------------------------------------------------------------
  // Pair results of 8 pixels
  // --------------------------------------------------------------------------

  logic       w_pair_done;
  logic       w_pair_end;
  logic [95:0] w_pair_value;
  logic [7:0]  w_pair_changed;

  if (HALVES == 1) begin : g_whole_result
    assign w_pair_done    = &w_done;
    assign w_pair_end     = slot_valid[W];
    assign w_pair_value   = w_beat_value;
    assign w_pair_changed = w_changed;
  end else begin : g_half_result
    // Half 0's results are held for one cycle and joined with half 1's
    logic [3:0][11:0] first_value;
    logic [3:0]       first_changed;
    logic             first_done;
    logic             clk_first;

    vsu_clock_gate u_gate_first (
      .clk         (core_clk),
      .enable      (slot_valid[W] & ~slot_half[W]),
      .test_enable (scan_en),
      .gclk        (clk_first)
    );

    always_ff @(posedge clk_first) begin
      first_value   <= w_beat_value;
      first_changed <= w_changed;
      first_done    <= &w_done;
    end

    assign w_pair_done    = first_done & (&w_done);
    assign w_pair_end     = slot_valid[W] & slot_half[W];
    assign w_pair_value   = {w_beat_value, first_value};
    assign w_pair_changed = {w_changed, first_changed};
  end

  // --------------------------------------------------------------------------
  // Saturation
  // --------------------------------------------------------------------------

  assign sat_valid   = slot_has_pair[W] & w_pair_end & w_pair_done;
  assign sat_parity  = slot_parity[W];
  assign sat_subtile = slot_subtile[W];

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  vsu_out u_out (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .core_open    (core_open),
    .scan_en      (scan_en),
    .slot_issue   (issue_slot),
    .credit_ok    (credit_ok),
    .w_valid      (w_pair_end),
    .w_pair       (slot_pair[W]),
    .w_subtile    (slot_subtile[W]),
    .w_id         (slot_id[W]),
    .w_beat_value (w_pair_value),
    .w_changed    (w_pair_changed),
    .tile_sent    (tile_sent),
    .bl_valid     (bl_valid),
    .bl_ready     (bl_ready),
    .bl_kind      (bl_kind),
    .bl_last      (bl_last),
    .bl_subtile   (bl_subtile),
    .bl_id        (bl_id),
    .bl_weight    (bl_weight)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (!core_reset) begin
      assert (!(iss_valid && resid_issue))
        else $error("vsu_pair_pipe: pair issued with a tile-end marker or residual read");
      assert (!(issue_slot && enter_second))
        else $error("vsu_pair_pipe: slot issued in the cycle of a pair's second half");
      assert (!(resid_issue && !iss_tile_end && !resid_busy))
        else $error("vsu_pair_pipe: residual read issued while the gate may be closed");
    end
  end

endmodule
