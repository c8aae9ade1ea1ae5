// ============================================================================
// vsu_depth_in.sv
// North port, depth tile buffers and farthest depths
// ============================================================================

module vsu_depth_in
  import vsu_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_reset,
  input  logic                        core_open,
  input  logic                        scan_en,
  input  logic                        config_loaded,

  // North port
  input  logic                        dp_valid,
  output logic                        dp_ready,
  input  logic                        dp_last,
  input  logic [191:0]                dp_data,

  // Buffer hand-over
  output logic [1:0]                  depth_ready,
  input  logic                        take_valid,
  input  logic                        take_parity,
  input  logic                        release_valid,
  input  logic                        release_parity,
  output logic [1535:0]               far_depth,

  // Walker read, data one cycle after the request
  input  logic                        read_valid,
  input  logic                        read_parity,
  input  logic [4:0]                  read_subtile,
  output logic [191:0]                read_depth,

  output logic                        depth_error
);

  typedef enum logic [1:0] {
    BUF_FREE  = 2'd0,
    BUF_FULL  = 2'd1,
    BUF_TAKEN = 2'd2
  } buffer_state_t;

  // ==========================================================================
  // Port flops
  // ==========================================================================
  logic         ready_q;
  logic         port_valid;
  logic         port_last;
  logic [191:0] port_data;
  logic         port_window;
  logic         beat;

  always_ff @(posedge core_clk) begin
    port_valid <= dp_valid;
    port_last  <= dp_last;
    port_data  <= dp_data;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) port_window <= 1'b0;
    else            port_window <= ready_q & core_open;
  end

  assign beat     = port_valid & port_window;
  assign dp_ready = ready_q & core_open;

  // ==========================================================================
  // Framing
  // ==========================================================================
  buffer_state_t buffer_state [2];
  logic          fill_parity;
  logic [4:0]    beat_index;
  logic          discarding;
  logic          write_beat;
  logic          tile_complete;
  logic          fill_parity_next;
  logic [4:0]    beat_index_next;
  logic          discarding_next;
  logic          error_next;

  assign write_beat    = beat & ~discarding;
  assign tile_complete = write_beat & port_last & (beat_index == 5'd31);

  always_comb begin
    fill_parity_next = fill_parity;
    beat_index_next  = beat_index;
    discarding_next  = discarding;
    error_next       = 1'b0;
    if (beat) begin
      if (discarding) begin
        if (port_last) discarding_next = 1'b0;
      end else if (port_last) begin
        beat_index_next = '0;
        if (beat_index == 5'd31) fill_parity_next = ~fill_parity;
        else                     error_next       = 1'b1;
      end else if (beat_index == 5'd31) begin
        beat_index_next = '0;
        discarding_next = 1'b1;
        error_next      = 1'b1;
      end else begin
        beat_index_next = beat_index + 5'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      fill_parity <= 1'b0;
      beat_index  <= '0;
      discarding  <= 1'b0;
      depth_error <= 1'b0;
    end else begin
      fill_parity <= fill_parity_next;
      beat_index  <= beat_index_next;
      discarding  <= discarding_next;
      depth_error <= error_next;
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================
  // The beat offered in the current cycle is not known yet. If it could
  // complete the tile, the beat after it goes to the other buffer, so both
  // buffers must be free to keep ready high.
  logic [1:0] buffer_free;
  logic       could_complete;

  always_comb begin
    for (int p = 0; p < 2; p++) buffer_free[p] = (buffer_state[p] == BUF_FREE);
  end

  assign could_complete = ready_q & ~discarding_next & (beat_index_next == 5'd31);

  always_ff @(posedge core_clk) begin
    if (core_reset) ready_q <= 1'b0;
    else            ready_q <= config_loaded & buffer_free[fill_parity_next] &
                               (~could_complete | buffer_free[~fill_parity_next]);
  end

  // ==========================================================================
  // Depth memories
  // ==========================================================================
  logic [1:0][255:0] ram_rdata;
  logic              read_parity_q;

  for (genvar p = 0; p < 2; p++) begin : g_ram
    logic       write_here;
    logic       read_here;
    logic [5:0] ram_addr;

    assign write_here = write_beat & (fill_parity == 1'(p));
    assign read_here  = read_valid & (read_parity == 1'(p));
    assign ram_addr   = {1'b0, read_here ? read_subtile : beat_index};

    vsu_ram_64x256 ram (
      .clk    (core_clk),
      .enable (write_here | read_here),
      .write  (write_here & ~read_here),
      .addr   (ram_addr),
      .wdata  ({64'd0, port_data}),
      .rdata  (ram_rdata[p])
    );

    always @(posedge core_clk) begin
      if (!core_reset) assert (!(write_here && read_here))
        else $error("depth buffer %0d written while it is read", p);
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_valid) read_parity_q <= read_parity;
  end

  assign read_depth = read_parity_q ? ram_rdata[1][191:0] : ram_rdata[0][191:0];

  logic [127:0] ram_unused;
  assign ram_unused = {ram_rdata[1][255:192], ram_rdata[0][255:192]};

  // ==========================================================================
  // Farthest depth per subtile
  // ==========================================================================
  // Three compare stages ahead of the far flops
  function automatic logic [23:0] larger(input logic [23:0] a, input logic [23:0] b);
    return depth_less(b, a) ? a : b;
  endfunction

  logic        max4_valid;
  logic        max4_parity;
  logic [4:0]  max4_index;
  logic        max4_complete;
  logic [95:0] max4;
  logic        max2_valid;
  logic        max2_parity;
  logic [4:0]  max2_index;
  logic        max2_complete;
  logic [47:0] max2;
  logic        far_valid;
  logic        far_parity;
  logic [4:0]  far_index;
  logic        far_complete;
  logic [23:0] far_value;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      max4_valid <= 1'b0;
      max2_valid <= 1'b0;
      far_valid  <= 1'b0;
    end else begin
      max4_valid <= write_beat;
      max2_valid <= max4_valid;
      far_valid  <= max2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    max4_parity   <= fill_parity;
    max4_index    <= beat_index;
    max4_complete <= tile_complete;
    for (int i = 0; i < 4; i++) max4[24*i +: 24] <= larger(port_data[48*i +: 24], port_data[48*i + 24 +: 24]);

    max2_parity   <= max4_parity;
    max2_index    <= max4_index;
    max2_complete <= max4_complete;
    for (int i = 0; i < 2; i++) max2[24*i +: 24] <= larger(max4[48*i +: 24], max4[48*i + 24 +: 24]);

    far_parity   <= max2_parity;
    far_index    <= max2_index;
    far_complete <= max2_complete;
    far_value    <= larger(max2[23:0], max2[47:24]);
  end

  // One clock gate per word, so the far flops need no enable mux
  for (genvar p = 0; p < 2; p++) begin : g_far_buffer
    for (genvar k = 0; k < 32; k++) begin : g_far_word
      logic word_clk;

      vsu_clock_gate gate (
        .clk         (core_clk),
        .enable      (far_valid & (far_parity == 1'(p)) & (far_index == 5'(k))),
        .test_enable (scan_en),
        .gclk        (word_clk)
      );

      logic [23:0] far_q;

      always_ff @(posedge word_clk) far_q <= far_value;

      assign far_depth[24*(32*p + k) +: 24] = far_q;
    end
  end

  // ==========================================================================
  // Buffer states
  // ==========================================================================
  for (genvar p = 0; p < 2; p++) begin : g_state
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        buffer_state[p] <= BUF_FREE;
      end else begin
        case (buffer_state[p])
          BUF_FREE:  if (far_valid && far_complete && far_parity == 1'(p))    buffer_state[p] <= BUF_FULL;
          BUF_FULL:  if (take_valid && take_parity == 1'(p))                  buffer_state[p] <= BUF_TAKEN;
          BUF_TAKEN: if (release_valid && release_parity == 1'(p))            buffer_state[p] <= BUF_FREE;
          default:                                                            buffer_state[p] <= BUF_FREE;
        endcase
      end
    end

    assign depth_ready[p] = (buffer_state[p] == BUF_FULL);

    always @(posedge core_clk) begin
      if (!core_reset) begin
        assert (!(write_beat && fill_parity == 1'(p) && buffer_state[p] != BUF_FREE))
          else $error("depth beat written into busy buffer %0d", p);
        assert (!(take_valid && take_parity == 1'(p) && buffer_state[p] != BUF_FULL))
          else $error("depth buffer %0d taken while not full", p);
        assert (!(release_valid && release_parity == 1'(p) && buffer_state[p] != BUF_TAKEN))
          else $error("depth buffer %0d released while not taken", p);
      end
    end
  end

endmodule
