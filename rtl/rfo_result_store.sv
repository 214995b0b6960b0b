// ============================================================================
// rfo_result_store.sv -- per-session delay results, read-modify-write
// ============================================================================

module rfo_result_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         upd_valid,
  input  logic [7:0]   upd_session,
  input  logic [39:0]  upd_delay,
  input  logic         upd_clamped,
  output logic         upd_ready,
  input  logic         rs_cmd_valid,
  input  logic [1:0]   rs_cmd_op,
  input  logic [7:0]   rs_cmd_index,
  input  logic [127:0] rs_cmd_wdata,
  input  logic [1:0]   rs_cmd_wmask,
  output logic         rs_cmd_done,
  output logic [127:0] rs_cmd_rdata,
  output logic         res_en,
  output logic         res_we,
  output logic [7:0]   res_addr,
  output logic [127:0] res_wdata,
  input  logic [127:0] res_rdata
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_FILL  = 2'd2;

  // Every access except a fill is a read-modify-write: read in cycle k, data
  // registered at the end of k+1, write in k+2. A read may only start in a
  // cycle without a write, which gives two reads then two writes.

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------

  logic         s1_valid;
  logic         s1_command;
  logic [7:0]   s1_index;
  logic [39:0]  s1_delay;
  logic         s1_clamped;

  logic         s2_valid;
  logic         s2_command;
  logic [7:0]   s2_index;
  logic [39:0]  s2_delay;
  logic         s2_clamped;
  logic [127:0] s2_entry;

  logic         command_started;
  logic         command_pending;
  logic         command_fill;
  logic [7:0]   fill_index;

  logic         s2_writes;
  logic         start_command;
  logic         fill_write;
  logic         start_update;
  logic [127:0] new_entry;

  assign command_pending = rs_cmd_valid && !command_started;
  assign command_fill    = rs_cmd_op == OP_FILL;
  assign s2_writes       = s2_valid && (!s2_command || rs_cmd_op == OP_WRITE);

  assign fill_write    = !s2_writes && command_pending && command_fill;
  assign start_command = !s2_writes && command_pending && !command_fill;
  assign upd_ready     = !s2_writes && !command_pending;
  assign start_update  = upd_ready && upd_valid;

  always_comb begin
    res_en    = 1'b0;
    res_we    = 1'b0;
    res_addr  = s2_index;
    res_wdata = new_entry;
    if (s2_writes) begin
      res_en = 1'b1;
      res_we = 1'b1;
    end else if (fill_write) begin
      res_en    = 1'b1;
      res_we    = 1'b1;
      res_addr  = fill_index;
      res_wdata = '0;
    end else if (start_command) begin
      res_en   = 1'b1;
      res_addr = rs_cmd_index;
    end else if (start_update) begin
      res_en   = 1'b1;
      res_addr = upd_session;
    end
  end

  // --------------------------------------------------------------------------
  // Read and data stages
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= start_command || start_update;
      s2_valid <= s1_valid;
    end
  end

  // No load enable here. The macro address and write data come from s2 in
  // idle cycles too, so holding these would change the macro pins.
  always_ff @(posedge clk) begin
    s1_command <= start_command;
    s1_index   <= start_command ? rs_cmd_index : upd_session;
    s1_delay   <= upd_delay;
    s1_clamped <= upd_clamped;
    s2_command <= s1_command;
    s2_index   <= s1_index;
    s2_delay   <= s1_delay;
    s2_clamped <= s1_clamped;
    s2_entry   <= res_rdata;
  end

  // --------------------------------------------------------------------------
  // Forwarding
  // --------------------------------------------------------------------------

  // A read in cycle k misses a write in k+1, the write of the access just
  // ahead (or a fill word). That write is kept for one cycle and replaces
  // the read data when the index matches. Index and entry load only with a
  // write, because the compare ignores them while last_write_valid is low.
  logic         last_write_valid;
  logic [7:0]   last_write_index;
  logic [127:0] last_write_entry;
  logic [127:0] old_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_write_valid <= 1'b0;
    end else begin
      last_write_valid <= res_en && res_we;
    end
  end

  always_ff @(posedge clk) begin
    if (res_en && res_we) begin
      last_write_index <= res_addr;
      last_write_entry <= res_wdata;
    end
  end

  assign old_entry = (last_write_valid && last_write_index == s2_index) ? last_write_entry : s2_entry;

  // --------------------------------------------------------------------------
  // Update rule
  // --------------------------------------------------------------------------

  logic [39:0] old_minimum;
  logic [39:0] old_maximum;
  logic        old_valid;
  logic        old_clamped;
  logic [5:0]  old_count;
  logic [39:0] updated_minimum;
  logic [39:0] updated_maximum;
  logic [5:0]  updated_count;
  logic [127:0] updated_entry;
  logic [127:0] written_entry;

  assign old_minimum = old_entry[79:40];
  assign old_maximum = old_entry[119:80];
  assign old_valid   = old_entry[120];
  assign old_clamped = old_entry[121];
  assign old_count   = old_entry[127:122];

  always_comb begin
    if (!old_valid) begin
      updated_minimum = s2_delay;
      updated_maximum = s2_delay;
      updated_count   = 6'd1;
    end else begin
      updated_minimum = (s2_delay < old_minimum) ? s2_delay : old_minimum;
      updated_maximum = (s2_delay > old_maximum) ? s2_delay : old_maximum;
      updated_count   = (old_count == 6'd63) ? old_count : old_count + 6'd1;
    end
    updated_entry = {updated_count, old_clamped || s2_clamped, 1'b1, updated_maximum, updated_minimum, s2_delay};
  end

  always_comb begin
    written_entry = old_entry;
    if (rs_cmd_wmask[0]) begin
      written_entry[63:0] = rs_cmd_wdata[63:0];
    end
    if (rs_cmd_wmask[1]) begin
      written_entry[127:64] = rs_cmd_wdata[127:64];
    end
  end

  assign new_entry = s2_command ? written_entry : updated_entry;

  // --------------------------------------------------------------------------
  // Command completion
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      command_started <= 1'b0;
      fill_index      <= '0;
      rs_cmd_done     <= 1'b0;
    end else begin
      rs_cmd_done <= 1'b0;
      if (start_command) begin
        command_started <= 1'b1;
      end
      if (fill_write) begin
        fill_index <= fill_index + 8'd1;
        if (fill_index == 8'd255) begin
          command_started <= 1'b1;
          rs_cmd_done     <= 1'b1;
        end
      end
      if (s2_valid && s2_command) begin
        rs_cmd_done <= 1'b1;
      end
      if (rs_cmd_done) begin
        command_started <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid && s2_command) begin
      rs_cmd_rdata <= old_entry;
    end
  end

endmodule
