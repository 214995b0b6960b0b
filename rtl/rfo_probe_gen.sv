// ============================================================================
// rfo_probe_gen.sv -- session walk, probe queue and template read
// ============================================================================

module rfo_probe_gen (
  input  logic               clk,
  input  logic               rst,
  input  logic               probe_enable,
  input  logic [31:0]        now,
  input  logic               bist_busy,
  input  logic               bist_starting,
  output logic               probe_sent,
  input  logic               pg_cmd_valid,
  input  logic [1:0]         pg_cmd_op,
  input  logic [1:0]         pg_cmd_space,
  input  logic [7:0]         pg_cmd_index,
  input  logic [255:0]       pg_cmd_wdata,
  output logic               pg_cmd_done,
  output logic [255:0]       pg_cmd_rdata,
  output logic               probe_valid,
  output logic               probe_two_beats,
  input  logic               probe_start,
  output logic [511:0]       probe_data,
  output logic [63:0]        probe_keep,
  output logic [63:0]        probe_user,
  output logic               probe_last,
  output logic [7:0]         probe_session,
  output logic [6:0]         probe_offset,
  output logic [7:0]         probe_length,
  input  logic               probe_take,
  output logic [1:0]         ses_en,
  output logic [1:0]         ses_we,
  output logic [1:0][7:0]    ses_addr,
  output logic [1:0][63:0]   ses_wdata,
  input  logic [1:0][63:0]   ses_rdata,
  output logic [1:0]         tpl_en,
  output logic [1:0]         tpl_we,
  output logic [1:0][5:0]    tpl_addr,
  output logic [1:0][255:0]  tpl_wdata,
  input  logic [1:0][255:0]  tpl_rdata
);

  import rfo_pkg::*;

  localparam logic [1:0] OP_READ        = 2'd0;
  localparam logic [1:0] OP_FILL        = 2'd2;
  localparam logic [1:0] SPACE_TEMPLATE = 2'd2;

  // --------------------------------------------------------------------------
  // Probe queue
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [7:0] session;
    logic [5:0] template_index;
    logic [7:0] length;
    logic [6:0] offset;
    logic [9:0] tunnel;
    logic       color;
    logic [5:0] label_offset;
  } probe_t;

  probe_t     queue [PROBE_QUEUE_DEPTH];
  probe_t     head;
  probe_t     found;
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [2:0] count;
  logic       push;
  logic       pop;
  logic       bist_claim;
  logic       flush;
  logic       started;
  logic       second_beat;
  logic       read_template;

  assign head = queue[read_pointer];

  // Probes that have not started are dropped from the cycle in which the
  // session and template BIST starts, and none starts in that cycle. A
  // template read comes one cycle after its probe starts, and from the start
  // cycle on it would fall in the run, whose collars give the macros to the
  // March controller, so the probe would carry the last template read.
  assign bist_claim = bist_busy || bist_starting;
  assign flush      = bist_claim && !started && !probe_start;
  assign pop        = probe_take && (second_beat || !probe_two_beats);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      started       <= 1'b0;
      second_beat   <= 1'b0;
      read_template <= 1'b0;
      probe_sent    <= 1'b0;
    end else begin
      probe_sent    <= pop;
      read_template <= probe_start;
      if (flush) begin
        read_pointer  <= '0;
        write_pointer <= '0;
        count         <= '0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 2'd1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 2'd1;
        end
        count <= count + 3'(push) - 3'(pop);
      end
      if (probe_start) begin
        started <= 1'b1;
      end
      if (probe_take) begin
        second_beat <= 1'b1;
      end
      if (pop) begin
        started     <= 1'b0;
        second_beat <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= found;
    end
  end

  // --------------------------------------------------------------------------
  // Probe beats
  // --------------------------------------------------------------------------

  logic [511:0] first_beat;
  logic [63:0]  second_keep;
  logic         read_template_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_template_data <= 1'b0;
    end else begin
      read_template_data <= read_template;
    end
  end

  // Template halves keep their lowest byte in bits 255:248
  always_ff @(posedge clk) begin
    if (read_template_data) begin
      for (int n = 0; n < 32; n++) begin
        first_beat[8*n +: 8]        <= tpl_rdata[0][8*(31 - n) +: 8];
        first_beat[8*(n + 32) +: 8] <= tpl_rdata[1][8*(31 - n) +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_template) begin
      for (int n = 0; n < 64; n++) begin
        second_keep[n] <= 7'(n) < 7'(head.length - 8'd64);
      end
    end
  end

  assign probe_valid     = count != 3'd0 && (started || !bist_claim);
  assign probe_two_beats = head.length > 8'd64;
  assign probe_data      = second_beat ? '0 : first_beat;
  assign probe_keep      = second_beat ? second_keep : '1;
  assign probe_last      = second_beat || !probe_two_beats;
  assign probe_session   = head.session;
  assign probe_offset    = head.offset;
  assign probe_length    = head.length;

  always_comb begin
    probe_user                              = '0;
    probe_user[TUSER_TUNNEL_LSB +: 10]      = head.tunnel;
    probe_user[TUSER_COLOR]                 = head.color;
    probe_user[TUSER_LENGTH_LSB +: 14]      = 14'(head.length);
    probe_user[TUSER_OFFSET_LSB +: 6]       = head.label_offset;
    probe_user[TUSER_FIRST]                 = !second_beat;
    probe_user[TUSER_KIND_LSB +: 2]         = KIND_PROBE;
  end

  // --------------------------------------------------------------------------
  // Session walk
  // --------------------------------------------------------------------------

  // One session every three cycles: read both words, wait for the data,
  // then test and write word B back. Configuration access to the session
  // memories waits for the step to end, so a write-back never follows a
  // configuration write of the same word with older data.
  typedef enum logic [1:0] {
    WALK_READ   = 2'd0,
    WALK_WAIT   = 2'd1,
    WALK_DECIDE = 2'd2
  } walk_state_t;

  walk_state_t walk_state;
  logic [7:0]  walk_session;
  logic [63:0] word_a;
  logic [63:0] word_b;
  logic        walk_run;
  logic        session_access;
  logic        walk_read;
  logic        due;
  logic        write_back;
  logic        catch_up;
  logic [31:0] next_due;
  logic [7:0]  probe_bytes;

  logic        command_started;
  logic        command_pending;
  logic        command_session;
  logic        command_template;

  assign walk_run         = probe_enable && !bist_busy;
  assign command_pending  = pg_cmd_valid && !command_started;
  assign command_session  = command_pending && pg_cmd_space != SPACE_TEMPLATE;
  assign command_template = command_pending && pg_cmd_space == SPACE_TEMPLATE;

  assign session_access = command_session && walk_state == WALK_READ;
  assign walk_read      = walk_run && walk_state == WALK_READ && !command_session;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_state   <= WALK_READ;
      walk_session <= '0;
    end else begin
      case (walk_state)
        WALK_READ: begin
          if (walk_read) begin
            walk_state <= WALK_WAIT;
          end
        end
        WALK_WAIT: begin
          walk_state <= WALK_DECIDE;
        end
        default: begin
          walk_state   <= WALK_READ;
          walk_session <= walk_session + 8'd1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (walk_state == WALK_WAIT) begin
      word_a <= ses_rdata[0];
      word_b <= ses_rdata[1];
    end
  end

  always_comb begin
    if (word_a[14:7] < 8'd64) begin
      probe_bytes = 8'd64;
    end else if (word_a[14:7] > 8'd128) begin
      probe_bytes = 8'd128;
    end else begin
      probe_bytes = word_a[14:7];
    end
  end

  assign found.session        = walk_session;
  assign found.template_index = word_a[6:1];
  assign found.length         = probe_bytes;
  assign found.offset         = word_a[21:15];
  assign found.tunnel         = word_a[31:22];
  assign found.color          = word_a[32];
  assign found.label_offset   = word_a[38:33];

  logic [31:0] since_due;
  logic [31:0] since_next;
  logic        room;
  logic        far_behind;

  assign since_due = now - word_b[63:32];
  assign due       = word_a[0] && since_due < 32'h8000_0000;
  assign room      = count < 3'(PROBE_QUEUE_DEPTH);
  assign push      = walk_state == WALK_DECIDE && walk_run && due && room;

  // Schedule write-back
  // A session that falls 2^31 cycles behind would look scheduled ahead, so a
  // next_due 2^30 or more behind NOW is written back as NOW - 2^30. With the
  // queue full such a session is moved up without a probe. Both distances
  // are formed beside each other, to keep the adders off the macro's write
  // data in series.
  assign since_next = now - word_b[63:32] - word_b[31:0];
  assign far_behind = push ? since_next[31:30] == 2'b01 : since_due[31:30] == 2'b01;
  assign catch_up   = walk_state == WALK_DECIDE && walk_run && due && !room && far_behind;
  assign write_back = push || catch_up;

  always_comb begin
    if (far_behind) begin
      next_due = now - 32'h4000_0000;
    end else if (push) begin
      next_due = word_b[63:32] + word_b[31:0];
    end else begin
      next_due = word_b[63:32];
    end
  end

  // --------------------------------------------------------------------------
  // Configuration access
  // --------------------------------------------------------------------------

  logic [7:0] fill_index;
  logic       fill_last;
  logic       template_access;
  logic       read_pending;
  logic       command_read;

  assign template_access = command_template && !read_template;
  assign fill_last       = pg_cmd_space == SPACE_TEMPLATE ? fill_index == 8'd63 : fill_index == 8'd255;
  assign command_read    = pg_cmd_op == OP_READ;

  // Session ports
  always_comb begin
    ses_en    = '0;
    ses_we    = '0;
    ses_addr  = {walk_session, walk_session};
    ses_wdata = {{next_due, word_b[31:0]}, word_a};
    if (walk_read) begin
      ses_en = 2'b11;
    end else if (write_back) begin
      ses_en[1] = 1'b1;
      ses_we[1] = 1'b1;
    end else if (session_access) begin
      ses_en[pg_cmd_space[0]] = 1'b1;
      ses_we[pg_cmd_space[0]] = !command_read;
      if (pg_cmd_op == OP_FILL) begin
        ses_addr[pg_cmd_space[0]]  = fill_index;
        ses_wdata[pg_cmd_space[0]] = '0;
      end else begin
        ses_addr[pg_cmd_space[0]]  = pg_cmd_index;
        ses_wdata[pg_cmd_space[0]] = pg_cmd_wdata[63:0];
      end
    end
  end

  // Template ports, probe reads first
  always_comb begin
    tpl_en    = '0;
    tpl_we    = '0;
    tpl_addr  = {head.template_index, head.template_index};
    tpl_wdata = {pg_cmd_wdata, pg_cmd_wdata};
    if (read_template) begin
      tpl_en = 2'b11;
    end else if (template_access) begin
      if (pg_cmd_op == OP_FILL) begin
        tpl_en    = 2'b11;
        tpl_we    = 2'b11;
        tpl_addr  = {fill_index[5:0], fill_index[5:0]};
        tpl_wdata = '0;
      end else begin
        tpl_en[pg_cmd_index[0]]   = 1'b1;
        tpl_we[pg_cmd_index[0]]   = !command_read;
        tpl_addr[pg_cmd_index[0]] = pg_cmd_index[6:1];
      end
    end
  end

  // Completion: done follows the port cycle of a write, and the data cycle
  // of a read
  logic access;

  assign access = session_access || template_access;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_started <= 1'b0;
      fill_index      <= '0;
      read_pending    <= '0;
      pg_cmd_done     <= 1'b0;
    end else begin
      pg_cmd_done  <= 1'b0;
      read_pending <= 1'b0;
      if (access) begin
        case (pg_cmd_op)
          OP_READ: begin
            command_started <= 1'b1;
            read_pending    <= 1'b1;
          end
          OP_FILL: begin
            fill_index <= fill_last ? 8'd0 : fill_index + 8'd1;
            if (fill_last) begin
              command_started <= 1'b1;
              pg_cmd_done     <= 1'b1;
            end
          end
          default: begin
            command_started <= 1'b1;
            pg_cmd_done     <= 1'b1;
          end
        endcase
      end
      if (read_pending) begin
        pg_cmd_done <= 1'b1;
      end
      if (pg_cmd_done) begin
        command_started <= 1'b0;
      end
    end
  end

  logic [1:0] read_space;

  always_ff @(posedge clk) begin
    if (access) begin
      read_space <= pg_cmd_space == SPACE_TEMPLATE ? {1'b1, pg_cmd_index[0]} : {1'b0, pg_cmd_space[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      case (read_space)
        2'b00:   pg_cmd_rdata <= {192'b0, ses_rdata[0]};
        2'b01:   pg_cmd_rdata <= {192'b0, ses_rdata[1]};
        2'b10:   pg_cmd_rdata <= tpl_rdata[0];
        default: pg_cmd_rdata <= tpl_rdata[1];
      endcase
    end
  end

endmodule
