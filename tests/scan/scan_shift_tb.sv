// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of the vsu netlist
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int Chains     = 16;
  localparam int MaxCycles  = 16384;
  localparam real HalfCycle = 5.0;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  int          cycles;
  int          random_cycles;
  int          flush_cycles;
  logic [15:0] cfg_chains;
  string       stream_file;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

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

  // Shift mode with both resets held released
  vsu dut (
    .sp_valid   (1'b0),
    .sp_ready   (sp_ready),
    .sp_eot     (1'b0),
    .sp_data    (128'd0),
    .dp_valid   (1'b0),
    .dp_ready   (dp_ready),
    .dp_last    (1'b0),
    .dp_data    (192'd0),
    .bl_valid   (bl_valid),
    .bl_ready   (1'b1),
    .bl_kind    (bl_kind),
    .bl_last    (bl_last),
    .bl_subtile (bl_subtile),
    .bl_id      (bl_id),
    .bl_weight  (bl_weight),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (4'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (1'b1),
    .cfg_rst_n  (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Each chain gets its own LFSR stream, then 0011 repeated so that a stage stuck
  // at either value, or one that misses a rising or falling transition, shows.
  // Then scan_in is held low. The chains keep still outside the active window,
  // which keeps the toggling of the functional logic and the run time low.
  logic in_trace  [Chains][MaxCycles];
  logic out_trace [Chains][MaxCycles];

  initial begin
    logic [31:0] lfsr;

    if (!$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("random_cycles=%d", random_cycles) ||
        !$value$plusargs("flush_cycles=%d", flush_cycles) ||
        !$value$plusargs("cfg_chains=%h", cfg_chains) ||
        !$value$plusargs("streams=%s", stream_file)) begin
      $display("SCAN FAIL testbench needs +cycles, +random_cycles, +flush_cycles, +cfg_chains and +streams");
      $fatal(1);
    end
    if (cycles < 1 || cycles > MaxCycles || random_cycles < 0 || flush_cycles < 0) begin
      $display("SCAN FAIL testbench cycle counts out of range (%0d, %0d, %0d)", cycles, random_cycles,
               flush_cycles);
      $fatal(1);
    end

    for (int chain = 0; chain < Chains; chain++) begin
      lfsr = 32'h1 + 32'h9e3779b9 * (chain + 1);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < random_cycles) begin
          in_trace[chain][cycle] = lfsr[0];
          lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
        end else if (cycle < random_cycles + flush_cycles) begin
          in_trace[chain][cycle] = ((cycle - random_cycles) >> 1) % 2 == 1;
        end else begin
          in_trace[chain][cycle] = 1'b0;
        end
      end
      scan_in[chain] = in_trace[chain][0];
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Both clocks shift at 100 MHz. cfg_clk runs a quarter cycle behind so that the
  // two domains never share an edge.
  initial begin
    #(2 * HalfCycle);
    forever #(HalfCycle) core_clk = ~core_clk;
  end

  initial begin
    #(2.5 * HalfCycle);
    forever #(HalfCycle) cfg_clk = ~cfg_clk;
  end

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Each chain is sampled and driven on the falling edge of its own clock, so
  // out_trace[k][n] holds scan_out[k] after rising edge n.
  int core_cycle = 0;
  int cfg_cycle = 0;

  always @(negedge core_clk) begin
    if (core_cycle < cycles) begin
      for (int chain = 0; chain < Chains; chain++) begin
        if (!cfg_chains[chain]) begin
          out_trace[chain][core_cycle] = scan_out[chain];
          if (core_cycle + 1 < cycles) scan_in[chain] = in_trace[chain][core_cycle + 1];
        end
      end
      core_cycle++;
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_cycle < cycles) begin
      for (int chain = 0; chain < Chains; chain++) begin
        if (cfg_chains[chain]) begin
          out_trace[chain][cfg_cycle] = scan_out[chain];
          if (cfg_cycle + 1 < cycles) scan_in[chain] = in_trace[chain][cfg_cycle + 1];
        end
      end
      cfg_cycle++;
    end
  end

  // ==========================================================================
  // Streams
  // ==========================================================================
  initial begin
    int fd;
    wait (cycles > 0 && core_cycle == cycles && cfg_cycle == cycles);
    fd = $fopen(stream_file, "w");
    if (fd == 0) begin
      $display("SCAN FAIL cannot write %s", stream_file);
      $fatal(1);
    end
    for (int chain = 0; chain < Chains; chain++) begin
      $fwrite(fd, "in %0d ", chain);
      for (int cycle = 0; cycle < cycles; cycle++) $fwrite(fd, "%b", in_trace[chain][cycle]);
      $fwrite(fd, "\nout %0d ", chain);
      for (int cycle = 0; cycle < cycles; cycle++) $fwrite(fd, "%b", out_trace[chain][cycle]);
      $fwrite(fd, "\n");
    end
    $fwrite(fd, "end %0d\n", cycles);
    $fclose(fd);
    $finish;
  end

endmodule
