// ============================================================================
// rfo_delay_unit.sv -- two-way delay from four PTP stamps
// ============================================================================

module rfo_delay_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         dly_valid,
  input  logic [7:0]   dly_session,
  input  logic [63:0]  dly_t1,
  input  logic [63:0]  dly_t2,
  input  logic [63:0]  dly_t3,
  input  logic [63:0]  dly_t4,
  input  logic         bist_busy,
  output logic         dly_drop,
  output logic         upd_valid,
  output logic [7:0]   upd_session,
  output logic [39:0]  upd_delay,
  output logic         upd_clamped,
  input  logic         upd_ready
);

  import rfo_pkg::*;

  localparam int WIDTH = 66;

  // Signed digits of 10^9: +2^30 -2^26 -2^23 +2^21 -2^18 -2^16 -2^14 +2^11 +2^9
  localparam int TERMS = 9;
  localparam int SHIFT [TERMS] = '{30, 26, 23, 21, 18, 16, 14, 11, 9};
  localparam bit MINUS [TERMS] = '{0, 1, 1, 0, 1, 1, 1, 0, 0};
  localparam int MINUS_COUNT = 5;

  // --------------------------------------------------------------------------
  // Stage 1: differences of seconds and nanoseconds
  // --------------------------------------------------------------------------

  logic               s1_valid;
  logic               s1_drop;
  logic [7:0]         s1_session;
  logic signed [32:0] s1_seconds_a;
  logic signed [32:0] s1_seconds_b;
  logic signed [32:0] s1_nanos_a;
  logic signed [32:0] s1_nanos_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= dly_valid;
    end
  end

  // Each stage's data loads only with the valid bit that enters the stage, so
  // its clock gate stays shut between responses. Nothing reads stage data
  // while its valid bit is low.
  always_ff @(posedge clk) begin
    if (dly_valid) begin
      s1_drop      <= bist_busy;
      s1_session   <= dly_session;
      s1_seconds_a <= $signed({1'b0, dly_t4[63:32]}) - $signed({1'b0, dly_t1[63:32]});
      s1_seconds_b <= $signed({1'b0, dly_t2[63:32]}) - $signed({1'b0, dly_t3[63:32]});
      s1_nanos_a   <= $signed({1'b0, dly_t4[31:0]}) - $signed({1'b0, dly_t1[31:0]});
      s1_nanos_b   <= $signed({1'b0, dly_t2[31:0]}) - $signed({1'b0, dly_t3[31:0]});
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: sums
  // --------------------------------------------------------------------------

  logic               s2_valid;
  logic               s2_drop;
  logic [7:0]         s2_session;
  logic signed [33:0] s2_seconds;
  logic signed [33:0] s2_nanos;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_drop    <= s1_drop;
      s2_session <= s1_session;
      s2_seconds <= 34'(s1_seconds_a) + 34'(s1_seconds_b);
      s2_nanos   <= 34'(s1_nanos_a) + 34'(s1_nanos_b);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: carry-save tree of seconds x 10^9 + nanoseconds
  // --------------------------------------------------------------------------

  // Negative digits enter as ones' complements, and one constant operand adds
  // the missing ones. All sums are modulo 2^66, which holds every true result.
  localparam int OPERANDS = TERMS + 2;

  logic [WIDTH-1:0] seconds_wide;
  logic [WIDTH-1:0] operand [OPERANDS];

  always_comb begin
    seconds_wide = WIDTH'(s2_seconds);
    for (int i = 0; i < TERMS; i++) begin
      if (MINUS[i]) begin
        operand[i] = ~(seconds_wide << SHIFT[i]);
      end else begin
        operand[i] = seconds_wide << SHIFT[i];
      end
    end
    operand[TERMS]     = WIDTH'(s2_nanos);
    operand[TERMS + 1] = WIDTH'(MINUS_COUNT);
  end

  function automatic logic [WIDTH-1:0] carry_of(input logic [WIDTH-1:0] a,
                                                input logic [WIDTH-1:0] b,
                                                input logic [WIDTH-1:0] c);
    carry_of = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // 11 -> 8 -> 6 -> 4 -> 3 -> 2
  logic [WIDTH-1:0] level1 [8];
  logic [WIDTH-1:0] level2 [6];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [3];
  logic [WIDTH-1:0] level5 [2];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      level1[2*i]     = operand[3*i] ^ operand[3*i+1] ^ operand[3*i+2];
      level1[2*i + 1] = carry_of(operand[3*i], operand[3*i+1], operand[3*i+2]);
    end
    level1[6] = operand[9];
    level1[7] = operand[10];

    for (int i = 0; i < 2; i++) begin
      level2[2*i]     = level1[3*i] ^ level1[3*i+1] ^ level1[3*i+2];
      level2[2*i + 1] = carry_of(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    level2[4] = level1[6];
    level2[5] = level1[7];

    for (int i = 0; i < 2; i++) begin
      level3[2*i]     = level2[3*i] ^ level2[3*i+1] ^ level2[3*i+2];
      level3[2*i + 1] = carry_of(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end

    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = carry_of(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    level5[0] = level4[0] ^ level4[1] ^ level4[2];
    level5[1] = carry_of(level4[0], level4[1], level4[2]);
  end

  logic             s3_valid;
  logic             s3_drop;
  logic [7:0]       s3_session;
  logic [WIDTH-1:0] s3_sum;
  logic [WIDTH-1:0] s3_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_drop    <= s2_drop;
      s3_session <= s2_session;
      s3_sum     <= level5[0];
      s3_carry   <= level5[1];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: final add, low half
  // --------------------------------------------------------------------------

  // The 66-bit carry-propagate add is split over two stages, because one
  // stage of it came within a few picoseconds of the period at placement.
  localparam int LOW = 33;

  logic                  s4_valid;
  logic                  s4_drop;
  logic [7:0]            s4_session;
  logic [LOW:0]          s4_low;
  logic [WIDTH-LOW-1:0]  s4_sum_high;
  logic [WIDTH-LOW-1:0]  s4_carry_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_drop       <= s3_drop;
      s4_session    <= s3_session;
      s4_low        <= (LOW + 1)'(s3_sum[LOW-1:0]) + (LOW + 1)'(s3_carry[LOW-1:0]);
      s4_sum_high   <= s3_sum[WIDTH-1:LOW];
      s4_carry_high <= s3_carry[WIDTH-1:LOW];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: final add, high half
  // --------------------------------------------------------------------------

  logic             s5_valid;
  logic             s5_drop;
  logic [7:0]       s5_session;
  logic [WIDTH-1:0] s5_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_drop    <= s4_drop;
      s5_session <= s4_session;
      s5_delay   <= {s4_sum_high + s4_carry_high + (WIDTH - LOW)'(s4_low[LOW]), s4_low[LOW-1:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Stage 6: clamp and queue
  // --------------------------------------------------------------------------

  logic        negative;
  logic        too_large;
  logic [39:0] clamped_delay;

  always_comb begin
    negative  = s5_delay[WIDTH-1];
    too_large = |s5_delay[WIDTH-2:40];
    if (negative) begin
      clamped_delay = '0;
    end else if (too_large) begin
      clamped_delay = '1;
    end else begin
      clamped_delay = s5_delay[39:0];
    end
  end

  // The response drops when the result store was under BIST as it arrived,
  // or when the queue is full as it leaves the pipeline. Both are decided
  // here, so at most one drop is counted per cycle.
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [2:0] count;
  logic       push;
  logic       pop;
  logic [7:0]  queue_session [DELAY_QUEUE_DEPTH];
  logic [39:0] queue_delay   [DELAY_QUEUE_DEPTH];
  logic        queue_clamped [DELAY_QUEUE_DEPTH];

  assign pop  = upd_valid && upd_ready;
  assign push = s5_valid && !s5_drop && (count < 3'(DELAY_QUEUE_DEPTH) || pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      dly_drop      <= 1'b0;
    end else begin
      dly_drop <= s5_valid && !push;
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_session[write_pointer] <= s5_session;
      queue_delay[write_pointer]   <= clamped_delay;
      queue_clamped[write_pointer] <= negative;
    end
  end

  // Entries wait while the result store is under BIST
  assign upd_valid   = count != 3'd0 && !bist_busy;
  assign upd_session = queue_session[read_pointer];
  assign upd_delay   = queue_delay[read_pointer];
  assign upd_clamped = queue_clamped[read_pointer];

endmodule
