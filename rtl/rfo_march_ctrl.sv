// ============================================================================
// rfo_march_ctrl.sv -- March C- controller for one macro group
// ============================================================================

module rfo_march_ctrl #(
  parameter int                      MACROS      = 1,
  parameter int                      WORDS       = 256,
  parameter int                      WIDTH       = 64,
  parameter bit                      TWO_PORT    = 1'b0,
  parameter logic [MACROS-1:0][15:0] MACRO_WORDS = {MACROS{16'(WORDS)}},
  parameter logic [MACROS-1:0][15:0] MACRO_WIDTH = {MACROS{16'(WIDTH)}}
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_mode,
  input  logic                         start,
  output logic                         busy,
  output logic                         done,
  output logic                         fail,
  output logic [MACROS-1:0]            fail_map,
  output logic [MACROS-1:0]            read_enable,
  output logic [$clog2(WORDS)-1:0]     read_address,
  output logic [MACROS-1:0]            write_enable,
  output logic [$clog2(WORDS)-1:0]     write_address,
  output logic                         write_value,
  input  logic [MACROS-1:0][WIDTH-1:0] read_data
);

  localparam int                      ADDRESS_BITS = $clog2(WORDS);
  localparam logic [ADDRESS_BITS-1:0] LAST_ADDRESS = ADDRESS_BITS'(WORDS - 1);
  localparam logic [2:0]              LAST_ELEMENT = 3'd5;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic                    running;
  logic [2:0]              element;
  logic [ADDRESS_BITS-1:0] address;
  logic [ADDRESS_BITS-1:0] previous_address;
  logic                    second;
  logic                    read_issued;
  logic [2:0]              tail;

  logic                    element_reads;
  logic                    element_writes;
  logic                    element_pairs;
  logic                    element_down;
  logic                    next_down;
  logic                    element_read_value;
  logic                    element_write_value;
  logic                    last_address;
  logic                    issue_read;
  logic                    issue_write;
  logic [ADDRESS_BITS-1:0] issue_write_address;
  logic                    advance;
  logic                    element_end;
  logic                    second_next;

  // Element decode
  always_comb begin
    element_reads       = element != 3'd0;
    element_writes      = element != LAST_ELEMENT;
    element_pairs       = element_reads & element_writes;
    element_down        = (element == 3'd3) | (element == 3'd4);
    next_down           = (element == 3'd2) | (element == 3'd3);
    element_read_value  = (element == 3'd2) | (element == 3'd4);
    element_write_value = (element == 3'd1) | (element == 3'd3);
    last_address        = element_down ? (address == '0) : (address == LAST_ADDRESS);
  end

  // Operations of this cycle
  // With two ports the write of a pair trails its read by one cycle and goes
  // to the word read one cycle earlier, so no word is read and written on the
  // same edge. A pair element then ends with one drain cycle (second high)
  // that retires its last write before the next element reads that word.
  always_comb begin
    if (TWO_PORT) begin
      issue_read          = running & element_reads & ~second;
      issue_write         = running & (~element_reads | (element_writes & read_issued));
      issue_write_address = element_reads ? previous_address : address;
      advance             = running & ~second;
      element_end         = second | (advance & last_address & ~element_pairs);
      second_next         = advance & last_address & element_pairs;
    end else begin
      issue_read          = running & element_reads & ~second;
      issue_write         = running & element_writes & (second | ~element_reads);
      issue_write_address = address;
      advance             = running & (second | ~element_pairs);
      element_end         = advance & last_address;
      second_next         = running & element_pairs & ~second;
    end
  end

  // Sequencer state
  always_ff @(posedge clk) begin
    if (rst) begin
      running     <= 1'b0;
      busy        <= 1'b0;
      done        <= 1'b0;
      element     <= 3'd0;
      second      <= 1'b0;
      read_issued <= 1'b0;
      tail        <= 3'd0;
    end else begin
      read_issued <= issue_read;
      tail        <= {tail[1:0], element_end & (element == LAST_ELEMENT)};

      if (start & ~busy) begin
        running <= 1'b1;
        busy    <= 1'b1;
        done    <= 1'b0;
        element <= 3'd0;
        second  <= 1'b0;
      end else begin
        second <= second_next;

        if (element_end) begin
          element <= element + 3'd1;
        end

        if (element_end & (element == LAST_ELEMENT)) begin
          running <= 1'b0;
        end

        if (tail[2]) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Address counter
  // The delayed address takes the enable of the macro-side registers below,
  // so that they share one clock gate.
  always_ff @(posedge clk) begin
    if (start | busy) begin
      previous_address <= address;
    end

    if (start & ~busy) begin
      address <= '0;
    end else if (element_end) begin
      address <= next_down ? LAST_ADDRESS : '0;
    end else if (advance & ~last_address) begin
      address <= element_down ? address - 1'b1 : address + 1'b1;
    end
  end

  // ==========================================================================
  // Macro side
  // ==========================================================================

  logic [MACROS-1:0] read_active;
  logic [MACROS-1:0] write_active;
  logic              read_expect;

  // Short macros sit out the addresses above their own size.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_active  <= '0;
      write_active <= '0;
    end else if (busy) begin
      for (int m = 0; m < MACROS; m++) begin
        read_active[m]  <= issue_read & (16'(address) < MACRO_WORDS[m]);
        write_active[m] <= issue_write & (16'(issue_write_address) < MACRO_WORDS[m]);
      end
    end
  end

  // Loaded on the start edge as well, because the collars pass these to the
  // macros from the first busy cycle on.
  always_ff @(posedge clk) begin
    if (start | busy) begin
      read_address  <= address;
      write_address <= issue_write_address;
      write_value   <= element_write_value;
      read_expect   <= element_read_value;
    end
  end

  // Enables are held off in scan mode.
  assign read_enable  = read_active & {MACROS{~scan_mode}};
  assign write_enable = write_active & {MACROS{~scan_mode}};

  // ==========================================================================
  // Compare
  // ==========================================================================

  logic [MACROS-1:0] check;
  logic              check_expect;
  logic [MACROS-1:0] mismatch;

  always_ff @(posedge clk) begin
    if (rst) begin
      check <= '0;
    end else if (busy) begin
      check <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (busy) begin
      check_expect <= read_expect;
    end
  end

  // Per macro compare against solid data
  for (genvar m = 0; m < MACROS; m++) begin : g_compare
    localparam int BITS = int'(MACRO_WIDTH[m]);

    always_ff @(posedge clk) begin
      if (rst) begin
        mismatch[m] <= 1'b0;
      end else if (busy) begin
        mismatch[m] <= check[m] & ~scan_mode & (|(read_data[m][BITS-1:0] ^ {BITS{check_expect}}));
      end
    end
  end

  // Sticky fail per macro, cleared by a start
  always_ff @(posedge clk) begin
    if (rst) begin
      fail_map <= '0;
    end else if (start & ~busy) begin
      fail_map <= '0;
    end else if (busy) begin
      fail_map <= fail_map | mismatch;
    end
  end

  assign fail = |fail_map;

endmodule
