// ============================================================================
// rfo_stream_out.sv -- Output buffer, pin skid and admission credits
// ============================================================================

module rfo_stream_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_mode,
  input  logic         p1_admit,
  input  logic         p5_slot,
  input  logic         p5_valid,
  input  logic [511:0] p5_data,
  input  logic [63:0]  p5_keep,
  input  logic [63:0]  p5_user,
  input  logic         p5_last,
  output logic         admit_ok,
  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic [63:0]  m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  localparam int BEAT_BITS    = 512 + 64 + 64 + 1;
  localparam int SKID_DEPTH   = 2;
  localparam int BUFFER_DEPTH = 4;
  localparam int CREDITS      = 1 + SKID_DEPTH + BUFFER_DEPTH;

  typedef logic [BEAT_BITS-1:0] beat_t;

  beat_t p5_beat;
  logic  p5_full;
  logic  p5_empty;

  assign p5_beat  = {p5_data, p5_keep, p5_user, p5_last};
  assign p5_full  = p5_slot & p5_valid;
  assign p5_empty = p5_slot & ~p5_valid;

  // ==========================================================================
  // Buffer
  // ==========================================================================

  beat_t [BUFFER_DEPTH-1:0] buffer_data;
  logic  [1:0]              buffer_read;
  logic  [1:0]              buffer_write;
  logic  [2:0]              buffer_count;
  logic                     buffer_busy;
  logic                     buffer_push;
  logic                     buffer_pop;

  logic                     out_valid;
  logic  [1:0]              skid_count;
  logic                     pin_full;
  logic                     feed_valid;
  beat_t                    feed;

  // The pin stage takes a beat only while its registered level shows room
  // even without a take, so m_axis_tready never reaches the buffer.
  assign pin_full    = out_valid & (skid_count == 2'(SKID_DEPTH));
  assign buffer_busy = buffer_count != 3'd0;
  assign buffer_pop  = buffer_busy & ~pin_full;
  assign buffer_push = p5_full & (buffer_busy | pin_full);
  assign feed_valid  = ~pin_full & (buffer_busy | p5_full);
  assign feed        = buffer_busy ? buffer_data[buffer_read] : p5_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_read  <= 2'd0;
      buffer_write <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      if (buffer_pop) begin
        buffer_read <= buffer_read + 2'd1;
      end
      if (buffer_push) begin
        buffer_write <= buffer_write + 2'd1;
      end
      buffer_count <= buffer_count + 3'(buffer_push) - 3'(buffer_pop);
    end
  end

  // Entry registers on gated clocks, one gate per entry
  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_buffer
    logic entry_clk;

    rfo_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (buffer_push & (buffer_write == 2'(entry))),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      buffer_data[entry] <= p5_beat;
    end
  end

  // ==========================================================================
  // Output register and skid
  // ==========================================================================

  beat_t [SKID_DEPTH-1:0] skid_data;
  logic                   skid_read;
  logic                   skid_write;
  logic                   skid_busy;
  logic                   skid_push;
  logic                   skid_pop;
  beat_t                  out_beat;
  logic                   out_load;

  assign skid_busy = skid_count != 2'd0;
  assign out_load  = (~out_valid | m_axis_tready) & (skid_busy | feed_valid);
  assign skid_pop  = out_load & skid_busy;
  assign skid_push = feed_valid & ~(out_load & ~skid_busy);

  // The valid drops as the first reset register asserts, so no beat is
  // offered in a cycle in which the pipeline behind it is in reset.
  always_ff @(posedge clk) begin
    if (rst | rst_early) begin
      out_valid  <= 1'b0;
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      out_valid  <= out_load | (out_valid & ~m_axis_tready);
      if (skid_pop) begin
        skid_read <= ~skid_read;
      end
      if (skid_push) begin
        skid_write <= ~skid_write;
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
    end
  end

  // The free skid entry takes every fed beat, so its enable waits for no ready
  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    logic entry_clk;

    rfo_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (feed_valid & (skid_write == 1'(entry))),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      skid_data[entry] <= feed;
    end
  end

  logic out_clk;

  rfo_clock_gate u_out_clock_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_beat <= skid_busy ? skid_data[skid_read] : feed;
  end

  assign m_axis_tvalid = out_valid;
  assign m_axis_tdata  = out_beat[BEAT_BITS-1 -: 512];
  assign m_axis_tkeep  = out_beat[65 +: 64];
  assign m_axis_tuser  = out_beat[1 +: 64];
  // The output register is not reset, so tlast is qualified with the valid
  // to keep it known from reset until the first beat.
  assign m_axis_tlast  = out_valid & out_beat[0];

  // ==========================================================================
  // Admission credits
  // ==========================================================================

  // One credit per storage entry, held from admission until the slot leaves
  // P5 empty or its beat is taken at the pins. The take returns its credit in
  // the same cycle, so seven credits cover the seven-cycle loop from the
  // admission decision to the take and full rate holds.
  logic       taken;
  logic [2:0] credits_used;
  logic [3:0] credits_next;

  assign taken        = out_valid & m_axis_tready;
  assign credits_next = {1'b0, credits_used} + 4'(p1_admit) - 4'(p5_empty) - 4'(taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_used <= 3'd0;
      admit_ok     <= 1'b0;
    end else begin
      credits_used <= credits_next[2:0];
      admit_ok     <= credits_next < 4'(CREDITS);
    end
  end

  admit_within_credit : assert property (@(posedge clk) disable iff (rst) p1_admit |-> admit_ok);
  buffer_within_depth : assert property (@(posedge clk) disable iff (rst) buffer_push |-> (buffer_pop || buffer_count < 3'(BUFFER_DEPTH)));

endmodule
