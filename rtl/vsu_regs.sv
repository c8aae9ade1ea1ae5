// ============================================================================
// vsu_regs.sv
// Register file, configuration and status crossings
// ============================================================================

module vsu_regs
  import vsu_pkg::*;
(
  // cfg_clk side
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        cfg_open,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // core_clk side
  input  logic        core_clk,
  input  logic        core_reset,
  output logic [11:0] core_threshold,
  output logic [4:0]  core_bucket_scale,
  output logic        core_config_loaded,
  input  logic        count_tile,
  input  logic        count_culled,
  input  logic        count_overflow,
  input  logic        count_depth_error
);

  // ==========================================================================
  // Register port
  // ==========================================================================
  logic        ack_q;
  logic        request_done;
  logic [11:0] threshold_q;
  logic [4:0]  bucket_scale_q;
  logic [15:0] status_tiles;
  logic [15:0] status_culled;
  logic [15:0] status_overflow;
  logic [15:0] status_depth_error;
  logic [31:0] read_value;

  // The write enable takes the delayed reset, not the port gate. The port gate
  // falls asynchronously, and a write enable caught inside its setup window
  // could leave a register half written and then send it to the core.
  assign request_done = cfg_req & ack_q & ~cfg_reset;
  assign cfg_ack      = ack_q & cfg_open;

  always_comb begin
    read_value = '0;
    case (cfg_addr)
      ADDR_THRESHOLD:    read_value[11:0] = threshold_q;
      ADDR_BUCKET_SCALE: read_value[4:0]  = bucket_scale_q;
      ADDR_TILES:        read_value[15:0] = status_tiles;
      ADDR_CULLED:       read_value[15:0] = status_culled;
      ADDR_OVERFLOW:     read_value[15:0] = status_overflow;
      ADDR_DEPTH_ERR:    read_value[15:0] = status_depth_error;
      default:           read_value       = '0;
    endcase
  end

  // Acknowledge in the cycle after a request is first sampled
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) ack_q <= 1'b0;
    else           ack_q <= cfg_req & ~ack_q;
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_req && !ack_q) cfg_rdata <= read_value;
  end

  // Writable registers
  logic write_threshold;
  logic write_bucket_scale;

  logic [19:0] wdata_unused;
  assign wdata_unused = cfg_wdata[31:12];

  assign write_threshold    = request_done & cfg_we & (cfg_addr == ADDR_THRESHOLD);
  assign write_bucket_scale = request_done & cfg_we & (cfg_addr == ADDR_BUCKET_SCALE);

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      threshold_q    <= THRESHOLD_DEFAULT;
      bucket_scale_q <= BUCKET_SCALE_DEFAULT;
    end else begin
      if (write_threshold)    threshold_q    <= cfg_wdata[11:0];
      if (write_bucket_scale) bucket_scale_q <= cfg_wdata[4:0];
    end
  end

  // ==========================================================================
  // Configuration crossing, cfg_clk to core_clk
  // ==========================================================================
  logic        config_req;
  logic        config_dirty;
  logic [16:0] config_hold;
  logic        config_ack;
  logic        core_loaded_q;
  logic        config_ack_cfg;
  logic        core_loaded_cfg;

  // The returning acknowledge is not reset with cfg_reset. A new set is only
  // launched once the core side has seen the request fall, because a stale
  // acknowledge would otherwise complete the new handshake at once.
  vsu_sync #(.WIDTH(2)) sync_config_ack (
    .clk   (cfg_clk),
    .reset (1'b0),
    .d     ({config_ack, core_loaded_q}),
    .q     ({config_ack_cfg, core_loaded_cfg})
  );

  // Send whenever a register changed or the core lost its set
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      config_req   <= 1'b0;
      config_dirty <= 1'b1;
    end else begin
      if (config_req) begin
        if (config_ack_cfg) config_req <= 1'b0;
      end else if (!config_ack_cfg && (config_dirty || !core_loaded_cfg)) begin
        config_req <= 1'b1;
      end

      if (write_threshold || write_bucket_scale)
        config_dirty <= 1'b1;
      else if (!config_req && !config_ack_cfg)
        config_dirty <= 1'b0;
    end
  end

  // Held data changes only while no handshake is under way
  always_ff @(posedge cfg_clk) begin
    if (!config_req && !config_ack_cfg) config_hold <= {threshold_q, bucket_scale_q};
  end

  // Core side
  logic config_req_core;

  vsu_sync #(.WIDTH(1)) sync_config_req (
    .clk   (core_clk),
    .reset (core_reset),
    .d     (config_req),
    .q     (config_req_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      config_ack    <= 1'b0;
      core_loaded_q <= 1'b0;
    end else begin
      config_ack <= config_req_core;
      if (config_req_core && !config_ack) core_loaded_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (config_req_core && !config_ack) {core_threshold, core_bucket_scale} <= config_hold;
  end

  assign core_config_loaded = core_loaded_q;

  // ==========================================================================
  // Status counters
  // ==========================================================================
  logic [15:0] count_tiles_q;
  logic [15:0] count_culled_q;
  logic [15:0] count_overflow_q;
  logic [15:0] count_depth_error_q;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      count_tiles_q       <= '0;
      count_culled_q      <= '0;
      count_overflow_q    <= '0;
      count_depth_error_q <= '0;
    end else begin
      if (count_tile)        count_tiles_q       <= count_tiles_q + 16'd1;
      if (count_culled)      count_culled_q      <= count_culled_q + 16'd1;
      if (count_overflow)    count_overflow_q    <= count_overflow_q + 16'd1;
      if (count_depth_error) count_depth_error_q <= count_depth_error_q + 16'd1;
    end
  end

  // ==========================================================================
  // Status crossing, core_clk to cfg_clk
  // ==========================================================================
  logic        status_req;
  logic [63:0] status_hold;
  logic        status_ack;
  logic        status_ack_core;
  logic        status_req_cfg;

  // Not reset with core_reset, for the same reason as the configuration
  // acknowledge above.
  vsu_sync #(.WIDTH(1)) sync_status_ack (
    .clk   (core_clk),
    .reset (1'b0),
    .d     (status_ack),
    .q     (status_ack_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      status_req <= 1'b0;
    end else if (status_req) begin
      if (status_ack_core) status_req <= 1'b0;
    end else if (!status_ack_core) begin
      status_req <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!status_req && !status_ack_core)
      status_hold <= {count_tiles_q, count_culled_q, count_overflow_q, count_depth_error_q};
  end

  // cfg side
  vsu_sync #(.WIDTH(1)) sync_status_req (
    .clk   (cfg_clk),
    .reset (cfg_reset),
    .d     (status_req),
    .q     (status_req_cfg)
  );

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      status_ack         <= 1'b0;
      status_tiles       <= '0;
      status_culled      <= '0;
      status_overflow    <= '0;
      status_depth_error <= '0;
    end else begin
      status_ack <= status_req_cfg;
      if (status_req_cfg && !status_ack)
        {status_tiles, status_culled, status_overflow, status_depth_error} <= status_hold;
    end
  end

endmodule
