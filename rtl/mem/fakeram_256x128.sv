// ============================================================================
// fakeram_256x128.sv
// Behavioural model of the fakeram_256x128 macro
// ============================================================================

// Single port. A write leaves rd_out unchanged, and rd_out only moves on a
// read, as the macro does.
module fakeram_256x128 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [127:0]   wd_in,
  output logic [127:0]   rd_out
);

  logic [127:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      else       rd_out       <= mem[addr_in];
    end
  end

endmodule
