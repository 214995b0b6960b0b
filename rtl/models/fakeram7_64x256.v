// ============================================================================
// fakeram7_64x256.v -- Simulation model of the 64x256 single-port RAM
// ============================================================================

module fakeram7_64x256 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [5:0]   addr_in,
  input      [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] memory [0:63];

  // Fault injection
  // +sram_fault=template holds bit 150 of word 21 at zero in every copy of
  // this model, so that BIST has a fault to find. Off by default.
  reg  [63:0]  fault_kind;
  reg          fault;
  wire [255:0] fault_mask;

  assign fault_mask = 256'd1 << 150;

  initial begin
    fault = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_kind))
      fault = fault_kind == "template";
  end

  // Read or write, read data held while idle
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in & ~(fault && addr_in == 6'd21 ? fault_mask : 256'd0);
      else
        rd_out <= memory[addr_in];
    end

endmodule
