// ECO difference case, dpc_config changed

module dpc_axi_slave(clk, rst_n, ready);
  input clk;
  input rst_n;
  output ready;
  wire state;
  wire next;
  DFFHQNx1_ASAP7_75t_L \state$_DFF_P_ (.CLK(clk), .D(next), .QN(state));
  NAND2x1_ASAP7_75t_R _1_ (.A(state), .B(rst_n), .Y(next));
  INVx1_ASAP7_75t_R _2_ (.A(state), .Y(ready));
endmodule

module dpc_config(clk, enable, mute);
  input clk;
  input enable;
  output mute;
  wire held;
  DFFHQNx1_ASAP7_75t_L \held$_DFF_P_ (.CLK(clk), .D(enable), .QN(held));
  BUFx2_ASAP7_75t_R _1_ (.A(held), .Y(mute));
endmodule

module vidalia_dpc(clk_cfg, cfg_rst_n, ready, mute);
  input clk_cfg;
  input cfg_rst_n;
  output ready;
  output mute;
  dpc_axi_slave u_axi_slave (.clk(clk_cfg), .rst_n(cfg_rst_n), .ready(ready));
  dpc_config u_config (.clk(clk_cfg), .enable(ready), .mute(mute));
endmodule
