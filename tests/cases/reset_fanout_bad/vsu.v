// ----------------------------------------------------------------------------
// vsu.v : reset synchronizer output reaching a register write enable
// ----------------------------------------------------------------------------
// Bad input for checks/reset_fanout.tcl. The cfg synchronizer output enables
// a register, as a write enable taken from the port gate would.

module sync_stage (clk, rst_n, q);
  input clk;
  input rst_n;
  output q;
  wire meta_qn;
  wire sync_qn;
  wire meta_q;
  DFFASRHQNx1_ASAP7_75t_L meta_n (.CLK(clk), .D(1'b1), .RESETN(rst_n), .SETN(1'b1), .QN(meta_qn));
  INVx1_ASAP7_75t_L meta_inv (.A(meta_qn), .Y(meta_q));
  DFFASRHQNx1_ASAP7_75t_L sync_n (.CLK(clk), .D(meta_q), .RESETN(rst_n), .SETN(1'b1), .QN(sync_qn));
  INVx1_ASAP7_75t_L sync_inv (.A(sync_qn), .Y(q));
endmodule

module reg_bit (clk, d, enable, q);
  input clk;
  input d;
  input enable;
  output q;
  wire next;
  wire qn;
  AO21x1_ASAP7_75t_L mux (.A1(d), .A2(enable), .B(q), .Y(next));
  DFFHQNx1_ASAP7_75t_L threshold_q (.CLK(clk), .D(next), .QN(qn));
  INVx1_ASAP7_75t_L out_inv (.A(qn), .Y(q));
endmodule

module vsu (cfg_clk, cfg_rst_n, cfg_req, cfg_wdata, cfg_ack, core_clk, core_rst_n, sp_ready);
  input cfg_clk;
  input cfg_rst_n;
  input cfg_req;
  input cfg_wdata;
  output cfg_ack;
  input core_clk;
  input core_rst_n;
  output sp_ready;
  wire cfg_open;
  wire core_open;
  wire write_enable;
  wire stored;
  sync_stage cfg_reset_sync (.clk(cfg_clk), .rst_n(cfg_rst_n), .q(cfg_open));
  sync_stage core_reset_sync (.clk(core_clk), .rst_n(core_rst_n), .q(core_open));
  AND2x2_ASAP7_75t_L ack_gate (.A(cfg_req), .B(cfg_open), .Y(cfg_ack));
  AND2x2_ASAP7_75t_L write_gate (.A(cfg_req), .B(cfg_open), .Y(write_enable));
  reg_bit regs (.clk(cfg_clk), .d(cfg_wdata), .enable(write_enable), .q(stored));
  BUFx2_ASAP7_75t_L ready_buf (.A(core_open), .Y(sp_ready));
endmodule
