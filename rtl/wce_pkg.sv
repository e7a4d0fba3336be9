// ----------------------------------------------------------------------------
// wce_pkg.sv  Sizes and shared types of the engine
// ----------------------------------------------------------------------------

package wce_pkg;

  // Slot number width, enough for 16 slots
  localparam int SLOT_BITS   = 4;

  // Frame geometry
  localparam int LINE_BEATS  = 1024;
  localparam int BEAT_BITS   = 10;
  localparam int LINE_BITS   = 12;
  localparam int COL_BITS    = 11;

  // Number formats
  localparam int VEC_BITS    = 18;
  localparam int POS_BITS    = 18;
  localparam int OFS_BITS    = 9;
  localparam int PIX_BITS    = 12;
  localparam int OUT_BITS    = 20;
  localparam int SUM_BITS    = 32;

  // Offset limit in sixteenths
  localparam int OFS_LIMIT   = 128;

  // Macro address widths
  localparam int CAT_ADDR_BITS  = 9;
  localparam int LINE_ADDR_BITS = 8;
  localparam int SUM_ADDR_BITS  = 10;

  // Memory BIST fail flags
  localparam int N_MACROS    = 11;

  // Window table entry
  typedef struct packed {
    logic                 valid;
    logic [SLOT_BITS-1:0] slot;
    logic [COL_BITS-1:0]  x0;
    logic [LINE_BITS-1:0] y0;
    logic [3:0]           fx;
    logic [3:0]           fy;
  } table_entry_t;

  // Centroid record fields
  typedef struct packed {
    logic [5:0]           period;
    logic [8:0]           index;
    logic [SLOT_BITS-1:0] slot;
    logic [20:0]          mzero;
    logic                 dropped;
    logic                 empty;
    logic                 outside;
    logic                 low;
    logic                 stream;
    logic                 overlap;
    logic                 edge_flag;
    logic                 valid;
    logic [7:0]           cy;
    logic [7:0]           cx;
  } record_t;

endpackage
