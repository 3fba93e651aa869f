module floorplan_bad (input clk, input [1:0] s_pix_tdata, output m_rec_tvalid);
  wire n1;
  fakeram_256x64 u_edge_map_bank_g_0 (.clk(clk));
  fakeram_256x64 u_edge_map_bank_g_1 (.clk(clk));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(s_pix_tdata[0]), .QN(n1));
  INVx1_ASAP7_75t_L u_inv (.A(n1), .Y(m_rec_tvalid));
endmodule
