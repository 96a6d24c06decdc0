package gss_pkg;

  // sizing
  localparam int FIT_LANES = 2;
  localparam int COLLECTORS = 4;

  // closed event, as queued between the linker and the fitter or reporter
  typedef struct packed {
    logic [15:0] track;
    logic [15:0] angle;
    logic [2:0]  rows;
    logic        clipped;
    logic [39:0] pointers;
  } event_t;

  // detector to linker queue entry: a row or a track marker
  typedef struct packed {
    logic        marker;
    logic [15:0] value;
    logic [7:0]  pointer;
    logic        clipped;
    logic        flush;
    logic        gap;
    logic [3:0]  bin_shift;
    logic [2:0]  tolerance;
  } link_entry_t;

  // register offsets
  localparam logic [11:0] REG_CAPABILITY      = 12'h000;
  localparam logic [11:0] REG_CONTROL         = 12'h004;
  localparam logic [11:0] REG_STATUS          = 12'h008;
  localparam logic [11:0] REG_DETECT_CONFIG   = 12'h010;
  localparam logic [11:0] REG_PEAK_THRESHOLD  = 12'h014;
  localparam logic [11:0] REG_FIT_SHAPE       = 12'h018;
  localparam logic [11:0] REG_CAL_FLOOR       = 12'h01C;
  localparam logic [11:0] REG_CAL_TURN_TRACKS = 12'h020;
  localparam logic [11:0] REG_DROP_COUNT      = 12'h030;
  localparam logic [11:0] REG_CAL_UPDATES     = 12'h034;
  localparam logic [11:0] REG_CAL_ERRORS      = 12'h038;
  localparam logic [11:0] REG_CAL_TIMEOUTS    = 12'h03C;
  localparam logic [11:0] REG_EVENT_COUNT     = 12'h040;
  localparam logic [11:0] REG_FIT_CYCLES_MAX  = 12'h044;
  localparam logic [11:0] REG_COLLECTOR_BASE  = 12'h100;

endpackage
