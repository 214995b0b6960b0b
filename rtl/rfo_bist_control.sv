// ============================================================================
// rfo_bist_control.sv -- BIST start and pin status
// ============================================================================

module rfo_bist_control (
  input  logic       clk,
  input  logic       rst,
  input  logic       bist_mode,
  input  logic       bist_start,
  input  logic       probe_enable,
  input  logic       bist_cfg_start,
  input  logic [2:0] bist_cfg_mask,
  input  logic [2:0] controller_busy,
  input  logic [2:0] controller_done,
  input  logic [2:0] controller_fail,
  input  logic       config_idle,
  output logic       pin_hold,
  output logic [2:0] controller_start,
  output logic       bist_done_pin,
  output logic       bist_fail_pin
);

  logic       mode_pin;
  logic       start_pin;
  logic       start_pin_previous;
  logic       pin_edge;
  logic       pin_waiting;
  logic       pin_request;
  logic [2:0] config_request;
  logic       any_busy;
  logic [2:0] run_mask;

  // Pin registers
  // Not reset, so a pin held high through reset gives no edge afterwards.
  always_ff @(posedge clk) begin
    mode_pin           <= bist_mode;
    start_pin          <= bist_start;
    start_pin_previous <= start_pin;
  end

  // Start requests
  // A pin start waits while a configuration command accesses a memory, so
  // that the command's access never meets the run. From the edge to the
  // start, pin_hold answers new memory commands BUSY and refuses BIST_START.
  assign any_busy       = |controller_busy;
  assign pin_edge       = start_pin & ~start_pin_previous;
  assign pin_request    = mode_pin & (pin_edge | pin_waiting) & ~probe_enable & ~any_busy;
  assign pin_hold       = pin_request;
  assign config_request = (bist_cfg_mask == 3'b000) ? 3'b111 : bist_cfg_mask;

  always_comb begin
    controller_start = 3'b000;
    if (!any_busy) begin
      controller_start = ({3{pin_request & config_idle}} | ({3{bist_cfg_start}} & config_request));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_waiting <= 1'b0;
    end else begin
      pin_waiting <= pin_request & ~config_idle;
    end
  end

  // Controllers of the last run
  always_ff @(posedge clk) begin
    if (rst) begin
      run_mask <= 3'b000;
    end else if (controller_start != 3'b000) begin
      run_mask <= controller_start;
    end
  end

  // Pin status
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_done_pin <= 1'b0;
      bist_fail_pin <= 1'b0;
    end else begin
      bist_done_pin <= (run_mask != 3'b000) & (&(controller_done | ~run_mask));
      bist_fail_pin <= |(controller_fail & run_mask);
    end
  end

endmodule
