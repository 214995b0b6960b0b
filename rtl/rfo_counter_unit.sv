// ============================================================================
// rfo_counter_unit.sv -- Packet and byte counters, one update per cycle
// ============================================================================

module rfo_counter_unit (
  input  logic                clk,
  input  logic                rst,
  input  logic                p1_valid,
  input  logic                p1_command,
  input  logic [1:0]          p1_op,
  input  logic [10:0]         p1_index,
  input  logic [13:0]         p1_bytes,
  input  logic [63:0]         p1_wdata,
  output logic                p4_valid,
  output logic [63:0]         p4_value,
  output logic                ctr_rsp_valid,
  output logic [63:0]         ctr_rsp_data,
  input  logic                bist_busy,
  output logic                drop,
  output logic [15:0]         ctr_rd_en,
  output logic [15:0][6:0]    ctr_rd_addr,
  input  logic [15:0][63:0]   ctr_rd_data,
  output logic [15:0]         ctr_wr_en,
  output logic [15:0][6:0]    ctr_wr_addr,
  output logic [15:0][63:0]   ctr_wr_data
);

  import rfo_pkg::*;

  localparam int GROUPS = COUNTER_BANKS / 4;

  // ==========================================================================
  // P1: read issue
  // ==========================================================================

  logic p1_live;

  assign p1_live = p1_valid & ~bist_busy;

  always_comb begin
    for (int bank = 0; bank < COUNTER_BANKS; bank++) begin
      ctr_rd_en[bank]   = p1_live & (p1_index[3:0] == 4'(bank));
      ctr_rd_addr[bank] = {p1_index[10], p1_index[9:4]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drop <= 1'b0;
    end else begin
      drop <= p1_valid & ~p1_command & bist_busy;
    end
  end

  // P1 to P2
  logic        p2_valid;
  logic        p2_live;
  logic [15:0] p2_bank_select;
  logic        p2_command;
  logic [1:0]  p2_op;
  logic [10:0] p2_index;
  logic [13:0] p2_bytes;
  logic [63:0] p2_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid <= 1'b0;
      p2_live  <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
      p2_live  <= p1_live;
    end
  end

  always_ff @(posedge clk) begin
    p2_bank_select <= ctr_rd_en;
    p2_command     <= p1_command;
    p2_op          <= p1_op;
    p2_index       <= p1_index;
    p2_bytes       <= p1_bytes;
    p2_wdata       <= p1_wdata;
  end

  // ==========================================================================
  // P2: bank-pair mux, hazard compares, operand decode
  // ==========================================================================

  logic                    p3_valid;
  logic                    p3_live;
  logic [10:0]             p3_index;
  logic                    p4_live;
  logic [10:0]             p4_index;
  logic [63:0]             result;
  logic                    history_live;
  logic [10:0]             history_index;
  logic [63:0]             history_value;

  logic [GROUPS-1:0][63:0] p2_group_data;
  logic                    p2_hit_result;
  logic                    p2_hit_history0;
  logic                    p2_hit_history1;
  logic [63:0]             p2_history_data;
  logic                    p2_use_result;
  logic                    p2_use_history;
  logic                    p2_use_memory;
  logic                    p2_write;
  logic                    p2_force;
  logic [63:0]             p2_force_value;
  logic                    p2_add_packet;
  logic [13:0]             p2_add_bytes;

  // One-hot bank-pair muxes, zero in the groups without the bank
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      p2_group_data[group] = 64'd0;
      for (int bank = 4 * group; bank < 4 * group + 4; bank++) begin
        p2_group_data[group] = p2_group_data[group] | (ctr_rd_data[bank] & {64{p2_bank_select[bank]}});
      end
    end
  end

  // A read misses the writes of the three slots ahead. When this slot reaches
  // P3, they are in the result register (now in P3), retired (now in P4) and
  // retired a cycle earlier (now in the history).
  assign p2_hit_result   = p3_live & (p2_index == p3_index);
  assign p2_hit_history0 = p4_live & (p2_index == p4_index);
  assign p2_hit_history1 = history_live & (p2_index == history_index);

  // Both history entries are picked here, youngest first, so that P3 has one
  // select of three sources ahead of its add.
  assign p2_history_data = p2_hit_history0 ? result : history_value;
  assign p2_use_result   = p2_hit_result;
  assign p2_use_history  = ~p2_hit_result & (p2_hit_history0 | p2_hit_history1);
  assign p2_use_memory   = ~p2_hit_result & ~p2_hit_history0 & ~p2_hit_history1;

  // READ and the unused op write nothing
  assign p2_write       = p2_live & (~p2_command | p2_op == CTR_OP_READ_CLEAR | p2_op == CTR_OP_WRITE);
  assign p2_force       = p2_command & (p2_op == CTR_OP_READ_CLEAR | p2_op == CTR_OP_WRITE);
  assign p2_force_value = (p2_op == CTR_OP_WRITE) ? p2_wdata : 64'd0;
  assign p2_add_packet  = ~p2_command;
  assign p2_add_bytes   = p2_command ? 14'd0 : p2_bytes;

  // P2 to P3
  logic                    p3_command;
  logic                    p3_write;
  logic                    p3_use_result;
  logic                    p3_use_history;
  logic                    p3_use_memory;
  logic [GROUPS-1:0][63:0] p3_group_data;
  logic [63:0]             p3_history_data;
  logic                    p3_force;
  logic [63:0]             p3_force_value;
  logic                    p3_add_packet;
  logic [13:0]             p3_add_bytes;

  always_ff @(posedge clk) begin
    if (rst) begin
      p3_valid <= 1'b0;
      p3_live  <= 1'b0;
      p3_write <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
      p3_live  <= p2_live;
      p3_write <= p2_write;
    end
  end

  always_ff @(posedge clk) begin
    p3_command      <= p2_command;
    p3_index        <= p2_index;
    p3_use_result   <= p2_use_result;
    p3_use_history  <= p2_use_history;
    p3_use_memory   <= p2_use_memory;
    p3_group_data   <= p2_group_data;
    p3_history_data <= p2_history_data;
    p3_force        <= p2_force;
    p3_force_value  <= p2_force_value;
    p3_add_packet   <= p2_add_packet;
    p3_add_bytes    <= p2_add_bytes;
  end

  // ==========================================================================
  // P3: final mux, bypass select, saturating add
  // ==========================================================================

  logic [63:0]            p3_memory_data;
  logic [63:0]            p3_current;
  logic [27:0]            p3_packets;
  logic [13:0]            p3_bytes_low;
  logic [21:0]            p3_bytes_high;
  logic [14:0]            p3_low_sum;
  logic [21:0]            p3_high_step;
  logic                   p3_high_full;
  logic                   p3_byte_carry;
  logic [63:0]            p3_counted;
  logic [63:0]            p3_next;
  logic [63:0]            p3_response;

  always_comb begin
    p3_memory_data = 64'd0;
    for (int group = 0; group < GROUPS; group++) begin
      p3_memory_data = p3_memory_data | p3_group_data[group];
    end
  end

  // Add loop: result register, bypass select, add, result register
  assign p3_current    = (result & {64{p3_use_result}})
                       | (p3_history_data & {64{p3_use_history}})
                       | (p3_memory_data & {64{p3_use_memory}});
  assign p3_packets    = p3_current[63:36];
  assign p3_bytes_low  = p3_current[13:0];
  assign p3_bytes_high = p3_current[35:14];

  // Bytes as carry select: the upper 22 bits step by the carry of a 14-bit add
  assign p3_low_sum    = {1'b0, p3_bytes_low} + {1'b0, p3_add_bytes};
  assign p3_byte_carry = p3_low_sum[14];
  assign p3_high_full  = &p3_bytes_high;
  assign p3_high_step  = p3_high_full ? p3_bytes_high : p3_bytes_high + 22'd1;

  always_comb begin
    if (p3_add_packet && !(&p3_packets)) begin
      p3_counted[63:36] = p3_packets + 28'd1;
    end else begin
      p3_counted[63:36] = p3_packets;
    end
    p3_counted[35:14] = p3_byte_carry ? p3_high_step : p3_bytes_high;
    p3_counted[13:0]  = (p3_byte_carry & p3_high_full) ? 14'h3FFF : p3_low_sum[13:0];
  end

  assign p3_next = p3_force ? p3_force_value : p3_counted;

  always_comb begin
    if (!p3_live) begin
      p3_response = 64'd0;
    end else if (p3_command) begin
      p3_response = p3_current;
    end else begin
      p3_response = p3_counted;
    end
  end

  // P3 to P4
  logic        p4_write;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      p4_valid      <= 1'b0;
      p4_live       <= 1'b0;
      p4_write      <= 1'b0;
      ctr_rsp_valid <= 1'b0;
    end else begin
      p4_valid      <= p3_valid;
      p4_live       <= p3_live;
      p4_write      <= p3_write;
      ctr_rsp_valid <= p3_valid & p3_command;
    end
  end

  always_ff @(posedge clk) begin
    p4_index <= p3_index;
    result   <= p3_next;
    p4_value <= p3_response;
  end

  // A copy of the result drives the macro write buses, so that their load
  // stays off the add loop. It loads only for writes.
  always_ff @(posedge clk) begin
    if (p3_write) begin
      write_data <= p3_next;
    end
  end

  assign ctr_rsp_data = p4_value;

  // ==========================================================================
  // P4: write, write history
  // ==========================================================================

  always_comb begin
    for (int bank = 0; bank < COUNTER_BANKS; bank++) begin
      ctr_wr_en[bank]   = p4_write & ~bist_busy & (p4_index[3:0] == 4'(bank));
      ctr_wr_addr[bank] = {p4_index[10], p4_index[9:4]};
      ctr_wr_data[bank] = write_data;
    end
  end

  // A READ enters the history too, with the unchanged word
  always_ff @(posedge clk) begin
    if (rst) begin
      history_live <= 1'b0;
    end else begin
      history_live <= p4_live;
    end
  end

  always_ff @(posedge clk) begin
    history_index <= p4_index;
    history_value <= result;
  end

endmodule
