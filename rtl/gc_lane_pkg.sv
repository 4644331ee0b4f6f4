// ============================================================================
// gc_lane_pkg.sv : row decoder lane control encodings
// ============================================================================

package gc_lane_pkg;

  // Butterfly operations: a transform stage or add, a stage that keeps
  // the larger of its two results, the last level-3 stage, min-sum and a
  // tournament round
  typedef enum logic [2:0] {
    OP_IDLE   = 3'd0,
    OP_STAGE  = 3'd1,
    OP_FUSED  = 3'd2,
    OP_FINAL  = 3'd3,
    OP_MINSUM = 3'd4,
    OP_ROUND  = 3'd5
  } operation_t;

  // Operand sources: split reads slots i and i+8 and writes slots 2i and
  // 2i+1, even reads columns 2i and 2i+16 of the stored row and writes
  // slot 2i, odd reads columns 2i+1 and 2i+17 and writes slot 2i+1, best
  // puts the kept level-3 winner and slot 0 on butterfly 0
  typedef enum logic [1:0] {
    READ_SPLIT = 2'd0,
    READ_EVEN  = 2'd1,
    READ_ODD   = 2'd2,
    READ_BEST  = 2'd3
  } read_t;

  // Add or subtract pattern of the two adders of butterfly i: full for a
  // 16-point stage, pair and quad for vectors repeated in 2 or 4 slots,
  // choice from the 8-point decision, top from the 16-point decision
  // itself and word from the registered top v word
  typedef enum logic [2:0] {
    PATTERN_FULL   = 3'd0,
    PATTERN_PAIR   = 3'd1,
    PATTERN_QUAD   = 3'd2,
    PATTERN_CHOICE = 3'd3,
    PATTERN_SUM    = 3'd4,
    PATTERN_DIFF   = 3'd5,
    PATTERN_TOP    = 3'd6,
    PATTERN_WORD   = 3'd7
  } pattern_t;

  // Sign capture
  typedef enum logic [2:0] {
    SIGN_NONE   = 3'd0,
    SIGN_WIDE   = 3'd1,
    SIGN_NARROW = 3'd2,
    SIGN_EVEN   = 3'd3,
    SIGN_ODD    = 3'd4
  } sign_t;

  // Tournament rounds by the spacing of their input copies
  typedef enum logic [1:0] {
    ROUND_NONE  = 2'd0,
    ROUND_TWO   = 2'd1,
    ROUND_FOUR  = 2'd2,
    ROUND_EIGHT = 2'd3
  } round_t;

  // Tie rule of a round: the lower index wins a tie, which is the x
  // operand unless earlier rounds put a lower index on the y side
  typedef enum logic [1:0] {
    TIE_X            = 2'd0,
    TIE_FOUR_WIDE    = 2'd1,
    TIE_EIGHT_WIDE   = 2'd2,
    TIE_EIGHT_NARROW = 2'd3
  } tie_t;

  // Registers taking a first-order decision. Best takes the level-3
  // index of the first half, and best value its winner a step later.
  // Final takes the half and sign of the last level-3 round.
  typedef enum logic [2:0] {
    DECIDE_NONE       = 3'd0,
    DECIDE_FOUR       = 3'd1,
    DECIDE_EIGHT      = 3'd2,
    DECIDE_TOP        = 3'd3,
    DECIDE_BEST       = 3'd4,
    DECIDE_BEST_VALUE = 3'd5,
    DECIDE_FINAL      = 3'd6
  } decide_t;

  // Spectrum code capture at level 3, sums then differences
  typedef enum logic [2:0] {
    QUANTIZE_NONE      = 3'd0,
    QUANTIZE_LOW_EVEN  = 3'd1,
    QUANTIZE_LOW_ODD   = 3'd2,
    QUANTIZE_HIGH_EVEN = 3'd3,
    QUANTIZE_HIGH_ODD  = 3'd4
  } quantize_t;

  typedef struct packed {
    read_t      read;
    operation_t operation;
    pattern_t   pattern;
    sign_t      sign;
    round_t     round;
    tie_t       tie;
    decide_t    decide;
    logic       top_word;
    quantize_t  quantize;
    logic       hold;
    logic       finish;
  } control_t;

  // Every field encodes its idle value as zero
  localparam control_t CONTROL_IDLE = '0;

endpackage
