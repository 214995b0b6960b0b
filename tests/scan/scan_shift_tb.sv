// ============================================================================
// scan_shift_tb.sv -- Shift test of the 16 scan chains
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS   = 16;
  localparam int PATTERN  = 256;
  localparam int MAX_BITS = 4096;

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [511:0]      m_axis_tdata;
  logic [63:0]       m_axis_tkeep;
  logic [63:0]       m_axis_tuser;
  logic              m_axis_tlast;
  logic              m_axis_tvalid;
  logic              s_axis_tready;
  logic              bist_done;
  logic              bist_fail;

  int          length     [CHAINS];
  bit          stream     [CHAINS][MAX_BITS];
  int          checked    [CHAINS];
  int          mismatches [CHAINS];
  int          first_bad  [CHAINS];
  int          cycles;
  int          longest;
  int          failed;
  logic [31:0] lfsr;
  string       lengths_file;

  readfield_oam dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (512'd0),
    .s_axis_tkeep  (64'd0),
    .s_axis_tuser  (64'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .tod_time      (64'd0),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_mode     (1'b0),
    .bist_start    (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // Shift clock, 4.0 ns
  initial clk = 1'b0;
  always #2.0 clk = ~clk;

  // Chain lengths
  initial begin
    int file;
    if (!$value$plusargs("lengths=%s", lengths_file)) $fatal(1, "scan_shift: no +lengths=FILE");
    file = $fopen(lengths_file, "r");
    if (file == 0) $fatal(1, "scan_shift: cannot open %s", lengths_file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d", length[chain]) != 1) $fatal(1, "scan_shift: %s holds fewer than %0d lengths", lengths_file, CHAINS);
      if (length[chain] > longest) longest = length[chain];
    end
    $fclose(file);
    cycles = longest + PATTERN;
    if (cycles > MAX_BITS) $fatal(1, "scan_shift: chains longer than %0d flops", MAX_BITS - PATTERN);
  end

  // Patterns
  // Each chain gets its own stretch of a 32-bit LFSR sequence, opened by a
  // walking one at a position set by the chain number, so a stream that turns
  // up on the wrong chain or at the wrong delay cannot match.
  initial begin
    #0.1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 32'h1d87_2b41 ^ (32'(chain + 1) * 32'h9e37_79b9);
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        if (bit_index < 2 * CHAINS) begin
          stream[chain][bit_index] = (bit_index == chain) || (bit_index == 2 * CHAINS - 1 - chain);
        end else begin
          stream[chain][bit_index] = lfsr[0];
          lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
        end
      end
    end
  end

  // Shift
  // scan_out is sampled before each new input bit, so the bit applied in cycle
  // c appears in cycle c + length, inverted when the chain is odd.
  initial begin
    rst_n     = 1'b1;
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    failed    = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain]    = 0;
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
    end
    #1.0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (stream[chain][cycle - length[chain]] ^ length[chain][0])) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end
        end
        scan_in[chain] = stream[chain][cycle];
      end
    end
    @(negedge clk);

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %2d  length %4d  %s  checked %4d  mismatches %4d%s", chain, length[chain],
               length[chain][0] ? "inverted" : "true    ", checked[chain], mismatches[chain],
               first_bad[chain] < 0 ? "" : $sformatf("  first in cycle %0d", first_bad[chain]));
      if (mismatches[chain] != 0 || checked[chain] < PATTERN) failed++;
    end
    if (failed != 0) $display("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
    else $display("scan_shift: PASS, %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
