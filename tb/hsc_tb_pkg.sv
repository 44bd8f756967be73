// Ortanique-HSC testbench constants
package hsc_tb_pkg;

  // register offsets
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CTRL            = 12'h004;
  localparam logic [11:0] REG_STATUS          = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS      = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE      = 12'h010;
  localparam logic [11:0] REG_TILES_IN        = 12'h014;
  localparam logic [11:0] REG_TILES_OUT       = 12'h018;
  localparam logic [11:0] REG_FRAMING_ERRORS  = 12'h01C;
  localparam logic [11:0] REG_FLAGGED_TILES   = 12'h020;
  localparam logic [11:0] REG_TILE_CYCLES_MAX = 12'h024;

  // register fields
  localparam logic [31:0] ID_VALUE           = 32'h4853_4303;
  localparam int          CTRL_ENABLE        = 0;
  localparam int          CTRL_HALT_ON_ERROR = 1;
  localparam logic [31:0] CTRL_BITS          = 32'h3;
  localparam int          STATUS_CORE_READY  = 0;
  localparam int          IRQ_TILE_DONE      = 0;
  localparam int          IRQ_FRAMING_ERROR  = 1;
  localparam int          IRQ_FLAGGED        = 2;
  localparam logic [31:0] IRQ_BITS           = 32'h7;

  // case file sizes
  localparam int INPUT_DEPTH  = 1 << 17;
  localparam int EXPECT_DEPTH = 1 << 18;
  localparam int MAX_TILES    = 2048;
  localparam int MAX_SEGMENTS = 64;

  // input word kinds
  localparam logic [1:0] KIND_BEAT    = 2'd0;
  localparam logic [1:0] KIND_MISSING = 2'd1;
  localparam logic [1:0] KIND_RESET   = 2'd2;
  localparam logic [1:0] KIND_END     = 2'd3;

  // stream formats
  localparam int TILE_BEATS        = 512;
  localparam int PACKET_BYTES_MAX  = 60;
  localparam int RESET_PULSE       = 10;

  // Drive inputs this long after a clock edge, so no input changes on an edge
  localparam real DRIVE_DELAY = 1.0;

  // block
  localparam int LANE_COUNT = 3;

  // bench limits
  localparam int     OPEN_TILES_MAX   = 8;
  localparam int     APB_WAIT_LIMIT   = 64;
  localparam longint WATCHDOG_CYCLES  = 200_000;
  localparam longint RUN_CYCLES_MAX   = 3_000_000;
  localparam int     MISMATCH_LIMIT   = 10;
  localparam longint COUNTER_LAG      = 300;

  typedef enum int {
    SOURCE_BURST,
    SOURCE_GAPS,
    SOURCE_PACED
  } source_mode_t;

  typedef enum int {
    SINK_READY,
    SINK_RANDOM,
    SINK_LONG
  } sink_mode_t;

  // Step a xorshift generator, so that runs repeat in every simulator
  // Step the xorshift generator
  // The state is passed by value and returned, because one build of the simulator lost the copy-back of an
  // inout argument and left the generator stuck.
  function automatic int unsigned next_random(input int unsigned state);
    int unsigned value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

endpackage
