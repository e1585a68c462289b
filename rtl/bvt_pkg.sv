// ----------------------------------------------------------------------------
// bvt_pkg.sv
// Shared constants of the background vector tracker
// ----------------------------------------------------------------------------

package bvt_pkg;

  // entry layout
  localparam int ENTRY_BITS   = 32;
  localparam int VECTOR_BITS  = 11;
  localparam int ERROR_BITS   = 7;
  localparam int AGE_BITS     = 3;

  localparam logic [6:0]  ERROR_EMPTY  = 7'd127;
  localparam logic [6:0]  ERROR_MAX    = 7'd126;
  localparam logic [31:0] ENTRY_EMPTY  = 32'h0000_03F8;

  // field geometry
  localparam int ROW_BITS     = 7;
  localparam int COLUMN_BITS  = 7;
  localparam int MAX_WIDTH    = 120;
  localparam int MAX_HEIGHT   = 68;
  localparam int TAG_BITS     = 16;

  // memories
  localparam int SRAM_ADDR_BITS = 8;
  localparam int SRAM_DATA_BITS = 32;

  // header marker in the low ten bits of both header words
  localparam logic [9:0]  HEADER_MARK  = 10'h3FF;

endpackage
