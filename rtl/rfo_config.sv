// ============================================================================
// rfo_config.sv -- configuration commands, registers and answers
// ============================================================================

module rfo_config #(parameter int TS_POSITIONS = 4) (
  input  logic         clk,
  input  logic         rst,
  input  logic         cmd_valid,
  input  logic [7:0]   cmd_code,
  input  logic [7:0]   cmd_tag,
  input  logic [31:0]  cmd_addr,
  input  logic [63:0]  cmd_data,
  input  logic [255:0] cmd_wide,
  input  logic [9:0]   cmd_tunnel,
  input  logic         cmd_color,
  output logic [2:0]   cmd_free,
  output logic         ctr_cmd_valid,
  output logic [1:0]   ctr_cmd_op,
  output logic [10:0]  ctr_cmd_index,
  output logic [63:0]  ctr_cmd_wdata,
  input  logic         ctr_cmd_taken,
  input  logic         ctr_rsp_valid,
  input  logic [63:0]  ctr_rsp_data,
  output logic         rs_cmd_valid,
  output logic [1:0]   rs_cmd_op,
  output logic [7:0]   rs_cmd_index,
  output logic [127:0] rs_cmd_wdata,
  output logic [1:0]   rs_cmd_wmask,
  input  logic         rs_cmd_done,
  input  logic [127:0] rs_cmd_rdata,
  output logic         pg_cmd_valid,
  output logic [1:0]   pg_cmd_op,
  output logic [1:0]   pg_cmd_space,
  output logic [7:0]   pg_cmd_index,
  output logic [255:0] pg_cmd_wdata,
  input  logic         pg_cmd_done,
  input  logic [255:0] pg_cmd_rdata,
  output logic         ans_valid,
  output logic [511:0] ans_data,
  output logic [63:0]  ans_user,
  input  logic         ans_take,
  output logic         probe_enable,
  output logic [31:0]  now,
  input  logic         ctr_drop,
  input  logic         dly_drop,
  input  logic         probe_sent,
  output logic         bist_cfg_start,
  output logic [2:0]   bist_cfg_mask,
  input  logic         bist_pin_hold,
  output logic         bist_config_idle,
  input  logic [2:0]   bist_busy,
  input  logic [2:0]   bist_done,
  input  logic [2:0]   bist_fail,
  input  logic [20:0]  bist_fail_map,
  input  logic         config_refusal,
  output logic [9:0]   config_source_tunnel,
  output logic         config_source_enable
);

  import rfo_pkg::*;

  localparam logic [1:0] ACCESS_READ  = 2'd0;
  localparam logic [1:0] ACCESS_WRITE = 2'd1;
  localparam logic [1:0] ACCESS_FILL  = 2'd2;

  localparam int ANSWER_DEPTH = 2;

  // ==========================================================================
  // Command queue
  // ==========================================================================

  typedef struct packed {
    logic [7:0]   code;
    logic [7:0]   tag;
    logic [31:0]  addr;
    logic [63:0]  data;
    logic [255:0] wide;
    logic [9:0]   tunnel;
    logic         color;
  } command_t;

  command_t   command_queue [CMD_QUEUE_DEPTH];
  command_t   head;
  logic [1:0] command_read_pointer;
  logic [1:0] command_write_pointer;
  logic [2:0] command_count;
  logic [2:0] command_count_next;
  logic       command_pop;

  assign head = command_queue[command_read_pointer];
  assign command_count_next = command_count + 3'(cmd_valid) - 3'(command_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      command_read_pointer  <= '0;
      command_write_pointer <= '0;
      command_count         <= '0;
      cmd_free              <= 3'(CMD_QUEUE_DEPTH);
    end else begin
      if (cmd_valid) begin
        command_write_pointer <= command_write_pointer + 2'd1;
      end
      if (command_pop) begin
        command_read_pointer <= command_read_pointer + 2'd1;
      end
      command_count <= command_count_next;
      cmd_free      <= 3'(CMD_QUEUE_DEPTH) - command_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      command_queue[command_write_pointer] <= {cmd_code, cmd_tag, cmd_addr, cmd_data, cmd_wide, cmd_tunnel, cmd_color};
    end
  end

  // ==========================================================================
  // Decode of the head command
  // ==========================================================================

  typedef enum logic [2:0] {
    TARGET_NONE     = 3'd0,
    TARGET_REGISTER = 3'd1,
    TARGET_COUNTER  = 3'd2,
    TARGET_RESULT   = 3'd3,
    TARGET_SESSION  = 3'd4,
    TARGET_BIST     = 3'd5
  } target_t;

  logic [7:0]  space;
  logic [23:0] index;
  logic        is_read;
  logic        is_write;
  logic        is_read_clear;
  logic        is_read_wide;
  logic        is_write_wide;
  logic        is_fill;
  logic        code_known;
  logic        supported;
  logic        index_ok;
  logic        memory_busy;
  logic        register_writable;
  target_t     target;
  logic [7:0]  status;

  assign space         = head.addr[31:24];
  assign index         = head.addr[23:0];
  assign is_read       = head.code == CMD_READ;
  assign is_write      = head.code == CMD_WRITE;
  assign is_read_clear = head.code == CMD_READ_CLEAR;
  assign is_read_wide  = head.code == CMD_READ_WIDE;
  assign is_write_wide = head.code == CMD_WRITE_WIDE;
  assign is_fill       = head.code == CMD_FILL;
  assign code_known    = head.code >= CMD_READ && head.code <= CMD_BIST_START;

  assign register_writable = index == REG_CONTROL || index == REG_DROPPED || index == REG_PROBES_SENT
                          || index == REG_CONFIG_SOURCE || index == REG_CONFIG_REFUSED;

  always_comb begin
    target      = TARGET_NONE;
    supported   = 1'b0;
    index_ok    = 1'b0;
    memory_busy = 1'b0;
    case (space)
      SPACE_REGISTERS: begin
        target    = TARGET_REGISTER;
        supported = is_read || (is_write && register_writable);
        index_ok  = index <= 24'(REG_CONFIG_REFUSED);
      end
      SPACE_COUNTERS: begin
        target      = TARGET_COUNTER;
        supported   = is_read || is_write || is_read_clear || is_fill;
        index_ok    = is_fill || index < 24'd2048;
        memory_busy = bist_busy[BIST_COUNTERS] || bist_pin_hold;
      end
      SPACE_SESSION_A, SPACE_SESSION_B: begin
        target      = TARGET_SESSION;
        supported   = is_read || is_write || is_fill;
        index_ok    = is_fill || index < 24'd256;
        memory_busy = bist_busy[BIST_SESSIONS] || bist_pin_hold;
      end
      SPACE_RESULTS: begin
        target      = TARGET_RESULT;
        supported   = is_read || is_write || is_read_wide || is_write_wide || is_fill;
        index_ok    = is_fill || index < 24'd512;
        memory_busy = bist_busy[BIST_RESULTS] || bist_pin_hold;
      end
      SPACE_TEMPLATES: begin
        target      = TARGET_SESSION;
        supported   = is_read_wide || is_write_wide || is_fill;
        index_ok    = is_fill || index < 24'd128;
        memory_busy = bist_busy[BIST_SESSIONS] || bist_pin_hold;
      end
      default: begin
        target = TARGET_NONE;
      end
    endcase

    if (head.code == CMD_BIST_START) begin
      target = TARGET_BIST;
    end
  end

  logic bist_refused;

  // A pin start that is waiting or starting takes the memories first.
  assign bist_refused = probe_enable || |bist_busy || bist_pin_hold;

  always_comb begin
    if (!code_known) begin
      status = STATUS_BAD_COMMAND;
    end else if (target == TARGET_BIST) begin
      status = bist_refused ? STATUS_REFUSED : STATUS_OK;
    end else if (target == TARGET_NONE || !supported || !index_ok) begin
      status = STATUS_BAD_ADDRESS;
    end else if (memory_busy) begin
      status = STATUS_BUSY;
    end else begin
      status = STATUS_OK;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [31:0] counter_drops;
  logic [31:0] delay_drops;
  logic [31:0] probes_sent;
  logic [31:0] config_refused;
  logic [63:0] bist_status;
  logic [63:0] register_value;
  logic        register_write;

  assign bist_status = {53'b0, bist_fail, 1'b0, bist_done, 1'b0, bist_busy};

  always_comb begin
    case (index[3:0])
      4'd0:    register_value = {ID_PREFIX, 8'h00, 8'(TS_POSITIONS)};
      4'd1:    register_value = {63'b0, probe_enable};
      4'd2:    register_value = bist_status;
      4'd3:    register_value = {delay_drops, counter_drops};
      4'd4:    register_value = {32'b0, now};
      4'd5:    register_value = {32'b0, probes_sent};
      4'd7:    register_value = {47'b0, config_source_enable, 6'b0, config_source_tunnel};
      4'd8:    register_value = {32'b0, config_refused};
      default: register_value = {43'b0, bist_fail_map};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      now                  <= '0;
      probe_enable         <= 1'b0;
      counter_drops        <= '0;
      delay_drops          <= '0;
      probes_sent          <= '0;
      config_refused       <= '0;
      config_source_tunnel <= '0;
      config_source_enable <= 1'b1;
    end else begin
      now <= now + 32'd1;

      if (ctr_drop && counter_drops != '1) begin
        counter_drops <= counter_drops + 32'd1;
      end
      if (dly_drop && delay_drops != '1) begin
        delay_drops <= delay_drops + 32'd1;
      end
      if (probe_sent) begin
        probes_sent <= probes_sent + 32'd1;
      end
      if (config_refusal && config_refused != '1) begin
        config_refused <= config_refused + 32'd1;
      end

      if (register_write) begin
        case (index[3:0])
          4'd1: begin
            probe_enable <= head.data[0];
          end
          4'd3: begin
            counter_drops <= head.data[31:0];
            delay_drops   <= head.data[63:32];
          end
          4'd5: begin
            probes_sent <= head.data[31:0];
          end
          4'd7: begin
            config_source_tunnel <= head.data[9:0];
            config_source_enable <= head.data[16];
          end
          default: begin
            config_refused <= head.data[31:0];
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Command sequencer
  // ==========================================================================

  typedef enum logic [1:0] {
    RUN_IDLE    = 2'd0,
    RUN_COUNTER = 2'd1,
    RUN_RESULT  = 2'd2,
    RUN_SESSION = 2'd3
  } run_state_t;

  run_state_t  run_state;
  logic [1:0]  answer_count;
  logic        answer_room;
  logic        start;
  logic        start_memory;
  logic        finish;
  logic [2:0]  counter_outstanding;
  logic        counter_finish;
  logic [2:0]  bist_mask;

  assign answer_room    = answer_count < 2'(ANSWER_DEPTH);
  // A BIST start reaches the controllers' busy flags one cycle after
  // bist_cfg_start, so the next command waits for that cycle to see them.
  assign start          = run_state == RUN_IDLE && command_count != 3'd0 && answer_room && !bist_cfg_start;
  assign start_memory   = start && status == STATUS_OK && (target == TARGET_COUNTER || target == TARGET_RESULT || target == TARGET_SESSION);
  assign register_write = start && status == STATUS_OK && target == TARGET_REGISTER && is_write;
  assign bist_mask      = head.data[2:0] == 3'b000 ? 3'b111 : head.data[2:0];

  // A fill sends 2048 writes back to back, and the response of each arrives
  // three cycles after its slot, so responses are counted to finish.
  assign counter_finish = run_state == RUN_COUNTER && !ctr_cmd_valid && ctr_rsp_valid && counter_outstanding == 3'd1;

  always_comb begin
    case (run_state)
      RUN_IDLE:    finish = start && !start_memory;
      RUN_COUNTER: finish = counter_finish;
      RUN_RESULT:  finish = rs_cmd_done;
      default:     finish = pg_cmd_done;
    endcase
  end

  assign command_pop = finish;
  assign bist_config_idle = run_state == RUN_IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_state           <= RUN_IDLE;
      ctr_cmd_valid       <= 1'b0;
      rs_cmd_valid        <= 1'b0;
      pg_cmd_valid        <= 1'b0;
      counter_outstanding <= '0;
      bist_cfg_start      <= 1'b0;
    end else begin
      bist_cfg_start      <= start && target == TARGET_BIST && status == STATUS_OK;
      counter_outstanding <= counter_outstanding + 3'(ctr_cmd_valid && ctr_cmd_taken) - 3'(ctr_rsp_valid && counter_outstanding != 3'd0);

      case (run_state)
        RUN_IDLE: begin
          if (start_memory) begin
            case (target)
              TARGET_COUNTER: begin
                run_state     <= RUN_COUNTER;
                ctr_cmd_valid <= 1'b1;
              end
              TARGET_RESULT: begin
                run_state    <= RUN_RESULT;
                rs_cmd_valid <= 1'b1;
              end
              default: begin
                run_state    <= RUN_SESSION;
                pg_cmd_valid <= 1'b1;
              end
            endcase
          end
        end
        RUN_COUNTER: begin
          if (ctr_cmd_taken && (ctr_cmd_index == 11'h7FF || !is_fill)) begin
            ctr_cmd_valid <= 1'b0;
          end
          if (counter_finish) begin
            run_state <= RUN_IDLE;
          end
        end
        RUN_RESULT: begin
          if (rs_cmd_done) begin
            rs_cmd_valid <= 1'b0;
            run_state    <= RUN_IDLE;
          end
        end
        default: begin
          if (pg_cmd_done) begin
            pg_cmd_valid <= 1'b0;
            run_state    <= RUN_IDLE;
          end
        end
      endcase
    end
  end

  // Memory command fields, loaded at the start
  always_ff @(posedge clk) begin
    if (start_memory) begin
      if (is_read) begin
        ctr_cmd_op <= CTR_OP_READ;
      end else if (is_read_clear) begin
        ctr_cmd_op <= CTR_OP_READ_CLEAR;
      end else begin
        ctr_cmd_op <= CTR_OP_WRITE;
      end
      ctr_cmd_index <= is_fill ? 11'd0 : index[10:0];
      ctr_cmd_wdata <= is_fill ? 64'd0 : head.data;

      if (is_fill) begin
        rs_cmd_op <= ACCESS_FILL;
        pg_cmd_op <= ACCESS_FILL;
      end else if (is_write || is_write_wide) begin
        rs_cmd_op <= ACCESS_WRITE;
        pg_cmd_op <= ACCESS_WRITE;
      end else begin
        rs_cmd_op <= ACCESS_READ;
        pg_cmd_op <= ACCESS_READ;
      end
      rs_cmd_index <= index[7:0];
      rs_cmd_wdata <= is_write_wide ? head.wide[127:0] : {head.data, head.data};
      if (is_write_wide) begin
        rs_cmd_wmask <= 2'b11;
      end else if (index[8]) begin
        rs_cmd_wmask <= 2'b10;
      end else begin
        rs_cmd_wmask <= 2'b01;
      end

      case (space)
        SPACE_SESSION_A: pg_cmd_space <= 2'd0;
        SPACE_SESSION_B: pg_cmd_space <= 2'd1;
        default:         pg_cmd_space <= 2'd2;
      endcase
      pg_cmd_index <= space == SPACE_TEMPLATES ? {1'b0, index[6:0]} : index[7:0];
      pg_cmd_wdata <= is_write_wide ? head.wide : {192'b0, head.data};
    end else if (ctr_cmd_valid && ctr_cmd_taken) begin
      ctr_cmd_index <= ctr_cmd_index + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start && target == TARGET_BIST && status == STATUS_OK) begin
      bist_cfg_mask <= head.data[2:0];
    end
  end

  // ==========================================================================
  // Answer queue
  // ==========================================================================

  typedef struct packed {
    logic [7:0]   code;
    logic [7:0]   tag;
    logic [2:0]   status;
    logic [31:0]  addr;
    logic [63:0]  data;
    logic [255:0] wide;
    logic [9:0]   tunnel;
    logic         color;
  } answer_t;

  answer_t     answer_queue [ANSWER_DEPTH];
  answer_t     answer_head;
  answer_t     answer_new;
  logic        answer_read_pointer;
  logic        answer_write_pointer;
  logic        answer_pop;
  logic [63:0] read_data;
  logic [255:0] read_wide;
  logic [7:0]  answer_status;

  // The status is decided at the start and stays valid to the finish,
  // because a memory command starts only with status OK
  assign answer_status = run_state == RUN_IDLE ? status : STATUS_OK;

  always_comb begin
    case (run_state)
      RUN_COUNTER: begin
        read_data = ctr_rsp_data;
        read_wide = '0;
      end
      RUN_RESULT: begin
        read_data = index[8] ? rs_cmd_rdata[127:64] : rs_cmd_rdata[63:0];
        read_wide = {128'b0, rs_cmd_rdata};
      end
      RUN_SESSION: begin
        read_data = pg_cmd_rdata[63:0];
        read_wide = pg_cmd_rdata;
      end
      default: begin
        read_data = register_value;
        read_wide = '0;
      end
    endcase
  end

  always_comb begin
    answer_new.code   = head.code;
    answer_new.tag    = head.tag;
    answer_new.status = answer_status[2:0];
    answer_new.addr   = head.addr;
    answer_new.tunnel = head.tunnel;
    answer_new.color  = head.color;
    answer_new.data   = '0;
    answer_new.wide   = '0;
    if (target == TARGET_BIST) begin
      if (answer_status == STATUS_OK) begin
        answer_new.data = {53'b0, bist_fail & ~bist_mask, 1'b0, bist_done & ~bist_mask, 1'b0, bist_busy | bist_mask};
      end else if (answer_status == STATUS_REFUSED) begin
        answer_new.data = bist_status;
      end
    end else if (answer_status == STATUS_OK) begin
      if (is_read || is_read_clear) begin
        answer_new.data = read_data;
      end else if (is_write) begin
        answer_new.data = head.data;
      end else if (is_read_wide) begin
        answer_new.wide = read_wide;
      end
    end
  end

  assign answer_head = answer_queue[answer_read_pointer];
  assign answer_pop  = ans_valid && ans_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_read_pointer  <= 1'b0;
      answer_write_pointer <= 1'b0;
      answer_count         <= '0;
    end else begin
      if (finish) begin
        answer_write_pointer <= !answer_write_pointer;
      end
      if (answer_pop) begin
        answer_read_pointer <= !answer_read_pointer;
      end
      answer_count <= answer_count + 2'(finish) - 2'(answer_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      answer_queue[answer_write_pointer] <= answer_new;
    end
  end

  // Answer beat
  assign ans_valid = answer_count != 2'd0;

  always_comb begin
    ans_data = '0;
    ans_data[7:0]   = answer_head.code;
    ans_data[15:8]  = answer_head.tag;
    ans_data[23:16] = 8'(answer_head.status);
    for (int n = 0; n < 4; n++) begin
      ans_data[8*(4 + n) +: 8] = answer_head.addr[8*(3 - n) +: 8];
    end
    for (int n = 0; n < 8; n++) begin
      ans_data[8*(8 + n) +: 8] = answer_head.data[8*(7 - n) +: 8];
    end
    for (int n = 0; n < 32; n++) begin
      ans_data[8*(16 + n) +: 8] = answer_head.wide[8*(31 - n) +: 8];
    end
  end

  always_comb begin
    ans_user                          = '0;
    ans_user[TUSER_TUNNEL_LSB +: 10]  = answer_head.tunnel;
    ans_user[TUSER_COLOR]             = answer_head.color;
    ans_user[TUSER_LENGTH_LSB +: 14]  = 14'd64;
    ans_user[TUSER_FIRST]             = 1'b1;
    ans_user[TUSER_KIND_LSB +: 2]     = KIND_ANSWER;
  end

endmodule
