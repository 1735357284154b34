module tgx_port (clk_core, d, q);
  input clk_core;
  input [1:0] d;
  output [1:0] q;

  DFFHQNx1_ASAP7_75t_L \state_reg[0]  (.CLK(clk_core), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L \state_reg[1]  (.CLK(clk_core), .D(d[1]), .QN(q[1]));
endmodule

module weta_tgx (clk_core, enable, d, q);
  input clk_core;
  input enable;
  input [11:0] d;
  output [11:0] q;
  wire gated_clk;
  wire gated_clk_buffered;

  ICGx2_ASAP7_75t_L \u_gate_port0.u_cell  (.CLK(clk_core), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_L gated_clk_buffer (.A(gated_clk), .Y(gated_clk_buffered));
  DFFHQNx1_ASAP7_75t_L \return_reg[0]  (.CLK(gated_clk_buffered), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L \return_reg[1]  (.CLK(gated_clk_buffered), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_L \pool_reg[0]  (.CLK(clk_core), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_L \pool_reg[1]  (.CLK(clk_core), .D(d[3]), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_L \pool_reg[2]  (.CLK(clk_core), .D(d[4]), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_L \pool_reg[3]  (.CLK(clk_core), .D(d[5]), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_L \pool_reg[4]  (.CLK(clk_core), .D(d[6]), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_L \pool_reg[5]  (.CLK(clk_core), .D(d[7]), .QN(q[7]));
  DFFHQNx1_ASAP7_75t_L \pool_reg[6]  (.CLK(clk_core), .D(d[8]), .QN(q[8]));
  DFFHQNx1_ASAP7_75t_L \pool_reg[7]  (.CLK(clk_core), .D(d[9]), .QN(q[9]));
  DFFHQNx1_ASAP7_75t_L \pool_reg[8]  (.CLK(clk_core), .D(d[10]), .QN(q[10]));
  DFFHQNx1_ASAP7_75t_L \pool_reg[9]  (.CLK(clk_core), .D(d[11]), .QN(q[11]));
endmodule
