// ============================================================================
// vsu_pkg.sv
// Sizes, defaults and arithmetic functions
// ============================================================================

package vsu_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int LANES = 4;

  // --------------------------------------------------------------------------
  // Register defaults and addresses
  // --------------------------------------------------------------------------
  localparam logic [11:0] THRESHOLD_DEFAULT    = 12'h010;
  localparam logic [4:0]  BUCKET_SCALE_DEFAULT = 5'h13;

  localparam logic [3:0] ADDR_THRESHOLD    = 4'h0;
  localparam logic [3:0] ADDR_BUCKET_SCALE = 4'h1;
  localparam logic [3:0] ADDR_TILES        = 4'h4;
  localparam logic [3:0] ADDR_CULLED       = 4'h5;
  localparam logic [3:0] ADDR_OVERFLOW     = 4'h6;
  localparam logic [3:0] ADDR_DEPTH_ERR    = 4'h7;

  // --------------------------------------------------------------------------
  // Splat record field positions
  // --------------------------------------------------------------------------
  localparam int REC_DEPTH    = 88;
  localparam int REC_OPACITY  = 80;
  localparam int REC_CONIC_C  = 64;
  localparam int REC_CONIC_B  = 48;
  localparam int REC_CONIC_A  = 32;
  localparam int REC_CENTER_Y = 16;
  localparam int REC_CENTER_X = 0;

  // --------------------------------------------------------------------------
  // FP16 conic decode to mantissa and exponent
  // --------------------------------------------------------------------------
  // The sign bit is not an argument, only conic_b keeps it
  function automatic logic [10:0] conic_mantissa(input logic [14:0] h);
    if (h[14:10] == 5'd0)       return {1'b0, h[9:0]};
    else if (h[14:10] == 5'd31) return 11'd2047;
    else                        return {1'b1, h[9:0]};
  endfunction

  function automatic logic [4:0] conic_exponent(input logic [4:0] e);
    if (e == 5'd0)       return 5'd1;
    else if (e == 5'd31) return 5'd30;
    else                 return e;
  endfunction

  // --------------------------------------------------------------------------
  // Base-2 logarithm in units of 1/256
  // --------------------------------------------------------------------------
  // Leading-one position above eight fraction bits taken below it; zero for 0.
  function automatic logic [12:0] log2_fixed(input logic [23:0] value);
    logic [4:0] lead;
    lead = '0;
    for (int i = 0; i < 24; i++) if (value[i]) lead = 5'(i);
    return {lead, 8'((value << (5'd23 - lead)) >> 15)};
  endfunction

  // --------------------------------------------------------------------------
  // Depth comparison
  // --------------------------------------------------------------------------
  // Unsigned a < b as a tree of (less, equal) pairs. Written out so that
  // synthesis does not fall back to a ripple compare.
  function automatic logic depth_less(input logic [23:0] a, input logic [23:0] b);
    logic [31:0] less;
    logic [31:0] equal;
    less  = '0;
    equal = '1;
    for (int i = 0; i < 24; i++) begin
      less[i]  = ~a[i] & b[i];
      equal[i] = ~(a[i] ^ b[i]);
    end
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        less[i]  = less[2*i + 1] | (equal[2*i + 1] & less[2*i]);
        equal[i] = equal[2*i + 1] & equal[2*i];
      end
    end
    return less[0];
  endfunction

  // --------------------------------------------------------------------------
  // Footprint box to subtile mask
  // --------------------------------------------------------------------------
  // Footprint layout is {y1[2:0], y0[2:0], x1[1:0], x0[1:0]}.
  function automatic logic [31:0] footprint_mask(input logic [9:0] fp);
    logic [3:0] cols;
    logic [7:0] rows;
    for (int sx = 0; sx < 4; sx++)
      cols[sx] = (2'(sx) >= fp[1:0]) && (2'(sx) <= fp[3:2]);
    for (int sy = 0; sy < 8; sy++)
      rows[sy] = (3'(sy) >= fp[6:4]) && (3'(sy) <= fp[9:7]);
    for (int k = 0; k < 32; k++)
      footprint_mask[k] = cols[k % 4] && rows[k / 4];
  endfunction

endpackage
