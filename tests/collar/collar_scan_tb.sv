// ============================================================================
// collar_scan_tb.sv -- Counter bank collar in test mode
// ============================================================================

module collar_scan_tb;

  logic        clk;
  logic        scan_mode;
  logic        rd_en;
  logic [6:0]  rd_addr;
  logic [63:0] rd_data;
  logic        wr_en;
  logic [6:0]  wr_addr;
  logic [63:0] wr_data;
  logic [63:0] bist_rd_data;
  logic [63:0] expected;
  int          errors;

  rfo_sram_counter_bank dut (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .wr_en         (wr_en),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .bist_busy     (1'b0),
    .bist_rd_en    (1'b0),
    .bist_rd_addr  (7'd0),
    .bist_wr_en    (1'b0),
    .bist_wr_addr  (7'd0),
    .bist_wr_value (1'b0),
    .bist_rd_data  (bist_rd_data)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Functional write and read back
  task automatic write_word(input logic [6:0] address, input logic [63:0] value);
    @(negedge clk);
    wr_en   = 1'b1;
    wr_addr = address;
    wr_data = value;
    @(negedge clk);
    wr_en   = 1'b0;
  endtask

  task automatic read_word(input logic [6:0] address, output logic [63:0] value);
    @(negedge clk);
    rd_en   = 1'b1;
    rd_addr = address;
    @(negedge clk);
    rd_en   = 1'b0;
    value   = rd_data;
  endtask

  initial begin
    logic [63:0] value;
    errors    = 0;
    scan_mode = 1'b0;
    rd_en     = 1'b0;
    wr_en     = 1'b0;
    rd_addr   = '0;
    wr_addr   = '0;
    wr_data   = '0;

    write_word(7'd5, 64'h0123_4567_89ab_cdef);

    // Test mode: the bypass must carry the collar's functional legs with the
    // address and enables folded in, and the macro must stay untouched.
    @(negedge clk);
    scan_mode = 1'b1;
    for (int trial = 0; trial < 400; trial++) begin
      rd_en   = 1'($urandom);
      wr_en   = 1'($urandom);
      rd_addr = 7'($urandom);
      wr_addr = 7'($urandom);
      wr_data = {$urandom, $urandom};
      #1;
      expected = wr_data ^ 64'({rd_en, wr_en, rd_addr, wr_addr});
      if (rd_data !== expected) begin
        errors++;
        if (errors < 5) begin
          $display("ERROR trial %0d: bypass %h, expected %h", trial, rd_data, expected);
        end
      end
      @(negedge clk);
    end
    scan_mode = 1'b0;
    rd_en     = 1'b0;
    wr_en     = 1'b0;

    read_word(7'd5, value);
    if (value !== 64'h0123_4567_89ab_cdef) begin
      errors++;
      $display("ERROR word 5 changed in test mode: %h", value);
    end

    if (errors == 0) begin
      $display("collar_scan: PASS");
    end else begin
      $display("collar_scan: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
