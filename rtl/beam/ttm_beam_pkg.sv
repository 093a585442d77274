// ----------------------------------------------------------------
// ttm_beam_pkg.sv  Word kinds after the tag stage
// ----------------------------------------------------------------

package ttm_beam_pkg;

  typedef enum logic [2:0] {
    KIND_HIT       = 3'd0,
    KIND_MARKER    = 3'd1,
    KIND_NO_MARKER = 3'd3,
    KIND_RESERVED  = 3'd4,
    KIND_RESYNC    = 3'd5
  } word_kind_t;

endpackage
