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
  // +sram_fault=NAMES holds bit 41 of word 21 at zero in the macro below each
  // instance named in NAMES, a comma-separated list such as
  // u_counter_bank_5,u_result, so that BIST has a fault to find. Off by
  // default. The path from %m is split at '.', '/', '\' and space, because a
  // netlist names the macro by one escaped identifier such as
  // \u_memories/u_counter_bank_5/u_macro.
  reg  [1023:0] fault_names;
  reg  [1279:0] instance_path;
  reg           fault;
  wire [63:0]   fault_mask;

  assign fault_mask = 64'd1 << 41;

  // Name is an entry of the list
  function listed;
    input [255:0]  name;
    input [1023:0] list;
    reg   [1031:0] text;
    reg   [255:0]  entry;
    reg   [7:0]    character;
    integer        i;
    begin
      listed = 1'b0;
      text = {list, 8'd0};
      entry = 256'd0;
      for (i = 128; i >= 0; i = i - 1) begin
        character = text[8 * i +: 8];
        if (character == 8'd0 || character == ",") begin
          if (entry != 256'd0 && entry == name)
            listed = 1'b1;
          entry = 256'd0;
        end else
          entry = {entry[247:0], character};
      end
    end
  endfunction

  // Some segment of path is listed
  function path_listed;
    input [1279:0] path;
    input [1023:0] list;
    reg   [1287:0] text;
    reg   [255:0]  segment;
    reg   [7:0]    character;
    integer        i;
    begin
      path_listed = 1'b0;
      text = {path, 8'd0};
      segment = 256'd0;
      for (i = 160; i >= 0; i = i - 1) begin
        character = text[8 * i +: 8];
        if (character == 8'd0 || character == "." || character == "/" || character == "\\"
            || character == " ") begin
          if (segment != 256'd0 && listed(segment, list))
            path_listed = 1'b1;
          segment = 256'd0;
        end else
          segment = {segment[247:0], character};
      end
    end
  endfunction

  initial begin
    fault = 1'b0;
    $sformat(instance_path, "%m");
    if ($value$plusargs("sram_fault=%s", fault_names))
      fault = path_listed(instance_path, fault_names);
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
