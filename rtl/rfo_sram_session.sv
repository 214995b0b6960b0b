// ============================================================================
// rfo_sram_session.sv -- Session state macro with its BIST collar
// ============================================================================

module rfo_sram_session (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_busy,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_value,
  output logic [63:0] bist_rdata
);

  logic        data_select;
  logic        enable_select;
  logic        bist_enable;
  logic        macro_ce;
  logic        macro_clk;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] bist_wdata;
  logic [63:0] macro_rdata;
  logic [63:0] bypass_data;

  // Collar selects
  // In scan mode the enables take the BIST side, which the controller holds
  // off, while address and data stay functional so the bypass observes them.
  assign data_select   = bist_busy & ~scan_mode;
  assign enable_select = bist_busy | scan_mode;

  // Input muxes
  assign bist_enable = bist_read | bist_write;
  assign bist_wdata  = {64{bist_value}};

  rfo_collar_mux u_collar_en (
    .select    (enable_select),
    .primary   (en),
    .alternate (bist_enable),
    .result    (macro_ce)
  );

  rfo_collar_mux u_collar_we (
    .select    (enable_select),
    .primary   (we),
    .alternate (bist_write),
    .result    (macro_we)
  );

  rfo_collar_mux #(.WIDTH(8)) u_collar_addr (
    .select    (data_select),
    .primary   (addr),
    .alternate (bist_addr),
    .result    (macro_addr)
  );

  rfo_collar_mux #(.WIDTH(64)) u_collar_wdata (
    .select    (data_select),
    .primary   (wdata),
    .alternate (bist_wdata),
    .result    (macro_wdata)
  );

  // Macro clock
  // The memory's views charge every clock edge, so the clock runs only in
  // cycles with an access, functional or BIST. Scan mode opens the gate.
  rfo_clock_gate u_macro_clock_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (scan_mode),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // Scan bypass and read data
  // The bypass taps the collar's data and address outputs, so scan observes
  // the functional leg of every input mux. The functional enables, which the
  // collar holds off in scan mode, are folded in by XOR.
  assign bypass_data = macro_wdata ^ 64'({en, we, macro_addr});
  assign bist_rdata  = macro_rdata;

  rfo_collar_mux #(.WIDTH(64)) u_collar_rdata (
    .select    (scan_mode),
    .primary   (macro_rdata),
    .alternate (bypass_data),
    .result    (rdata)
  );

endmodule
