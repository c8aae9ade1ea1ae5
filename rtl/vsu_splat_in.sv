// ============================================================================
// vsu_splat_in.sv
// West port, footprint, cull and bucket append
// ============================================================================

module vsu_splat_in
  import vsu_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset,
  input  logic                   core_open,
  input  logic                   config_loaded,
  input  logic [11:0]            config_threshold,
  input  logic [4:0]             config_bucket_scale,

  // West port
  input  logic                   sp_valid,
  output logic                   sp_ready,
  input  logic                   sp_eot,
  input  logic [127:0]           sp_data,

  // Depth buffers
  input  logic [1:0]             depth_ready,
  output logic                   depth_take_valid,
  output logic                   depth_take_parity,
  input  logic [1535:0]          far_depth,

  // Bucket store
  input  logic [1:0]             bucket_free,
  output logic                   open_valid,
  output logic                   open_parity,
  output logic                   append_valid,
  output logic                   append_parity,
  output logic [4:0]             append_bucket,
  output logic [8:0]             append_addr,
  output logic [9:0]             append_footprint,
  output logic [127:0]           append_record,
  output logic                   lookup_parity,
  output logic [4:0]             lookup_bucket,
  output logic                   close_valid,
  output logic                   close_parity,
  output logic [11:0]            close_threshold,

  // Status
  output logic                   count_culled,
  output logic                   count_overflow
);

  // ==========================================================================
  // Port flops
  // ==========================================================================
  // Configuration is captured at the same edge as the beat, so a tile uses
  // the values in force when its first beat is accepted.
  logic         ready_q;
  logic         port_valid;
  logic         port_eot;
  logic [127:0] port_data;
  logic         port_window;
  logic [11:0]  port_threshold;
  logic [4:0]   port_bucket_scale;
  logic         beat;

  always_ff @(posedge core_clk) begin
    port_valid        <= sp_valid;
    port_eot          <= sp_eot;
    port_data         <= sp_data;
    port_threshold    <= config_threshold;
    port_bucket_scale <= config_bucket_scale;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) port_window <= 1'b0;
    else            port_window <= ready_q & core_open;
  end

  assign beat     = port_valid & port_window;
  assign sp_ready = ready_q & core_open;

  // ==========================================================================
  // Tile admission
  // ==========================================================================
  // A tile is admitted with its first beat, which takes its depth buffer and
  // opens its bucket buffer. The pipeline behind never stalls.
  logic        tile_parity;
  logic        tile_started;
  logic [11:0] tile_threshold;
  logic [4:0]  tile_bucket_scale;
  logic        first_beat;
  logic        tile_parity_next;
  logic        tile_started_next;
  logic [1:0]  admissible;
  logic        current_ok;
  logic        following_ok;
  logic [11:0] beat_threshold;
  logic [4:0]  beat_bucket_scale;

  assign first_beat = beat & ~tile_started;

  always_comb begin
    tile_parity_next  = tile_parity;
    tile_started_next = tile_started;
    if (beat) begin
      if (port_eot) begin
        tile_parity_next  = ~tile_parity;
        tile_started_next = 1'b0;
      end else begin
        tile_started_next = 1'b1;
      end
    end
  end

  // Buffer flags move one edge after the admission, so an admission in this
  // cycle is taken out here.
  always_comb begin
    for (int p = 0; p < 2; p++)
      admissible[p] = depth_ready[p] & bucket_free[p] & ~(first_beat & (tile_parity == 1'(p)));
  end

  // The beat offered in this cycle is not known yet. If it could close the
  // tile, the next one belongs to the following tile, which must then be
  // admissible as well.
  assign current_ok   = tile_started_next | admissible[tile_parity_next];
  assign following_ok = admissible[~tile_parity_next];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ready_q      <= 1'b0;
      tile_parity  <= 1'b0;
      tile_started <= 1'b0;
    end else begin
      ready_q      <= config_loaded & current_ok & (~ready_q | following_ok);
      tile_parity  <= tile_parity_next;
      tile_started <= tile_started_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (first_beat) begin
      tile_threshold    <= port_threshold;
      tile_bucket_scale <= port_bucket_scale;
    end
  end

  assign beat_threshold    = tile_started ? tile_threshold    : port_threshold;
  assign beat_bucket_scale = tile_started ? tile_bucket_scale : port_bucket_scale;

  assign depth_take_valid  = first_beat;
  assign depth_take_parity = tile_parity;
  assign open_valid        = first_beat;
  assign open_parity       = tile_parity;

  always @(posedge core_clk) begin
    if (!core_reset && first_beat)
      assert (depth_ready[tile_parity] && bucket_free[tile_parity])
        else $error("splat tile admitted without its buffers");
  end

  // ==========================================================================
  // Footprint pipeline
  // ==========================================================================
  // Stage registers carry valid, end of tile, parity and the record. An end
  // of tile beat carries the tile's threshold in the low record bits.
  localparam int STAGES = 10;

  logic [STAGES:1] stage_valid;
  logic [STAGES:1] stage_eot;
  logic [STAGES:1] stage_parity;
  logic [127:0]    stage_record [1:STAGES];
  logic [4:0]      stage_bucket [1:STAGES];
  logic [23:0]     port_depth;
  logic [7:0]      port_opacity;
  logic [23:0]     bucket_shifted;

  assign port_depth     = port_data[REC_DEPTH +: 24];
  assign port_opacity   = port_data[REC_OPACITY +: 8];
  assign bucket_shifted = port_depth >> beat_bucket_scale;

  always_ff @(posedge core_clk) begin
    if (core_reset) stage_valid <= '0;
    else            stage_valid <= {stage_valid[STAGES-1:1], beat};
  end

  always_ff @(posedge core_clk) begin
    stage_eot       <= {stage_eot[STAGES-1:1], port_eot};
    stage_parity    <= {stage_parity[STAGES-1:1], tile_parity};
    stage_record[1] <= port_eot ? {116'd0, beat_threshold} : port_data;
    stage_bucket[1] <= (bucket_shifted > 24'd31) ? 5'd31 : bucket_shifted[4:0];
    for (int s = 2; s <= STAGES; s++) begin
      stage_record[s] <= stage_record[s-1];
      stage_bucket[s] <= stage_bucket[s-1];
    end
  end

  // --------------------------------------------------------------------------
  // F1: decode, cut-off, depth against far, bucket
  // --------------------------------------------------------------------------
  logic [12:0] log_cutoff;

  vsu_log_table log_table (
    .opacity    (port_opacity),
    .log_cutoff (log_cutoff)
  );

  logic [10:0] f1_ma, f1_mb, f1_mc;
  logic [4:0]  f1_ea, f1_eb, f1_ec;
  logic [12:0] f1_log_cutoff;
  logic        f1_opaque;
  logic [31:0] f1_nearer;
  logic [31:0] nearer_even;
  logic [31:0] nearer_odd;

  // Both buffers are compared and the result selected, which keeps the
  // parity select off the wide far bus.
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      nearer_even[k] = depth_less(port_depth, far_depth[24*k +: 24]);
      nearer_odd[k]  = depth_less(port_depth, far_depth[24*(32 + k) +: 24]);
    end
  end

  always_ff @(posedge core_clk) begin
    f1_ma         <= conic_mantissa(port_data[REC_CONIC_A +: 15]);
    f1_mb         <= conic_mantissa(port_data[REC_CONIC_B +: 15]);
    f1_mc         <= conic_mantissa(port_data[REC_CONIC_C +: 15]);
    f1_ea         <= conic_exponent(port_data[REC_CONIC_A + 10 +: 5]);
    f1_eb         <= conic_exponent(port_data[REC_CONIC_B + 10 +: 5]);
    f1_ec         <= conic_exponent(port_data[REC_CONIC_C + 10 +: 5]);
    f1_log_cutoff <= log_cutoff;
    f1_opaque     <= port_opacity >= 8'd2;
    f1_nearer     <= tile_parity ? nearer_odd : nearer_even;
  end

  // --------------------------------------------------------------------------
  // F2: half products, exponent sums, mantissa logs
  // --------------------------------------------------------------------------
  logic [16:0] f2_p_low, f2_q_low;
  logic [15:0] f2_p_high, f2_q_high;
  logic [5:0]  f2_k, f2_l;
  logic [4:0]  f2_ea, f2_ec;
  logic [12:0] f2_log_ma, f2_log_mc, f2_log_cutoff;
  logic        f2_opaque;
  logic [31:0] f2_nearer;

  always_ff @(posedge core_clk) begin
    f2_p_low      <= f1_ma * f1_mc[5:0];
    f2_p_high     <= f1_ma * f1_mc[10:6];
    f2_q_low      <= f1_mb * f1_mb[5:0];
    f2_q_high     <= f1_mb * f1_mb[10:6];
    f2_k          <= 6'(f1_ea) + 6'(f1_ec);
    f2_l          <= {f1_eb, 1'b0};
    f2_ea         <= f1_ea;
    f2_ec         <= f1_ec;
    f2_log_ma     <= log2_fixed({13'd0, f1_ma});
    f2_log_mc     <= log2_fixed({13'd0, f1_mc});
    f2_log_cutoff <= f1_log_cutoff;
    f2_opaque     <= f1_opaque;
    f2_nearer     <= f1_nearer;
  end

  // --------------------------------------------------------------------------
  // F3: products, reference exponent, log sums
  // --------------------------------------------------------------------------
  logic [5:0]  f2_e0;
  logic [21:0] f3_p, f3_q;
  logic [5:0]  f3_shift_p, f3_shift_q;
  logic [6:0]  f3_term_x, f3_term_y;
  logic [15:0] f3_base_x, f3_base_y;
  logic        f3_opaque;
  logic [31:0] f3_nearer;

  assign f2_e0 = (f2_k > f2_l) ? f2_k : f2_l;

  // The 608 folds the +48 margin and the two fraction bits of Dm (2 x 256)
  // in ahead of the halving, which is exact because 608 is even.
  always_ff @(posedge core_clk) begin
    f3_p       <= 22'(f2_p_low) + {f2_p_high, 6'd0};
    f3_q       <= 22'(f2_q_low) + {f2_q_high, 6'd0};
    f3_shift_p <= f2_e0 - f2_k;
    f3_shift_q <= f2_e0 - f2_l;
    f3_term_x  <= 7'(f2_ec) + 7'd29 - 7'(f2_e0);
    f3_term_y  <= 7'(f2_ea) + 7'd29 - 7'(f2_e0);
    f3_base_x  <= 16'(f2_log_cutoff) + 16'(f2_log_mc) + 16'd608;
    f3_base_y  <= 16'(f2_log_cutoff) + 16'(f2_log_ma) + 16'd608;
    f3_opaque  <= f2_opaque;
    f3_nearer  <= f2_nearer;
  end

  // --------------------------------------------------------------------------
  // F4: aligned products, exponent terms added
  // --------------------------------------------------------------------------
  // Each product keeps two bits below the unit of the larger one. The bits
  // shifted out below those are kept as a sticky bit, so that the
  // determinant can be rounded down and its sign is exact.
  function automatic logic [24:0] align(input logic [21:0] product, input logic [5:0] shift);
    logic [23:0] value;
    logic        sticky;
    value  = {product, 2'b00};
    sticky = 1'b0;
    for (int i = 0; i < 24; i++)
      if (6'(i) < shift && value[i]) sticky = 1'b1;
    return {(shift >= 6'd24) ? 24'd0 : value >> shift, sticky};
  endfunction

  logic [23:0] f4_p, f4_q;
  logic        f4_sticky_p, f4_sticky_q;
  logic [15:0] f4_sum_x, f4_sum_y;
  logic        f4_opaque;
  logic [31:0] f4_nearer;

  always_ff @(posedge core_clk) begin
    {f4_p, f4_sticky_p} <= align(f3_p, f3_shift_p);
    {f4_q, f4_sticky_q} <= align(f3_q, f3_shift_q);
    f4_sum_x  <= f3_base_x + {f3_term_x[6], f3_term_x, 8'd0};
    f4_sum_y  <= f3_base_y + {f3_term_y[6], f3_term_y, 8'd0};
    f4_opaque <= f3_opaque;
    f4_nearer <= f3_nearer;
  end

  // --------------------------------------------------------------------------
  // F5: determinant
  // --------------------------------------------------------------------------
  // Dm = P' - Q' - sticky(Q') is never above the true determinant in units of
  // 1/4 of the larger product's unit, and lies below it by less than 1. Only
  // one product is shifted. The true determinant is positive when Dm > 0, or
  // when Dm = 0 and bits were shifted out; in the second case it is below
  // 1/4 and both radii saturate.
  logic [24:0] determinant;
  logic        determinant_zero;
  logic [23:0] f5_dm;
  logic        f5_shape;
  logic        f5_tiny;
  logic [15:0] f5_sum_x, f5_sum_y;
  logic [31:0] f5_nearer;

  assign determinant      = {1'b0, f4_p} - {1'b0, f4_q} - 25'(f4_sticky_q);
  assign determinant_zero = (determinant == 25'd0);

  always_ff @(posedge core_clk) begin
    f5_dm     <= determinant[23:0];
    f5_shape  <= f4_opaque & ~determinant[24] & (~determinant_zero | f4_sticky_p | f4_sticky_q);
    f5_tiny   <= determinant_zero;
    f5_sum_x  <= f4_sum_x;
    f5_sum_y  <= f4_sum_y;
    f5_nearer <= f4_nearer;
  end

  // --------------------------------------------------------------------------
  // F6: determinant log
  // --------------------------------------------------------------------------
  logic [12:0] f6_log_dm;
  logic        f6_shape;
  logic        f6_tiny;
  logic [15:0] f6_sum_x, f6_sum_y;
  logic [31:0] f6_nearer;

  always_ff @(posedge core_clk) begin
    f6_log_dm <= log2_fixed(f5_dm);
    f6_shape  <= f5_shape;
    f6_tiny   <= f5_tiny;
    f6_sum_x  <= f5_sum_x;
    f6_sum_y  <= f5_sum_y;
    f6_nearer <= f5_nearer;
  end

  // --------------------------------------------------------------------------
  // F7: log radii and radii
  // --------------------------------------------------------------------------
  function automatic logic [15:0] radius(input logic [15:0] log_sum, input logic [12:0] log_dm);
    logic [15:0] log_radius;
    log_radius = 16'($signed(log_sum - {3'd0, log_dm}) >>> 1);
    if (log_radius[15])              return 16'd0;
    else if (log_radius >= 16'd4096) return 16'd65535;
    else                             return 16'((24'({1'b1, log_radius[7:0]}) << log_radius[11:8]) >> 8);
  endfunction

  logic [15:0] f7_radius_x, f7_radius_y;
  logic        f7_shape;
  logic [31:0] f7_nearer;

  always_ff @(posedge core_clk) begin
    f7_radius_x <= f6_tiny ? 16'd65535 : radius(f6_sum_x, f6_log_dm);
    f7_radius_y <= f6_tiny ? 16'd65535 : radius(f6_sum_y, f6_log_dm);
    f7_shape    <= f6_shape;
    f7_nearer   <= f6_nearer;
  end

  // --------------------------------------------------------------------------
  // F8: box edges
  // --------------------------------------------------------------------------
  logic signed [17:0] f8_x_low, f8_x_high, f8_y_low, f8_y_high;
  logic               f8_shape;
  logic [31:0]        f8_nearer;
  logic signed [17:0] center_x, center_y;

  assign center_x = 18'($signed(stage_record[7][REC_CENTER_X +: 16]));
  assign center_y = 18'($signed(stage_record[7][REC_CENTER_Y +: 16]));

  always_ff @(posedge core_clk) begin
    f8_x_low  <= center_x - $signed({2'd0, f7_radius_x});
    f8_x_high <= center_x + $signed({2'd0, f7_radius_x});
    f8_y_low  <= center_y - $signed({2'd0, f7_radius_y});
    f8_y_high <= center_y + $signed({2'd0, f7_radius_y});
    f8_shape  <= f7_shape;
    f8_nearer <= f7_nearer;
  end

  // --------------------------------------------------------------------------
  // F9: columns, rows, footprint and cull
  // --------------------------------------------------------------------------
  logic [3:0]  columns;
  logic [7:0]  rows;
  logic [31:0] box;
  logic [1:0]  x0, x1;
  logic [2:0]  y0, y1;
  logic        f9_culled;
  logic [9:0]  f9_footprint;

  always_comb begin
    for (int sx = 0; sx < 4; sx++)
      columns[sx] = (f8_x_low <= 18'sd56 + 18'(64 * sx)) && (f8_x_high >= 18'sd8 + 18'(64 * sx));
    for (int sy = 0; sy < 8; sy++)
      rows[sy] = (f8_y_low <= 18'sd24 + 18'(32 * sy)) && (f8_y_high >= 18'sd8 + 18'(32 * sy));
    for (int k = 0; k < 32; k++)
      box[k] = columns[k % 4] & rows[k / 4];

    x0 = '0;
    x1 = '0;
    for (int sx = 3; sx >= 0; sx--) if (columns[sx]) x0 = 2'(sx);
    for (int sx = 0; sx < 4; sx++)  if (columns[sx]) x1 = 2'(sx);
    y0 = '0;
    y1 = '0;
    for (int sy = 7; sy >= 0; sy--) if (rows[sy]) y0 = 3'(sy);
    for (int sy = 0; sy < 8; sy++)  if (rows[sy]) y1 = 3'(sy);
  end

  // The box holds at least one subtile exactly when a column and a row belong
  always_ff @(posedge core_clk) begin
    f9_culled    <= ~f8_shape | ((box & f8_nearer) == 32'd0);
    f9_footprint <= {y1, y0, x1, x0};
  end

  // ==========================================================================
  // F10: append
  // ==========================================================================
  logic         f10_valid;
  logic         f10_eot;
  logic         f10_parity;
  logic [127:0] f10_record;
  logic [4:0]   f10_bucket;
  logic         f10_culled;
  logic [9:0]   f10_footprint;
  logic [9:0]   record_count;
  logic         f10_keep;

  assign f10_valid  = stage_valid[STAGES];
  assign f10_eot    = stage_eot[STAGES];
  assign f10_parity = stage_parity[STAGES];
  assign f10_record = stage_record[STAGES];
  assign f10_bucket = stage_bucket[STAGES];

  always_ff @(posedge core_clk) begin
    f10_culled    <= f9_culled;
    f10_footprint <= f9_footprint;
  end

  assign f10_keep = f10_valid & ~f10_eot & ~f10_culled;

  always_ff @(posedge core_clk) begin
    if (core_reset)                        record_count <= '0;
    else if (f10_valid && f10_eot)         record_count <= '0;
    else if (f10_keep && !record_count[9]) record_count <= record_count + 10'd1;
  end

  assign append_valid     = f10_keep & ~record_count[9];
  assign append_parity    = f10_parity;
  assign append_bucket    = f10_bucket;
  assign append_addr      = record_count[8:0];
  assign append_footprint = f10_footprint;
  assign append_record    = f10_record;

  assign lookup_parity    = stage_parity[STAGES-2];
  assign lookup_bucket    = stage_bucket[STAGES-2];

  assign close_valid      = f10_valid & f10_eot;
  assign close_parity     = f10_parity;
  assign close_threshold  = f10_record[11:0];

  assign count_culled     = f10_valid & ~f10_eot & f10_culled;
  assign count_overflow   = f10_keep & record_count[9];

endmodule
