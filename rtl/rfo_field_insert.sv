// ============================================================================
// rfo_field_insert.sv -- one field inserter, any byte offset
// ============================================================================

module rfo_field_insert (
  input  logic         clk,
  input  logic [63:0]  value,
  input  logic [6:0]   lane,
  input  logic [7:0]   bytes,
  output logic [511:0] field_data,
  output logic [63:0]  field_mask
);

  // --------------------------------------------------------------------------
  // P4: spread to byte lanes
  // --------------------------------------------------------------------------

  // The lane number is biased by 8, so a field that started in the previous
  // beat (lanes -7 to -1) still has a positive lane. Because 64 is a multiple
  // of 8, field byte k lands on lane byte (lane + k) mod 8 in every beat.
  logic [2:0]      rotate;
  logic [3:0]      group;
  logic [7:0][7:0] pattern;
  logic [7:0]      pattern_bytes;
  logic [63:0]     mask;

  assign rotate = lane[2:0];
  assign group  = lane[6:3];

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      logic [2:0] source;
      source           = 3'(n) - rotate;
      pattern[n]       = value[63 - 8 * source -: 8];
      pattern_bytes[n] = bytes[source];
    end
  end

  // Lane window
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      for (int n = 0; n < 8; n++) begin
        if (n >= int'(rotate)) begin
          mask[8 * g + n] = pattern_bytes[n] & (int'(group) == g + 1);
        end else begin
          mask[8 * g + n] = pattern_bytes[n] & (int'(group) == g);
        end
      end
    end
  end

  logic [63:0] pattern_q;

  always_ff @(posedge clk) begin
    pattern_q  <= pattern;
    field_mask <= mask;
  end

  // --------------------------------------------------------------------------
  // P5: masked lanes
  // --------------------------------------------------------------------------

  always_comb begin
    for (int l = 0; l < 64; l++) begin
      field_data[8 * l +: 8] = field_mask[l] ? pattern_q[8 * (l % 8) +: 8] : 8'h00;
    end
  end

endmodule
