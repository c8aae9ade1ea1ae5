// ============================================================================
// vsu_log_table.sv
// Opacity to base-2 log of the cut-off exponent
// ============================================================================

module vsu_log_table
  import vsu_pkg::*;
(
  input  logic [7:0]  opacity,
  output logic [12:0] log_cutoff
);

  // The table holds lg(floor(32 ln op)) for op = 2 to 255. It is evaluated at
  // elaboration, and 32 ln op stays at least 6e-6 from an integer, so the
  // floor is exact in double precision.
  function automatic logic [12:0] log2_cutoff(input int op);
    logic [23:0] cutoff;
    if (op < 2) return '0;
    cutoff = 24'($rtoi($floor(32.0 * $ln(op))));
    return log2_fixed(cutoff);
  endfunction

  logic [12:0] table_rom [256];

  for (genvar i = 0; i < 256; i++) begin : g_entry
    localparam logic [12:0] ENTRY = log2_cutoff(i);
    assign table_rom[i] = ENTRY;
  end

  assign log_cutoff = table_rom[opacity];

endmodule
