// ============================================================================
// rfo_sram_counter_bank.sv -- Counter bank macro with its BIST collar
// ============================================================================

module rfo_sram_counter_bank (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        bist_busy,
  input  logic        bist_rd_en,
  input  logic [6:0]  bist_rd_addr,
  input  logic        bist_wr_en,
  input  logic [6:0]  bist_wr_addr,
  input  logic        bist_wr_value,
  output logic [63:0] bist_rd_data
);

  logic        data_select;
  logic        enable_select;
  logic        macro_rd_en;
  logic        read_clk;
  logic [6:0]  macro_rd_addr;
  logic        macro_wr_en;
  logic        write_clk;
  logic [6:0]  macro_wr_addr;
  logic [63:0] macro_wr_data;
  logic [63:0] bist_wr_data;
  logic [63:0] macro_rd_data;
  logic [63:0] bypass_data;

  // Collar selects
  // In scan mode the enables take the BIST side, which the controller holds
  // off, while address and data stay functional so the bypass observes them.
  assign data_select   = bist_busy & ~scan_mode;
  assign enable_select = bist_busy | scan_mode;

  // Input muxes
  assign bist_wr_data = {64{bist_wr_value}};

  rfo_collar_mux u_collar_rd_en (
    .select    (enable_select),
    .primary   (rd_en),
    .alternate (bist_rd_en),
    .result    (macro_rd_en)
  );

  rfo_collar_mux u_collar_wr_en (
    .select    (enable_select),
    .primary   (wr_en),
    .alternate (bist_wr_en),
    .result    (macro_wr_en)
  );

  rfo_collar_mux #(.WIDTH(7)) u_collar_rd_addr (
    .select    (data_select),
    .primary   (rd_addr),
    .alternate (bist_rd_addr),
    .result    (macro_rd_addr)
  );

  rfo_collar_mux #(.WIDTH(7)) u_collar_wr_addr (
    .select    (data_select),
    .primary   (wr_addr),
    .alternate (bist_wr_addr),
    .result    (macro_wr_addr)
  );

  rfo_collar_mux #(.WIDTH(64)) u_collar_wr_data (
    .select    (data_select),
    .primary   (wr_data),
    .alternate (bist_wr_data),
    .result    (macro_wr_data)
  );

  // Macro clocks
  // The memory's views charge every edge of both clock pins, so each port is
  // clocked only in cycles with an access on it, functional or BIST. Scan mode
  // opens both gates.
  rfo_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (macro_rd_en),
    .test_enable (scan_mode),
    .gated_clk   (read_clk)
  );

  rfo_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (macro_wr_en),
    .test_enable (scan_mode),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (macro_rd_en),
    .raddr_in  (macro_rd_addr),
    .rdata_out (macro_rd_data),
    .wen_in    (macro_wr_en),
    .waddr_in  (macro_wr_addr),
    .wdata_in  (macro_wr_data),
    .wmask_in  ({64{1'b1}})
  );

  // Scan bypass and read data
  // The bypass taps the collar's data and address outputs, so scan observes
  // the functional leg of every input mux. The functional enables, which the
  // collar holds off in scan mode, are folded in by XOR.
  assign bypass_data  = macro_wr_data ^ 64'({rd_en, wr_en, macro_rd_addr, macro_wr_addr});
  assign bist_rd_data = macro_rd_data;

  rfo_collar_mux #(.WIDTH(64)) u_collar_rd_data (
    .select    (scan_mode),
    .primary   (macro_rd_data),
    .alternate (bypass_data),
    .result    (rd_data)
  );

endmodule
