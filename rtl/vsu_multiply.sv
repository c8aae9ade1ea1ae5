// ============================================================================
// vsu_multiply.sv
// Unsigned product by carry-save rows and a prefix adder
// ============================================================================

module vsu_multiply #(
  parameter int  A_WIDTH = 11,
  parameter int  B_WIDTH = 14,
  parameter bit  SQUARE  = 1'b0
) (
  input  logic [A_WIDTH-1:0]         a,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [B_WIDTH-1:0]         b,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int ROWS  = A_WIDTH;

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int levels_to_two(input int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = levels_to_two(ROWS);

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] level_rows;

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  // A square folds x_i x_j and x_j x_i into one bit at i + j + 1 and keeps
  // x_i alone at 2i, which halves the bits of each column
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    if (SQUARE) begin : g_square
      assign level_rows[0][row] = a[row] ? ((WIDTH'(a >> (row + 1)) << (2 * row + 2)) | (WIDTH'(1) << (2 * row)))
                                         : '0;
    end else begin : g_product
      assign level_rows[0][row] = a[row] ? (WIDTH'(b) << row) : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Carry-save rows, three into two a level
  // --------------------------------------------------------------------------

  // Carries past the top bit are dropped, since the product fits WIDTH bits
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_after(ROWS, level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT   = rows_after(ROWS, level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] x, y, z;
      assign x = level_rows[level][3 * group];
      assign y = level_rows[level][3 * group + 1];
      assign z = level_rows[level][3 * group + 2];
      assign level_rows[level + 1][2 * group]     = x ^ y ^ z;
      assign level_rows[level + 1][2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign level_rows[level + 1][row - GROUPS] = level_rows[level][row];
    end

    for (genvar row = NEXT; row < ROWS; row++) begin : g_unused
      assign level_rows[level + 1][row] = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Kogge-Stone sum of the last two rows
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] left, right;

  assign left  = level_rows[LEVELS][0];
  assign right = (rows_after(ROWS, LEVELS) > 1) ? level_rows[LEVELS][1] : '0;

  function automatic logic [WIDTH-1:0] final_sum(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y);
    logic [WIDTH-1:0] generates;
    logic [WIDTH-1:0] propagates;
    generates  = x & y;
    propagates = x ^ y;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      for (int position = WIDTH - 1; position >= span; position--) begin
        generates[position]  = generates[position] | (propagates[position] & generates[position - span]);
        propagates[position] = propagates[position] & propagates[position - span];
      end
    end
    return x ^ y ^ {generates[WIDTH-2:0], 1'b0};
  endfunction

  assign product = final_sum(left, right);

endmodule
