// ============================================================================
// vsu_axis.sv
// Per-pair column and row terms, lane operands
// ============================================================================

module vsu_axis (
  input  logic             core_clk,
  input  logic             scan_en,

  input  logic             load_r1,
  input  logic             load_a1,
  input  logic             load_a2,
  input  logic             load_a3,
  input  logic             load_p1,

  // The signs of conic_a and conic_c are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [111:0]     iss_record,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]       iss_subtile,

  // lane operands
  output logic [23:0]      r1_depth,
  output logic [1:0][26:0] a2_cross_factor,
  output logic [3:0][15:0] a2_dx_magnitude,
  output logic [7:0]       a2_cross_negative,
  output logic [4:0]       a2_cross_shift,

  // broadcast register
  output logic [3:0][45:0] p1_column_term,
  output logic [1:0][45:0] p1_row_term,
  output logic [7:0]       p1_opacity
);

  // --------------------------------------------------------------------------
  // Functions
  // --------------------------------------------------------------------------

  function automatic logic [10:0] half_mantissa(input logic [14:0] magnitude);
    if (magnitude[14:10] == 5'd0)
      return {1'b0, magnitude[9:0]};
    else if (magnitude[14:10] == 5'd31)
      return 11'd2047;
    else
      return {1'b1, magnitude[9:0]};
  endfunction

  function automatic logic [4:0] half_exponent(input logic [4:0] field);
    if (field == 5'd0)
      return 5'd1;
    else if (field == 5'd31)
      return 5'd30;
    else
      return field;
  endfunction

  // Distance from a pixel centre to the splat centre as {negative, magnitude}.
  // The pixel centre lies in 8 to 248 and the splat centre in -32768 to 32767,
  // so every magnitude is at most 33016 and fits 16 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [16:0] distance(input logic [7:0] pixel_center, input logic [15:0] splat_center);
    logic [16:0] difference;
    logic [16:0] magnitude;
    difference = {9'd0, pixel_center} - {splat_center[15], splat_center};
    magnitude  = difference[16] ? (17'd0 - difference) : difference;
    return {difference[16], magnitude[15:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // high * 2^16 + low for the two halves of an 11x31 product, which is below
  // 2^42. A prefix carry keeps the scaling after it within the stage.
  function automatic logic [41:0] join_halves(input logic [25:0] high, input logic [26:0] low);
    logic [25:0] addend;
    logic [25:0] generates;
    logic [25:0] propagates;
    addend     = {15'd0, low[26:16]};
    generates  = high & addend;
    propagates = high ^ addend;
    for (int span = 1; span < 26; span = span * 2) begin
      for (int position = 25; position >= span; position--) begin
        generates[position]  = generates[position]
                             | (propagates[position] & generates[position - span]);
        propagates[position] = propagates[position] & propagates[position - span];
      end
    end
    return {high ^ addend ^ {generates[24:0], 1'b0}, low[15:0]};
  endfunction

  // floor(value * 2^(5 - shift)) at full width, shift 1 to 30. The value is
  // below 2^42, so the term is below 2^46.
  function automatic logic [45:0] scale_term(input logic [41:0] value, input logic [4:0] shift);
    return 46'({value, 5'd0} >> shift);
  endfunction

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic clk_r1, clk_a1, clk_a2, clk_a3, clk_p1;

  vsu_clock_gate u_gate_r1 (.clk(core_clk), .enable(load_r1), .test_enable(scan_en), .gclk(clk_r1));
  vsu_clock_gate u_gate_a1 (.clk(core_clk), .enable(load_a1), .test_enable(scan_en), .gclk(clk_a1));
  vsu_clock_gate u_gate_a2 (.clk(core_clk), .enable(load_a2), .test_enable(scan_en), .gclk(clk_a2));
  vsu_clock_gate u_gate_a3 (.clk(core_clk), .enable(load_a3), .test_enable(scan_en), .gclk(clk_a3));
  vsu_clock_gate u_gate_p1 (.clk(core_clk), .enable(load_p1), .test_enable(scan_en), .gclk(clk_p1));

  // --------------------------------------------------------------------------
  // R1  conic decode, distances
  // --------------------------------------------------------------------------

  logic [7:0]  r1_opacity;
  logic [14:0] r1_conic_c;
  logic [15:0] r1_conic_b;
  logic [14:0] r1_conic_a;
  logic [15:0] r1_center_y;
  logic [15:0] r1_center_x;
  logic [4:0]  r1_subtile;

  always_ff @(posedge clk_r1) begin
    r1_depth    <= iss_record[111:88];
    r1_opacity  <= iss_record[87:80];
    r1_conic_c  <= iss_record[78:64];
    r1_conic_b  <= iss_record[63:48];
    r1_conic_a  <= iss_record[46:32];
    r1_center_y <= iss_record[31:16];
    r1_center_x <= iss_record[15:0];
    r1_subtile  <= iss_subtile;
  end

  logic [3:0][15:0] r1_dx_magnitude;
  logic [3:0]       r1_dx_negative;
  logic [1:0][15:0] r1_dy_magnitude;
  logic [1:0]       r1_dy_negative;

  // Pixel centres in 1/16 pixel are {sx, column, 4'b1000} and {sy, row, 4'b1000}
  for (genvar column = 0; column < 4; column++) begin : g_r1_column
    assign {r1_dx_negative[column], r1_dx_magnitude[column]} =
        distance({r1_subtile[1:0], 2'(column), 4'b1000}, r1_center_x);
  end

  for (genvar row = 0; row < 2; row++) begin : g_r1_row
    assign {r1_dy_negative[row], r1_dy_magnitude[row]} =
        distance({r1_subtile[4:2], 1'(row), 4'b1000}, r1_center_y);
  end

  // --------------------------------------------------------------------------
  // A1  squares, cross-term factor
  // --------------------------------------------------------------------------

  logic [10:0]      a1_mantissa_a, a1_mantissa_c;
  logic [4:0]       a1_shift_a, a1_shift_c, a1_shift_b;
  logic             a1_sign_b;
  logic [3:0][15:0] a1_dx_magnitude;
  logic [3:0]       a1_dx_negative;
  logic [1:0]       a1_dy_negative;
  logic [7:0]       a1_opacity;

  // Right shifts of scale_term: 31 - Ea for the column and row terms and
  // 30 - Eb for the cross term
  always_ff @(posedge clk_a1) begin
    a1_mantissa_a   <= half_mantissa(r1_conic_a);
    a1_mantissa_c   <= half_mantissa(r1_conic_c);
    a1_shift_a      <= 5'd31 - half_exponent(r1_conic_a[14:10]);
    a1_shift_c      <= 5'd31 - half_exponent(r1_conic_c[14:10]);
    a1_shift_b      <= 5'd30 - half_exponent(r1_conic_b[14:10]);
    a1_sign_b       <= r1_conic_b[15];
    a1_dx_magnitude <= r1_dx_magnitude;
    a1_dx_negative  <= r1_dx_negative;
    a1_dy_negative  <= r1_dy_negative;
    a1_opacity      <= r1_opacity;
  end

  logic [1:0][15:0] a1_dy_operand;
  logic [1:0][15:0] a1_dy_magnitude;
  logic [1:0][10:0] a1_mantissa_b;

  // Copies for fan-out only. The squares and the cross-term factors read
  // their own registers, and keep stops synthesis from merging them.
  (* keep *)
  always_ff @(posedge clk_a1) begin
    a1_dy_operand   <= r1_dy_magnitude;
    a1_dy_magnitude <= r1_dy_magnitude;
    a1_mantissa_b   <= {2{half_mantissa(r1_conic_b[14:0])}};
  end

  // A square is below 33017^2 < 2^31, so its top bit is always 0 and is not
  // registered
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][31:0] a1_dx_square;
  logic [1:0][31:0] a1_dy_square;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][26:0] a1_cross_factor;
  logic [7:0]       a1_cross_negative;

  for (genvar column = 0; column < 4; column++) begin : g_a1_column
    vsu_multiply #(.A_WIDTH(16), .B_WIDTH(16), .SQUARE(1'b1)) u_square (
      .a(a1_dx_magnitude[column]), .b(a1_dx_magnitude[column]), .product(a1_dx_square[column]));
  end

  for (genvar row = 0; row < 2; row++) begin : g_a1_row
    vsu_multiply #(.A_WIDTH(16), .B_WIDTH(16), .SQUARE(1'b1)) u_square (
      .a(a1_dy_operand[row]), .b(a1_dy_operand[row]), .product(a1_dy_square[row]));
    vsu_multiply #(.A_WIDTH(11), .B_WIDTH(16)) u_cross_factor (
      .a(a1_mantissa_b[row]), .b(a1_dy_magnitude[row]), .product(a1_cross_factor[row]));
  end

  for (genvar pixel = 0; pixel < 8; pixel++) begin : g_a1_pixel
    assign a1_cross_negative[pixel] = a1_sign_b ^ a1_dx_negative[pixel % 4] ^ a1_dy_negative[pixel / 4];
  end

  // --------------------------------------------------------------------------
  // A2  mantissa products in halves of the square, lane operands
  // --------------------------------------------------------------------------

  logic [4:0]       a2_shift_a, a2_shift_c;
  logic [3:0][30:0] a2_dx_square;
  logic [1:0][30:0] a2_dy_square;
  logic [7:0]       a2_opacity;

  always_ff @(posedge clk_a2) begin
    for (int column = 0; column < 4; column++)
      a2_dx_square[column] <= 31'(a1_dx_square[column]);
    for (int row = 0; row < 2; row++)
      a2_dy_square[row] <= 31'(a1_dy_square[row]);
    a2_shift_a        <= a1_shift_a;
    a2_shift_c        <= a1_shift_c;
    a2_opacity        <= a1_opacity;
    a2_cross_factor   <= a1_cross_factor;
    a2_dx_magnitude   <= a1_dx_magnitude;
    a2_cross_negative <= a1_cross_negative;
    a2_cross_shift    <= a1_shift_b;
  end

  logic [3:0][1:0][10:0] a2_column_mantissa;
  logic [1:0][1:0][10:0] a2_row_mantissa;

  // Copies for fan-out only, one mantissa register per half product. Keep
  // stops synthesis from merging them.
  (* keep *)
  always_ff @(posedge clk_a2) begin
    a2_column_mantissa <= {8{a1_mantissa_a}};
    a2_row_mantissa    <= {4{a1_mantissa_c}};
  end

  // The high half of a square has 15 bits
  logic [3:0][26:0] a2_column_low;
  logic [3:0][25:0] a2_column_high;
  logic [1:0][26:0] a2_row_low;
  logic [1:0][25:0] a2_row_high;

  for (genvar column = 0; column < 4; column++) begin : g_a2_column
    vsu_multiply #(.A_WIDTH(11), .B_WIDTH(16)) u_low (
      .a(a2_column_mantissa[column][0]), .b(a2_dx_square[column][15:0]), .product(a2_column_low[column]));
    vsu_multiply #(.A_WIDTH(11), .B_WIDTH(15)) u_high (
      .a(a2_column_mantissa[column][1]), .b(a2_dx_square[column][30:16]), .product(a2_column_high[column]));
  end

  for (genvar row = 0; row < 2; row++) begin : g_a2_row
    vsu_multiply #(.A_WIDTH(11), .B_WIDTH(16)) u_low (
      .a(a2_row_mantissa[row][0]), .b(a2_dy_square[row][15:0]), .product(a2_row_low[row]));
    vsu_multiply #(.A_WIDTH(11), .B_WIDTH(15)) u_high (
      .a(a2_row_mantissa[row][1]), .b(a2_dy_square[row][30:16]), .product(a2_row_high[row]));
  end

  // --------------------------------------------------------------------------
  // A3  scale the column and row terms
  // --------------------------------------------------------------------------

  logic [3:0][26:0] a3_column_low;
  logic [3:0][25:0] a3_column_high;
  logic [1:0][26:0] a3_row_low;
  logic [1:0][25:0] a3_row_high;
  logic [7:0]       a3_opacity;

  always_ff @(posedge clk_a3) begin
    a3_column_low  <= a2_column_low;
    a3_column_high <= a2_column_high;
    a3_row_low     <= a2_row_low;
    a3_row_high    <= a2_row_high;
    a3_opacity     <= a2_opacity;
  end

  logic [3:0][4:0] a3_column_shift;
  logic [1:0][4:0] a3_row_shift;

  // Copies for fan-out only, one shift register per term. Keep stops
  // synthesis from merging them.
  (* keep *)
  always_ff @(posedge clk_a3) begin
    a3_column_shift <= {4{a2_shift_a}};
    a3_row_shift    <= {2{a2_shift_c}};
  end

  logic [3:0][45:0] a3_column_term;
  logic [1:0][45:0] a3_row_term;

  for (genvar column = 0; column < 4; column++) begin : g_a3_column
    assign a3_column_term[column] = scale_term(join_halves(a3_column_high[column], a3_column_low[column]),
                                               a3_column_shift[column]);
  end

  for (genvar row = 0; row < 2; row++) begin : g_a3_row
    assign a3_row_term[row] = scale_term(join_halves(a3_row_high[row], a3_row_low[row]), a3_row_shift[row]);
  end

  // --------------------------------------------------------------------------
  // Broadcast register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_p1) begin
    p1_column_term <= a3_column_term;
    p1_row_term    <= a3_row_term;
    p1_opacity     <= a3_opacity;
  end

endmodule
