// ============================================================================
// rfo_merge.sv -- generated beats, field plan and delay capture
// ============================================================================

module rfo_merge
  import rfo_pkg::*;
#(
  parameter int TS_POSITIONS = 4
) (
  input  logic                          clk,
  input  logic                          rst,

  // slot in P3
  input  logic                          p3_slot,
  input  logic                          p3_beat,
  input  logic [511:0]                  p3_data,
  input  logic [63:0]                   p3_keep,
  input  logic [63:0]                   p3_user,
  input  logic                          p3_last,
  input  logic                          p3_first,
  input  logic [1:0]                    p3_beat_index,
  input  logic [2:0]                    p3_class,
  input  logic                          p3_response,
  input  logic [6:0]                    p3_offset,
  input  logic [13:0]                   p3_length,
  input  logic [63:0]                   p3_rx,
  input  logic                          p3_gen,
  input  logic                          p3_gen_probe,
  input  logic                          p3_gen_second,
  input  logic [63:0]                   tod_q,

  // counter word of the slot in P4
  input  logic [63:0]                   p4_value,

  // answers
  input  logic [511:0]                  ans_data,
  input  logic [63:0]                   ans_user,
  output logic                          ans_take,

  // probes
  input  logic [511:0]                  probe_data,
  input  logic [63:0]                   probe_keep,
  input  logic [63:0]                   probe_user,
  input  logic                          probe_last,
  input  logic [7:0]                    probe_session,
  input  logic [6:0]                    probe_offset,
  input  logic [7:0]                    probe_length,
  output logic                          probe_take,

  // slot in P4
  output logic                          p4_slot,
  output logic                          p4_beat,
  output logic [511:0]                  p4_data,
  output logic [63:0]                   p4_keep,
  output logic [63:0]                   p4_user,
  output logic                          p4_last,
  output logic [TS_POSITIONS-1:0][63:0] p4_field_value,
  output logic [TS_POSITIONS-1:0][6:0]  p4_field_lane,
  output logic [TS_POSITIONS-1:0][7:0]  p4_field_bytes,

  // delay responses
  output logic                          dly_valid,
  output logic [7:0]                    dly_session,
  output logic [63:0]                   dly_t1,
  output logic [63:0]                   dly_t2,
  output logic [63:0]                   dly_t3,
  output logic [63:0]                   dly_t4
);

  // Plan entries. Entry e always goes to position e, and no class needs more
  // than four, so positions from 4 up are idle.
  localparam int ENTRIES        = 4;
  localparam int ENTRY_FLAG     = 0;
  localparam int ENTRY_RECEIVE  = 1;
  localparam int ENTRY_TRANSMIT = 2;
  localparam int ENTRY_COUNTER  = 3;
  localparam int WINDOW_BYTES   = 25;

  function automatic logic [7:0] length_bytes(logic [7:0] offset, logic [13:0] length, logic single);
    for (int k = 0; k < 8; k++) begin
      length_bytes[k] = (14'(offset) + 14'(k) < length) && (k == 0 || !single);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Slot kind
  // --------------------------------------------------------------------------

  logic forward;
  logic probe_beat;
  logic answer_beat;
  logic packet_start;

  assign forward      = p3_slot & p3_beat;
  assign probe_beat   = p3_slot & p3_gen & p3_gen_probe;
  assign answer_beat  = p3_slot & p3_gen & ~p3_gen_probe;
  assign packet_start = (forward & p3_first) | (probe_beat & ~p3_gen_second);

  assign probe_take = probe_beat;
  assign ans_take   = answer_beat;

  // --------------------------------------------------------------------------
  // Stamps of the packet
  // --------------------------------------------------------------------------

  logic [63:0] transmit_hold;
  logic [63:0] receive_hold;
  logic [63:0] transmit_now;
  logic [63:0] receive_now;

  assign transmit_now = packet_start ? tod_q : transmit_hold;
  assign receive_now  = p3_first ? p3_rx : receive_hold;

  always_ff @(posedge clk) begin
    if (packet_start) begin
      transmit_hold <= tod_q;
    end
    if (forward & p3_first) begin
      receive_hold <= p3_rx;
    end
  end

  // --------------------------------------------------------------------------
  // Received packet plan
  // --------------------------------------------------------------------------

  logic timed;
  logic counted;
  logic query;
  logic delay_response;

  assign timed          = (p3_class == CLASS_DELAY) | (p3_class == CLASS_COMBINED);
  assign counted        = (p3_class == CLASS_LOSS) | (p3_class == CLASS_COMBINED);
  assign query          = ~p3_response & (timed | counted);
  assign delay_response = p3_response & timed;

  logic [ENTRIES-1:0][7:0] start_offset;
  logic [ENTRIES-1:0][7:0] start_bytes;

  always_comb begin
    start_offset[ENTRY_FLAG]     = 8'(p3_offset);
    start_offset[ENTRY_RECEIVE]  = 8'(p3_offset) + (p3_response ? 8'(FIELD_TS4) : 8'(FIELD_TS2));
    start_offset[ENTRY_TRANSMIT] = 8'(p3_offset) + 8'(FIELD_TS3);
    if (p3_class == CLASS_LOSS) begin
      start_offset[ENTRY_COUNTER] = 8'(p3_offset) + 8'(FIELD_LOSS_C2);
    end else begin
      start_offset[ENTRY_COUNTER] = 8'(p3_offset) + 8'(FIELD_COMBINED_C2);
    end

    start_bytes[ENTRY_FLAG]     = query ? length_bytes(start_offset[ENTRY_FLAG], p3_length, 1'b1) : 8'h00;
    start_bytes[ENTRY_RECEIVE]  = ((query & timed) | delay_response) ? length_bytes(start_offset[ENTRY_RECEIVE], p3_length, 1'b0) : 8'h00;
    start_bytes[ENTRY_TRANSMIT] = (query & timed) ? length_bytes(start_offset[ENTRY_TRANSMIT], p3_length, 1'b0) : 8'h00;
    start_bytes[ENTRY_COUNTER]  = (query & counted) ? length_bytes(start_offset[ENTRY_COUNTER], p3_length, 1'b0) : 8'h00;
  end

  logic [ENTRIES-1:0][7:0] plan_offset;
  logic [ENTRIES-1:0][7:0] plan_bytes;
  logic [6:0]              plan_message;
  logic                    plan_capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_bytes   <= '0;
      plan_capture <= 1'b0;
    end else if (forward & p3_first) begin
      plan_bytes   <= start_bytes;
      plan_capture <= delay_response;
    end
  end

  always_ff @(posedge clk) begin
    if (forward & p3_first) begin
      plan_offset  <= start_offset;
      plan_message <= p3_offset;
    end
  end

  // --------------------------------------------------------------------------
  // Probe plan
  // --------------------------------------------------------------------------

  // Session, offset and length stay stable from probe_valid to the last take,
  // and beat 0 reaches P3 at least three cycles after probe_start, so the plan
  // is registered here off the P3 path.
  logic [1:0][7:0] probe_plan_offset;
  logic [1:0][7:0] probe_plan_bytes;

  always_ff @(posedge clk) begin
    probe_plan_offset[0] <= 8'(probe_offset) + 8'(FIELD_SESSION_BYTE);
    probe_plan_offset[1] <= 8'(probe_offset) + 8'(FIELD_TS1);
    probe_plan_bytes[0]  <= length_bytes(8'(probe_offset) + 8'(FIELD_SESSION_BYTE), 14'(probe_length), 1'b1);
    probe_plan_bytes[1]  <= length_bytes(8'(probe_offset) + 8'(FIELD_TS1), 14'(probe_length), 1'b0);
  end

  // --------------------------------------------------------------------------
  // Entries of this beat
  // --------------------------------------------------------------------------

  // Every field ends by packet byte 119 (m is at most 60, probes are at most
  // 128 bytes), so only beats 0 and 1 are ever edited.
  logic                    beat_number;
  logic [ENTRIES-1:0][7:0] entry_offset;
  logic [ENTRIES-1:0][7:0] entry_bytes;

  always_comb begin
    beat_number  = 1'b0;
    entry_offset = '0;
    entry_bytes  = '0;
    if (probe_beat) begin
      beat_number     = p3_gen_second;
      entry_offset[0] = probe_plan_offset[0];
      entry_offset[1] = probe_plan_offset[1];
      entry_bytes[0]  = probe_plan_bytes[0];
      entry_bytes[1]  = probe_plan_bytes[1];
    end else if (forward & ~p3_beat_index[1]) begin
      beat_number  = p3_beat_index[0];
      entry_offset = p3_first ? start_offset : plan_offset;
      entry_bytes  = p3_first ? start_bytes : plan_bytes;
    end
  end

  logic [ENTRIES-1:0][7:0] lane_bytes;
  logic [ENTRIES-1:0][6:0] lane;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int k = 0; k < 8; k++) begin
        lane_bytes[e][k] = entry_bytes[e][k] & (((9'(entry_offset[e]) + 9'(k)) >> 6) == 9'(beat_number));
      end
      lane[e] = 7'(entry_offset[e] + 8'd8 - (beat_number ? 8'd64 : 8'd0));
    end
  end

  // Entry values
  logic [7:0]              flag_byte;
  logic [ENTRIES-2:0][63:0] entry_value;

  assign flag_byte = p3_data[8 * p3_offset[5:0] +: 8] | 8'h08;

  always_comb begin
    if (probe_beat) begin
      entry_value[ENTRY_FLAG]    = {probe_session, 56'd0};
      entry_value[ENTRY_RECEIVE] = transmit_now;
    end else begin
      entry_value[ENTRY_FLAG]    = {flag_byte, 56'd0};
      entry_value[ENTRY_RECEIVE] = receive_now;
    end
    entry_value[ENTRY_TRANSMIT] = transmit_now;
  end

  // --------------------------------------------------------------------------
  // P4 registers
  // --------------------------------------------------------------------------

  logic [ENTRIES-2:0][63:0] field_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      p4_slot <= 1'b0;
      p4_beat <= 1'b0;
    end else begin
      p4_slot <= p3_slot;
      p4_beat <= forward | probe_beat | answer_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_beat) begin
      p4_data <= probe_data;
      p4_keep <= probe_keep;
      p4_user <= probe_user;
      p4_last <= probe_last;
    end else if (answer_beat) begin
      p4_data <= ans_data;
      p4_keep <= '1;
      p4_user <= ans_user;
      p4_last <= 1'b1;
    end else begin
      p4_data <= p3_data;
      p4_keep <= p3_keep;
      p4_user <= {p3_user[63:34], KIND_FORWARD, p3_user[31:0]};
      p4_last <= p3_last;
    end
  end

  always_ff @(posedge clk) begin
    field_value <= entry_value;
    for (int p = 0; p < TS_POSITIONS; p++) begin
      if (p < ENTRIES) begin
        p4_field_lane[p]  <= lane[p];
        p4_field_bytes[p] <= lane_bytes[p];
      end else begin
        p4_field_lane[p]  <= '0;
        p4_field_bytes[p] <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counter value
  // --------------------------------------------------------------------------

  // The counter word belongs to the packet's first beat while it is in P4, so
  // that beat takes p4_value directly and later beats take the held copy.
  logic        count_first;
  logic [63:0] counter_hold;
  logic [63:0] counter_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_first <= 1'b0;
    end else begin
      count_first <= forward & p3_first;
    end
  end

  assign counter_now = count_first ? p4_value : counter_hold;

  always_ff @(posedge clk) begin
    if (count_first) begin
      counter_hold <= p4_value;
    end
  end

  always_comb begin
    for (int p = 0; p < TS_POSITIONS; p++) begin
      if (p == ENTRY_COUNTER) begin
        p4_field_value[p] = counter_now;
      end else if (p < ENTRIES) begin
        p4_field_value[p] = field_value[p];
      end else begin
        p4_field_value[p] = '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Delay capture
  // --------------------------------------------------------------------------

  // The window holds the session byte, T1, T2 and T3 (bytes m+11 to m+35),
  // gathered from beat 0 and beat 1 with one rotate amount for both.
  logic       capture_this;
  logic [6:0] capture_message;
  logic [7:0] window_start;
  logic [1:0] window_end_beat;

  assign capture_this    = forward & ~p3_beat_index[1] & (p3_first ? delay_response : plan_capture);
  assign capture_message = p3_first ? p3_offset : plan_message;
  assign window_start    = 8'(capture_message) + 8'(FIELD_SESSION_BYTE);
  assign window_end_beat = 2'((window_start + 8'(WINDOW_BYTES - 1)) >> 6);

  logic                    capture_valid;
  logic                    capture_done;
  logic [WINDOW_BYTES-1:0] capture_load;
  logic [5:0]              capture_rotate;
  logic [63:0]             capture_receive;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= capture_this;
    end
  end

  always_ff @(posedge clk) begin
    capture_done    <= window_end_beat == {1'b0, p3_beat_index[0]};
    capture_rotate  <= window_start[5:0];
    capture_receive <= receive_now;
    for (int j = 0; j < WINDOW_BYTES; j++) begin
      capture_load[j] <= ((window_start + 8'(j)) >> 6) == {7'd0, p3_beat_index[0]};
    end
  end

  // Rotate, largest step first
  logic [63:0][7:0] rotate_step [7];

  always_comb begin
    rotate_step[0] = p4_data;
    for (int s = 0; s < 6; s++) begin
      for (int n = 0; n < 64; n++) begin
        if (capture_rotate[5 - s]) begin
          rotate_step[s + 1][n] = rotate_step[s][(n + (32 >> s)) % 64];
        end else begin
          rotate_step[s + 1][n] = rotate_step[s][n];
        end
      end
    end
  end

  logic [WINDOW_BYTES-1:0][7:0] window;

  always_ff @(posedge clk) begin
    for (int j = 0; j < WINDOW_BYTES; j++) begin
      if (capture_valid & capture_load[j]) begin
        window[j] <= rotate_step[6][j];
      end
    end
    if (capture_valid & capture_done) begin
      dly_t4 <= capture_receive;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dly_valid <= 1'b0;
    end else begin
      dly_valid <= capture_valid & capture_done;
    end
  end

  assign dly_session = window[0];
  assign dly_t1      = {window[1], window[2], window[3], window[4], window[5], window[6], window[7], window[8]};
  assign dly_t2      = {window[9], window[10], window[11], window[12], window[13], window[14], window[15], window[16]};
  assign dly_t3      = {window[17], window[18], window[19], window[20], window[21], window[22], window[23], window[24]};

endmodule
