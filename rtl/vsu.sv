// ============================================================================
// vsu.sv
// Visibility sorter top level
// ============================================================================

module vsu
  import vsu_pkg::*;
(
  // West, splat intake
  input  logic         sp_valid,
  output logic         sp_ready,
  input  logic         sp_eot,
  input  logic [127:0] sp_data,

  // North, opaque depth
  input  logic         dp_valid,
  output logic         dp_ready,
  input  logic         dp_last,
  input  logic [191:0] dp_data,

  // East, blender output
  output logic         bl_valid,
  input  logic         bl_ready,
  output logic         bl_kind,
  output logic         bl_last,
  output logic [4:0]   bl_subtile,
  output logic [15:0]  bl_id,
  output logic [95:0]  bl_weight,

  // South, registers
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // South, clocks, resets and test
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_reset;
  logic cfg_reset;
  logic cfg_open;
  logic north_open;
  logic west_open;
  logic east_open;

  // The central synchronizer drives every synchronous reset of the core and
  // the north port gate, since the north budget leaves room for its wire.
  vsu_reset_sync core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset),
    .open      (north_open)
  );

  // A synchronizer copy beside each of the west and east edges, so that their
  // port gates need no wire across the die. A copy opens its gate only after
  // its own delayed reset releases, and the logic behind the port stays in
  // reset until the central delayed reset releases, so a copy that settles a
  // cycle apart only moves the first ready or valid by that cycle.
  vsu_reset_sync west_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .reset     (),
    .open      (west_open)
  );

  vsu_reset_sync east_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .reset     (),
    .open      (east_open)
  );

  vsu_reset_sync cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .scan_mode (scan_mode),
    .reset     (cfg_reset),
    .open      (cfg_open)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  logic [15:0] scan_unused;
  assign scan_unused = scan_in;

  // ==========================================================================
  // Registers and crossings
  // ==========================================================================
  logic [11:0] config_threshold;
  logic [4:0]  config_bucket_scale;
  logic        config_loaded;
  logic        tile_sent;
  logic        count_culled;
  logic        count_overflow;
  logic        count_depth_error;

  vsu_regs regs (
    .cfg_clk            (cfg_clk),
    .cfg_reset          (cfg_reset),
    .cfg_open           (cfg_open),
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .core_threshold     (config_threshold),
    .core_bucket_scale  (config_bucket_scale),
    .core_config_loaded (config_loaded),
    .count_tile         (tile_sent),
    .count_culled       (count_culled),
    .count_overflow     (count_overflow),
    .count_depth_error  (count_depth_error)
  );

  // ==========================================================================
  // Depth intake
  // ==========================================================================
  logic [1:0]             depth_ready;
  logic                   depth_take_valid;
  logic                   depth_take_parity;
  logic                   depth_release_valid;
  logic                   depth_release_parity;
  logic [1535:0]          far_depth;
  logic                   depth_read_valid;
  logic                   depth_read_parity;
  logic [4:0]             depth_read_subtile;
  logic [191:0]           r1_pix_depth;

  vsu_depth_in depth_in (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .core_open      (north_open),
    .scan_en        (scan_en),
    .config_loaded  (config_loaded),
    .dp_valid       (dp_valid),
    .dp_ready       (dp_ready),
    .dp_last        (dp_last),
    .dp_data        (dp_data),
    .depth_ready    (depth_ready),
    .take_valid     (depth_take_valid),
    .take_parity    (depth_take_parity),
    .release_valid  (depth_release_valid),
    .release_parity (depth_release_parity),
    .far_depth      (far_depth),
    .read_valid     (depth_read_valid),
    .read_parity    (depth_read_parity),
    .read_subtile   (depth_read_subtile),
    .read_depth     (r1_pix_depth),
    .depth_error    (count_depth_error)
  );

  // ==========================================================================
  // Splat intake
  // ==========================================================================
  logic [1:0]   bucket_free;
  logic         open_valid;
  logic         open_parity;
  logic         append_valid;
  logic         append_parity;
  logic [4:0]   append_bucket;
  logic [8:0]   append_addr;
  logic [9:0]   append_footprint;
  logic [127:0] append_record;
  logic         lookup_parity;
  logic [4:0]   lookup_bucket;
  logic         close_valid;
  logic         close_parity;
  logic [11:0]  close_threshold;

  vsu_splat_in splat_in (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .core_open           (west_open),
    .config_loaded       (config_loaded),
    .config_threshold    (config_threshold),
    .config_bucket_scale (config_bucket_scale),
    .sp_valid            (sp_valid),
    .sp_ready            (sp_ready),
    .sp_eot              (sp_eot),
    .sp_data             (sp_data),
    .depth_ready         (depth_ready),
    .depth_take_valid    (depth_take_valid),
    .depth_take_parity   (depth_take_parity),
    .far_depth           (far_depth),
    .bucket_free         (bucket_free),
    .open_valid          (open_valid),
    .open_parity         (open_parity),
    .append_valid        (append_valid),
    .append_parity       (append_parity),
    .append_bucket       (append_bucket),
    .append_addr         (append_addr),
    .append_footprint    (append_footprint),
    .append_record       (append_record),
    .lookup_parity       (lookup_parity),
    .lookup_bucket       (lookup_bucket),
    .close_valid         (close_valid),
    .close_parity        (close_parity),
    .close_threshold     (close_threshold),
    .count_culled        (count_culled),
    .count_overflow      (count_overflow)
  );

  // ==========================================================================
  // Bucket store
  // ==========================================================================
  logic [1:0]             tile_closed;
  logic [23:0]            tile_threshold;
  logic [63:0]            head_valid;
  logic [63:0]            head_single;
  logic [1215:0]          head_word;
  logic [575:0]           tail_addr;
  logic                   take_valid;
  logic                   take_parity;
  logic                   bucket_release_valid;
  logic                   bucket_release_parity;
  logic                   chase_parity;
  logic                   chase_visit;
  logic                   chase_use_head;
  logic                   chase_bank;
  logic [18:0]            chase_head_word;
  logic [18:0]            chase_word;
  logic                   record_read;
  logic                   record_parity;
  logic [8:0]             record_addr;
  logic [511:0]           record_data;

  vsu_bucket_store bucket_store (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .bucket_free      (bucket_free),
    .open_valid       (open_valid),
    .open_parity      (open_parity),
    .append_valid     (append_valid),
    .append_parity    (append_parity),
    .append_bucket    (append_bucket),
    .append_addr      (append_addr),
    .append_footprint (append_footprint),
    .append_record    (append_record),
    .lookup_parity    (lookup_parity),
    .lookup_bucket    (lookup_bucket),
    .close_valid      (close_valid),
    .close_parity     (close_parity),
    .close_threshold  (close_threshold),
    .tile_closed      (tile_closed),
    .tile_threshold   (tile_threshold),
    .head_valid       (head_valid),
    .head_single      (head_single),
    .head_word        (head_word),
    .tail_addr        (tail_addr),
    .take_valid       (take_valid),
    .take_parity      (take_parity),
    .release_valid    (bucket_release_valid),
    .release_parity   (bucket_release_parity),
    .chase_parity     (chase_parity),
    .chase_visit      (chase_visit),
    .chase_use_head   (chase_use_head),
    .chase_bank       (chase_bank),
    .chase_head_word  (chase_head_word),
    .chase_word       (chase_word),
    .record_read      (record_read),
    .record_parity    (record_parity),
    .record_addr      (record_addr),
    .record_data      (record_data)
  );

  // ==========================================================================
  // Walker
  // ==========================================================================
  logic         iss_valid;
  logic         iss_pending;
  logic         iss_tile_end;
  logic         iss_parity;
  logic [4:0]   iss_subtile;
  logic [127:0] iss_record;
  logic [11:0]  iss_threshold;
  logic         credit_ok;
  logic         sat_valid;
  logic         sat_parity;
  logic [4:0]   sat_subtile;
  logic         resid_done;

  vsu_walker walker (
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .tile_closed           (tile_closed),
    .tile_threshold        (tile_threshold),
    .head_valid            (head_valid),
    .head_single           (head_single),
    .head_word             (head_word),
    .tail_addr             (tail_addr),
    .take_valid            (take_valid),
    .take_parity           (take_parity),
    .bucket_release_valid  (bucket_release_valid),
    .bucket_release_parity (bucket_release_parity),
    .chase_parity          (chase_parity),
    .chase_visit           (chase_visit),
    .chase_use_head        (chase_use_head),
    .chase_bank            (chase_bank),
    .chase_head_word       (chase_head_word),
    .chase_word            (chase_word),
    .record_read           (record_read),
    .record_parity         (record_parity),
    .record_addr           (record_addr),
    .record_data           (record_data),
    .far_depth             (far_depth),
    .depth_release_valid   (depth_release_valid),
    .depth_release_parity  (depth_release_parity),
    .depth_read_valid      (depth_read_valid),
    .depth_read_parity     (depth_read_parity),
    .depth_read_subtile    (depth_read_subtile),
    .iss_valid             (iss_valid),
    .iss_pending           (iss_pending),
    .iss_tile_end          (iss_tile_end),
    .iss_parity            (iss_parity),
    .iss_subtile           (iss_subtile),
    .iss_record            (iss_record),
    .iss_threshold         (iss_threshold),
    .credit_ok             (credit_ok),
    .sat_valid             (sat_valid),
    .sat_parity            (sat_parity),
    .sat_subtile           (sat_subtile),
    .resid_done            (resid_done)
  );

  // ==========================================================================
  // Pair pipeline and east port
  // ==========================================================================
  vsu_pair_pipe pair_pipe (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .core_open     (east_open),
    .scan_en       (scan_en),
    .iss_valid     (iss_valid),
    .iss_pending   (iss_pending),
    .iss_tile_end  (iss_tile_end),
    .iss_parity    (iss_parity),
    .iss_subtile   (iss_subtile),
    .iss_record    (iss_record),
    .iss_threshold (iss_threshold),
    .r1_pix_depth  (r1_pix_depth),
    .credit_ok     (credit_ok),
    .sat_valid     (sat_valid),
    .sat_parity    (sat_parity),
    .sat_subtile   (sat_subtile),
    .resid_done    (resid_done),
    .tile_sent     (tile_sent),
    .bl_valid      (bl_valid),
    .bl_ready      (bl_ready),
    .bl_kind       (bl_kind),
    .bl_last       (bl_last),
    .bl_subtile    (bl_subtile),
    .bl_id         (bl_id),
    .bl_weight     (bl_weight)
  );

endmodule
