// ============================================================================
// vsu_reset_sync.sv
// Reset synchronizer with delayed synchronous reset
// ============================================================================

module vsu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset,
  output logic open
);

  // --------------------------------------------------------------------------
  // Asynchronous assertion, release on a clock edge
  // --------------------------------------------------------------------------
  logic meta_n;
  logic sync_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  logic direct_n;
  assign direct_n = scan_mode ? rst_n : sync_n;

  // --------------------------------------------------------------------------
  // Delayed reset for every synchronous reset of the domain
  // --------------------------------------------------------------------------
  // Two plain flops without reset, so that every flop of the domain enters
  // and leaves reset on the same edge.
  logic delay_1;
  logic delay_2;

  always_ff @(posedge clk) begin
    delay_1 <= ~direct_n;
    delay_2 <= delay_1;
  end

  assign reset = scan_mode ? ~rst_n : delay_2;

  // Ports close as soon as the synchronizer asserts, and open only once the
  // delayed reset has released as well.
  assign open = direct_n & ~reset;

endmodule
