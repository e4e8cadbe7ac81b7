// Shared types of the lane pipeline
package lzd_lane_pkg;

  // Item kinds from the segmenter to the output assembler
  typedef enum logic [1:0] {
    ITEM_SEGMENT = 2'd0,
    ITEM_FLUSH   = 2'd1,
    ITEM_END     = 2'd2
  } item_kind_t;

  // One block-bounded piece of output, or a marker
  typedef struct packed {
    item_kind_t   kind;
    logic [11:0]  block;
    logic [3:0]   low;
    logic [4:0]   middle;
    logic [4:0]   high;
    logic [4:0]   copy_high;
    logic [127:0] literals;
    logic [15:0]  distance;
    logic [15:0]  source;
    logic         bank_read;
    logic [31:0]  banks;
    logic         flush;
    logic         last;
    logic         error;
    logic [1:0]   cause;
  } item_t;

  // A further short LZ4 token that the parser merges into a command
  typedef struct packed {
    logic       valid;
    logic [3:0] literals;
    logic [4:0] length;
    logic [3:0] distance;
  } token_t;

  // Its lanes in the segment: literals up to middle, then copy bytes up to
  // high, at a distance under 16
  typedef struct packed {
    logic       valid;
    logic [4:0] middle;
    logic [4:0] high;
    logic [3:0] distance;
  } extra_t;

endpackage
