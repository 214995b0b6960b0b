// ============================================================================
// rfo_stream_in.sv -- Input skid, admission and bubble reservation
// ============================================================================

module rfo_stream_in
  import rfo_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  // stream in
  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic [63:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [63:0]  tod_q,
  // configuration source
  input  logic [9:0]   config_source_tunnel,
  input  logic         config_source_enable,
  // admission
  input  logic         admit_ok,
  // counter commands
  input  logic         ctr_cmd_valid,
  output logic         ctr_cmd_taken,
  // generated packets
  input  logic         ans_valid,
  input  logic         probe_valid,
  input  logic         probe_two_beats,
  output logic         probe_start,
  // command queue
  input  logic [2:0]   cmd_free,
  input  logic [2:0]   config_pending,
  // slot that enters P1 at the end of the cycle
  output logic         p0_admit,
  output logic         p0_beat,
  output logic         p0_command,
  output logic         p0_gen,
  output logic         p0_gen_probe,
  output logic         p0_gen_second,
  output logic [511:0] p0_data,
  output logic [63:0]  p0_keep,
  output logic [63:0]  p0_user,
  output logic         p0_last,
  output logic         p0_first,
  output logic [1:0]   p0_beat_index,
  output logic [63:0]  p0_rx,
  output logic [MAX_LABEL_OFFSET:0] p0_select,
  output logic [7:0]   p0_coarse,
  output logic [6:0]   p0_fine,
  output logic         p0_refused
);

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  logic discard;
  logic input_open;
  logic accept;
  logic store;
  logic store_first;

  assign accept      = s_axis_tvalid & s_axis_tready;
  assign store       = accept & (~discard | s_axis_tuser[TUSER_FIRST]);
  assign store_first = ~input_open;

  // After reset, beats are taken and dropped until one marked first
  always_ff @(posedge clk) begin
    if (rst) begin
      discard    <= 1'b1;
      input_open <= 1'b0;
    end else begin
      if (accept & s_axis_tuser[TUSER_FIRST]) begin
        discard <= 1'b0;
      end
      if (store) begin
        input_open <= ~s_axis_tlast;
      end
    end
  end

  // Label offset and length codes for the configuration decode, taken at
  // the pins to keep decoders out of P0. Coarse bit j is length >= 8 * (j + 7)
  // and fine bit k is length[2:0] >= k + 1, so P0 needs one gate per
  // threshold.
  logic [13:0]               store_length;
  logic [MAX_LABEL_OFFSET:0] store_select;
  logic [7:0]                store_coarse;
  logic [6:0]                store_fine;

  assign store_length = s_axis_tuser[TUSER_LENGTH_LSB +: 14];

  always_comb begin
    for (int l = 0; l <= MAX_LABEL_OFFSET; l++) begin
      store_select[l] = s_axis_tuser[TUSER_OFFSET_LSB +: 6] == 6'(l);
    end
    for (int j = 0; j < 8; j++) begin
      store_coarse[j] = (|store_length[13:7]) | (store_length[6:3] >= 4'(j + 7));
    end
    for (int k = 0; k < 7; k++) begin
      store_fine[k] = store_length[2:0] >= 3'(k + 1);
    end
  end

  // Configuration source filter. The copy of the register follows it one
  // cycle late, and the refusal is decided with the copy in the acceptance
  // cycle, so a packet keeps its decision however long it waits.
  logic [9:0] source_tunnel;
  logic       source_enable;
  logic       store_refused;

  always_ff @(posedge clk) begin
    if (rst) begin
      source_tunnel <= '0;
      source_enable <= 1'b1;
    end else begin
      source_tunnel <= config_source_tunnel;
      source_enable <= config_source_enable;
    end
  end

  assign store_refused = source_enable & (s_axis_tuser[TUSER_TUNNEL_LSB +: 10] != source_tunnel);

  // ==========================================================================
  // Skid entries
  // ==========================================================================

  // The head entry always feeds P1, so the spare moves up when the head
  // leaves. The receive stamp is written one cycle after the beat, from
  // tod_q, which then holds tod_time of the acceptance cycle.
  logic         head_valid;
  logic [511:0] head_data;
  logic [63:0]  head_keep;
  logic [63:0]  head_user;
  logic         head_last;
  logic         head_first;
  logic [63:0]  head_rx;
  logic         head_stamp_due;
  logic [MAX_LABEL_OFFSET:0] head_select;
  logic [7:0]   head_coarse;
  logic [6:0]   head_fine;
  logic         head_refused;

  logic         spare_valid;
  logic [511:0] spare_data;
  logic [63:0]  spare_keep;
  logic [63:0]  spare_user;
  logic         spare_last;
  logic         spare_first;
  logic [63:0]  spare_rx;
  logic         spare_stamp_due;
  logic [MAX_LABEL_OFFSET:0] spare_select;
  logic [7:0]   spare_coarse;
  logic [6:0]   spare_fine;
  logic         spare_refused;

  logic [63:0]  head_stamp;
  logic [63:0]  spare_stamp;
  logic         take_beat;
  logic         head_move;

  assign head_stamp  = head_stamp_due ? tod_q : head_rx;
  assign spare_stamp = spare_stamp_due ? tod_q : spare_rx;
  assign head_move   = take_beat | ~head_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_move) begin
      head_valid  <= spare_valid | store;
      spare_valid <= spare_valid & store;
    end else if (store) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_move & spare_valid) begin
      head_data      <= spare_data;
      head_keep      <= spare_keep;
      head_user      <= spare_user;
      head_last      <= spare_last;
      head_first     <= spare_first;
      head_select    <= spare_select;
      head_coarse    <= spare_coarse;
      head_fine      <= spare_fine;
      head_refused   <= spare_refused;
      head_rx        <= spare_stamp;
      head_stamp_due <= 1'b0;
    end else if (head_move) begin
      head_data      <= s_axis_tdata;
      head_keep      <= s_axis_tkeep;
      head_user      <= s_axis_tuser;
      head_last      <= s_axis_tlast;
      head_first     <= store_first;
      head_select    <= store_select;
      head_coarse    <= store_coarse;
      head_fine      <= store_fine;
      head_refused   <= store_refused;
      head_rx        <= head_stamp;
      head_stamp_due <= 1'b1;
    end else begin
      head_rx        <= head_stamp;
      head_stamp_due <= 1'b0;
    end
  end

  // An empty spare takes the pins every cycle, so no data enable waits for
  // s_axis_tvalid, which arrives late and would fan out to every bit.
  always_ff @(posedge clk) begin
    if (head_move | ~spare_valid) begin
      spare_data      <= s_axis_tdata;
      spare_keep      <= s_axis_tkeep;
      spare_user      <= s_axis_tuser;
      spare_last      <= s_axis_tlast;
      spare_first     <= store_first;
      spare_select    <= store_select;
      spare_coarse    <= store_coarse;
      spare_fine      <= store_fine;
      spare_refused   <= store_refused;
      spare_rx        <= spare_stamp;
      spare_stamp_due <= 1'b1;
    end else begin
      spare_rx        <= spare_stamp;
      spare_stamp_due <= 1'b0;
    end
  end


  // ==========================================================================
  // Admission into P1
  // ==========================================================================

  // Priority: second probe bubble, input beat, counter command, answer,
  // probe. Reserved slots go in only while the skid is empty, so a beat that
  // has been accepted waits at most for the second bubble of a probe. The
  // input gives way to them through the gaps in ready made below.
  // Generated packets go in only while no input packet is open at P1.
  logic       p1_open;
  logic       second_due;
  logic [1:0] answer_hold;
  logic [1:0] probe_hold;
  logic [1:0] packet_beats;
  logic       take_second;
  logic       take_command;
  logic       gen_allowed;
  logic       take_answer;
  logic       take_probe;
  logic       slot_free;

  assign take_second  = admit_ok & second_due;
  assign take_beat    = admit_ok & head_valid & ~second_due;
  assign slot_free    = admit_ok & ~second_due & ~head_valid;
  assign take_command = slot_free & ctr_cmd_valid;
  assign gen_allowed  = slot_free & ~ctr_cmd_valid & ~p1_open;
  assign take_answer  = gen_allowed & ans_valid & (answer_hold == 2'd0);
  assign take_probe   = gen_allowed & ~take_answer & probe_valid & (probe_hold == 2'd0);

  // A reservation stays blocked until its last bubble has passed P3, where
  // the merge takes the beat and the source moves on to its next packet.
  always_ff @(posedge clk) begin
    if (rst) begin
      p1_open      <= 1'b0;
      second_due   <= 1'b0;
      answer_hold  <= 2'd0;
      probe_hold   <= 2'd0;
      packet_beats <= 2'd0;
    end else begin
      if (take_beat) begin
        p1_open <= ~head_last;
      end

      if (take_probe) begin
        second_due <= probe_two_beats;
      end else if (take_second) begin
        second_due <= 1'b0;
      end

      if (take_answer) begin
        answer_hold <= 2'd3;
      end else if (answer_hold != 2'd0) begin
        answer_hold <= answer_hold - 2'd1;
      end

      if ((take_probe & ~probe_two_beats) | take_second) begin
        probe_hold <= 2'd3;
      end else if (probe_hold != 2'd0) begin
        probe_hold <= probe_hold - 2'd1;
      end

      if (take_beat & head_first) begin
        packet_beats <= 2'd1;
      end else if (take_beat & (packet_beats != 2'd3)) begin
        packet_beats <= packet_beats + 2'd1;
      end
    end
  end

  assign ctr_cmd_taken = take_command;
  assign probe_start   = take_probe;

  assign p0_admit      = take_second | take_command | take_answer | take_probe | take_beat;
  assign p0_beat       = take_beat;
  assign p0_command    = take_command;
  assign p0_gen        = take_second | take_answer | take_probe;
  assign p0_gen_probe  = take_second | take_probe;
  assign p0_gen_second = take_second;
  assign p0_data       = head_data;
  assign p0_keep       = head_keep;
  assign p0_user       = head_user;
  assign p0_last       = head_last;
  assign p0_first      = head_first;
  assign p0_beat_index = head_first ? 2'd0 : packet_beats;
  assign p0_rx         = head_stamp;
  assign p0_select     = head_select;
  assign p0_coarse     = head_coarse;
  assign p0_fine       = head_fine;
  assign p0_refused    = head_refused;

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Between packets, ready waits until the command queue can take every
  // packet inside that may still turn out to be a configuration packet, the
  // next one included. Skid entries count whether or not they will be.
  logic [1:0] fill;
  logic [1:0] fill_next;
  logic       open_next;
  logic [3:0] commands_possible;
  logic       queue_hold;

  assign fill              = 2'(head_valid) + 2'(spare_valid);
  assign fill_next         = fill + 2'(store) - 2'(take_beat);
  assign open_next         = store ? ~s_axis_tlast : input_open;
  assign commands_possible = 4'(head_valid & head_first) + 4'(spare_valid & spare_first)
                           + 4'(store & store_first) + 4'(config_pending) + 4'd1;
  assign queue_hold        = ~open_next & ({1'b0, cmd_free} < commands_possible);

  // Gaps for reserved slots. A pending counter command gets one cycle of
  // ready low, and a pending answer or probe gets as many cycles as it has
  // beats, starting after the tlast that closes the input packet. The skid
  // drains into P1 meanwhile, and the reserved slots fill the gap.
  logic       answer_due;
  logic       probe_due;
  logic [1:0] gap_left;
  logic [1:0] gap_next;
  logic       command_gap;

  assign answer_due  = ans_valid & (answer_hold == 2'd0);
  assign probe_due   = probe_valid & (probe_hold == 2'd0) & ~second_due;
  assign command_gap = ctr_cmd_valid & ~take_command & (gap_left == 2'd0);

  always_comb begin
    gap_next = (gap_left != 2'd0) ? gap_left - 2'd1 : 2'd0;
    if ((gap_left == 2'd0) & ~open_next & ~take_answer & ~take_probe) begin
      if (answer_due) begin
        gap_next = 2'd1;
      end else if (probe_due) begin
        gap_next = probe_two_beats ? 2'd2 : 2'd1;
      end
    end
    if (command_gap & (gap_next == 2'd0)) begin
      gap_next = 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gap_left <= 2'd0;
    end else begin
      gap_left <= gap_next;
    end
  end

  // Ready drops as the first reset register asserts, so no beat is accepted
  // in a cycle in which the logic behind the port is in reset.
  always_ff @(posedge clk) begin
    if (rst | rst_early) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= (fill_next <= 2'd1) & ~queue_hold & (gap_next == 2'd0);
    end
  end

endmodule
