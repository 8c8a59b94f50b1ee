// -----------------------------------------------------------------------------
// dcc_pkg.sv : shared parameters and field positions
// -----------------------------------------------------------------------------

package dcc_pkg;

  // Predictor reach, CK slots
  localparam int LAT_REACH   = 34;
  localparam int LAT_MIN     = 2;
  localparam int LAT_MAX     = LAT_REACH - 2;

  // Burst kinds
  localparam logic [2:0] KIND_READ      = 3'd0;
  localparam logic [2:0] KIND_WRITE     = 3'd1;
  localparam logic [2:0] KIND_MASKED    = 3'd2;
  localparam logic [2:0] KIND_UNCHECKED = 3'd3;
  localparam logic [2:0] KIND_DROPS     = 3'd4;

  // Descriptor fields
  localparam int DESC_KIND_LSB   = 0;
  localparam int DESC_BANK_LSB   = 3;
  localparam int DESC_ROW_LSB    = 7;
  localparam int DESC_COLUMN_LSB = 21;
  localparam int DESC_EDC_LSB    = 27;
  localparam int DESC_MARKER     = 31;
  localparam int DESC_DROPS_LSB  = 32;

  // Verdict codes
  localparam logic [3:0] CODE_EMPTY       = 4'd0;
  localparam logic [3:0] CODE_READ_MATCH  = 4'd1;
  localparam logic [3:0] CODE_READ_DIFF   = 4'd2;
  localparam logic [3:0] CODE_READ_MISS   = 4'd3;
  localparam logic [3:0] CODE_WRITE_STORE = 4'd4;
  localparam logic [3:0] CODE_WRITE_OUT   = 4'd5;
  localparam logic [3:0] CODE_MASKED      = 4'd6;
  localparam logic [3:0] CODE_WRITE_EDC   = 4'd7;
  localparam logic [3:0] CODE_UNCHECKED   = 4'd8;
  localparam logic [3:0] CODE_COUNTER     = 4'd9;

  // Counters per channel
  localparam int CORE_COUNTERS = 9;
  localparam int COUNTER_WIDTH = 32;

endpackage
