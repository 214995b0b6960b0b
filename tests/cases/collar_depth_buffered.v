// ============================================================================
// collar_depth_buffered.v -- A gate among the repair buffers
// ============================================================================

module collar_buffered (clk, scan_mode, bist_busy, en, addr, wdata, rdata);
  input clk;
  input scan_mode;
  input bist_busy;
  input en;
  input [1:0] addr;
  input wdata;
  output rdata;
  wire select_n;
  wire bypass;
  wire macro_ce;
  wire [1:0] macro_addr;
  wire [1:0] collar_addr;
  wire macro_wdata;
  wire collar_wdata;
  wire macro_rdata;

  INVx1_ASAP7_75t_R _1_ (.A(scan_mode), .Y(select_n));
  XOR2x2_ASAP7_75t_R _2_ (.A(wdata), .B(en), .Y(bypass));
  AO22x1_ASAP7_75t_R \u_wrap.u_collar_en.g_bit[0].u_cell  (.A1(bist_busy), .A2(scan_mode), .B1(en), .B2(select_n), .Y(macro_ce));
  AO22x1_ASAP7_75t_R \u_wrap.u_collar_addr.g_bit[0].u_cell  (.A1(1'b0), .A2(bist_busy), .B1(addr[0]), .B2(select_n), .Y(collar_addr[0]));
  AO22x1_ASAP7_75t_R \u_wrap.u_collar_addr.g_bit[1].u_cell  (.A1(1'b0), .A2(bist_busy), .B1(addr[1]), .B2(select_n), .Y(collar_addr[1]));
  BUFx2_ASAP7_75t_R hold1 (.A(collar_addr[0]), .Y(macro_addr[0]));
  BUFx2_ASAP7_75t_R hold2 (.A(collar_addr[1]), .Y(macro_addr[1]));
  AO22x1_ASAP7_75t_R \u_wrap.u_collar_wdata.g_bit[0].u_cell  (.A1(bist_busy), .A2(bist_busy), .B1(wdata), .B2(select_n), .Y(collar_wdata));
  AND2x2_ASAP7_75t_R _3_ (.A(collar_wdata), .B(en), .Y(macro_wdata));
  fakeram_256x64 \u_wrap.u_macro  (.clk(clk), .ce_in(macro_ce), .we_in(1'b0), .addr_in({ 6'b000000, macro_addr }), .wd_in(macro_wdata), .rd_out(macro_rdata));
  AO22x1_ASAP7_75t_R \u_wrap.u_collar_rdata.g_bit[0].u_cell  (.A1(bypass), .A2(scan_mode), .B1(macro_rdata), .B2(select_n), .Y(rdata));
endmodule
