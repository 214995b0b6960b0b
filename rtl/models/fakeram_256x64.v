// ============================================================================
// fakeram_256x64.v -- Simulation model of the 256x64 single-port RAM
// ============================================================================

module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] memory [0:255];

  // Fault injection
  // +sram_fault=session holds bit 41 of word 21 at zero in every copy of
  // this model, so that BIST has a fault to find. Off by default.
  reg  [63:0] fault_kind;
  reg         fault;
  wire [63:0] fault_mask;

  assign fault_mask = 64'd1 << 41;

  initial begin
    fault = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_kind))
      fault = fault_kind == "session";
  end

  // Read or write, read data held while idle
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in & ~(fault && addr_in == 8'd21 ? fault_mask : 64'd0);
      else
        rd_out <= memory[addr_in];
    end

endmodule
