// Shared types of the linker pipeline
package csl_pkg;

  localparam int SUM_COUNT = 9;
  localparam int SUM_WIDTH = 33;
  localparam int TERM_WIDTH = 24;
  localparam int ENTRY_WIDTH = 320;
  localparam int CAND_LIMIT = 512;

  typedef enum logic [2:0] {
    KIND_NORMAL = 3'd0,
    KIND_OUTSIDE = 3'd1,
    KIND_BAD = 3'd2,
    KIND_DISCARD = 3'd3,
    KIND_FULL = 3'd4
  } token_kind_t;

  typedef enum logic [1:0] {
    DROP_NONE = 2'd0,
    DROP_BUSY = 2'd1,
    DROP_RESYNC = 2'd2
  } drop_reason_t;

  // per-window configuration, captured at the window's first segment
  typedef struct packed {
    logic [35:0] weights;
    logic [8:0] min_count;
    logic [15:0] det_min;
  } config_t;

  // seg_in to seg_fit
  typedef struct packed {
    logic first;
    logic last;
    logic [7:0] window;
    token_kind_t kind;
    logic [3:0] superlayer;
    logic [12:0] azimuth;
    logic [9:0] angle;
    logic [11:0] radius;
    logic [3:0] weight;
    logic [8:0] min_count;
    logic [15:0] det_min;
  } segment_token_t;

  // seg_fit to map_link
  typedef struct packed {
    logic first;
    logic last;
    logic [7:0] window;
    token_kind_t kind;
    logic [3:0] superlayer;
    logic [6:0] bin_x;
    logic half_x;
    logic [5:0] bin_y;
    logic half_y;
    logic [SUM_COUNT*TERM_WIDTH-1:0] terms;
    logic [8:0] min_count;
    logic [15:0] det_min;
  } fit_token_t;

  // map_link to cand_accum
  typedef struct packed {
    logic first;
    logic last;
    logic [7:0] window;
    token_kind_t kind;
    logic [3:0] superlayer;
    logic [8:0] cand;
    logic open_new;
    logic [9:0] cand_count;
    logic [SUM_COUNT*TERM_WIDTH-1:0] terms;
    logic [8:0] min_count;
    logic [15:0] det_min;
  } link_token_t;

  // cand_accum to refit_drain, one per window after its last write
  typedef struct packed {
    logic [7:0] window;
    logic table_sel;
    logic [9:0] cand_count;
    drop_reason_t drop;
    logic [8:0] min_count;
    logic [15:0] det_min;
  } window_close_t;

endpackage
