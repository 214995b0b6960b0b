// ============================================================================
// readfield_oam.sv -- MPLS loss and delay measurement, top level
// ============================================================================

module readfield_oam #(
  parameter int TS_POSITIONS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  // stream in
  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic [63:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  // stream out
  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic [63:0]  m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  // time of day
  input  logic [63:0]  tod_time,
  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail
);

  import rfo_pkg::*;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic        reset_sync_1;
  logic        reset_sync_2;
  logic        rst;
  logic        rst_early;
  logic [63:0] tod_q;

  always_ff @(posedge clk) begin
    reset_sync_1 <= rst_n;
    reset_sync_2 <= reset_sync_1;
    tod_q        <= tod_time;
  end

  assign rst       = ~reset_sync_2;
  assign rst_early = ~reset_sync_1;

  // Chains are stitched after placement, so scan_en and scan_in reach only
  // the scan flops inserted there and scan_out is driven from the chains.
  assign scan_out = '0;

  // ==========================================================================
  // Nets
  // ==========================================================================

  // admission
  logic         admit_ok;
  logic         p0_admit;
  logic         p0_beat;
  logic         p0_command;
  logic         p0_gen;
  logic         p0_gen_probe;
  logic         p0_gen_second;
  logic [511:0] p0_data;
  logic [63:0]  p0_keep;
  logic [63:0]  p0_user;
  logic         p0_last;
  logic         p0_first;
  logic [1:0]   p0_beat_index;
  logic [63:0]  p0_rx;
  logic [MAX_LABEL_OFFSET:0] p0_select;
  logic [7:0]   p0_coarse;
  logic [6:0]   p0_fine;
  logic         p0_refused;

  // configuration source
  logic [9:0]   config_source_tunnel;
  logic         config_source_enable;
  logic         p1_refused;

  // counter access
  logic         p1_valid;
  logic         p1_command;
  logic [1:0]   p1_op;
  logic [10:0]  p1_index;
  logic [13:0]  p1_bytes;
  logic [63:0]  p1_wdata;
  logic [63:0]  p4_value;
  logic         ctr_rsp_valid;
  logic [63:0]  ctr_rsp_data;
  logic         ctr_drop;

  // slot in P3
  logic         p3_slot;
  logic         p3_beat;
  logic [511:0] p3_data;
  logic [63:0]  p3_keep;
  logic [63:0]  p3_user;
  logic         p3_last;
  logic         p3_first;
  logic [1:0]   p3_beat_index;
  logic [2:0]   p3_class;
  logic         p3_response;
  logic [6:0]   p3_offset;
  logic [13:0]  p3_length;
  logic [63:0]  p3_rx;
  logic         p3_gen;
  logic         p3_gen_probe;
  logic         p3_gen_second;

  // slot in P4
  logic                          p4_slot;
  logic                          p4_beat;
  logic [511:0]                  p4_data;
  logic [63:0]                   p4_keep;
  logic [63:0]                   p4_user;
  logic                          p4_last;
  logic [TS_POSITIONS-1:0][63:0] p4_field_value;
  logic [TS_POSITIONS-1:0][6:0]  p4_field_lane;
  logic [TS_POSITIONS-1:0][7:0]  p4_field_bytes;

  // slot in P5
  logic         p5_slot;
  logic         p5_valid;
  logic [511:0] p5_data;
  logic [63:0]  p5_keep;
  logic [63:0]  p5_user;
  logic         p5_last;

  // configuration commands
  logic         cmd_valid;
  logic [7:0]   cmd_code;
  logic [7:0]   cmd_tag;
  logic [31:0]  cmd_addr;
  logic [63:0]  cmd_data;
  logic [255:0] cmd_wide;
  logic [9:0]   cmd_tunnel;
  logic         cmd_color;
  logic [2:0]   cmd_free;
  logic [2:0]   config_pending;
  logic         ctr_cmd_valid;
  logic [1:0]   ctr_cmd_op;
  logic [10:0]  ctr_cmd_index;
  logic [63:0]  ctr_cmd_wdata;
  logic         ctr_cmd_taken;

  // result store access
  logic         rs_cmd_valid;
  logic [1:0]   rs_cmd_op;
  logic [7:0]   rs_cmd_index;
  logic [127:0] rs_cmd_wdata;
  logic [1:0]   rs_cmd_wmask;
  logic         rs_cmd_done;
  logic [127:0] rs_cmd_rdata;

  // session and template access
  logic         pg_cmd_valid;
  logic [1:0]   pg_cmd_op;
  logic [1:0]   pg_cmd_space;
  logic [7:0]   pg_cmd_index;
  logic [255:0] pg_cmd_wdata;
  logic         pg_cmd_done;
  logic [255:0] pg_cmd_rdata;

  // answers
  logic         ans_valid;
  logic [511:0] ans_data;
  logic [63:0]  ans_user;
  logic         ans_take;

  // probes
  logic         probe_enable;
  logic [31:0]  now;
  logic         probe_sent;
  logic         probe_valid;
  logic         probe_two_beats;
  logic         probe_start;
  logic [511:0] probe_data;
  logic [63:0]  probe_keep;
  logic [63:0]  probe_user;
  logic         probe_last;
  logic [7:0]   probe_session;
  logic [6:0]   probe_offset;
  logic [7:0]   probe_length;
  logic         probe_take;

  // delay responses
  logic         dly_valid;
  logic [7:0]   dly_session;
  logic [63:0]  dly_t1;
  logic [63:0]  dly_t2;
  logic [63:0]  dly_t3;
  logic [63:0]  dly_t4;
  logic         dly_drop;
  logic         upd_valid;
  logic [7:0]   upd_session;
  logic [39:0]  upd_delay;
  logic         upd_clamped;
  logic         upd_ready;

  // BIST
  logic         bist_cfg_start;
  logic [2:0]   bist_cfg_mask;
  logic         bist_config_idle;
  logic         bist_pin_hold;
  logic [2:0]   bist_busy;
  logic [2:0]   bist_starting;
  logic [2:0]   bist_status_done;
  logic [2:0]   bist_status_fail;
  logic [20:0]  bist_fail_map;

  // macros
  logic [15:0]        ctr_rd_en;
  logic [15:0][6:0]   ctr_rd_addr;
  logic [15:0][63:0]  ctr_rd_data;
  logic [15:0]        ctr_wr_en;
  logic [15:0][6:0]   ctr_wr_addr;
  logic [15:0][63:0]  ctr_wr_data;
  logic [1:0]         ses_en;
  logic [1:0]         ses_we;
  logic [1:0][7:0]    ses_addr;
  logic [1:0][63:0]   ses_wdata;
  logic [1:0][63:0]   ses_rdata;
  logic [1:0]         tpl_en;
  logic [1:0]         tpl_we;
  logic [1:0][5:0]    tpl_addr;
  logic [1:0][255:0]  tpl_wdata;
  logic [1:0][255:0]  tpl_rdata;
  logic               res_en;
  logic               res_we;
  logic [7:0]         res_addr;
  logic [127:0]       res_wdata;
  logic [127:0]       res_rdata;

  // ==========================================================================
  // Main path
  // ==========================================================================

  rfo_stream_in u_stream_in (
    .clk             (clk),
    .rst             (rst),
    .rst_early       (rst_early),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .tod_q           (tod_q),
    .config_source_tunnel (config_source_tunnel),
    .config_source_enable (config_source_enable),
    .admit_ok        (admit_ok),
    .ctr_cmd_valid   (ctr_cmd_valid),
    .ctr_cmd_taken   (ctr_cmd_taken),
    .ans_valid       (ans_valid),
    .probe_valid     (probe_valid),
    .probe_two_beats (probe_two_beats),
    .probe_start     (probe_start),
    .cmd_free        (cmd_free),
    .config_pending  (config_pending),
    .p0_admit        (p0_admit),
    .p0_beat         (p0_beat),
    .p0_command      (p0_command),
    .p0_gen          (p0_gen),
    .p0_gen_probe    (p0_gen_probe),
    .p0_gen_second   (p0_gen_second),
    .p0_data         (p0_data),
    .p0_keep         (p0_keep),
    .p0_user         (p0_user),
    .p0_last         (p0_last),
    .p0_first        (p0_first),
    .p0_beat_index   (p0_beat_index),
    .p0_rx           (p0_rx),
    .p0_select       (p0_select),
    .p0_coarse       (p0_coarse),
    .p0_fine         (p0_fine),
    .p0_refused      (p0_refused)
  );

  rfo_label_scan u_label_scan (
    .clk            (clk),
    .rst            (rst),
    .p0_admit       (p0_admit),
    .p0_beat        (p0_beat),
    .p0_command     (p0_command),
    .p0_gen         (p0_gen),
    .p0_gen_probe   (p0_gen_probe),
    .p0_gen_second  (p0_gen_second),
    .p0_data        (p0_data),
    .p0_keep        (p0_keep),
    .p0_user        (p0_user),
    .p0_last        (p0_last),
    .p0_first       (p0_first),
    .p0_beat_index  (p0_beat_index),
    .p0_rx          (p0_rx),
    .p0_select      (p0_select),
    .p0_coarse      (p0_coarse),
    .p0_fine        (p0_fine),
    .p0_refused     (p0_refused),
    .ctr_cmd_op     (ctr_cmd_op),
    .ctr_cmd_index  (ctr_cmd_index),
    .ctr_cmd_wdata  (ctr_cmd_wdata),
    .p1_valid       (p1_valid),
    .p1_refused     (p1_refused),
    .p1_command     (p1_command),
    .p1_op          (p1_op),
    .p1_index       (p1_index),
    .p1_bytes       (p1_bytes),
    .p1_wdata       (p1_wdata),
    .p3_slot        (p3_slot),
    .p3_beat        (p3_beat),
    .p3_data        (p3_data),
    .p3_keep        (p3_keep),
    .p3_user        (p3_user),
    .p3_last        (p3_last),
    .p3_first       (p3_first),
    .p3_beat_index  (p3_beat_index),
    .p3_class       (p3_class),
    .p3_response    (p3_response),
    .p3_offset      (p3_offset),
    .p3_length      (p3_length),
    .p3_rx          (p3_rx),
    .p3_gen         (p3_gen),
    .p3_gen_probe   (p3_gen_probe),
    .p3_gen_second  (p3_gen_second),
    .cmd_valid      (cmd_valid),
    .cmd_code       (cmd_code),
    .cmd_tag        (cmd_tag),
    .cmd_addr       (cmd_addr),
    .cmd_data       (cmd_data),
    .cmd_wide       (cmd_wide),
    .cmd_tunnel     (cmd_tunnel),
    .cmd_color      (cmd_color),
    .config_pending (config_pending)
  );

  rfo_counter_unit u_counter_unit (
    .clk           (clk),
    .rst           (rst),
    .p1_valid      (p1_valid),
    .p1_command    (p1_command),
    .p1_op         (p1_op),
    .p1_index      (p1_index),
    .p1_bytes      (p1_bytes),
    .p1_wdata      (p1_wdata),
    .p4_valid      (),
    .p4_value      (p4_value),
    .ctr_rsp_valid (ctr_rsp_valid),
    .ctr_rsp_data  (ctr_rsp_data),
    .bist_busy     (bist_busy[BIST_COUNTERS]),
    .drop          (ctr_drop),
    .ctr_rd_en     (ctr_rd_en),
    .ctr_rd_addr   (ctr_rd_addr),
    .ctr_rd_data   (ctr_rd_data),
    .ctr_wr_en     (ctr_wr_en),
    .ctr_wr_addr   (ctr_wr_addr),
    .ctr_wr_data   (ctr_wr_data)
  );

  rfo_merge #(
    .TS_POSITIONS (TS_POSITIONS)
  ) u_merge (
    .clk            (clk),
    .rst            (rst),
    .p3_slot        (p3_slot),
    .p3_beat        (p3_beat),
    .p3_data        (p3_data),
    .p3_keep        (p3_keep),
    .p3_user        (p3_user),
    .p3_last        (p3_last),
    .p3_first       (p3_first),
    .p3_beat_index  (p3_beat_index),
    .p3_class       (p3_class),
    .p3_response    (p3_response),
    .p3_offset      (p3_offset),
    .p3_length      (p3_length),
    .p3_rx          (p3_rx),
    .p3_gen         (p3_gen),
    .p3_gen_probe   (p3_gen_probe),
    .p3_gen_second  (p3_gen_second),
    .tod_q          (tod_q),
    .p4_value       (p4_value),
    .ans_data       (ans_data),
    .ans_user       (ans_user),
    .ans_take       (ans_take),
    .probe_data     (probe_data),
    .probe_keep     (probe_keep),
    .probe_user     (probe_user),
    .probe_last     (probe_last),
    .probe_session  (probe_session),
    .probe_offset   (probe_offset),
    .probe_length   (probe_length),
    .probe_take     (probe_take),
    .p4_slot        (p4_slot),
    .p4_beat        (p4_beat),
    .p4_data        (p4_data),
    .p4_keep        (p4_keep),
    .p4_user        (p4_user),
    .p4_last        (p4_last),
    .p4_field_value (p4_field_value),
    .p4_field_lane  (p4_field_lane),
    .p4_field_bytes (p4_field_bytes),
    .dly_valid      (dly_valid),
    .dly_session    (dly_session),
    .dly_t1         (dly_t1),
    .dly_t2         (dly_t2),
    .dly_t3         (dly_t3),
    .dly_t4         (dly_t4)
  );

  rfo_timestamp_unit #(
    .TS_POSITIONS (TS_POSITIONS)
  ) u_timestamp_unit (
    .clk            (clk),
    .rst            (rst),
    .p4_slot        (p4_slot),
    .p4_beat        (p4_beat),
    .p4_data        (p4_data),
    .p4_keep        (p4_keep),
    .p4_user        (p4_user),
    .p4_last        (p4_last),
    .p4_field_value (p4_field_value),
    .p4_field_lane  (p4_field_lane),
    .p4_field_bytes (p4_field_bytes),
    .p5_slot        (p5_slot),
    .p5_valid       (p5_valid),
    .p5_data        (p5_data),
    .p5_keep        (p5_keep),
    .p5_user        (p5_user),
    .p5_last        (p5_last)
  );

  rfo_stream_out u_stream_out (
    .clk           (clk),
    .rst           (rst),
    .rst_early     (rst_early),
    .scan_mode     (scan_mode),
    .p1_admit      (p0_admit),
    .p5_slot       (p5_slot),
    .p5_valid      (p5_valid),
    .p5_data       (p5_data),
    .p5_keep       (p5_keep),
    .p5_user       (p5_user),
    .p5_last       (p5_last),
    .admit_ok      (admit_ok),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // ==========================================================================
  // Side units
  // ==========================================================================

  rfo_config #(
    .TS_POSITIONS (TS_POSITIONS)
  ) u_config (
    .clk            (clk),
    .rst            (rst),
    .cmd_valid      (cmd_valid),
    .cmd_code       (cmd_code),
    .cmd_tag        (cmd_tag),
    .cmd_addr       (cmd_addr),
    .cmd_data       (cmd_data),
    .cmd_wide       (cmd_wide),
    .cmd_tunnel     (cmd_tunnel),
    .cmd_color      (cmd_color),
    .cmd_free       (cmd_free),
    .ctr_cmd_valid  (ctr_cmd_valid),
    .ctr_cmd_op     (ctr_cmd_op),
    .ctr_cmd_index  (ctr_cmd_index),
    .ctr_cmd_wdata  (ctr_cmd_wdata),
    .ctr_cmd_taken  (ctr_cmd_taken),
    .ctr_rsp_valid  (ctr_rsp_valid),
    .ctr_rsp_data   (ctr_rsp_data),
    .rs_cmd_valid   (rs_cmd_valid),
    .rs_cmd_op      (rs_cmd_op),
    .rs_cmd_index   (rs_cmd_index),
    .rs_cmd_wdata   (rs_cmd_wdata),
    .rs_cmd_wmask   (rs_cmd_wmask),
    .rs_cmd_done    (rs_cmd_done),
    .rs_cmd_rdata   (rs_cmd_rdata),
    .pg_cmd_valid   (pg_cmd_valid),
    .pg_cmd_op      (pg_cmd_op),
    .pg_cmd_space   (pg_cmd_space),
    .pg_cmd_index   (pg_cmd_index),
    .pg_cmd_wdata   (pg_cmd_wdata),
    .pg_cmd_done    (pg_cmd_done),
    .pg_cmd_rdata   (pg_cmd_rdata),
    .ans_valid      (ans_valid),
    .ans_data       (ans_data),
    .ans_user       (ans_user),
    .ans_take       (ans_take),
    .probe_enable   (probe_enable),
    .now            (now),
    .ctr_drop       (ctr_drop),
    .dly_drop       (dly_drop),
    .probe_sent     (probe_sent),
    .bist_cfg_start (bist_cfg_start),
    .bist_cfg_mask  (bist_cfg_mask),
    .bist_pin_hold  (bist_pin_hold),
    .bist_config_idle (bist_config_idle),
    .bist_busy      (bist_busy),
    .bist_done      (bist_status_done),
    .bist_fail      (bist_status_fail),
    .bist_fail_map  (bist_fail_map),
    .config_refusal (p1_refused),
    .config_source_tunnel (config_source_tunnel),
    .config_source_enable (config_source_enable)
  );

  rfo_probe_gen u_probe_gen (
    .clk             (clk),
    .rst             (rst),
    .probe_enable    (probe_enable),
    .now             (now),
    .bist_busy       (bist_busy[BIST_SESSIONS]),
    .bist_starting   (bist_starting[BIST_SESSIONS]),
    .probe_sent      (probe_sent),
    .pg_cmd_valid    (pg_cmd_valid),
    .pg_cmd_op       (pg_cmd_op),
    .pg_cmd_space    (pg_cmd_space),
    .pg_cmd_index    (pg_cmd_index),
    .pg_cmd_wdata    (pg_cmd_wdata),
    .pg_cmd_done     (pg_cmd_done),
    .pg_cmd_rdata    (pg_cmd_rdata),
    .probe_valid     (probe_valid),
    .probe_two_beats (probe_two_beats),
    .probe_start     (probe_start),
    .probe_data      (probe_data),
    .probe_keep      (probe_keep),
    .probe_user      (probe_user),
    .probe_last      (probe_last),
    .probe_session   (probe_session),
    .probe_offset    (probe_offset),
    .probe_length    (probe_length),
    .probe_take      (probe_take),
    .ses_en          (ses_en),
    .ses_we          (ses_we),
    .ses_addr        (ses_addr),
    .ses_wdata       (ses_wdata),
    .ses_rdata       (ses_rdata),
    .tpl_en          (tpl_en),
    .tpl_we          (tpl_we),
    .tpl_addr        (tpl_addr),
    .tpl_wdata       (tpl_wdata),
    .tpl_rdata       (tpl_rdata)
  );

  rfo_delay_unit u_delay_unit (
    .clk         (clk),
    .rst         (rst),
    .dly_valid   (dly_valid),
    .dly_session (dly_session),
    .dly_t1      (dly_t1),
    .dly_t2      (dly_t2),
    .dly_t3      (dly_t3),
    .dly_t4      (dly_t4),
    .bist_busy   (bist_busy[BIST_RESULTS]),
    .dly_drop    (dly_drop),
    .upd_valid   (upd_valid),
    .upd_session (upd_session),
    .upd_delay   (upd_delay),
    .upd_clamped (upd_clamped),
    .upd_ready   (upd_ready)
  );

  rfo_result_store u_result_store (
    .clk          (clk),
    .rst          (rst),
    .upd_valid    (upd_valid),
    .upd_session  (upd_session),
    .upd_delay    (upd_delay),
    .upd_clamped  (upd_clamped),
    .upd_ready    (upd_ready),
    .rs_cmd_valid (rs_cmd_valid),
    .rs_cmd_op    (rs_cmd_op),
    .rs_cmd_index (rs_cmd_index),
    .rs_cmd_wdata (rs_cmd_wdata),
    .rs_cmd_wmask (rs_cmd_wmask),
    .rs_cmd_done  (rs_cmd_done),
    .rs_cmd_rdata (rs_cmd_rdata),
    .res_en       (res_en),
    .res_we       (res_we),
    .res_addr     (res_addr),
    .res_wdata    (res_wdata),
    .res_rdata    (res_rdata)
  );

  // ==========================================================================
  // Memories and BIST
  // ==========================================================================

  rfo_memories u_memories (
    .clk            (clk),
    .rst            (rst),
    .scan_mode      (scan_mode),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .probe_enable   (probe_enable),
    .bist_cfg_start (bist_cfg_start),
    .bist_cfg_mask  (bist_cfg_mask),
    .bist_config_idle (bist_config_idle),
    .bist_pin_hold  (bist_pin_hold),
    .bist_busy      (bist_busy),
    .bist_starting  (bist_starting),
    .bist_done      (bist_status_done),
    .bist_fail      (bist_status_fail),
    .bist_fail_map  (bist_fail_map),
    .bist_done_pin  (bist_done),
    .bist_fail_pin  (bist_fail),
    .ctr_rd_en      (ctr_rd_en),
    .ctr_rd_addr    (ctr_rd_addr),
    .ctr_rd_data    (ctr_rd_data),
    .ctr_wr_en      (ctr_wr_en),
    .ctr_wr_addr    (ctr_wr_addr),
    .ctr_wr_data    (ctr_wr_data),
    .ses_en         (ses_en),
    .ses_we         (ses_we),
    .ses_addr       (ses_addr),
    .ses_wdata      (ses_wdata),
    .ses_rdata      (ses_rdata),
    .tpl_en         (tpl_en),
    .tpl_we         (tpl_we),
    .tpl_addr       (tpl_addr),
    .tpl_wdata      (tpl_wdata),
    .tpl_rdata      (tpl_rdata),
    .res_en         (res_en),
    .res_we         (res_we),
    .res_addr       (res_addr),
    .res_wdata      (res_wdata),
    .res_rdata      (res_rdata)
  );

endmodule
