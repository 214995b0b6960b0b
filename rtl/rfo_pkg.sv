// ============================================================================
// rfo_pkg.sv -- Readfield-OAM shared constants
// ============================================================================

package rfo_pkg;

  // Sizes
  localparam int TUNNELS          = 1024;
  localparam int COUNTER_BANKS    = 16;
  localparam int SESSIONS         = 256;
  localparam int TEMPLATES        = 64;
  localparam int MAX_LABEL_OFFSET = 24;
  localparam int SCAN_WINDOW      = 40;
  localparam int LABEL_POSITIONS  = MAX_LABEL_OFFSET + 29;
  localparam int SCAN_CHAINS      = 16;
  localparam int CMD_QUEUE_DEPTH  = 4;
  localparam int DELAY_QUEUE_DEPTH = 4;
  localparam int PROBE_QUEUE_DEPTH = 4;

  // Sideband fields of s_axis_tuser and m_axis_tuser
  localparam int TUSER_TUNNEL_LSB = 0;
  localparam int TUSER_COLOR      = 10;
  localparam int TUSER_LENGTH_LSB = 11;
  localparam int TUSER_OFFSET_LSB = 25;
  localparam int TUSER_FIRST      = 31;
  localparam int TUSER_KIND_LSB   = 32;

  localparam logic [1:0] KIND_FORWARD = 2'b00;
  localparam logic [1:0] KIND_PROBE   = 2'b01;
  localparam logic [1:0] KIND_ANSWER  = 2'b10;

  // Label stack and channel types
  localparam logic [19:0] GAL_LABEL       = 20'd13;
  localparam logic [15:0] CHANNEL_LOSS     = 16'h000A;
  localparam logic [15:0] CHANNEL_DELAY    = 16'h000C;
  localparam logic [15:0] CHANNEL_COMBINED = 16'h000D;
  localparam logic [15:0] CHANNEL_CONFIG   = 16'h7FF8;

  // Packet classes
  typedef enum logic [2:0] {
    CLASS_DATA     = 3'd0,
    CLASS_LOSS     = 3'd1,
    CLASS_DELAY    = 3'd2,
    CLASS_COMBINED = 3'd3,
    CLASS_CONFIG   = 3'd4
  } packet_class_t;

  // Minimum lengths past the message offset
  localparam int LOSS_MIN_LENGTH     = 52;
  localparam int DELAY_MIN_LENGTH    = 44;
  localparam int COMBINED_MIN_LENGTH = 76;
  localparam int CONFIG_MIN_LENGTH   = 48;

  // Field offsets from the message start
  localparam int FIELD_SESSION_BYTE = 11;
  localparam int FIELD_TS1          = 12;
  localparam int FIELD_TS2          = 20;
  localparam int FIELD_TS3          = 28;
  localparam int FIELD_TS4          = 36;
  localparam int FIELD_LOSS_C2      = 28;
  localparam int FIELD_COMBINED_C2  = 52;

  // Configuration commands
  localparam logic [7:0] CMD_READ       = 8'h01;
  localparam logic [7:0] CMD_WRITE      = 8'h02;
  localparam logic [7:0] CMD_READ_CLEAR = 8'h03;
  localparam logic [7:0] CMD_READ_WIDE  = 8'h04;
  localparam logic [7:0] CMD_WRITE_WIDE = 8'h05;
  localparam logic [7:0] CMD_FILL       = 8'h06;
  localparam logic [7:0] CMD_BIST_START = 8'h07;

  // Answer status codes
  localparam logic [7:0] STATUS_OK          = 8'd0;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'd1;
  localparam logic [7:0] STATUS_BAD_COMMAND = 8'd2;
  localparam logic [7:0] STATUS_REFUSED     = 8'd3;
  localparam logic [7:0] STATUS_BUSY        = 8'd4;

  // Address spaces
  localparam logic [7:0] SPACE_REGISTERS = 8'h00;
  localparam logic [7:0] SPACE_COUNTERS  = 8'h01;
  localparam logic [7:0] SPACE_SESSION_A = 8'h02;
  localparam logic [7:0] SPACE_SESSION_B = 8'h03;
  localparam logic [7:0] SPACE_RESULTS   = 8'h04;
  localparam logic [7:0] SPACE_TEMPLATES = 8'h05;

  // Registers
  localparam logic [23:0] REG_ID            = 24'd0;
  localparam logic [23:0] REG_CONTROL       = 24'd1;
  localparam logic [23:0] REG_BIST_STATUS   = 24'd2;
  localparam logic [23:0] REG_DROPPED       = 24'd3;
  localparam logic [23:0] REG_NOW           = 24'd4;
  localparam logic [23:0] REG_PROBES_SENT   = 24'd5;
  localparam logic [23:0] REG_BIST_FAIL_MAP = 24'd6;
  localparam logic [23:0] REG_CONFIG_SOURCE = 24'd7;
  localparam logic [23:0] REG_CONFIG_REFUSED = 24'd8;

  localparam logic [47:0] ID_PREFIX = 48'h5246_4F41_0000;

  // Counter commands
  localparam logic [1:0] CTR_OP_READ       = 2'd0;
  localparam logic [1:0] CTR_OP_READ_CLEAR = 2'd1;
  localparam logic [1:0] CTR_OP_WRITE      = 2'd2;

  // BIST controllers
  localparam int BIST_COUNTERS = 0;
  localparam int BIST_SESSIONS = 1;
  localparam int BIST_RESULTS  = 2;

endpackage
