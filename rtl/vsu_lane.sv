// ============================================================================
// vsu_lane.sv
// One pixel of the pair pipeline
// ============================================================================

module vsu_lane (
  input  logic        core_clk,
  input  logic        scan_en,

  input  logic        load_a1,
  input  logic        load_a2,
  input  logic        load_a3,
  input  logic        load_p1,
  input  logic        load_p2,
  input  logic        load_e1,
  input  logic        load_e2,
  input  logic        load_select,
  input  logic        load_u,
  input  logic        load_w,
  input  logic        load_w2,

  // R1, from the axis and the depth read
  input  logic [23:0] r1_depth,
  input  logic [23:0] r1_pix_depth,

  // A2, from the axis
  input  logic [26:0] a2_cross_factor,
  input  logic [15:0] a2_dx_magnitude,
  input  logic        a2_cross_negative,
  input  logic [4:0]  a2_cross_shift,

  // P1, from the axis
  input  logic [45:0] p1_column_term,
  input  logic [45:0] p1_row_term,

  input  logic [7:0]  p2_opacity,

  // forward matches, registered here as selects
  input  logic        e1_matches_u,
  input  logic        e1_matches_w,
  input  logic        e2_matches_u,

  // E2 transmittance merge
  input  logic [12:0] e2_stored,
  input  logic [11:0] e2_threshold,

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

  // a + b + carry, Kogge-Stone
  function automatic logic [47:0] carry_sum(input logic [47:0] a, input logic [47:0] b, input logic carry);
    logic [47:0] generates;
    logic [47:0] propagates;
    generates    = a & b;
    propagates   = a ^ b;
    generates[0] = generates[0] | (propagates[0] & carry);
    for (int distance = 1; distance < 48; distance = distance * 2) begin
      for (int position = 47; position >= distance; position--) begin
        generates[position]  = generates[position]
                             | (propagates[position] & generates[position - distance]);
        propagates[position] = propagates[position] & propagates[position - distance];
      end
    end
    return a ^ b ^ {generates[46:0], carry};
  endfunction

  // high * 2^8 + low for the two parts of a 27x16 product, mb |DY| |DX|,
  // which is below 2^42. A prefix carry keeps the scaling after it within
  // the stage.
  function automatic logic [41:0] join_halves(input logic [33:0] high, input logic [34:0] low);
    logic [33:0] addend;
    logic [33:0] generates;
    logic [33:0] propagates;
    addend     = {7'd0, low[34:8]};
    generates  = high & addend;
    propagates = high ^ addend;
    for (int distance = 1; distance < 34; distance = distance * 2) begin
      for (int position = 33; position >= distance; position--) begin
        generates[position]  = generates[position]
                             | (propagates[position] & generates[position - distance]);
        propagates[position] = propagates[position] & propagates[position - distance];
      end
    end
    return {high ^ addend ^ {generates[32:0], 1'b0}, low[7:0]};
  endfunction

  // floor(value * 2^(5 - shift)) at full width, shift 0 to 29. The value is
  // below 2^42, so the term is below 2^47.
  function automatic logic [46:0] scale_term(input logic [41:0] value, input logic [4:0] shift);
    return 47'({value, 5'd0} >> shift);
  endfunction

  // Each Booth row is biased by 2^14 to drop its sign extension. The sum of
  // the biases is taken back here, and 255 rounds the kept transmittance up.
  localparam logic [20:0] KEEP_OFFSET = 21'd255 - 21'h154000;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic clk_a1, clk_a2, clk_a3, clk_p1, clk_p2, clk_e1, clk_e2, clk_select, clk_u, clk_w, clk_w2;

  vsu_clock_gate u_gate_a1     (.clk(core_clk), .enable(load_a1),     .test_enable(scan_en), .gclk(clk_a1));
  vsu_clock_gate u_gate_a2     (.clk(core_clk), .enable(load_a2),     .test_enable(scan_en), .gclk(clk_a2));
  vsu_clock_gate u_gate_a3     (.clk(core_clk), .enable(load_a3),     .test_enable(scan_en), .gclk(clk_a3));
  vsu_clock_gate u_gate_p1     (.clk(core_clk), .enable(load_p1),     .test_enable(scan_en), .gclk(clk_p1));
  vsu_clock_gate u_gate_p2     (.clk(core_clk), .enable(load_p2),     .test_enable(scan_en), .gclk(clk_p2));
  vsu_clock_gate u_gate_e1     (.clk(core_clk), .enable(load_e1),     .test_enable(scan_en), .gclk(clk_e1));
  vsu_clock_gate u_gate_e2     (.clk(core_clk), .enable(load_e2),     .test_enable(scan_en), .gclk(clk_e2));
  vsu_clock_gate u_gate_select (.clk(core_clk), .enable(load_select), .test_enable(scan_en), .gclk(clk_select));
  vsu_clock_gate u_gate_u      (.clk(core_clk), .enable(load_u),      .test_enable(scan_en), .gclk(clk_u));
  vsu_clock_gate u_gate_w      (.clk(core_clk), .enable(load_w),      .test_enable(scan_en), .gclk(clk_w));
  vsu_clock_gate u_gate_w2     (.clk(core_clk), .enable(load_w2),     .test_enable(scan_en), .gclk(clk_w2));

  // --------------------------------------------------------------------------
  // A1  depth test
  // --------------------------------------------------------------------------

  logic [23:0] a1_depth;
  logic [23:0] a1_pixel_depth;

  // The pixel depth is registered before the test because it arrives late
  // from the depth macro
  always_ff @(posedge clk_a1) begin
    a1_depth       <= r1_depth;
    a1_pixel_depth <= r1_pix_depth;
  end

  logic a1_in_front;

  assign a1_in_front = a1_depth < a1_pixel_depth;

  // --------------------------------------------------------------------------
  // A2  depth result
  // --------------------------------------------------------------------------

  logic a2_in_front;

  always_ff @(posedge clk_a2) begin
    a2_in_front <= a1_in_front;
  end

  // --------------------------------------------------------------------------
  // A3  cross-term product in two halves
  // --------------------------------------------------------------------------

  // The factor arrives from a register in the axis and is registered again
  // here, so the long route to the lane has a stage of its own
  logic [26:0] a3_cross_factor;
  logic [4:0]  a3_cross_shift;
  logic        a3_cross_negative;
  logic        a3_in_front;

  always_ff @(posedge clk_a3) begin
    a3_cross_factor   <= a2_cross_factor;
    a3_cross_shift    <= a2_cross_shift;
    a3_cross_negative <= a2_cross_negative;
    a3_in_front       <= a2_in_front;
  end

  logic [15:0] a3_dx_magnitude;

  always_ff @(posedge clk_a3) begin
    a3_dx_magnitude <= a2_dx_magnitude;
  end

  // The factor times each byte of |DX|, eight rows each. The whole product
  // is below 2^42, so the high part is below 2^34 and its top bit is not
  // registered.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0] a3_cross_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [34:0] a3_cross_low;

  vsu_multiply #(.A_WIDTH(8), .B_WIDTH(27)) u_cross_high (
    .a(a3_dx_magnitude[15:8]), .b(a3_cross_factor), .product(a3_cross_high));
  vsu_multiply #(.A_WIDTH(8), .B_WIDTH(27)) u_cross_low (
    .a(a3_dx_magnitude[7:0]), .b(a3_cross_factor), .product(a3_cross_low));

  // --------------------------------------------------------------------------
  // P1  cross term scaled, column and row sum
  // --------------------------------------------------------------------------

  logic [33:0] p1_cross_high;
  logic [34:0] p1_cross_low;
  logic [4:0]  p1_cross_shift;
  logic        p1_cross_negative;
  logic        p1_in_front;

  always_ff @(posedge clk_p1) begin
    p1_cross_high     <= a3_cross_high[33:0];
    p1_cross_low      <= a3_cross_low;
    p1_cross_shift    <= a3_cross_shift;
    p1_cross_negative <= a3_cross_negative;
    p1_in_front       <= a3_in_front;
  end

  logic [46:0] p1_cross_term;
  logic [46:0] p1_axis_sum;

  // A + C is below 2^47
  assign p1_cross_term = scale_term(join_halves(p1_cross_high, p1_cross_low), p1_cross_shift);
  assign p1_axis_sum   = 47'(carry_sum(48'(p1_column_term), 48'(p1_row_term), 1'b0));

  // --------------------------------------------------------------------------
  // P2  exponent, exponential table
  // --------------------------------------------------------------------------

  // A negative cross term is registered inverted and its +1 goes in as the
  // carry of the final sum
  logic [46:0] p2_axis_sum;
  logic [47:0] p2_cross_addend;
  logic        p2_cross_negative;
  logic        p2_in_front;

  always_ff @(posedge clk_p2) begin
    p2_axis_sum       <= p1_axis_sum;
    p2_cross_addend   <= 48'(p1_cross_term) ^ {48{p1_cross_negative}};
    p2_cross_negative <= p1_cross_negative;
    p2_in_front       <= p1_in_front;
  end

  // Only q >> 3 is kept. q lies between -2^47 and 2^47, so bit 44 of q >> 3
  // is its sign.
  logic [44:0] p2_exponent_step;

  assign p2_exponent_step = 45'(carry_sum(48'(p2_axis_sum), p2_cross_addend, p2_cross_negative) >> 3);

  // Q = clamp(q, 0, 4095) in steps of 8. The table is read with the low bits
  // while the sign and overflow are still settling, and its end values
  // G(0) = 255 and G(511) = 0 replace the result afterwards.
  logic [7:0] p2_table_entry;
  logic [7:0] p2_table_value;

  vsu_exp_table u_exp_table (
    .index (p2_exponent_step[8:0]),
    .value (p2_table_entry)
  );

  assign p2_table_value = p2_exponent_step[44]      ? 8'd255
                        : (|p2_exponent_step[43:9]) ? 8'd0
                        :                             p2_table_entry;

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

  logic e2_from_w;
  logic e2_from_w2;

  always_ff @(posedge clk_select) begin
    e2_from_w  <= e1_matches_u;
    e2_from_w2 <= e1_matches_w;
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
  logic        u_from_w;

  // Bits 7:0 of the margin offset are those of KEEP_OFFSET
  always_ff @(posedge clk_u) begin
    u_from_w               <= e2_matches_u;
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
