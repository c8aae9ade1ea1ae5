// ============================================================================
// vsu_tb.sv
// Self-checking testbench for the visibility sorter
// ============================================================================

`timescale 1ns/1ps

module vsu_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  LANES              = vsu_pkg::LANES;
  localparam real CFG_PERIOD_NS      = 5.0;
  localparam real CFG_DRIVE_NS       = 1.0;
  localparam real CFG_FIRST_EDGE_NS  = 1.37;
  localparam real DEFAULT_PERIOD_NS  = 0.952;

  localparam int  CFG_SETTLE         = 20;     // cfg_clk cycles after a write or cfg reset
  localparam int  CFG_RESET_EDGES    = 4;      // edges seen while cfg_rst_n is low
  localparam int  STATUS_QUIET       = 40;     // cfg_clk cycles between the final status reads
  localparam int  STATUS_READS       = 3;      // final reads, at 40, 80 and 120 quiet cycles
  localparam int  STATUS_WINDOW      = 32;     // status copy latency allowed, cfg_clk cycles
  localparam int  ACK_EDGES          = 2;
  localparam int  ACK_EDGES_RELEASE  = 6;      // request held from the first cycle after release
  localparam int  RESET_CLOSED_EDGES = 4;      // synchronizer and delayed reset
  localparam int  POWER_ON_CFG_HOLD  = 12;     // cfg_clk cycles of cfg reset after core release
  localparam int  TILE_END_HOLD      = 200;
  localparam int  STALL_LIMIT        = 20000;
  localparam int  MIN_PAIR_RATE      = 95;
  localparam int  PAIR_SPACING       = 8 / LANES;  // fewest cycles between two pair issues
  localparam int  DISTANCE_OPEN      = 5;      // distance bin that counts 5 cycles or more

  localparam logic [11:0] THRESHOLD_DEFAULT    = 12'h010;
  localparam logic [4:0]  BUCKET_SCALE_DEFAULT = 5'h13;

  localparam logic [3:0] ADDR_THRESHOLD    = 4'h0;
  localparam logic [3:0] ADDR_BUCKET_SCALE = 4'h1;
  localparam logic [3:0] ADDR_TILES        = 4'h4;

  typedef enum logic [1:0] {
    ITEM_RECORD,
    ITEM_EOT,
    ITEM_WRITE,
    ITEM_CFG_RESET
  } item_kind_t;

  typedef struct packed {
    item_kind_t   kind;
    logic [3:0]   addr;
    logic [31:0]  wdata;
    logic [127:0] data;
  } splat_item_t;

  typedef struct packed {
    logic         last;
    logic [191:0] data;
  } depth_beat_t;

  typedef struct packed {
    logic         kind;
    logic         last;
    logic [4:0]   subtile;
    logic [15:0]  id;
    logic [95:0]  weight;
  } east_beat_t;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         core_clk   = 1'b0;
  logic         cfg_clk    = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         cfg_rst_n  = 1'b1;

  logic         sp_valid   = 1'b0;
  logic         sp_eot     = 1'b0;
  logic [127:0] sp_data    = '0;
  wire          sp_ready;

  logic         dp_valid   = 1'b0;
  logic         dp_last    = 1'b0;
  logic [191:0] dp_data    = '0;
  wire          dp_ready;

  wire          bl_valid;
  logic         bl_ready   = 1'b0;
  wire          bl_kind;
  wire          bl_last;
  wire  [4:0]   bl_subtile;
  wire  [15:0]  bl_id;
  wire  [95:0]  bl_weight;

  logic         cfg_req    = 1'b0;
  logic         cfg_we     = 1'b0;
  logic [3:0]   cfg_addr   = '0;
  logic [31:0]  cfg_wdata  = '0;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;

  logic         scan_en    = 1'b0;
  logic         scan_mode  = 1'b0;
  logic [15:0]  scan_in    = '0;
  wire  [15:0]  scan_out;

  vsu dut (
    .sp_valid   (sp_valid),
    .sp_ready   (sp_ready),
    .sp_eot     (sp_eot),
    .sp_data    (sp_data),
    .dp_valid   (dp_valid),
    .dp_ready   (dp_ready),
    .dp_last    (dp_last),
    .dp_data    (dp_data),
    .bl_valid   (bl_valid),
    .bl_ready   (bl_ready),
    .bl_kind    (bl_kind),
    .bl_last    (bl_last),
    .bl_subtile (bl_subtile),
    .bl_id      (bl_id),
    .bl_weight  (bl_weight),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string        test_name;
  string        case_dir;
  string        case_name;
  int unsigned  seed;
  real          core_period;
  real          drive_offset;
  bit           two_phase;
  bit           midcycle_reset;
  bit           measure_rate;
  int           gap_pct;
  int           gap_max;
  int           ready_pct;
  bit           random_holds;
  int           splat_pause_tile;
  int           depth_pause_tile;
  int           meet_tile;
  int           hold_tile;
  int unsigned  rng_state;

  // ==========================================================================
  // Case data
  // ==========================================================================

  splat_item_t  splat_items [2][$];
  depth_beat_t  depth_beats [2][$];
  east_beat_t   east_beats  [2][$];
  logic [15:0]  status_expected [2][4];
  int           info_pairs [2];
  int           info_tiles [2];
  logic [11:0]  final_threshold [2];
  logic [4:0]   final_scale [2];

  // ==========================================================================
  // Bench state
  // ==========================================================================

  bit           armed  = 1'b0;
  bit           failed = 1'b0;
  bit           finishing;
  int           phase;

  longint       core_cycle;
  longint       cfg_cycle;
  realtime      last_core_edge;
  realtime      core_reset_time;
  realtime      cfg_reset_time;
  bit           core_reset_seen;
  bit           cfg_reset_seen;
  bit           awaiting_config;
  int           closed_edges_left;

  bit           core_abort;
  bit           splat_running;
  bit           depth_running;
  bit           splat_done;
  bit           depth_done;

  int           east_index;
  longint       beats_compared;
  longint       prefix_beats;
  int           tiles_done;
  longint       splat_count;
  longint       depth_count;
  longint       east_count;
  longint       first_splat_cycle;
  longint       last_east_cycle;
  longint       last_progress_cycle;

  bit           east_pending;
  bit           east_valid_seen;
  east_beat_t   east_held;

  bit           pause_released;
  int           hold_left;
  bit           hold_started;
  bit           hold_done;
  longint       hold_splat_start;

  bit           cfg_busy;
  bit           background_enabled;
  longint       cfg_requests;
  bit           ack_previous;
  int unsigned  junk_state;
  logic [11:0]  hw_threshold;
  logic [4:0]   hw_scale;
  longint       status_holdoff_until;
  int           tiles_history [64];

  bit           cover_distances;
  bit           east_timed;
  longint       subtile_departure [32];
  longint       recent_departures [$];
  longint       distance_count [1:DISTANCE_OPEN];
  longint       distance_unresolved;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic string beat_text(input east_beat_t beat);
    return $sformatf("%s last %0d subtile %02h id %04h weight %024h",
                     beat.kind ? "T" : "P", beat.last, beat.subtile, beat.id, beat.weight);
  endfunction

  task automatic print_summary();
    $display("SUMMARY test=%s seed=%0d beats_compared=%0d tiles=%0d splat_beats=%0d depth_beats=%0d east_beats=%0d cfg_requests=%0d",
             test_name, seed, beats_compared, tiles_done, splat_count, depth_count, east_count, cfg_requests);
  endtask

  task automatic note(input string message);
    if (!failed)
      $display("%s", message);
  endtask

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("ERROR at %0t ps (core cycle %0d, phase p%0d): %s", $time, core_cycle, phase, message);
      print_summary();
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // A private xorshift generator keeps every run reproducible from +seed alone.
  function automatic int unsigned random_next();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % unsigned'(high - low + 1));
  endfunction

  function automatic int pick_gap();
    if (gap_pct == 0 || random_range(0, 99) >= gap_pct)
      return 0;
    return random_range(1, gap_max);
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  function automatic string strip_line(input string text);
    int length = text.len();
    while (length > 0 && (text[length-1] == "\n" || text[length-1] == "\r" || text[length-1] == " "))
      length--;
    return (length == 0) ? "" : text.substr(0, length - 1);
  endfunction

  task automatic open_case_file(input string path, output int handle);
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
  endtask

  task automatic bad_line(input string path, input int number, input string text);
    fail($sformatf("%s line %0d not understood: '%s'", path, number, text));
  endtask

  task automatic load_splat(input string path, input int slot);
    int           handle;
    int           number;
    string        raw;
    string        text;
    splat_item_t  item;
    logic [127:0] value;
    logic [3:0]   address;
    logic [31:0]  word;

    open_case_file(path, handle);
    number = 0;
    while ($fgets(raw, handle) != 0) begin
      number++;
      text = strip_line(raw);
      if (text.len() == 0 || text[0] == "#")
        continue;
      item = '0;
      if (text[0] == "R" && text.len() == 34 && $sscanf(text, "R %h", value) == 1) begin
        item.kind = ITEM_RECORD;
        item.data = value;
      end else if (text == "E") begin
        item.kind = ITEM_EOT;
      end else if (text[0] == "C" && text.len() == 12 && $sscanf(text, "C %h %h", address, word) == 2) begin
        item.kind  = ITEM_WRITE;
        item.addr  = address;
        item.wdata = word;
      end else if (text == "X") begin
        item.kind = ITEM_CFG_RESET;
      end else begin
        bad_line(path, number, text);
      end
      splat_items[slot].push_back(item);
    end
    $fclose(handle);
  endtask

  task automatic load_depth(input string path, input int slot);
    int           handle;
    int           number;
    int           last;
    string        raw;
    string        text;
    logic [191:0] value;
    depth_beat_t  beat;

    open_case_file(path, handle);
    number = 0;
    while ($fgets(raw, handle) != 0) begin
      number++;
      text = strip_line(raw);
      if (text.len() == 0 || text[0] == "#")
        continue;
      if (text[0] != "D" || text.len() != 52 || $sscanf(text, "D %d %h", last, value) != 2 || last > 1 || last < 0)
        bad_line(path, number, text);
      beat.last = last[0];
      beat.data = value;
      depth_beats[slot].push_back(beat);
    end
    $fclose(handle);
  endtask

  task automatic load_east(input string path, input int slot);
    int          handle;
    int          number;
    string       raw;
    string       text;
    logic [7:0]  subtile;
    logic [15:0] id;
    logic [95:0] weight;
    east_beat_t  beat;

    open_case_file(path, handle);
    number = 0;
    while ($fgets(raw, handle) != 0) begin
      number++;
      text = strip_line(raw);
      if (text.len() == 0 || text[0] == "#")
        continue;
      beat = '0;
      if (text[0] == "P" && text.len() == 34 && $sscanf(text, "P %h %h %h", subtile, id, weight) == 3 && subtile < 32) begin
        beat.kind    = 1'b0;
        beat.subtile = subtile[4:0];
        beat.id      = id;
        beat.weight  = weight;
      end else if (text[0] == "T" && text.len() == 29 && $sscanf(text, "T %h %h", subtile, weight) == 2 && subtile < 32) begin
        beat.kind    = 1'b1;
        beat.last    = (subtile == 8'h1f);
        beat.subtile = subtile[4:0];
        beat.weight  = weight;
      end else begin
        bad_line(path, number, text);
      end
      east_beats[slot].push_back(beat);
    end
    $fclose(handle);
  endtask

  task automatic load_status(input string path, input int slot);
    int          handle;
    int          number;
    int          found;
    string       raw;
    string       text;
    logic [15:0] tiles;
    logic [15:0] culled;
    logic [15:0] overflow;
    logic [15:0] depth_errors;

    open_case_file(path, handle);
    number = 0;
    found  = 0;
    while ($fgets(raw, handle) != 0) begin
      number++;
      text = strip_line(raw);
      if (text.len() == 0 || text[0] == "#")
        continue;
      if (text[0] != "S" || text.len() != 21 || found != 0 ||
          $sscanf(text, "S %h %h %h %h", tiles, culled, overflow, depth_errors) != 4)
        bad_line(path, number, text);
      status_expected[slot][0] = tiles;
      status_expected[slot][1] = culled;
      status_expected[slot][2] = overflow;
      status_expected[slot][3] = depth_errors;
      found++;
    end
    $fclose(handle);
    if (found != 1)
      fail($sformatf("%s holds no status line", path));
  endtask

  task automatic load_info(input string path, input int slot);
    int    handle;
    int    number;
    int    value;
    bit    have_pairs;
    bit    have_tiles;
    string raw;
    string text;

    open_case_file(path, handle);
    number     = 0;
    have_pairs = 1'b0;
    have_tiles = 1'b0;
    while ($fgets(raw, handle) != 0) begin
      number++;
      text = strip_line(raw);
      if (text.len() == 0 || text[0] == "#")
        continue;
      if (text.substr(0, 5) == "pairs " && $sscanf(text, "pairs %d", value) == 1) begin
        info_pairs[slot] = value;
        have_pairs = 1'b1;
      end else if (text.substr(0, 5) == "tiles " && $sscanf(text, "tiles %d", value) == 1) begin
        info_tiles[slot] = value;
        have_tiles = 1'b1;
      end else begin
        bad_line(path, number, text);
      end
    end
    $fclose(handle);
    if (!have_pairs || !have_tiles)
      fail($sformatf("%s lacks pairs or tiles", path));
  endtask

  task automatic load_case(input string folder, input int slot);
    load_splat ({folder, "/sp.txt"},     slot);
    load_depth ({folder, "/dp.txt"},     slot);
    load_east  ({folder, "/bl.txt"},     slot);
    load_status({folder, "/status.txt"}, slot);
    load_info  ({folder, "/info.txt"},   slot);
    if (east_beats[slot].size() == 0)
      fail($sformatf("%s/bl.txt holds no beat", folder));
    note($sformatf("CASE %s: %0d splat lines, %0d depth beats, %0d east beats, %0d tiles, pairs %0d",
             folder, splat_items[slot].size(), depth_beats[slot].size(), east_beats[slot].size(),
             info_tiles[slot], info_pairs[slot]));
  endtask

  // Register values that a phase leaves behind, starting from the defaults
  task automatic compute_final_registers(input int slot);
    final_threshold[slot] = THRESHOLD_DEFAULT;
    final_scale[slot]     = BUCKET_SCALE_DEFAULT;
    foreach (splat_items[slot][index]) begin
      if (splat_items[slot][index].kind == ITEM_WRITE && splat_items[slot][index].addr == ADDR_THRESHOLD)
        final_threshold[slot] = splat_items[slot][index].wdata[11:0];
      else if (splat_items[slot][index].kind == ITEM_WRITE && splat_items[slot][index].addr == ADDR_BUCKET_SCALE)
        final_scale[slot] = splat_items[slot][index].wdata[4:0];
      else if (splat_items[slot][index].kind == ITEM_CFG_RESET) begin
        final_threshold[slot] = THRESHOLD_DEFAULT;
        final_scale[slot]     = BUCKET_SCALE_DEFAULT;
      end
    end
  endtask

  function automatic int first_beat_index(input int slot);
    foreach (splat_items[slot][index])
      if (splat_items[slot][index].kind == ITEM_RECORD || splat_items[slot][index].kind == ITEM_EOT)
        return index;
    return splat_items[slot].size();
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_cfg_clock();
    #(CFG_FIRST_EDGE_NS);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD_NS / 2.0);
    end
  endtask

  // ==========================================================================
  // Core edge monitor
  // ==========================================================================

  task automatic check_east_beat();
    east_beat_t got;
    east_beat_t expected;

    got = '{kind: bl_kind, last: bl_last, subtile: bl_subtile, id: bl_id, weight: bl_weight};
    if (east_index >= east_beats[phase].size())
      fail($sformatf("east beat %0d arrived beyond the expected stream of %0d beats: %s",
                     east_index, east_beats[phase].size(), beat_text(got)));
    expected = east_beats[phase][east_index];
    if (got !== expected)
      fail($sformatf("east beat %0d (tile %0d) mismatch\n  expected %s\n  got      %s",
                     east_index, tiles_done, beat_text(expected), beat_text(got)));
    east_index++;
    beats_compared++;
    east_count++;
    last_east_cycle = core_cycle;
    if (bl_last)
      tiles_done++;
  endtask

  // ==========================================================================
  // Pair spacing on one subtile
  // ==========================================================================

  // Issue distance of consecutive pairs on one subtile, read from the east
  // port. While no beat waits at the port, every pair beat leaves a fixed
  // number of cycles after its issue, so departures are spaced as the issues
  // were. A beat that waits ends that, and a cycle with bl_valid low shows the
  // output queue empty again.
  //
  // A pair with eight zero weights sends no beat, so one may lie unseen
  // between two beats on a subtile. A distance counts only when every cycle
  // that such a pair could have used, less than DISTANCE_OPEN cycles before
  // the later issue, is closer than PAIR_SPACING to a pair that was seen.
  task automatic forget_departures();
    foreach (subtile_departure[index])
      subtile_departure[index] = -1;
    recent_departures.delete();
  endtask

  function automatic bit hidden_pair_possible(input longint first, input longint last);
    bit covered;

    for (longint cycle = first; cycle <= last; cycle++) begin
      covered = 1'b0;
      foreach (recent_departures[index])
        if (recent_departures[index] > cycle - PAIR_SPACING && recent_departures[index] < cycle + PAIR_SPACING)
          covered = 1'b1;
      if (!covered)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic time_pair_beat(input logic [4:0] subtile);
    longint previous;
    longint distance;
    longint first;

    if (recent_departures.size() > 0 && core_cycle - recent_departures[$] < PAIR_SPACING)
      fail($sformatf("pair beats left %0d cycle apart while none waited, but pairs issue %0d or more cycles apart",
                     core_cycle - recent_departures[$], PAIR_SPACING));

    // Distance to the previous pair beat
    previous = subtile_departure[subtile];
    if (previous >= 0) begin
      distance = core_cycle - previous;
      first    = previous + PAIR_SPACING;
      if (first < core_cycle - DISTANCE_OPEN + 1)
        first = core_cycle - DISTANCE_OPEN + 1;
      if (hidden_pair_possible(first, core_cycle - PAIR_SPACING))
        distance_unresolved++;
      else
        distance_count[distance < DISTANCE_OPEN ? distance : DISTANCE_OPEN]++;
    end

    subtile_departure[subtile] = core_cycle;
    recent_departures.push_back(core_cycle);
    while (recent_departures[0] < core_cycle - DISTANCE_OPEN - PAIR_SPACING)
      void'(recent_departures.pop_front());
  endtask

  task automatic watch_east_timing(input bit closed);
    if (closed) begin
      east_timed = 1'b0;
      forget_departures();
    end else if (bl_valid && bl_ready && bl_kind) begin
      forget_departures();
    end else if (bl_valid && bl_ready && east_timed) begin
      time_pair_beat(bl_subtile);
    end else if (bl_valid && !bl_ready) begin
      east_timed = 1'b0;
      forget_departures();
    end else if (!bl_valid) begin
      east_timed = 1'b1;
    end
  endtask

  always @(posedge core_clk) begin
    bit closed;

    core_cycle++;
    last_core_edge = $realtime;
    if (armed && !failed) begin
      closed = !core_rst_n || core_reset_seen;

      // Ports closed by reset
      if (closed && (sp_ready || dp_ready || bl_valid))
        fail($sformatf("port open at the core_clk edge after core_rst_n asserted (sp_ready %0d dp_ready %0d bl_valid %0d)",
                       sp_ready, dp_ready, bl_valid));
      if ((awaiting_config || closed_edges_left > 0) && (sp_ready || dp_ready))
        fail($sformatf("sp_ready %0d dp_ready %0d before the core can hold a register set", sp_ready, dp_ready));
      if (closed_edges_left > 0)
        closed_edges_left--;

      // Sender rule on the east port
      if (east_pending && !closed) begin
        if (!bl_valid)
          fail($sformatf("bl_valid withdrawn before transfer of east beat %0d", east_index));
        else if ({bl_kind, bl_last, bl_subtile, bl_id, bl_weight} !== east_held)
          fail($sformatf("east beat %0d changed while waiting for bl_ready\n  held %s\n  now  %s", east_index,
                         beat_text(east_held),
                         beat_text('{kind: bl_kind, last: bl_last, subtile: bl_subtile, id: bl_id, weight: bl_weight})));
      end
      east_pending = bl_valid && !bl_ready && !closed;
      east_held    = '{kind: bl_kind, last: bl_last, subtile: bl_subtile, id: bl_id, weight: bl_weight};

      // Transfers
      if (sp_valid && sp_ready) begin
        splat_count++;
        last_progress_cycle = core_cycle;
        if (first_splat_cycle < 0)
          first_splat_cycle = core_cycle;
      end
      if (dp_valid && dp_ready) begin
        depth_count++;
        last_progress_cycle = core_cycle;
      end
      if (bl_valid && bl_ready) begin
        last_progress_cycle = core_cycle;
        check_east_beat();
      end
      watch_east_timing(closed);

      if (!finishing && core_cycle - last_progress_cycle > STALL_LIMIT)
        fail($sformatf("no transfer for %0d core cycles (splat %0d/%0d lines, depth %0d/%0d, east %0d/%0d)",
                       STALL_LIMIT, splat_count, splat_items[phase].size(), depth_count,
                       depth_beats[phase].size(), east_index, east_beats[phase].size()));
    end
    core_reset_seen = 1'b0;
  end

  // ==========================================================================
  // Changes between core_clk edges
  // ==========================================================================

  // The core outputs come from flops, so they move only at core_clk edges. The
  // exception is the instant core_rst_n asserts, after which a separate check
  // finds the handshake outputs low.
  always @(sp_ready or dp_ready) begin
    if (armed && !failed && $realtime != last_core_edge && $realtime != core_reset_time)
      fail($sformatf("sp_ready %0d dp_ready %0d changed between core_clk edges", sp_ready, dp_ready));
  end

  always @(bl_valid or bl_kind or bl_last or bl_subtile or bl_id or bl_weight) begin
    if (armed && !failed && $realtime != last_core_edge && $realtime != core_reset_time &&
        (bl_valid || east_valid_seen))
      fail($sformatf("east port changed between core_clk edges (bl_valid %0d)", bl_valid));
    east_valid_seen = bl_valid;
  end

  // ==========================================================================
  // cfg_clk edge monitor
  // ==========================================================================

  always @(posedge cfg_clk) begin
    bit closed;

    cfg_cycle++;
    tiles_history[cfg_cycle % 64] = tiles_done;
    if (armed && !failed) begin
      closed = !cfg_rst_n || cfg_reset_seen;
      if (closed && cfg_ack)
        fail("cfg_ack high at the cfg_clk edge after cfg_rst_n asserted");
      if (!closed && cfg_ack && !cfg_req)
        fail("cfg_ack high without a request");
      if (!closed && cfg_ack && ack_previous)
        fail("cfg_ack high for two cycles in a row");
      ack_previous = cfg_ack && !closed;
    end
    cfg_reset_seen = 1'b0;
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic cfg_lock_take();
    while (cfg_busy)
      @(posedge cfg_clk);
    cfg_busy = 1'b1;
  endtask

  task automatic cfg_lock_release();
    cfg_busy = 1'b0;
  endtask

  // Junk fields on an idle port
  function automatic int unsigned junk_next();
    junk_state = junk_state ^ (junk_state << 13);
    junk_state = junk_state ^ (junk_state >> 17);
    junk_state = junk_state ^ (junk_state << 5);
    return junk_state;
  endfunction

  // While cfg_req is low the other fields are free, so they carry writes to
  // the writable registers more often than not. Any edge that took one of
  // them shows up in the next read back or in the tiles that follow.
  task automatic cfg_drop_request();
    int unsigned word;

    word      = junk_next();
    cfg_req   = 1'b0;
    cfg_we    = (word[1:0] != 2'b00);
    cfg_addr  = word[2] ? {3'b000, word[3]} : word[7:4];
    cfg_wdata = junk_next();
  endtask

  always @(negedge cfg_clk) begin
    if (!cfg_req)
      cfg_drop_request();
  end

  // One request, which must complete at exactly the given edge. A chained
  // request starts at once with cfg_req still high from the previous
  // completion; otherwise it starts after the next edge.
  task automatic cfg_access(input bit write, input logic [3:0] address, input logic [31:0] wdata,
                            input bit chained, input bit keep_request, input int expected_edges,
                            output logic [31:0] rdata);
    int    edges;
    string action;

    action = write ? "write" : "read";

    if (!chained) begin
      @(posedge cfg_clk);
      #(CFG_DRIVE_NS);
    end
    cfg_req   = 1'b1;
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = wdata;

    edges = 0;
    forever begin
      @(posedge cfg_clk);
      edges++;
      if (cfg_req && cfg_ack && cfg_rst_n)
        break;
      if (edges >= expected_edges)
        fail($sformatf("%s of address %0h not complete at cfg_clk edge %0d", action, address, edges));
    end
    rdata = cfg_rdata;
    cfg_requests++;
    if (edges != expected_edges)
      fail($sformatf("%s of address %0h completed at cfg_clk edge %0d, expected edge %0d",
                     action, address, edges, expected_edges));

    #(CFG_DRIVE_NS);
    if (!keep_request)
      cfg_drop_request();
  endtask

  function automatic bit status_settled();
    return cfg_cycle >= status_holdoff_until && cfg_cycle > STATUS_WINDOW;
  endfunction

  task automatic check_read(input logic [3:0] address, input logic [31:0] data);
    logic [15:0] oldest;

    case (address)
      ADDR_THRESHOLD:
        if (data !== {20'h0, hw_threshold})
          fail($sformatf("THRESHOLD read %08h, expected %08h", data, {20'h0, hw_threshold}));
      ADDR_BUCKET_SCALE:
        if (data !== {27'h0, hw_scale})
          fail($sformatf("BUCKET_SCALE read %08h, expected %08h", data, {27'h0, hw_scale}));
      4'h4, 4'h5, 4'h6, 4'h7: begin
        if (data[31:16] !== 16'h0)
          fail($sformatf("status register %0h read %08h, unused bits set", address, data));
        if (status_settled()) begin
          if (address == ADDR_TILES) begin
            oldest = 16'(tiles_history[(cfg_cycle - STATUS_WINDOW) % 64]);
            if (data[15:0] < oldest || data[15:0] > 16'(tiles_done))
              fail($sformatf("TILES read %0d while the east port completed %0d tiles (%0d, %0d cfg_clk cycles earlier)",
                             data[15:0], tiles_done, oldest, STATUS_WINDOW));
          end else if (data[15:0] > status_expected[phase][address - 4]) begin
            fail($sformatf("status register %0h read %0d, above the final count %0d",
                           address, data[15:0], status_expected[phase][address - 4]));
          end
        end
      end
      default:
        if (data !== 32'h0)
          fail($sformatf("unused address %0h read %08h", address, data));
    endcase
  endtask

  task automatic note_write(input logic [3:0] address, input logic [31:0] data);
    if (address == ADDR_THRESHOLD)
      hw_threshold = data[11:0];
    else if (address == ADDR_BUCKET_SCALE)
      hw_scale = data[4:0];
  endtask

  // Release cfg_rst_n with a THRESHOLD read in the very first cycle, then read
  // BUCKET_SCALE back to back. Expects to sit at a cfg drive point.
  task automatic cfg_release_and_read();
    logic [31:0] data;

    cfg_rst_n = 1'b1;
    hw_threshold = THRESHOLD_DEFAULT;
    hw_scale     = BUCKET_SCALE_DEFAULT;
    status_holdoff_until = cfg_cycle + STATUS_WINDOW;
    cfg_access(1'b0, ADDR_THRESHOLD, 32'h0, 1'b1, 1'b1, ACK_EDGES_RELEASE, data);
    if (data !== {20'h0, THRESHOLD_DEFAULT})
      fail($sformatf("THRESHOLD read %08h after cfg reset, expected default %03h", data, THRESHOLD_DEFAULT));
    cfg_access(1'b0, ADDR_BUCKET_SCALE, 32'h0, 1'b1, 1'b0, ACK_EDGES, data);
    if (data !== {27'h0, BUCKET_SCALE_DEFAULT})
      fail($sformatf("BUCKET_SCALE read %08h after cfg reset, expected default %02h", data, BUCKET_SCALE_DEFAULT));
  endtask

  task automatic assert_cfg_reset();
    cfg_reset_time = $realtime;
    cfg_reset_seen = 1'b1;
    cfg_rst_n      = 1'b0;
    status_holdoff_until = 64'h7fff_ffff_ffff_ffff;
    #0.001;
    if (cfg_ack)
      fail("cfg_ack did not fall as cfg_rst_n asserted");
  endtask

  // cfg reset alone, asserted in mid-cycle
  task automatic cfg_reset_pulse();
    @(posedge cfg_clk);
    #(CFG_PERIOD_NS * random_range(30, 70) / 100.0);
    assert_cfg_reset();
    repeat (CFG_RESET_EDGES)
      @(posedge cfg_clk);
    #(CFG_DRIVE_NS);
    cfg_release_and_read();
  endtask

  // Register write, or cfg reset, from the west stream. Expects the lock held.
  task automatic run_command_locked(input splat_item_t item);
    logic [31:0] data;

    if (item.kind == ITEM_WRITE) begin
      cfg_access(1'b1, item.addr, item.wdata, 1'b0, 1'b1, ACK_EDGES, data);
      note_write(item.addr, item.wdata);
      cfg_access(1'b0, item.addr, 32'h0, 1'b1, 1'b0, ACK_EDGES, data);
      check_read(item.addr, data);
    end else begin
      cfg_reset_pulse();
    end
  endtask

  task automatic run_command(input splat_item_t item);
    cfg_lock_take();
    run_command_locked(item);
    cfg_lock_release();
    repeat (CFG_SETTLE)
      @(posedge cfg_clk);
  endtask

  // ==========================================================================
  // Background register traffic
  // ==========================================================================

  task automatic background_access();
    logic [31:0] data;
    logic [31:0] junk;
    logic [3:0]  address;
    int          choice;

    choice = random_range(0, 99);
    junk   = random_next();
    if (choice < 45) begin
      address = 4'(random_range(0, 15));
      cfg_access(1'b0, address, 32'h0, 1'b0, 1'b0, ACK_EDGES, data);
      check_read(address, data);
    end else if (choice < 65) begin
      cfg_access(1'b0, 4'h4, 32'h0, 1'b0, 1'b1, ACK_EDGES, data);
      check_read(4'h4, data);
      for (int unsigned address_index = 5; address_index <= 7; address_index++) begin
        cfg_access(1'b0, 4'(address_index), 32'h0, 1'b1, address_index != 7, ACK_EDGES, data);
        check_read(4'(address_index), data);
      end
    end else if (choice < 78) begin
      address = 4'(random_range(0, 9));
      address = (address < 2) ? address + 4'h2 : address + 4'h6;
      cfg_access(1'b1, address, junk, 1'b0, 1'b1, ACK_EDGES, data);
      cfg_access(1'b0, address, 32'h0, 1'b1, 1'b0, ACK_EDGES, data);
      check_read(address, data);
    end else if (choice < 88) begin
      address = 4'(random_range(4, 7));
      cfg_access(1'b1, address, junk, 1'b0, 1'b0, ACK_EDGES, data);
    end else begin
      // Rewrite the value in force, with the unused bits set
      address = 4'(random_range(0, 1));
      if (address == ADDR_THRESHOLD)
        data = {junk[31:12], hw_threshold};
      else
        data = {junk[31:5], hw_scale};
      cfg_access(1'b1, address, data, 1'b0, 1'b1, ACK_EDGES, junk);
      cfg_access(1'b0, address, 32'h0, 1'b1, 1'b0, ACK_EDGES, data);
      check_read(address, data);
    end
  endtask

  task automatic run_background();
    forever begin
      repeat (random_range(10, 80))
        @(posedge cfg_clk);
      if (background_enabled && !cfg_busy) begin
        cfg_lock_take();
        if (background_enabled)
          background_access();
        cfg_lock_release();
      end
    end
  endtask

  // ==========================================================================
  // West and north drivers
  // ==========================================================================

  // Drivers sample ready at a core_clk edge and change their outputs one
  // drive offset later, so every call starts and ends at such a drive point.
  task automatic next_drive_point();
    @(posedge core_clk);
    #(drive_offset);
  endtask

  task automatic splat_driver(input int slot, input int start, input bit immediate);
    splat_item_t item;
    bit          accepted;
    int          tile;

    splat_running = 1'b1;
    tile = 0;
    for (int index = start; index < splat_items[slot].size(); index++) begin
      if (core_abort)
        break;
      item = splat_items[slot][index];

      if (item.kind == ITEM_WRITE || item.kind == ITEM_CFG_RESET) begin
        sp_valid = 1'b0;
        run_command(item);
        next_drive_point();
        continue;
      end

      while (tile == splat_pause_tile && !pause_released && !core_abort) begin
        sp_valid = 1'b0;
        next_drive_point();
      end
      if (!(immediate && index == start)) begin
        repeat (pick_gap()) begin
          if (core_abort)
            break;
          sp_valid = 1'b0;
          next_drive_point();
        end
      end
      if (core_abort)
        break;

      sp_valid = 1'b1;
      sp_eot   = (item.kind == ITEM_EOT);
      sp_data  = (item.kind == ITEM_EOT) ? 128'h0 : item.data;
      do begin
        @(posedge core_clk);
        accepted = sp_ready;
        #(drive_offset);
      end while (!accepted && !core_abort);
      if (accepted && item.kind == ITEM_EOT)
        tile++;
    end
    sp_valid = 1'b0;
    splat_running = 1'b0;
    if (!core_abort)
      splat_done = 1'b1;
  endtask

  task automatic depth_driver(input int slot, input bit immediate);
    bit accepted;
    int tile;

    depth_running = 1'b1;
    tile = 0;
    for (int index = 0; index < depth_beats[slot].size(); index++) begin
      if (core_abort)
        break;
      while (tile == depth_pause_tile && !pause_released && !core_abort) begin
        dp_valid = 1'b0;
        next_drive_point();
      end
      if (!(immediate && index == 0)) begin
        repeat (pick_gap()) begin
          if (core_abort)
            break;
          dp_valid = 1'b0;
          next_drive_point();
        end
      end
      if (core_abort)
        break;

      dp_valid = 1'b1;
      dp_last  = depth_beats[slot][index].last;
      dp_data  = depth_beats[slot][index].data;
      do begin
        @(posedge core_clk);
        accepted = dp_ready;
        #(drive_offset);
      end while (!accepted && !core_abort);
      if (accepted && dp_last)
        tile++;
    end
    dp_valid = 1'b0;
    depth_running = 1'b0;
    if (!core_abort)
      depth_done = 1'b1;
  endtask

  // ==========================================================================
  // East ready
  // ==========================================================================

  task automatic run_east_ready();
    forever begin
      next_drive_point();
      if (hold_left > 0) begin
        bl_ready = 1'b0;
        hold_left--;
        if (hold_left == 0 && hold_started && !hold_done) begin
          hold_done = 1'b1;
          if (splat_count == hold_splat_start)
            fail($sformatf("no splat beat accepted while bl_ready was held low for %0d cycles at the end of tile %0d",
                           TILE_END_HOLD, hold_tile));
          note($sformatf("HOLD tile %0d end: %0d splat beats accepted while bl_ready was low",
                   hold_tile, splat_count - hold_splat_start));
        end
      end else if (hold_tile >= 0 && !hold_started && bl_valid && bl_last && tiles_done == hold_tile) begin
        bl_ready         = 1'b0;
        hold_left        = TILE_END_HOLD - 1;
        hold_started     = 1'b1;
        pause_released   = 1'b1;
        hold_splat_start = splat_count;
      end else if (random_holds && random_range(0, 999) < 2) begin
        bl_ready  = 1'b0;
        hold_left = random_range(50, 300);
      end else begin
        bl_ready = (ready_pct >= 100) || (random_range(0, 99) < ready_pct);
      end
      if (meet_tile > 0 && !pause_released && bl_valid && bl_kind && tiles_done == meet_tile - 1)
        pause_released = 1'b1;
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic power_on();
    int start;

    // Both resets asserted as edges, then given time to act
    #1.0;
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    cfg_busy   = 1'b1;

    // Test mode while both resets are held, so the synchronizer bypass and the
    // clock gate test enable are exercised without reaching a port
    @(posedge cfg_clk);
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (2)
      @(posedge cfg_clk);
    scan_mode = 1'b0;
    scan_en   = 1'b0;
    repeat (6)
      @(posedge cfg_clk);
    armed = 1'b1;

    // Core first, so no register set can reach it yet
    awaiting_config = 1'b1;
    next_drive_point();
    core_rst_n = 1'b1;
    closed_edges_left = RESET_CLOSED_EDGES;
    start = first_beat_index(0);
    fork
      depth_driver(0, 1'b1);
    join_none
    if (start == 0) begin
      fork
        splat_driver(0, 0, 1'b1);
      join_none
    end

    repeat (POWER_ON_CFG_HOLD)
      @(posedge cfg_clk);
    #(CFG_DRIVE_NS);
    awaiting_config = 1'b0;
    cfg_release_and_read();
    cfg_lock_release();
    background_enabled = 1'b1;
    if (start != 0) begin
      next_drive_point();
      fork
        splat_driver(0, 0, 1'b0);
      join_none
    end
  endtask

  function automatic bit phase_complete();
    return splat_done && depth_done && east_index == east_beats[phase].size();
  endfunction

  // Core reset in mid-traffic of p0, then p1 from the first cycle after release
  task automatic core_reset_sequence();
    int          target;
    int          first_tile_end;
    int          start;
    logic [31:0] data;
    bit          sp_fire;
    bit          dp_fire;
    bit          bl_fire;
    bit          changed;

    // Moment
    if (midcycle_reset) begin
      forever begin
        @(posedge core_clk);
        #(core_period * 0.45);
        if (sp_valid && sp_ready && dp_valid && dp_ready && bl_valid && bl_ready)
          break;
        if (phase_complete())
          fail("sp, dp and east handshakes were never high together during p0");
      end
    end else begin
      first_tile_end = 0;
      while (first_tile_end < east_beats[0].size() && !east_beats[0][first_tile_end].last)
        first_tile_end++;
      if (first_tile_end + 2 >= east_beats[0].size())
        target = east_beats[0].size() - 1;
      else
        target = random_range(first_tile_end + 1, east_beats[0].size() - 1);
      note($sformatf("RESET core_rst_n planned after east beat %0d of %0d", target, east_beats[0].size()));
      forever begin
        @(posedge core_clk);
        #(core_period * random_range(30, 70) / 100.0);
        if (east_index >= target)
          break;
      end
    end

    // Assert in mid-cycle
    core_reset_time = $realtime;
    core_reset_seen = 1'b1;
    core_rst_n      = 1'b0;
    core_abort      = 1'b1;
    status_holdoff_until = 64'h7fff_ffff_ffff_ffff;
    #0.001;
    if (sp_ready || dp_ready || bl_valid)
      fail($sformatf("sp_ready %0d dp_ready %0d bl_valid %0d did not fall as core_rst_n asserted",
                     sp_ready, dp_ready, bl_valid));

    @(posedge core_clk);
    sp_fire = sp_valid && sp_ready;
    dp_fire = dp_valid && dp_ready;
    bl_fire = bl_valid && bl_ready;
    note($sformatf("RESET core_rst_n asserted at %.3f ns after %0d of %0d p0 east beats; transfers at the next edge: sp %0d dp %0d bl %0d",
             core_reset_time, east_index, east_beats[0].size(), sp_fire, dp_fire, bl_fire));
    if (sp_fire || dp_fire || bl_fire)
      fail("transfer at the core_clk edge after core_rst_n asserted");

    while (splat_running || depth_running)
      next_drive_point();
    prefix_beats     = east_index;
    splat_pause_tile = -1;
    depth_pause_tile = -1;
    phase            = 1;
    east_index   = 0;
    tiles_done   = 0;
    splat_done   = 1'b0;
    depth_done   = 1'b0;
    east_pending = 1'b0;

    // cfg reset in mid-cycle with a request being acknowledged
    cfg_lock_take();
    if (midcycle_reset) begin
      @(posedge cfg_clk);
      #(CFG_DRIVE_NS);
      cfg_req   = 1'b1;
      cfg_we    = 1'b0;
      cfg_addr  = ADDR_THRESHOLD;
      cfg_wdata = 32'h0;
      @(posedge cfg_clk);
      #(CFG_PERIOD_NS / 2.0);
      if (!(cfg_req && cfg_ack))
        fail("cfg_ack not high in the cycle after the request was sampled");
      assert_cfg_reset();
      @(posedge cfg_clk);
      note($sformatf("RESET cfg_rst_n asserted at %.3f ns with cfg_req and cfg_ack high; completion at the next edge: %0d",
               cfg_reset_time, cfg_req && cfg_ack));
      if (cfg_req && cfg_ack)
        fail("request completed at the cfg_clk edge after cfg_rst_n asserted");
      #(CFG_DRIVE_NS);
      cfg_drop_request();
      repeat (CFG_RESET_EDGES - 1)
        @(posedge cfg_clk);
      #(CFG_DRIVE_NS);
      cfg_release_and_read();
    end

    // p1 starts from the register values that p0 leaves
    changed = midcycle_reset;
    if (hw_threshold != final_threshold[0]) begin
      run_command_locked('{kind: ITEM_WRITE, addr: ADDR_THRESHOLD, wdata: {20'h0, final_threshold[0]}, data: '0});
      changed = 1'b1;
    end
    if (hw_scale != final_scale[0]) begin
      run_command_locked('{kind: ITEM_WRITE, addr: ADDR_BUCKET_SCALE, wdata: {27'h0, final_scale[0]}, data: '0});
      changed = 1'b1;
    end
    start = first_beat_index(1);
    for (int index = 0; index < start; index++) begin
      run_command_locked(splat_items[1][index]);
      changed = 1'b1;
    end
    cfg_lock_release();
    if (changed)
      repeat (CFG_SETTLE)
        @(posedge cfg_clk);

    // Release with p1's first beats already offered
    repeat (random_range(4, 16))
      next_drive_point();
    core_rst_n        = 1'b1;
    core_abort        = 1'b0;
    closed_edges_left = RESET_CLOSED_EDGES;
    foreach (tiles_history[index])
      tiles_history[index] = 0;
    status_holdoff_until = cfg_cycle + STATUS_WINDOW;
    fork
      splat_driver(1, start, 1'b1);
      depth_driver(1, 1'b1);
    join_none

    // Status cleared by the core reset
    cfg_lock_take();
    while (cfg_cycle < status_holdoff_until)
      @(posedge cfg_clk);
    cfg_access(1'b0, ADDR_TILES, 32'h0, 1'b0, 1'b0, ACK_EDGES, data);
    check_read(ADDR_TILES, data);
    cfg_lock_release();
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic finish_run();
    logic [31:0] data;
    longint      cycles;
    longint      quiet_start;
    int          rate;
    string       spacing;
    string       names [4] = '{"TILES", "CULLED", "OVERFLOW", "DEPTH_ERR"};

    finishing = 1'b1;
    background_enabled = 1'b0;
    cfg_lock_take();
    quiet_start = cfg_cycle;

    // Status registers, back to back, repeated while the core stays idle
    for (int read = 1; read <= STATUS_READS; read++) begin
      while (cfg_cycle < quiet_start + read * STATUS_QUIET)
        @(posedge cfg_clk);
      for (int index = 0; index < 4; index++) begin
        cfg_access(1'b0, 4'(4 + index), 32'h0, index != 0, index != 3, ACK_EDGES, data);
        if (data !== {16'h0, status_expected[phase][index]})
          fail($sformatf("%s read %08h after %0d quiet cfg_clk cycles, expected %04h",
                         names[index], data, read * STATUS_QUIET, status_expected[phase][index]));
      end
    end
    cfg_access(1'b0, ADDR_THRESHOLD, 32'h0, 1'b0, 1'b1, ACK_EDGES, data);
    check_read(ADDR_THRESHOLD, data);
    cfg_access(1'b0, ADDR_BUCKET_SCALE, 32'h0, 1'b1, 1'b0, ACK_EDGES, data);
    check_read(ADDR_BUCKET_SCALE, data);
    cfg_lock_release();

    if (hold_tile >= 0 && !hold_done)
      fail($sformatf("bl_ready was never held at the end of tile %0d", hold_tile));

    // Spacing coverage
    spacing = "";
    for (int distance = PAIR_SPACING; distance < DISTANCE_OPEN; distance++)
      spacing = {spacing, $sformatf(" %0d=%0d", distance, distance_count[distance])};
    spacing = {spacing, $sformatf(" %0d+=%0d", DISTANCE_OPEN, distance_count[DISTANCE_OPEN])};
    note($sformatf("COVER same_subtile_distance%s unresolved=%0d", spacing, distance_unresolved));
    for (int distance = PAIR_SPACING; distance <= DISTANCE_OPEN; distance++)
      if (cover_distances && distance_count[distance] == 0)
        fail($sformatf("no two pairs on one subtile issued %s cycles apart",
                       (distance < DISTANCE_OPEN) ? $sformatf("%0d", distance) : $sformatf("%0d or more", distance)));
    if (two_phase)
      note($sformatf("PREFIX %0d p0 east beats matched before core_rst_n", prefix_beats));
    if (measure_rate) begin
      if (info_pairs[0] <= 0)
        fail($sformatf("info.txt gives pairs %0d, so the pair rate cannot be measured", info_pairs[0]));
      cycles = last_east_cycle - first_splat_cycle + 1;
      rate   = int'($floor(100.0 * info_pairs[0] * 8 / LANES / cycles + 0.5));
      note($sformatf("RATE %0d pairs in %0d core cycles", info_pairs[0], cycles));
      note($sformatf("FIGURE pair_rate_pct %0d", rate));
      if (rate < MIN_PAIR_RATE)
        fail($sformatf("pair rate %0d%% below %0d%%", rate, MIN_PAIR_RATE));
    end
    if (!failed) begin
      print_summary();
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic choose_profile();
    int handle;

    two_phase      = 1'b0;
    midcycle_reset = 1'b0;
    measure_rate   = 1'b0;
    gap_pct        = 20;
    gap_max        = 4;
    ready_pct      = 80;
    random_holds   = 1'b0;
    splat_pause_tile = -1;
    depth_pause_tile = -1;
    meet_tile      = -1;
    hold_tile      = -1;
    cover_distances = 1'b0;
    case (test_name)
      "workload":       begin measure_rate = 1'b1; gap_pct = 0;  ready_pct = 100; end
      "backpressure":   begin gap_pct = 15; gap_max = 2; ready_pct = 60; end
      "overflow_empty": begin gap_pct = 10; ready_pct = 100; end
      "saturate":       begin gap_pct = 0;  ready_pct = 100; end
      "light_tiles":    begin gap_pct = 30; gap_max = 6; ready_pct = 70; end
      "config_depth":   begin gap_pct = 20; ready_pct = 80; end
      "random":         begin gap_pct = 25; gap_max = 8; ready_pct = 75; random_holds = 1'b1; end
      "reset_core":     begin two_phase = 1'b1; gap_pct = 15; ready_pct = 80; end
      "reset_cfg":      begin gap_pct = 10; ready_pct = 100; end
      "reset_midcycle": begin two_phase = 1'b1; midcycle_reset = 1'b1; gap_pct = 0; ready_pct = 100; end
      "depth_compare":  begin gap_pct = 10; ready_pct = 90; end
      "spacing":        begin gap_pct = 10; ready_pct = 100; cover_distances = 1'b1; end
      default: begin
        handle = $fopen({case_dir, "/p0/sp.txt"}, "r");
        two_phase = (handle != 0);
        if (two_phase)
          $fclose(handle);
      end
    endcase
  endtask

  task automatic initialise();
    armed = 0; failed = 0; finishing = 0; phase = 0;
    core_cycle = 0; cfg_cycle = 0;
    last_core_edge = -1.0; core_reset_time = -1.0; cfg_reset_time = -1.0;
    core_reset_seen = 0; cfg_reset_seen = 0; awaiting_config = 0; closed_edges_left = 0;
    core_abort = 0; splat_running = 0; depth_running = 0; splat_done = 0; depth_done = 0;
    east_index = 0; beats_compared = 0; prefix_beats = 0; tiles_done = 0;
    splat_count = 0; depth_count = 0; east_count = 0;
    first_splat_cycle = -1; last_east_cycle = 0; last_progress_cycle = 0;
    east_pending = 0; east_valid_seen = 0; east_held = '0;
    pause_released = 0; hold_left = 0; hold_started = 0; hold_done = 0; hold_splat_start = 0;
    cfg_busy = 1; background_enabled = 0; cfg_requests = 0; ack_previous = 0;
    hw_threshold = THRESHOLD_DEFAULT; hw_scale = BUCKET_SCALE_DEFAULT;
    status_holdoff_until = 64'h7fff_ffff_ffff_ffff;
    foreach (tiles_history[index])
      tiles_history[index] = 0;
    east_timed = 0; distance_unresolved = 0;
    foreach (distance_count[index])
      distance_count[index] = 0;
    forget_departures();
    info_pairs = '{-1, -1};
    info_tiles = '{0, 0};
  endtask

  initial begin : main
    longint budget;

    initialise();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = DEFAULT_PERIOD_NS;
    drive_offset = core_period * 0.2;
    rng_state    = seed * 32'h9e37_79b9 + 32'h6d2b_79f5;
    if (rng_state == 0)
      rng_state = 1;
    junk_state   = seed * 32'h85eb_ca6b + 32'hc2b2_ae35;
    if (junk_state == 0)
      junk_state = 1;
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    case_dir = {"tests/cases/", case_name};
    note($sformatf("RUN test=%s seed=%0d core_clk %.3f ns cfg_clk %.3f ns", test_name, seed, core_period, CFG_PERIOD_NS));

    fork
      run_core_clock();
      run_cfg_clock();
    join_none

    // Cases
    choose_profile();
    if (two_phase) begin
      load_case({case_dir, "/p0"}, 0);
      load_case({case_dir, "/p1"}, 1);
    end else begin
      load_case(case_dir, 0);
    end
    compute_final_registers(0);
    if (test_name == "backpressure") begin
      if (info_tiles[0] < 3)
        fail("backpressure needs a case of three tiles or more");
      hold_tile        = random_range(0, info_tiles[0] - 3);
      splat_pause_tile = hold_tile + 2;
      note($sformatf("HOLD planned at the end of tile %0d, splat tile %0d waits for it", hold_tile, splat_pause_tile));
    end

    // Splat tile k and depth tile k + 1 wait for the residual beats of tile
    // k - 1, so that all three ports are busy together for the mid-cycle reset.
    if (midcycle_reset) begin
      meet_tile        = (info_tiles[0] >= 3) ? random_range(1, info_tiles[0] - 2) : 1;
      splat_pause_tile = meet_tile;
      depth_pause_tile = meet_tile + 1;
      note($sformatf("MEET splat tile %0d and depth tile %0d offered once tile %0d sends its residual beats",
                     meet_tile, meet_tile + 1, meet_tile - 1));
    end

    // Watchdog
    budget = 40000 + TILE_END_HOLD;
    for (int slot = 0; slot < (two_phase ? 2 : 1); slot++) begin
      budget += 8 * (splat_items[slot].size() + depth_beats[slot].size() + east_beats[slot].size());
      foreach (splat_items[slot][index])
        if (splat_items[slot][index].kind == ITEM_WRITE || splat_items[slot][index].kind == ITEM_CFG_RESET)
          budget += 400;
    end
    fork
      begin
        #(budget * core_period);
        fail($sformatf("watchdog expired after %0d core cycles", budget));
      end
    join_none

    fork
      run_east_ready();
      run_background();
    join_none
    power_on();
    if (two_phase)
      core_reset_sequence();
    while (!phase_complete())
      @(posedge core_clk);
    finish_run();
  end

endmodule
