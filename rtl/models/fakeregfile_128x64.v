// ============================================================================
// fakeregfile_128x64.v -- Simulation model of the 128x64 register file
// ============================================================================

module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  // Fault injection
  // +sram_fault=counter holds bit 41 of word 21 at zero in every copy of
  // this model, so that BIST has a fault to find. Off by default.
  reg  [63:0] fault_kind;
  reg         fault;
  wire [63:0] fault_mask;

  assign fault_mask = 64'd1 << 41;

  initial begin
    fault = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_kind))
      fault = fault_kind == "counter";
  end

  // Read port
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= memory[raddr_in];

  // Write port, bit mask high writes
  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= ((memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in))
                         & ~(fault && waddr_in == 7'd21 ? fault_mask : 64'd0);

endmodule
