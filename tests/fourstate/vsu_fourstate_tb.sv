// ----------------------------------------------------------------------------
// vsu_fourstate_tb.sv : no unknown control output after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module vsu_fourstate_tb;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;

  logic         sp_valid = 1'b0;
  logic         sp_eot = 1'b0;
  logic [127:0] sp_data = '0;
  logic         dp_valid = 1'b0;
  logic         dp_last = 1'b0;
  logic [191:0] dp_data = '0;
  logic         bl_ready = 1'b1;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [3:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;

  wire          sp_ready;
  wire          dp_ready;
  wire          bl_valid;
  wire          bl_kind;
  wire          bl_last;
  wire  [4:0]   bl_subtile;
  wire  [15:0]  bl_id;
  wire  [95:0]  bl_weight;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire  [15:0]  scan_out;

  integer       errors = 0;
  integer       cycle;
  logic [3:0]   control;
  logic [1:0]   framing;

  always #0.476 core_clk = ~core_clk;
  always #2.5 cfg_clk = ~cfg_clk;

  vsu dut (.*);

  // Control outputs
  // Icarus misreads $isunknown of a concatenation of nets, so copy first
  task automatic check_known(input string phase);
    control = {sp_ready, dp_ready, bl_valid, cfg_ack};
    framing = {bl_kind, bl_last};
    if ($isunknown(control)) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("FOURSTATE unknown %s at %0t: sp_ready=%b dp_ready=%b bl_valid=%b cfg_ack=%b",
                 phase, $time, sp_ready, dp_ready, bl_valid, cfg_ack);
    end
    if (bl_valid === 1'b1 && $isunknown(framing)) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("FOURSTATE unknown beat framing %s at %0t", phase, $time);
    end
  endtask

  initial begin
    // Reset held long enough for both synchronizers and their delay flops
    repeat (8) @(posedge cfg_clk);
    for (cycle = 0; cycle < 8; cycle = cycle + 1) begin
      @(negedge core_clk);
      check_known("in reset");
    end

    // Release both resets, then watch every cycle
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge core_clk);
      check_known("after reset");
    end

    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL %0d unknown samples", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
