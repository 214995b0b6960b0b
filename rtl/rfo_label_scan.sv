// ============================================================================
// rfo_label_scan.sv -- Label stack alignment and packet classification
// ============================================================================

module rfo_label_scan
  import rfo_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  // slot that enters P1 at the end of the cycle
  input  logic         p0_admit,
  input  logic         p0_beat,
  input  logic         p0_command,
  input  logic         p0_gen,
  input  logic         p0_gen_probe,
  input  logic         p0_gen_second,
  input  logic [511:0] p0_data,
  input  logic [63:0]  p0_keep,
  input  logic [63:0]  p0_user,
  input  logic         p0_last,
  input  logic         p0_first,
  input  logic [1:0]   p0_beat_index,
  input  logic [63:0]  p0_rx,
  input  logic [MAX_LABEL_OFFSET:0] p0_select,
  input  logic [7:0]   p0_coarse,
  input  logic [6:0]   p0_fine,
  input  logic         p0_refused,
  input  logic [1:0]   ctr_cmd_op,
  input  logic [10:0]  ctr_cmd_index,
  input  logic [63:0]  ctr_cmd_wdata,
  // counter access in P1
  output logic         p1_valid,
  output logic         p1_refused,
  output logic         p1_command,
  output logic [1:0]   p1_op,
  output logic [10:0]  p1_index,
  output logic [13:0]  p1_bytes,
  output logic [63:0]  p1_wdata,
  // slot in P3
  output logic         p3_slot,
  output logic         p3_beat,
  output logic [511:0] p3_data,
  output logic [63:0]  p3_keep,
  output logic [63:0]  p3_user,
  output logic         p3_last,
  output logic         p3_first,
  output logic [1:0]   p3_beat_index,
  output logic [2:0]   p3_class,
  output logic         p3_response,
  output logic [6:0]   p3_offset,
  output logic [13:0]  p3_length,
  output logic [63:0]  p3_rx,
  output logic         p3_gen,
  output logic         p3_gen_probe,
  output logic         p3_gen_second,
  // configuration command
  output logic         cmd_valid,
  output logic [7:0]   cmd_code,
  output logic [7:0]   cmd_tag,
  output logic [31:0]  cmd_addr,
  output logic [63:0]  cmd_data,
  output logic [255:0] cmd_wide,
  output logic [9:0]   cmd_tunnel,
  output logic         cmd_color,
  output logic [2:0]   config_pending
);

  localparam int LABELS = 8;

  // ==========================================================================
  // P0: configuration packet decode
  // ==========================================================================

  // Configuration packets must not be counted, and the counter read starts
  // in P1, so this class alone is decoded on the unaligned head beat. Every
  // label entry start is tested in parallel, then the label offset picks the
  // eight entries of the stack.
  logic [63:0][7:0]           head_bytes;
  logic [LABEL_POSITIONS-1:0] entry_bottom;
  logic [LABEL_POSITIONS-1:0] entry_config;
  logic [LABEL_POSITIONS-1:0] entry_long;
  logic [LABELS-1:0]          label_bottom;
  logic [LABELS-1:0]          label_config;
  logic [LABELS-1:0]          label_long;
  logic [LABELS-1:0]          label_first;
  logic                       head_config;
  logic                       head_accepted;

  assign head_bytes  = p0_data;

  always_comb begin
    for (int q = 0; q < LABEL_POSITIONS; q++) begin
      entry_bottom[q] = head_bytes[q + 2][0];
      entry_config[q] = head_bytes[q + 2][0]
                      & ({head_bytes[q], head_bytes[q + 1], head_bytes[q + 2][7:4]} == GAL_LABEL)
                      & (head_bytes[q + 4][7:4] == 4'h1)
                      & ({head_bytes[q + 6], head_bytes[q + 7]} == CHANNEL_CONFIG);
    end
  end

  // Length at least q + 56, from the coarse and fine codes of the pins
  always_comb begin
    for (int q = 0; q < LABEL_POSITIONS; q++) begin
      entry_long[q] = p0_coarse[(q + 8 + CONFIG_MIN_LENGTH) / 8 - 6]
                    | (p0_coarse[(q + 8 + CONFIG_MIN_LENGTH) / 8 - 7]
                       & (((q + 8 + CONFIG_MIN_LENGTH) % 8 == 0) | p0_fine[((q + 8 + CONFIG_MIN_LENGTH) % 8 + 6) % 7]));
    end
  end

  // Label i of the stack, picked by the one-hot offset from the pins
  always_comb begin
    label_bottom = '0;
    label_config = '0;
    label_long   = '0;
    for (int l = 0; l <= MAX_LABEL_OFFSET; l++) begin
      for (int i = 0; i < LABELS; i++) begin
        label_bottom[i] = label_bottom[i] | (p0_select[l] & entry_bottom[l + 4 * i]);
        label_config[i] = label_config[i] | (p0_select[l] & entry_config[l + 4 * i]);
        label_long[i]   = label_long[i]   | (p0_select[l] & entry_long[l + 4 * i]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LABELS; i++) begin
      label_first[i] = ~|(label_bottom & LABELS'((1 << i) - 1));
    end
  end

  assign head_config = p0_first & (|(label_config & label_long & label_first));

  // A refused configuration packet goes on as data and is counted
  assign head_accepted = head_config & ~p0_refused;

  // ==========================================================================
  // P1 registers
  // ==========================================================================

  logic         p1_slot;
  logic         p1_beat;
  logic         p1_gen;
  logic         p1_gen_probe;
  logic         p1_gen_second;
  logic         p1_first;
  logic         p1_last;
  logic         p1_config;
  logic [511:0] p1_data;
  logic [63:0]  p1_keep;
  logic [63:0]  p1_user;
  logic [1:0]   p1_beat_index;
  logic [63:0]  p1_rx;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_slot       <= 1'b0;
      p1_beat       <= 1'b0;
      p1_command    <= 1'b0;
      p1_gen        <= 1'b0;
      p1_gen_probe  <= 1'b0;
      p1_gen_second <= 1'b0;
      p1_first      <= 1'b0;
      p1_last       <= 1'b0;
      p1_config     <= 1'b0;
      p1_valid      <= 1'b0;
      p1_refused    <= 1'b0;
    end else begin
      p1_slot       <= p0_admit;
      p1_beat       <= p0_beat;
      p1_command    <= p0_command;
      p1_gen        <= p0_gen;
      p1_gen_probe  <= p0_gen_probe;
      p1_gen_second <= p0_gen_second;
      p1_first      <= p0_beat & p0_first;
      p1_last       <= p0_beat & p0_last;
      p1_config     <= p0_beat & head_accepted;
      p1_valid      <= p0_command | (p0_beat & p0_first & ~head_accepted);
      p1_refused    <= p0_beat & head_config & p0_refused;
    end
  end

  always_ff @(posedge clk) begin
    if (p0_admit) begin
      p1_data       <= p0_data;
      p1_keep       <= p0_keep;
      p1_user       <= p0_user;
      p1_beat_index <= p0_beat_index;
      p1_rx         <= p0_rx;
      p1_op         <= ctr_cmd_op;
      p1_index      <= p0_command ? ctr_cmd_index : p0_user[TUSER_TUNNEL_LSB +: 11];
      p1_bytes      <= p0_user[TUSER_LENGTH_LSB +: 14];
      p1_wdata      <= ctr_cmd_wdata;
    end
  end

  // ==========================================================================
  // P1: alignment
  // ==========================================================================

  logic [5:0]               p1_offset;
  logic [13:0]              p1_length;
  logic                     p1_scan;
  logic [8*SCAN_WINDOW-1:0] p1_window;
  logic [14:0]              p1_remaining;
  logic [LABELS-1:0]        p1_loss_long;
  logic [LABELS-1:0]        p1_delay_long;
  logic [LABELS-1:0]        p1_combined_long;

  assign p1_offset    = p1_user[TUSER_OFFSET_LSB +: 6];
  assign p1_length    = p1_user[TUSER_LENGTH_LSB +: 14];
  assign p1_scan      = p1_first & (p1_offset <= 6'(MAX_LABEL_OFFSET));
  assign p1_window    = (8 * SCAN_WINDOW)'(p1_data >> {p1_offset[4:0], 3'b000});
  assign p1_remaining = {1'b0, p1_length} - 15'(p1_offset);

  // Minimum lengths, as length minus L against 4i + 8 + minimum
  always_comb begin
    for (int i = 0; i < LABELS; i++) begin
      p1_loss_long[i]     = ~p1_remaining[14] & (p1_remaining[13:0] >= 14'(4 * i + 8 + LOSS_MIN_LENGTH));
      p1_delay_long[i]    = ~p1_remaining[14] & (p1_remaining[13:0] >= 14'(4 * i + 8 + DELAY_MIN_LENGTH));
      p1_combined_long[i] = ~p1_remaining[14] & (p1_remaining[13:0] >= 14'(4 * i + 8 + COMBINED_MIN_LENGTH));
    end
  end

  // ==========================================================================
  // P2 registers
  // ==========================================================================

  logic                        p2_slot;
  logic                        p2_beat;
  logic                        p2_gen;
  logic                        p2_gen_probe;
  logic                        p2_gen_second;
  logic                        p2_first;
  logic                        p2_last;
  logic                        p2_config;
  logic                        p2_scan;
  logic [511:0]                p2_data;
  logic [63:0]                 p2_keep;
  logic [63:0]                 p2_user;
  logic [1:0]                  p2_beat_index;
  logic [63:0]                 p2_rx;
  logic [SCAN_WINDOW-1:0][7:0] p2_window;
  logic [4:0]                  p2_offset;
  logic [LABELS-1:0]           p2_loss_long;
  logic [LABELS-1:0]           p2_delay_long;
  logic [LABELS-1:0]           p2_combined_long;

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_slot       <= 1'b0;
      p2_beat       <= 1'b0;
      p2_gen        <= 1'b0;
      p2_gen_probe  <= 1'b0;
      p2_gen_second <= 1'b0;
      p2_first      <= 1'b0;
      p2_last       <= 1'b0;
      p2_config     <= 1'b0;
      p2_scan       <= 1'b0;
    end else begin
      p2_slot       <= p1_slot;
      p2_beat       <= p1_beat;
      p2_gen        <= p1_gen;
      p2_gen_probe  <= p1_gen_probe;
      p2_gen_second <= p1_gen_second;
      p2_first      <= p1_first;
      p2_last       <= p1_last;
      p2_config     <= p1_config;
      p2_scan       <= p1_scan;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_slot) begin
      p2_data       <= p1_data;
      p2_keep       <= p1_keep;
      p2_user       <= p1_user;
      p2_beat_index <= p1_beat_index;
      p2_rx         <= p1_rx;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_first) begin
      p2_window        <= p1_window;
      p2_offset        <= p1_offset[4:0];
      p2_loss_long     <= p1_loss_long;
      p2_delay_long    <= p1_delay_long;
      p2_combined_long <= p1_combined_long;
    end
  end

  // ==========================================================================
  // P2: classification
  // ==========================================================================

  // Bytes at 4i hold label entry i. The header after the bottom entry sits
  // at 4i + 4, its channel type at 4i + 6, and the message at 4i + 8.
  logic [LABELS-1:0] bottom;
  logic [LABELS-1:0] chosen;
  logic [LABELS-1:0] message;
  logic              below_none;
  logic              is_loss;
  logic              is_delay;
  logic              is_combined;
  logic              response;
  logic [6:0]        message_offset;
  logic [2:0]        packet_class_next;

  always_comb begin
    below_none         = 1'b1;
    is_loss            = 1'b0;
    is_delay           = 1'b0;
    is_combined        = 1'b0;
    response           = 1'b0;
    message_offset = '0;
    for (int i = 0; i < LABELS; i++) begin
      bottom[i]  = p2_window[4 * i + 2][0];
      chosen[i]  = below_none & bottom[i];
      below_none = below_none & ~bottom[i];
      message[i] = chosen[i]
                 & ({p2_window[4 * i], p2_window[4 * i + 1], p2_window[4 * i + 2][7:4]} == GAL_LABEL)
                 & (p2_window[4 * i + 4][7:4] == 4'h1);

      is_loss     = is_loss     | (message[i] & p2_loss_long[i]
                                   & ({p2_window[4 * i + 6], p2_window[4 * i + 7]} == CHANNEL_LOSS));
      is_delay    = is_delay    | (message[i] & p2_delay_long[i]
                                   & ({p2_window[4 * i + 6], p2_window[4 * i + 7]} == CHANNEL_DELAY));
      is_combined = is_combined | (message[i] & p2_combined_long[i]
                                   & ({p2_window[4 * i + 6], p2_window[4 * i + 7]} == CHANNEL_COMBINED));
      response    = response    | (chosen[i] & p2_window[4 * i + 8][3]);

      message_offset = message_offset | ({7{chosen[i]}} & (7'(p2_offset) + 7'(4 * i + 8)));
    end
  end

  always_comb begin
    if (~p2_scan) begin
      packet_class_next = CLASS_DATA;
    end else if (p2_config) begin
      packet_class_next = CLASS_CONFIG;
    end else if (is_loss) begin
      packet_class_next = CLASS_LOSS;
    end else if (is_delay) begin
      packet_class_next = CLASS_DELAY;
    end else if (is_combined) begin
      packet_class_next = CLASS_COMBINED;
    end else begin
      packet_class_next = CLASS_DATA;
    end
  end

  // ==========================================================================
  // Packet state
  // ==========================================================================

  logic [2:0]  packet_class;
  logic        packet_response;
  logic [6:0]  packet_offset;
  logic [13:0] packet_length;
  logic [63:0] packet_rx;
  logic        packet_config;
  logic        packet_message;
  logic        config_beat;

  assign packet_message = packet_class_next != CLASS_DATA;
  assign config_beat    = p2_first ? p2_config : packet_config;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_config <= 1'b0;
      packet_class  <= CLASS_DATA;
    end else if (p2_first) begin
      packet_config <= p2_config;
      packet_class  <= packet_class_next;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_first) begin
      packet_response <= packet_message & response;
      packet_offset   <= packet_message ? message_offset : 7'd0;
      packet_length   <= p2_user[TUSER_LENGTH_LSB +: 14];
      packet_rx       <= p2_rx;
    end
  end

  // ==========================================================================
  // P3 registers
  // ==========================================================================

  logic p3_config;

  always_ff @(posedge clk) begin
    if (rst) begin
      p3_slot       <= 1'b0;
      p3_beat       <= 1'b0;
      p3_first      <= 1'b0;
      p3_last       <= 1'b0;
      p3_gen        <= 1'b0;
      p3_gen_probe  <= 1'b0;
      p3_gen_second <= 1'b0;
      p3_class      <= CLASS_DATA;
      p3_config     <= 1'b0;
    end else begin
      p3_slot       <= p2_slot;
      p3_beat       <= p2_beat & ~config_beat;
      p3_first      <= p2_first;
      p3_last       <= p2_last;
      p3_gen        <= p2_gen;
      p3_gen_probe  <= p2_gen_probe;
      p3_gen_second <= p2_gen_second;
      p3_class      <= p2_first ? packet_class_next : packet_class;
      p3_config     <= p2_beat & config_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_slot) begin
      p3_data       <= p2_data;
      p3_keep       <= p2_keep;
      p3_user       <= p2_user;
      p3_beat_index <= p2_beat_index;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_first) begin
      p3_response <= packet_message & response;
      p3_offset   <= packet_message ? message_offset : 7'd0;
      p3_length   <= p2_user[TUSER_LENGTH_LSB +: 14];
      p3_rx       <= p2_rx;
    end else begin
      p3_response <= packet_response;
      p3_offset   <= packet_offset;
      p3_length   <= packet_length;
      p3_rx       <= packet_rx;
    end
  end

  // ==========================================================================
  // Configuration command capture
  // ==========================================================================

  // The command lies in bytes m to m + 47 of the first two beats. Each beat
  // is rotated by m in P3, so that command byte k comes from the first beat
  // while m + k < 64 and from the second one after. Bytes that the packet
  // does not reach read as zero.
  logic [47:0][7:0] command_field;
  logic [47:0][7:0] command_rotated;
  logic [47:0]      command_early;
  logic             command_fire;

  assign command_rotated = 384'({p3_data, p3_data} >> {p3_offset[5:0], 3'b000});

  always_comb begin
    for (int k = 0; k < 48; k++) begin
      command_early[k] = 7'(k) + p3_offset < 7'd64;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 48; k++) begin
      if (p3_config & p3_first) begin
        command_field[k] <= command_early[k] ? command_rotated[k] : 8'h00;
      end else if (p3_config & (p3_beat_index == 2'd1) & ~command_early[k]) begin
        command_field[k] <= command_rotated[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p3_config & p3_first) begin
      cmd_tunnel <= p3_user[TUSER_TUNNEL_LSB +: 10];
      cmd_color  <= p3_user[TUSER_COLOR];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      command_fire <= 1'b0;
    end else begin
      command_fire <= p3_config & p3_last;
    end
  end

  assign cmd_valid = command_fire;
  assign cmd_code  = command_field[0];
  assign cmd_tag   = command_field[1];
  assign cmd_addr  = {command_field[4], command_field[5], command_field[6], command_field[7]};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      cmd_data[63 - 8 * k -: 8] = command_field[8 + k];
    end
    for (int k = 0; k < 32; k++) begin
      cmd_wide[255 - 8 * k -: 8] = command_field[16 + k];
    end
  end

  // ==========================================================================
  // Commands not yet delivered
  // ==========================================================================

  logic [2:0] pending_after_p1;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_after_p1 <= 3'd0;
    end else begin
      pending_after_p1 <= pending_after_p1 + 3'(p1_config) - 3'(command_fire);
    end
  end

  assign config_pending = pending_after_p1 + 3'(p1_config);

endmodule
