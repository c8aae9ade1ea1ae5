// ============================================================================
// vsu_lane.sv
// One pixel of the pair pipeline
// ============================================================================

module vsu_lane (
  input  logic        core_clk,
  input  logic        scan_en,

  input  logic        load_a3,
  input  logic        load_p1,
  input  logic        load_p2,
  input  logic        load_e1,
  input  logic        load_e2,
  input  logic        load_u,
  input  logic        load_w,
  input  logic        load_w2,

  // A2, from the axis
  input  logic [21:0] a2_cross_factor,
  input  logic [10:0] a2_dx_magnitude,
  input  logic        a2_cross_negative,
  input  logic        a2_in_front,
  input  logic [4:0]  a2_cross_shift,

  // P1, from the broadcast register
  input  logic [15:0] p1_column_term,
  input  logic [15:0] p1_row_term,

  input  logic [7:0]  p2_opacity,

  // E2 transmittance merge
  input  logic        e2_from_w,
  input  logic        e2_from_w2,
  input  logic [12:0] e2_stored,
  input  logic [11:0] e2_threshold,

  input  logic        u_from_w,

  input  logic        w_pair,
  output logic [11:0] w_transmittance,
  output logic        w_done,
  output logic [11:0] w_beat_value,
  output logic        w_changed
);

  // --------------------------------------------------------------------------
  // Arithmetic functions
  // --------------------------------------------------------------------------

  // The U stage closes the transmittance loop in one cycle. It is built from
  // explicit 3:2 compressors and a Kogge-Stone adder rather than left to the
  // mapping of a generic multiply.
  function automatic logic [41:0] compress(input logic [20:0] a, input logic [20:0] b,
                                           input logic [20:0] c);
    logic [20:0] sum;
    logic [19:0] carry;
    sum   = a ^ b ^ c;
    carry = (a[19:0] & b[19:0]) | (a[19:0] & c[19:0]) | (b[19:0] & c[19:0]);
    return {carry, 1'b0, sum};
  endfunction

  function automatic logic [20:0] prefix_sum(input logic [20:0] a, input logic [20:0] b);
    logic [20:0] generates;
    logic [20:0] propagates;
    generates  = a & b;
    propagates = a ^ b;
    for (int distance = 1; distance < 21; distance = distance * 2) begin
      for (int position = 20; position >= distance; position--) begin
        generates[position]  = generates[position]
                             | (propagates[position] & generates[position - distance]);
        propagates[position] = propagates[position] & propagates[position - distance];
      end
    end
    return a ^ b ^ {generates[19:0], 1'b0};
  endfunction

  // high * 2^11 + low for the two halves of an 11x22 product, which fits
  // 33 bits. A prefix carry keeps the scaling after it within the stage.
  function automatic logic [32:0] join_halves(input logic [21:0] high, input logic [21:0] low);
    logic [21:0] addend;
    logic [20:0] generates;
    logic [20:0] propagates;
    addend     = {11'd0, low[21:11]};
    generates  = high[20:0] & addend[20:0];
    propagates = high[20:0] ^ addend[20:0];
    for (int distance = 1; distance < 21; distance = distance * 2) begin
      for (int position = 20; position >= distance; position--) begin
        generates[position]  = generates[position]
                             | (propagates[position] & generates[position - distance]);
        propagates[position] = propagates[position] & propagates[position - distance];
      end
    end
    return {high ^ addend ^ {generates, 1'b0}, low[10:0]};
  endfunction

  // Each Booth row is biased by 2^14 to drop its sign extension. The sum of
  // the biases is taken back here, and 255 rounds the kept transmittance up.
  localparam logic [20:0] KEEP_OFFSET = 21'd255 - 21'h154000;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic clk_a3, clk_p1, clk_p2, clk_e1, clk_e2, clk_u, clk_w, clk_w2;

  vsu_clock_gate u_gate_a3 (.clk(core_clk), .enable(load_a3), .test_enable(scan_en), .gclk(clk_a3));
  vsu_clock_gate u_gate_p1 (.clk(core_clk), .enable(load_p1), .test_enable(scan_en), .gclk(clk_p1));
  vsu_clock_gate u_gate_p2 (.clk(core_clk), .enable(load_p2), .test_enable(scan_en), .gclk(clk_p2));
  vsu_clock_gate u_gate_e1 (.clk(core_clk), .enable(load_e1), .test_enable(scan_en), .gclk(clk_e1));
  vsu_clock_gate u_gate_e2 (.clk(core_clk), .enable(load_e2), .test_enable(scan_en), .gclk(clk_e2));
  vsu_clock_gate u_gate_u  (.clk(core_clk), .enable(load_u),  .test_enable(scan_en), .gclk(clk_u));
  vsu_clock_gate u_gate_w  (.clk(core_clk), .enable(load_w),  .test_enable(scan_en), .gclk(clk_w));
  vsu_clock_gate u_gate_w2 (.clk(core_clk), .enable(load_w2), .test_enable(scan_en), .gclk(clk_w2));

  // --------------------------------------------------------------------------
  // A2  cross-term product in two halves
  // --------------------------------------------------------------------------

  logic [21:0] a2_cross_high;
  logic [21:0] a2_cross_low;

  assign a2_cross_high = 22'(a2_cross_factor[21:11]) * 22'(a2_dx_magnitude);
  assign a2_cross_low  = 22'(a2_cross_factor[10:0]) * 22'(a2_dx_magnitude);

  // --------------------------------------------------------------------------
  // A3  cross term scaled and saturated
  // --------------------------------------------------------------------------

  logic [21:0] a3_cross_high;
  logic [21:0] a3_cross_low;
  logic [4:0]  a3_cross_shift;
  logic        a3_cross_negative;
  logic        a3_in_front;

  // The shift is registered in every lane to keep its fan-out local
  always_ff @(posedge clk_a3) begin
    a3_cross_high     <= a2_cross_high;
    a3_cross_low      <= a2_cross_low;
    a3_cross_shift    <= a2_cross_shift;
    a3_cross_negative <= a2_cross_negative;
    a3_in_front       <= a2_in_front;
  end

  logic [32:0] a3_cross_product;
  logic [37:0] a3_cross_shifted;
  logic [15:0] a3_cross_term;

  assign a3_cross_product = join_halves(a3_cross_high, a3_cross_low);
  assign a3_cross_shifted = {a3_cross_product, 5'd0} >> a3_cross_shift;
  assign a3_cross_term    = (|a3_cross_shifted[37:16]) ? 16'hFFFF : a3_cross_shifted[15:0];

  // --------------------------------------------------------------------------
  // P1  exponent sum
  // --------------------------------------------------------------------------

  logic [15:0] p1_cross_term;
  logic        p1_cross_negative;
  logic        p1_in_front;

  always_ff @(posedge clk_p1) begin
    p1_cross_term     <= a3_cross_term;
    p1_cross_negative <= a3_cross_negative;
    p1_in_front       <= a3_in_front;
  end

  logic [18:0] p1_axis_sum;
  logic [15:0] p1_exponent_step;

  // Only q >> 3 is kept
  assign p1_axis_sum      = 19'(p1_column_term) + 19'(p1_row_term);
  assign p1_exponent_step = 16'((p1_cross_negative ? p1_axis_sum - 19'(p1_cross_term)
                                                   : p1_axis_sum + 19'(p1_cross_term)) >> 3);

  // --------------------------------------------------------------------------
  // P2  clamp and exponential table
  // --------------------------------------------------------------------------

  logic [15:0] p2_exponent_step;
  logic        p2_in_front;

  always_ff @(posedge clk_p2) begin
    p2_exponent_step <= p1_exponent_step;
    p2_in_front      <= p1_in_front;
  end

  // Q = clamp(q, 0, 4095) in steps of 8
  logic [8:0] p2_table_index;
  logic [7:0] p2_table_value;

  assign p2_table_index = p2_exponent_step[15]      ? 9'd0
                        : (|p2_exponent_step[14:9]) ? 9'd511
                        :                             p2_exponent_step[8:0];

  vsu_exp_table u_exp_table (
    .index (p2_table_index),
    .value (p2_table_value)
  );

  // --------------------------------------------------------------------------
  // E1  alpha
  // --------------------------------------------------------------------------

  logic [7:0] e1_table_value;
  logic [7:0] e1_opacity;
  logic       e1_in_front;

  always_ff @(posedge clk_e1) begin
    e1_table_value <= p2_table_value;
    e1_opacity     <= p2_opacity;
    e1_in_front    <= p2_in_front;
  end

  logic [7:0] e1_alpha;

  assign e1_alpha = 8'((16'(e1_table_value) * 16'(e1_opacity)) >> 8);

  // --------------------------------------------------------------------------
  // E2  Booth digits, transmittance merge
  // --------------------------------------------------------------------------

  logic [7:0] e2_alpha;
  logic       e2_in_front;

  always_ff @(posedge clk_e2) begin
    e2_alpha    <= e1_alpha;
    e2_in_front <= e1_in_front;
  end

  // Radix-4 digits of 256 - alpha, so that U forms T * (256 - alpha) from
  // five rows of T and 2T
  logic [10:0] e2_booth_window;
  logic [4:0]  e2_digit_negative;
  logic [4:0]  e2_digit_single;
  logic [4:0]  e2_digit_double;

  assign e2_booth_window = {1'b0, 9'd256 - 9'(e2_alpha), 1'b0};

  for (genvar digit = 0; digit < 5; digit++) begin : g_booth
    logic [2:0] group;
    assign group                    = e2_booth_window[2*digit +: 3];
    assign e2_digit_negative[digit] = group[2] & ~(group[1] & group[0]);
    assign e2_digit_single[digit]   = group[1] ^ group[0];
    assign e2_digit_double[digit]   = (group == 3'b011) | (group == 3'b100);
  end

  // Newest first: the pair now in W, then the one that wrote at the same
  // edge as the read, then the store
  logic [11:0] w_transmittance_q;
  logic        w_done_q;
  logic [11:0] w2_transmittance;
  logic        w2_done;
  logic [12:0] e2_merged;

  always_comb begin
    if (e2_from_w)
      e2_merged = {w_done_q, w_transmittance_q};
    else if (e2_from_w2)
      e2_merged = {w2_done, w2_transmittance};
    else
      e2_merged = e2_stored;
  end

  // --------------------------------------------------------------------------
  // U  transmittance update
  // --------------------------------------------------------------------------

  logic [4:0]  u_digit_negative;
  logic [4:0]  u_digit_single;
  logic [4:0]  u_digit_double;
  logic [12:0] u_margin_offset;
  logic        u_in_front;
  logic [11:0] u_stored_transmittance;
  logic        u_stored_done;

  // Bits 7:0 of the margin offset are those of KEEP_OFFSET
  always_ff @(posedge clk_u) begin
    u_digit_negative       <= e2_digit_negative;
    u_digit_single         <= e2_digit_single;
    u_digit_double         <= e2_digit_double;
    u_margin_offset        <= KEEP_OFFSET[20:8] - {1'b0, e2_threshold};
    u_in_front             <= e2_in_front;
    u_stored_transmittance <= e2_merged[11:0];
    u_stored_done          <= e2_merged[12];
  end

  logic [11:0] u_transmittance;
  logic        u_done;
  logic        u_visible;

  assign u_transmittance = u_from_w ? w_transmittance_q : u_stored_transmittance;
  assign u_done          = u_from_w ? w_done_q          : u_stored_done;
  assign u_visible       = u_in_front & ~u_done;

  // Row i carries digit i times T at bit 2i, and the +1 of a negative digit
  // i - 1 in its two free low bits
  logic [4:0][20:0] u_row;

  for (genvar digit = 0; digit < 5; digit++) begin : g_row
    logic [12:0] magnitude;
    logic [14:0] biased;
    assign magnitude = ({13{u_digit_single[digit]}} & {1'b0, u_transmittance})
                     | ({13{u_digit_double[digit]}} & {u_transmittance, 1'b0});
    assign biased    = {~u_digit_negative[digit], u_digit_negative[digit],
                        magnitude ^ {13{u_digit_negative[digit]}}};
    if (digit == 0) begin : g_first
      assign u_row[digit] = 21'(biased);
    end else begin : g_next
      assign u_row[digit] = 21'({biased, 1'b0, u_digit_negative[digit-1]} << (2 * digit - 2));
    end
  end

  // T' = (T * (256 - alpha) + 255) >> 8 and the sign of the same sum less
  // THRESHOLD * 256, sharing the first rows of the tree
  logic [41:0] u_level1_low;
  logic [41:0] u_level1_keep;
  logic [41:0] u_level1_margin;
  logic [41:0] u_level2_keep;
  logic [41:0] u_level2_margin;
  logic [41:0] u_level3_keep;
  logic [41:0] u_level3_margin;
  logic [11:0] u_kept;
  logic        u_below_threshold;

  assign u_level1_low    = compress(u_row[0], u_row[1], u_row[2]);
  assign u_level1_keep   = compress(u_row[3], u_row[4], KEEP_OFFSET);
  assign u_level1_margin = compress(u_row[3], u_row[4], {u_margin_offset, KEEP_OFFSET[7:0]});
  assign u_level2_keep   = compress(u_level1_low[20:0], u_level1_low[41:21], u_level1_keep[20:0]);
  assign u_level2_margin = compress(u_level1_low[20:0], u_level1_low[41:21], u_level1_margin[20:0]);
  assign u_level3_keep   = compress(u_level2_keep[20:0], u_level2_keep[41:21], u_level1_keep[41:21]);
  assign u_level3_margin = compress(u_level2_margin[20:0], u_level2_margin[41:21],
                                    u_level1_margin[41:21]);
  assign u_kept            = 12'(prefix_sum(u_level3_keep[20:0], u_level3_keep[41:21]) >> 8);
  assign u_below_threshold = 1'(prefix_sum(u_level3_margin[20:0], u_level3_margin[41:21]) >> 20);

  logic [11:0] u_transmittance_next;
  logic        u_done_next;

  assign u_transmittance_next = u_visible ? u_kept : u_transmittance;
  assign u_done_next          = u_done | (u_visible & u_below_threshold);

  // --------------------------------------------------------------------------
  // W  results, delayed copy for the merge
  // --------------------------------------------------------------------------

  logic [11:0] w_transmittance_before;

  always_ff @(posedge clk_w) begin
    w_transmittance_q      <= u_transmittance_next;
    w_done_q               <= u_done_next;
    w_transmittance_before <= u_transmittance;
  end

  always_ff @(posedge clk_w2) begin
    w2_transmittance <= w_transmittance_q;
    w2_done          <= w_done_q;
  end

  assign w_transmittance = w_transmittance_q;
  assign w_done          = w_done_q;
  assign w_changed       = w_transmittance_before != w_transmittance_q;
  assign w_beat_value    = w_pair ? w_transmittance_before - w_transmittance_q : w_transmittance_before;

endmodule
