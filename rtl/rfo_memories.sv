// ============================================================================
// rfo_memories.sv -- SRAM macros, collars and BIST controllers
// ============================================================================

module rfo_memories
  import rfo_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_mode,
  input  logic               bist_mode,
  input  logic               bist_start,
  input  logic               probe_enable,
  input  logic               bist_cfg_start,
  input  logic [2:0]         bist_cfg_mask,
  input  logic               bist_config_idle,
  output logic               bist_pin_hold,
  output logic [2:0]         bist_busy,
  output logic [2:0]         bist_starting,
  output logic [2:0]         bist_done,
  output logic [2:0]         bist_fail,
  output logic [20:0]        bist_fail_map,
  output logic               bist_done_pin,
  output logic               bist_fail_pin,
  input  logic [15:0]        ctr_rd_en,
  input  logic [15:0][6:0]   ctr_rd_addr,
  output logic [15:0][63:0]  ctr_rd_data,
  input  logic [15:0]        ctr_wr_en,
  input  logic [15:0][6:0]   ctr_wr_addr,
  input  logic [15:0][63:0]  ctr_wr_data,
  input  logic [1:0]         ses_en,
  input  logic [1:0]         ses_we,
  input  logic [1:0][7:0]    ses_addr,
  input  logic [1:0][63:0]   ses_wdata,
  output logic [1:0][63:0]   ses_rdata,
  input  logic [1:0]         tpl_en,
  input  logic [1:0]         tpl_we,
  input  logic [1:0][5:0]    tpl_addr,
  input  logic [1:0][255:0]  tpl_wdata,
  output logic [1:0][255:0]  tpl_rdata,
  input  logic               res_en,
  input  logic               res_we,
  input  logic [7:0]         res_addr,
  input  logic [127:0]       res_wdata,
  output logic [127:0]       res_rdata
);

  logic [15:0]            counter_read;
  logic [6:0]             counter_read_address;
  logic [15:0]            counter_write;
  logic [6:0]             counter_write_address;
  logic                   counter_value;
  logic [15:0][63:0]      counter_data;

  logic [3:0]             session_read;
  logic [3:0]             session_write;
  logic [7:0]             session_address;
  logic                   session_value;
  logic [1:0][63:0]       session_data;
  logic [1:0][255:0]      template_data;

  logic                   result_read;
  logic                   result_write;
  logic [7:0]             result_address;
  logic                   result_value;
  logic [127:0]           result_data;

  // ==========================================================================
  // BIST control
  // ==========================================================================

  rfo_bist_control u_bist_control (
    .clk              (clk),
    .rst              (rst),
    .bist_mode        (bist_mode),
    .bist_start       (bist_start),
    .probe_enable     (probe_enable),
    .bist_cfg_start   (bist_cfg_start),
    .bist_cfg_mask    (bist_cfg_mask),
    .controller_busy  (bist_busy),
    .controller_done  (bist_done),
    .controller_fail  (bist_fail),
    .config_idle      (bist_config_idle),
    .pin_hold         (bist_pin_hold),
    .controller_start (bist_starting),
    .bist_done_pin    (bist_done_pin),
    .bist_fail_pin    (bist_fail_pin)
  );

  // ==========================================================================
  // Counter banks
  // ==========================================================================

  rfo_march_ctrl #(
    .MACROS   (16),
    .WORDS    (128),
    .WIDTH    (64),
    .TWO_PORT (1'b1)
  ) u_bist_counters (
    .clk           (clk),
    .rst           (rst),
    .scan_mode     (scan_mode),
    .start         (bist_starting[BIST_COUNTERS]),
    .busy          (bist_busy[BIST_COUNTERS]),
    .done          (bist_done[BIST_COUNTERS]),
    .fail          (bist_fail[BIST_COUNTERS]),
    .fail_map      (bist_fail_map[15:0]),
    .read_enable   (counter_read),
    .read_address  (counter_read_address),
    .write_enable  (counter_write),
    .write_address (counter_write_address),
    .write_value   (counter_value),
    .read_data     (counter_data)
  );

  rfo_sram_counter_bank u_counter_bank_0 (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .rd_en         (ctr_rd_en[0]),
    .rd_addr       (ctr_rd_addr[0]),
    .rd_data       (ctr_rd_data[0]),
    .wr_en         (ctr_wr_en[0]),
    .wr_addr       (ctr_wr_addr[0]),
    .wr_data       (ctr_wr_data[0]),
    .bist_busy     (bist_busy[BIST_COUNTERS]),
    .bist_rd_en    (counter_read[0]),
    .bist_rd_addr  (counter_read_address),
    .bist_wr_en    (counter_write[0]),
    .bist_wr_addr  (counter_write_address),
    .bist_wr_value (counter_value),
    .bist_rd_data  (counter_data[0])
  );

  rfo_sram_counter_bank u_counter_bank_1 (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .rd_en         (ctr_rd_en[1]),
    .rd_addr       (ctr_rd_addr[1]),
    .rd_data       (ctr_rd_data[1]),
    .wr_en         (ctr_wr_en[1]),
    .wr_addr       (ctr_wr_addr[1]),
    .wr_data       (ctr_wr_data[1]),
    .bist_busy     (bist_busy[BIST_COUNTERS]),
    .bist_rd_en    (counter_read[1]),
    .bist_rd_addr  (counter_read_address),
    .bist_wr_en    (counter_write[1]),
    .bist_wr_addr  (counter_write_address),
    .bist_wr_value (counter_value),
    .bist_rd_data  (counter_data[1])
  );

  rfo_sram_counter_bank u_counter_bank_2 (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .rd_en         (ctr_rd_en[2]),
    .rd_addr       (ctr_rd_addr[2]),
    .rd_data       (ctr_rd_data[2]),
    .wr_en         (ctr_wr_en[2]),
    .wr_addr       (ctr_wr_addr[2]),
    .wr_data       (ctr_wr_data[2]),
    .bist_busy     (bist_busy[BIST_COUNTERS]),
    .bist_rd_en    (counter_read[2]),
    .bist_rd_addr  (counter_read_address),
    .bist_wr_en    (counter_write[2]),
    .bist_wr_addr  (counter_write_address),
    .bist_wr_value (counter_value),
    .bist_rd_data  (counter_data[2])
  );

  rfo_sram_counter_bank u_counter_bank_3 (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .rd_en         (ctr_rd_en[3]),
    .rd_addr       (ctr_rd_addr[3]),
    .rd_data       (ctr_rd_data[3]),
    .wr_en         (ctr_wr_en[3]),
    .wr_addr       (ctr_wr_addr[3]),
    .wr_data       (ctr_wr_data[3]),
    .bist_busy     (bist_busy[BIST_COUNTERS]),
    .bist_rd_en    (counter_read[3]),
    .bist_rd_addr  (counter_read_address),
    .bist_wr_en    (counter_write[3]),
    .bist_wr_addr  (counter_write_address),
    .bist_wr_value (counter_value),
    .bist_rd_data  (counter_data[3])
  );

  rfo_sram_counter_bank u_counter_bank_4 (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .rd_en         (ctr_rd_en[4]),
    .rd_addr       (ctr_rd_addr[4]),
    .rd_data       (ctr_rd_data[4]),
    .wr_en         (ctr_wr_en[4]),
    .wr_addr       (ctr_wr_addr[4]),
    .wr_data       (ctr_wr_data[4]),
    .bist_busy     (bist_busy[BIST_COUNTERS]),
    .bist_rd_en    (counter_read[4]),
    .bist_rd_addr  (counter_read_address),
    .bist_wr_en    (counter_write[4]),
    .bist_wr_addr  (counter_write_address),
    .bist_wr_value (counter_value),
    .bist_rd_data  (counter_data[4])
  );

  rfo_sram_counter_bank u_counter_bank_5 (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .rd_en         (ctr_rd_en[5]),
    .rd_addr       (ctr_rd_addr[5]),
    .rd_data       (ctr_rd_data[5]),
    .wr_en         (ctr_wr_en[5]),
    .wr_addr       (ctr_wr_addr[5]),
    .wr_data       (ctr_wr_data[5]),
    .bist_busy     (bist_busy[BIST_COUNTERS]),
    .bist_rd_en    (counter_read[5]),
    .bist_rd_addr  (counter_read_address),
    .bist_wr_en    (counter_write[5]),
    .bist_wr_addr  (counter_write_address),
    .bist_wr_value (counter_value),
    .bist_rd_data  (counter_data[5])
  );

  rfo_sram_counter_bank u_counter_bank_6 (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .rd_en         (ctr_rd_en[6]),
    .rd_addr       (ctr_rd_addr[6]),
    .rd_data       (ctr_rd_data[6]),
    .wr_en         (ctr_wr_en[6]),
    .wr_addr       (ctr_wr_addr[6]),
    .wr_data       (ctr_wr_data[6]),
    .bist_busy     (bist_busy[BIST_COUNTERS]),
    .bist_rd_en    (counter_read[6]),
    .bist_rd_addr  (counter_read_address),
    .bist_wr_en    (counter_write[6]),
    .bist_wr_addr  (counter_write_address),
    .bist_wr_value (counter_value),
    .bist_rd_data  (counter_data[6])
  );

  rfo_sram_counter_bank u_counter_bank_7 (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .rd_en         (ctr_rd_en[7]),
    .rd_addr       (ctr_rd_addr[7]),
    .rd_data       (ctr_rd_data[7]),
    .wr_en         (ctr_wr_en[7]),
    .wr_addr       (ctr_wr_addr[7]),
    .wr_data       (ctr_wr_data[7]),
    .bist_busy     (bist_busy[BIST_COUNTERS]),
    .bist_rd_en    (counter_read[7]),
    .bist_rd_addr  (counter_read_address),
    .bist_wr_en    (counter_write[7]),
    .bist_wr_addr  (counter_write_address),
    .bist_wr_value (counter_value),
    .bist_rd_data  (counter_data[7])
  );

  rfo_sram_counter_bank u_counter_bank_8 (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .rd_en         (ctr_rd_en[8]),
    .rd_addr       (ctr_rd_addr[8]),
    .rd_data       (ctr_rd_data[8]),
    .wr_en         (ctr_wr_en[8]),
    .wr_addr       (ctr_wr_addr[8]),
    .wr_data       (ctr_wr_data[8]),
    .bist_busy     (bist_busy[BIST_COUNTERS]),
    .bist_rd_en    (counter_read[8]),
    .bist_rd_addr  (counter_read_address),
    .bist_wr_en    (counter_write[8]),
    .bist_wr_addr  (counter_write_address),
    .bist_wr_value (counter_value),
    .bist_rd_data  (counter_data[8])
  );

  rfo_sram_counter_bank u_counter_bank_9 (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .rd_en         (ctr_rd_en[9]),
    .rd_addr       (ctr_rd_addr[9]),
    .rd_data       (ctr_rd_data[9]),
    .wr_en         (ctr_wr_en[9]),
    .wr_addr       (ctr_wr_addr[9]),
    .wr_data       (ctr_wr_data[9]),
    .bist_busy     (bist_busy[BIST_COUNTERS]),
    .bist_rd_en    (counter_read[9]),
    .bist_rd_addr  (counter_read_address),
    .bist_wr_en    (counter_write[9]),
    .bist_wr_addr  (counter_write_address),
    .bist_wr_value (counter_value),
    .bist_rd_data  (counter_data[9])
  );

  rfo_sram_counter_bank u_counter_bank_10 (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .rd_en         (ctr_rd_en[10]),
    .rd_addr       (ctr_rd_addr[10]),
    .rd_data       (ctr_rd_data[10]),
    .wr_en         (ctr_wr_en[10]),
    .wr_addr       (ctr_wr_addr[10]),
    .wr_data       (ctr_wr_data[10]),
    .bist_busy     (bist_busy[BIST_COUNTERS]),
    .bist_rd_en    (counter_read[10]),
    .bist_rd_addr  (counter_read_address),
    .bist_wr_en    (counter_write[10]),
    .bist_wr_addr  (counter_write_address),
    .bist_wr_value (counter_value),
    .bist_rd_data  (counter_data[10])
  );

  rfo_sram_counter_bank u_counter_bank_11 (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .rd_en         (ctr_rd_en[11]),
    .rd_addr       (ctr_rd_addr[11]),
    .rd_data       (ctr_rd_data[11]),
    .wr_en         (ctr_wr_en[11]),
    .wr_addr       (ctr_wr_addr[11]),
    .wr_data       (ctr_wr_data[11]),
    .bist_busy     (bist_busy[BIST_COUNTERS]),
    .bist_rd_en    (counter_read[11]),
    .bist_rd_addr  (counter_read_address),
    .bist_wr_en    (counter_write[11]),
    .bist_wr_addr  (counter_write_address),
    .bist_wr_value (counter_value),
    .bist_rd_data  (counter_data[11])
  );

  rfo_sram_counter_bank u_counter_bank_12 (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .rd_en         (ctr_rd_en[12]),
    .rd_addr       (ctr_rd_addr[12]),
    .rd_data       (ctr_rd_data[12]),
    .wr_en         (ctr_wr_en[12]),
    .wr_addr       (ctr_wr_addr[12]),
    .wr_data       (ctr_wr_data[12]),
    .bist_busy     (bist_busy[BIST_COUNTERS]),
    .bist_rd_en    (counter_read[12]),
    .bist_rd_addr  (counter_read_address),
    .bist_wr_en    (counter_write[12]),
    .bist_wr_addr  (counter_write_address),
    .bist_wr_value (counter_value),
    .bist_rd_data  (counter_data[12])
  );

  rfo_sram_counter_bank u_counter_bank_13 (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .rd_en         (ctr_rd_en[13]),
    .rd_addr       (ctr_rd_addr[13]),
    .rd_data       (ctr_rd_data[13]),
    .wr_en         (ctr_wr_en[13]),
    .wr_addr       (ctr_wr_addr[13]),
    .wr_data       (ctr_wr_data[13]),
    .bist_busy     (bist_busy[BIST_COUNTERS]),
    .bist_rd_en    (counter_read[13]),
    .bist_rd_addr  (counter_read_address),
    .bist_wr_en    (counter_write[13]),
    .bist_wr_addr  (counter_write_address),
    .bist_wr_value (counter_value),
    .bist_rd_data  (counter_data[13])
  );

  rfo_sram_counter_bank u_counter_bank_14 (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .rd_en         (ctr_rd_en[14]),
    .rd_addr       (ctr_rd_addr[14]),
    .rd_data       (ctr_rd_data[14]),
    .wr_en         (ctr_wr_en[14]),
    .wr_addr       (ctr_wr_addr[14]),
    .wr_data       (ctr_wr_data[14]),
    .bist_busy     (bist_busy[BIST_COUNTERS]),
    .bist_rd_en    (counter_read[14]),
    .bist_rd_addr  (counter_read_address),
    .bist_wr_en    (counter_write[14]),
    .bist_wr_addr  (counter_write_address),
    .bist_wr_value (counter_value),
    .bist_rd_data  (counter_data[14])
  );

  rfo_sram_counter_bank u_counter_bank_15 (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .rd_en         (ctr_rd_en[15]),
    .rd_addr       (ctr_rd_addr[15]),
    .rd_data       (ctr_rd_data[15]),
    .wr_en         (ctr_wr_en[15]),
    .wr_addr       (ctr_wr_addr[15]),
    .wr_data       (ctr_wr_data[15]),
    .bist_busy     (bist_busy[BIST_COUNTERS]),
    .bist_rd_en    (counter_read[15]),
    .bist_rd_addr  (counter_read_address),
    .bist_wr_en    (counter_write[15]),
    .bist_wr_addr  (counter_write_address),
    .bist_wr_value (counter_value),
    .bist_rd_data  (counter_data[15])
  );

  // ==========================================================================
  // Session state and header templates
  // ==========================================================================

  // Macros 0 and 1 are the session state, 2 and 3 the templates. The
  // templates hold 64 words and sit out the upper three quarters of each
  // element, and only the low 64 bits of the session words are compared.
  rfo_march_ctrl #(
    .MACROS      (4),
    .WORDS       (256),
    .WIDTH       (256),
    .TWO_PORT    (1'b0),
    .MACRO_WORDS ({16'd64, 16'd64, 16'd256, 16'd256}),
    .MACRO_WIDTH ({16'd256, 16'd256, 16'd64, 16'd64})
  ) u_bist_sessions (
    .clk           (clk),
    .rst           (rst),
    .scan_mode     (scan_mode),
    .start         (bist_starting[BIST_SESSIONS]),
    .busy          (bist_busy[BIST_SESSIONS]),
    .done          (bist_done[BIST_SESSIONS]),
    .fail          (bist_fail[BIST_SESSIONS]),
    .fail_map      (bist_fail_map[19:16]),
    .read_enable   (session_read),
    .read_address  (),
    .write_enable  (session_write),
    .write_address (session_address),
    .write_value   (session_value),
    .read_data     ({template_data[1], template_data[0], 256'(session_data[1]), 256'(session_data[0])})
  );

  rfo_sram_session u_session_0 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .en         (ses_en[0]),
    .we         (ses_we[0]),
    .addr       (ses_addr[0]),
    .wdata      (ses_wdata[0]),
    .rdata      (ses_rdata[0]),
    .bist_busy  (bist_busy[BIST_SESSIONS]),
    .bist_read  (session_read[0]),
    .bist_write (session_write[0]),
    .bist_addr  (session_address),
    .bist_value (session_value),
    .bist_rdata (session_data[0])
  );

  rfo_sram_session u_session_1 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .en         (ses_en[1]),
    .we         (ses_we[1]),
    .addr       (ses_addr[1]),
    .wdata      (ses_wdata[1]),
    .rdata      (ses_rdata[1]),
    .bist_busy  (bist_busy[BIST_SESSIONS]),
    .bist_read  (session_read[1]),
    .bist_write (session_write[1]),
    .bist_addr  (session_address),
    .bist_value (session_value),
    .bist_rdata (session_data[1])
  );

  rfo_sram_template u_template_0 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .en         (tpl_en[0]),
    .we         (tpl_we[0]),
    .addr       (tpl_addr[0]),
    .wdata      (tpl_wdata[0]),
    .rdata      (tpl_rdata[0]),
    .bist_busy  (bist_busy[BIST_SESSIONS]),
    .bist_read  (session_read[2]),
    .bist_write (session_write[2]),
    .bist_addr  (session_address[5:0]),
    .bist_value (session_value),
    .bist_rdata (template_data[0])
  );

  rfo_sram_template u_template_1 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .en         (tpl_en[1]),
    .we         (tpl_we[1]),
    .addr       (tpl_addr[1]),
    .wdata      (tpl_wdata[1]),
    .rdata      (tpl_rdata[1]),
    .bist_busy  (bist_busy[BIST_SESSIONS]),
    .bist_read  (session_read[3]),
    .bist_write (session_write[3]),
    .bist_addr  (session_address[5:0]),
    .bist_value (session_value),
    .bist_rdata (template_data[1])
  );

  // ==========================================================================
  // Result store
  // ==========================================================================

  rfo_march_ctrl #(
    .MACROS   (1),
    .WORDS    (256),
    .WIDTH    (128),
    .TWO_PORT (1'b0)
  ) u_bist_results (
    .clk           (clk),
    .rst           (rst),
    .scan_mode     (scan_mode),
    .start         (bist_starting[BIST_RESULTS]),
    .busy          (bist_busy[BIST_RESULTS]),
    .done          (bist_done[BIST_RESULTS]),
    .fail          (bist_fail[BIST_RESULTS]),
    .fail_map      (bist_fail_map[20:20]),
    .read_enable   (result_read),
    .read_address  (),
    .write_enable  (result_write),
    .write_address (result_address),
    .write_value   (result_value),
    .read_data     (result_data)
  );

  rfo_sram_result u_result (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .en         (res_en),
    .we         (res_we),
    .addr       (res_addr),
    .wdata      (res_wdata),
    .rdata      (res_rdata),
    .bist_busy  (bist_busy[BIST_RESULTS]),
    .bist_read  (result_read),
    .bist_write (result_write),
    .bist_addr  (result_address),
    .bist_value (result_value),
    .bist_rdata (result_data)
  );

endmodule
