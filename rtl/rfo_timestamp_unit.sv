// ============================================================================
// rfo_timestamp_unit.sv -- field insertion into the beat, P4 and P5
// ============================================================================

module rfo_timestamp_unit #(
  parameter int TS_POSITIONS = 4
) (
  input  logic                          clk,
  input  logic                          rst,

  // slot in P4
  input  logic                          p4_slot,
  input  logic                          p4_beat,
  input  logic [511:0]                  p4_data,
  input  logic [63:0]                   p4_keep,
  input  logic [63:0]                   p4_user,
  input  logic                          p4_last,
  input  logic [TS_POSITIONS-1:0][63:0] p4_field_value,
  input  logic [TS_POSITIONS-1:0][6:0]  p4_field_lane,
  input  logic [TS_POSITIONS-1:0][7:0]  p4_field_bytes,

  // slot in P5
  output logic                          p5_slot,
  output logic                          p5_valid,
  output logic [511:0]                  p5_data,
  output logic [63:0]                   p5_keep,
  output logic [63:0]                   p5_user,
  output logic                          p5_last
);

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------

  logic [511:0] beat_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      p5_slot  <= 1'b0;
      p5_valid <= 1'b0;
    end else begin
      p5_slot  <= p4_slot;
      p5_valid <= p4_slot & p4_beat;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= p4_data;
    p5_keep   <= p4_keep;
    p5_user   <= p4_user;
    p5_last   <= p4_last;
  end

  // --------------------------------------------------------------------------
  // Inserters
  // --------------------------------------------------------------------------

  logic [TS_POSITIONS-1:0][511:0] field_data;
  logic [TS_POSITIONS-1:0][63:0]  field_mask;

  for (genvar p = 0; p < TS_POSITIONS; p++) begin : g_position
    rfo_field_insert u_insert (
      .clk        (clk),
      .value      (p4_field_value[p]),
      .lane       (p4_field_lane[p]),
      .bytes      (p4_field_bytes[p]),
      .field_data (field_data[p]),
      .field_mask (field_mask[p])
    );
  end

  // --------------------------------------------------------------------------
  // P5 merge
  // --------------------------------------------------------------------------

  // The plan never places two fields on one lane, so the positions are ORed
  // without priority.
  logic [511:0] insert_data;
  logic [63:0]  insert_mask;

  always_comb begin
    insert_data = '0;
    insert_mask = '0;
    for (int p = 0; p < TS_POSITIONS; p++) begin
      insert_data = insert_data | field_data[p];
      insert_mask = insert_mask | field_mask[p];
    end
  end

  always_comb begin
    for (int l = 0; l < 64; l++) begin
      p5_data[8 * l +: 8] = insert_mask[l] ? insert_data[8 * l +: 8] : beat_data[8 * l +: 8];
    end
  end

endmodule
