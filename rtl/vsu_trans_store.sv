// ============================================================================
// vsu_trans_store.sv
// Transmittance store and residual read sequencer
// ============================================================================

module vsu_trans_store (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  // E1 read, data in E2
  input  logic         e1_read,
  input  logic         e1_parity,
  input  logic [4:0]   e1_subtile,
  output logic [103:0] e2_stored,

  // W write
  input  logic         w_write,
  input  logic         w_release,
  input  logic         w_half,
  input  logic         w_parity,
  input  logic [4:0]   w_subtile,
  input  logic [103:0] w_word,

  // residual reads
  input  logic         iss_tile_end,
  input  logic         iss_parity,
  input  logic         credit_ok,
  output logic         resid_issue,
  output logic         resid_busy,
  output logic         resid_parity,
  output logic [4:0]   resid_subtile,
  output logic         resid_done
);

  // Pixels 0-2, 3-5 and 6-7 go to the three macros, 13 bits each as
  // {done, transmittance}. With 8 lanes a write covers all 8 pixels; with 4
  // lanes it covers the pixels of its half, 0-3 or 4-7.
  localparam int          LANES     = vsu_pkg::LANES;
  localparam logic [12:0] UNTOUCHED = {1'b0, 12'hFFF};

  logic [103:0] pixel_mask;

  for (genvar pixel = 0; pixel < 8; pixel++) begin : g_pixel_mask
    if (LANES == 8) begin : g_whole
      assign pixel_mask[13*pixel +: 13] = '1;
    end else begin : g_half
      assign pixel_mask[13*pixel +: 13] = {13{w_half == (pixel >= 4)}};
    end
  end

  // --------------------------------------------------------------------------
  // Register files
  // --------------------------------------------------------------------------

  logic [2:0][45:0] read_data;
  logic [2:0][45:0] write_data;
  logic [2:0][45:0] write_mask;

  assign write_data[0] = {7'd0,  w_word[38:0]};
  assign write_data[1] = {7'd0,  w_word[77:39]};
  assign write_data[2] = {20'd0, w_word[103:78]};
  assign write_mask[0] = {7'd0,  pixel_mask[38:0]};
  assign write_mask[1] = {7'd0,  pixel_mask[77:39]};
  assign write_mask[2] = {20'd0, pixel_mask[103:78]};

  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    vsu_regfile_32x46 u_regfile (
      .clk           (core_clk),
      .read_enable   (e1_read),
      .read_address  (e1_subtile),
      .read_data     (read_data[bank]),
      .write_enable  (w_write),
      .write_address (w_subtile),
      .write_data    (write_data[bank]),
      .write_mask    (write_mask[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Touched bits
  // --------------------------------------------------------------------------

  // A pair sets its word's bit when it writes. The residual read clears it
  // in W, after every pair of the tile has written, and the next tile of the
  // same parity then starts from an untouched store. With 4 lanes, half 0
  // sets the bit a cycle before half 1 writes its pixels; a read of half 1's
  // pixels in that cycle or the next is served by the forward paths.
  logic [63:0] touched;
  logic        clk_touched;

  vsu_clock_gate u_gate_touched (
    .clk         (core_clk),
    .enable      (core_reset | w_write | w_release),
    .test_enable (scan_en),
    .gclk        (clk_touched)
  );

  always_ff @(posedge clk_touched) begin
    if (core_reset)
      touched <= '0;
    else if (w_write)
      touched[{w_parity, w_subtile}] <= 1'b1;
    else if (w_release)
      touched[{w_parity, w_subtile}] <= 1'b0;
  end

  // Sampled at the read edge. A write at that same edge counts as not yet
  // made, as in the macro.
  logic e2_touched;

  always_ff @(posedge core_clk) begin
    if (e1_read)
      e2_touched <= touched[{e1_parity, e1_subtile}];
  end

  assign e2_stored = e2_touched ? {read_data[2][25:0], read_data[1][38:0], read_data[0][38:0]}
                                : {8{UNTOUCHED}};

  // --------------------------------------------------------------------------
  // Residual read sequencer
  // --------------------------------------------------------------------------

  // The tile-end marker itself becomes the read of subtile 0, and subtiles 1
  // to 31 follow one per credit. They travel the pipeline behind the tile's
  // last pair, so the forwarding paths cover writes still in flight and the
  // residual beats reach the queue after every pair beat.
  logic       resid_active;
  logic [4:0] resid_next;
  logic       resid_parity_q;

  assign resid_issue   = iss_tile_end | (resid_active & credit_ok);
  assign resid_busy    = resid_active;
  assign resid_subtile = iss_tile_end ? 5'd0 : resid_next;
  assign resid_parity  = iss_tile_end ? iss_parity : resid_parity_q;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      resid_active   <= 1'b0;
      resid_next     <= 5'd0;
      resid_parity_q <= 1'b0;
      resid_done     <= 1'b0;
    end else begin
      resid_done <= 1'b0;
      if (iss_tile_end) begin
        resid_active   <= 1'b1;
        resid_next     <= 5'd1;
        resid_parity_q <= iss_parity;
      end else if (resid_active && credit_ok) begin
        resid_next <= resid_next + 5'd1;
        if (resid_next == 5'd31) begin
          resid_active <= 1'b0;
          resid_done   <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (!core_reset) begin
      assert (!(iss_tile_end && resid_active))
        else $error("vsu_trans_store: tile-end marker during residual reads");
      assert (!(w_write && w_release))
        else $error("vsu_trans_store: write and release in one cycle");
    end
  end

endmodule
