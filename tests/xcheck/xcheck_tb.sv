// ============================================================================
// xcheck_tb.sv -- Control outputs known after reset
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int SETTLE       = 4;
  localparam int IDLE_CYCLES  = 100;
  localparam int TAIL_CYCLES  = 200;
  localparam int PACKETS      = 4;

  logic         clk;
  logic         rst_n;
  logic [511:0] s_axis_tdata;
  logic [63:0]  s_axis_tkeep;
  logic [63:0]  s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic [63:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [63:0]  tod_time;
  logic [15:0]  scan_out;
  logic         bist_done;
  logic         bist_fail;

  bit    checking;
  bit    skip_reset;
  int    cycle;
  int    errors;
  int    beats_out;
  int    beats_in;
  int    unknown_count [string];
  int    unknown_first [string];
  int    unknown_last  [string];

  readfield_oam dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .tod_time      (tod_time),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .bist_mode     (1'b0),
    .bist_start    (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle    <= cycle + 1;
    tod_time <= tod_time + 64'd1;
  end

  // Output checks
  // Sampled at the falling edge, half a cycle after the outputs change.
  task automatic report(input string name, input logic [63:0] value);
    errors++;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      unknown_first[name] = cycle;
    end
    unknown_count[name]++;
    unknown_last[name] = cycle;
    if (errors <= 10) $display("xcheck: %s is %h in cycle %0d", name, value, cycle);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(s_axis_tready)) report("s_axis_tready", 64'(s_axis_tready));
      if ($isunknown(m_axis_tvalid)) report("m_axis_tvalid", 64'(m_axis_tvalid));
      if ($isunknown(m_axis_tlast))  report("m_axis_tlast", 64'(m_axis_tlast));
      if ($isunknown(bist_done))     report("bist_done", 64'(bist_done));
      if ($isunknown(bist_fail))     report("bist_fail", 64'(bist_fail));
      if (m_axis_tvalid === 1'b1) begin
        if ($isunknown(m_axis_tkeep)) report("m_axis_tkeep", m_axis_tkeep);
        if ($isunknown(m_axis_tuser)) report("m_axis_tuser", m_axis_tuser);
        if (m_axis_tready) beats_out++;
      end
    end
  end

  // Input beats
  // Plain data packets of two full beats. The label at byte 14 is not the GAL,
  // so the scanner only counts them.
  task automatic send_beat(input int packet, input int beat);
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = {16{32'h5a00_0000 | 32'(packet << 8) | 32'(beat)}};
    s_axis_tkeep  = '1;
    s_axis_tuser  = '0;
    s_axis_tuser[9:0]   = 10'(packet + 3);
    s_axis_tuser[10]    = packet[0];
    s_axis_tuser[24:11] = 14'd128;
    s_axis_tuser[30:25] = 6'd14;
    s_axis_tuser[31]    = (beat == 0);
    s_axis_tlast  = (beat == 1);
    @(posedge clk);
    for (int wait_cycles = 0; s_axis_tready !== 1'b1 && wait_cycles < 50; wait_cycles++) @(posedge clk);
    if (s_axis_tready === 1'b1) beats_in++;
  endtask

  initial begin
    skip_reset    = $test$plusargs("no_reset");
    cycle         = 0;
    errors        = 0;
    beats_in      = 0;
    beats_out     = 0;
    checking      = 1'b0;
    tod_time      = 64'h0000_0001_0000_0000;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tkeep  = '0;
    s_axis_tuser  = '0;
    s_axis_tlast  = 1'b0;
    m_axis_tready = 1'b1;

    // Reset
    // The units are reset on the third edge with rst_n low, so checks start
    // a few cycles into the reset and continue through its release.
    if (skip_reset) begin
      rst_n = 1'b1;
      repeat (RESET_CYCLES) @(negedge clk);
      checking = 1'b1;
    end else begin
      rst_n = 1'b0;
      repeat (SETTLE) @(negedge clk);
      checking = 1'b1;
      repeat (RESET_CYCLES - SETTLE) @(negedge clk);
      rst_n = 1'b1;
    end

    // Idle, then traffic
    repeat (IDLE_CYCLES) @(negedge clk);
    for (int packet = 0; packet < PACKETS; packet++) begin
      send_beat(packet, 0);
      send_beat(packet, 1);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    repeat (TAIL_CYCLES) @(negedge clk);

    // Verdict
    if (errors == 0 && beats_out < beats_in) begin
      $display("xcheck: only %0d of %0d beats came out", beats_out, beats_in);
      errors++;
    end
    foreach (unknown_count[name]) begin
      $display("xcheck: %s unknown in %0d cycles, first %0d, last %0d", name, unknown_count[name],
               unknown_first[name], unknown_last[name]);
    end
    if (errors != 0) begin
      $display("xcheck: FAIL, %0d unknown samples after reset", errors);
      $error("xcheck failed");
    end else begin
      $display("xcheck: PASS, %0d cycles, %0d beats in, %0d beats out", cycle, beats_in, beats_out);
    end
    $finish;
  end

endmodule
