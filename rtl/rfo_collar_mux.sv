// ============================================================================
// rfo_collar_mux.sv -- Collar 2:1 mux, one AO22 per bit
// ============================================================================

module rfo_collar_mux #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] primary,
  input  logic [WIDTH-1:0] alternate,
  output logic [WIDTH-1:0] result
);

  logic select_n;

  // Shared select complement
  assign select_n = ~select;

  // Mux cells
  // The AO22 is instantiated by hand because synthesis otherwise builds some
  // of these muxes as an inverter and an OAI22, two cells in the data path.
  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    AO22x1_ASAP7_75t_R u_cell (
      .A1 (alternate[index]),
      .A2 (select),
      .B1 (primary[index]),
      .B2 (select_n),
      .Y  (result[index])
    );
  end

endmodule
