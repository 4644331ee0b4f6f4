// ============================================================================
// gc_lane.sv : row decoder lane, Plotkin min-sum and transform
// ============================================================================

module gc_lane (
  input  logic         clk,
  input  logic         rst_n,

  // Row from the feed, valid in the start cycle only
  input  logic         start,
  input  logic [1:0]   level,
  input  logic [6:0]   row,
  input  logic [127:0] llr,

  // Decoded row
  output logic         done,
  output logic [6:0]   done_row,
  output logic [9:0]   label,
  output logic [127:0] spectrum_code,
  output logic         busy
);

  import gc_lane_pkg::*;

  // Butterfly i reads slots i and i+8 and writes slots 2i and 2i+1, one
  // constant-geometry transform stage. A vector of 8, 4 or 2 values sits
  // in the workspace repeated, value j in slots 2j, 4j or 8j onwards, so
  // that the same wiring serves every size. Each first-order decision ends
  // in a tournament that settles the index bits from the lowest one up,
  // which gives the smallest index on equal magnitudes.

  // ------------------------------------------------------------------------
  // Schedule
  // ------------------------------------------------------------------------

  function automatic control_t step_control(
    input read_t      read,
    input operation_t operation,
    input pattern_t   pattern
  );
    control_t value;
    value           = CONTROL_IDLE;
    value.read      = read;
    value.operation = operation;
    value.pattern   = pattern;
    return value;
  endfunction

  function automatic control_t minsum_step(input sign_t sign);
    control_t value;
    value      = step_control(READ_SPLIT, OP_MINSUM, PATTERN_FULL);
    value.sign = sign;
    return value;
  endfunction

  function automatic control_t round_step(input round_t round, input tie_t tie, input decide_t decide);
    control_t value;
    value        = step_control(READ_SPLIT, OP_ROUND, PATTERN_FULL);
    value.round  = round;
    value.tie    = tie;
    value.decide = decide;
    return value;
  endfunction

  // Last stage sums for their codes, the workspace left as it is
  function automatic control_t quantize_step(input quantize_t quantize);
    control_t value;
    value          = step_control(READ_SPLIT, OP_STAGE, PATTERN_SUM);
    value.quantize = quantize;
    value.hold     = 1'b1;
    return value;
  endfunction

  function automatic control_t schedule(input logic [1:0] row_level, input logic [4:0] step_index);
    control_t value;
    value = CONTROL_IDLE;
    case (row_level)

      // RM(4,5): three splits down to one 4-point decision
      2'd0: begin
        case (step_index)
          5'd1:  value = step_control(READ_EVEN, OP_MINSUM, PATTERN_FULL);
          5'd2:  value = step_control(READ_ODD, OP_MINSUM, PATTERN_FULL);
          5'd3:  value = minsum_step(SIGN_WIDE);
          5'd4:  value = minsum_step(SIGN_NARROW);
          5'd5:  value = step_control(READ_SPLIT, OP_STAGE, PATTERN_QUAD);
          5'd6:  value = step_control(READ_SPLIT, OP_FUSED, PATTERN_FULL);
          5'd7:  value = round_step(ROUND_EIGHT, TIE_X, DECIDE_FOUR);
          5'd8:  value.top_word = 1'b1;
          5'd9: begin
            value      = step_control(READ_EVEN, OP_STAGE, PATTERN_WORD);
            value.sign = SIGN_EVEN;
          end
          5'd10: begin
            value      = step_control(READ_ODD, OP_STAGE, PATTERN_WORD);
            value.sign = SIGN_ODD;
          end
          5'd11: value.finish = 1'b1;
          default: value = CONTROL_IDLE;
        endcase
      end

      // RM(3,5): an RM(2,4) branch, then an RM(3,4) branch
      2'd1: begin
        case (step_index)
          5'd1:  value = step_control(READ_EVEN, OP_MINSUM, PATTERN_FULL);
          5'd2:  value = step_control(READ_ODD, OP_MINSUM, PATTERN_FULL);
          5'd3:  value = minsum_step(SIGN_NONE);
          5'd4:  value = step_control(READ_SPLIT, OP_STAGE, PATTERN_PAIR);
          5'd5:  value = step_control(READ_SPLIT, OP_STAGE, PATTERN_PAIR);
          5'd6:  value = step_control(READ_SPLIT, OP_FUSED, PATTERN_FULL);
          5'd7:  value = round_step(ROUND_FOUR, TIE_X, DECIDE_NONE);
          5'd8:  value = round_step(ROUND_EIGHT, TIE_EIGHT_NARROW, DECIDE_EIGHT);
          5'd9:  value = step_control(READ_EVEN, OP_MINSUM, PATTERN_FULL);
          5'd10: value = step_control(READ_ODD, OP_MINSUM, PATTERN_FULL);
          5'd11: value = step_control(READ_SPLIT, OP_STAGE, PATTERN_CHOICE);
          5'd12: value = minsum_step(SIGN_NARROW);
          5'd13: value = step_control(READ_SPLIT, OP_STAGE, PATTERN_QUAD);
          5'd14: value = step_control(READ_SPLIT, OP_FUSED, PATTERN_FULL);
          5'd15: value = round_step(ROUND_EIGHT, TIE_X, DECIDE_FOUR);
          5'd16: value.top_word = 1'b1;
          5'd17: value = step_control(READ_EVEN, OP_STAGE, PATTERN_WORD);
          5'd18: value = step_control(READ_ODD, OP_STAGE, PATTERN_WORD);
          5'd19: value = minsum_step(SIGN_WIDE);
          5'd20: value = minsum_step(SIGN_NARROW);
          5'd21: value = step_control(READ_SPLIT, OP_STAGE, PATTERN_QUAD);
          5'd22: value = step_control(READ_SPLIT, OP_FUSED, PATTERN_FULL);
          5'd23: value = round_step(ROUND_EIGHT, TIE_X, DECIDE_FOUR);
          5'd24: value.finish = 1'b1;
          default: value = CONTROL_IDLE;
        endcase
      end

      // RM(2,5): 16-, 8- and 4-point decisions along the u branch
      2'd2: begin
        case (step_index)
          5'd1:  value = step_control(READ_EVEN, OP_MINSUM, PATTERN_FULL);
          5'd2:  value = step_control(READ_ODD, OP_MINSUM, PATTERN_FULL);
          5'd3:  value = step_control(READ_SPLIT, OP_STAGE, PATTERN_FULL);
          5'd4:  value = step_control(READ_SPLIT, OP_STAGE, PATTERN_FULL);
          5'd5:  value = step_control(READ_SPLIT, OP_STAGE, PATTERN_FULL);
          5'd6:  value = step_control(READ_SPLIT, OP_FUSED, PATTERN_FULL);
          5'd7:  value = round_step(ROUND_TWO, TIE_X, DECIDE_NONE);
          5'd8:  value = round_step(ROUND_FOUR, TIE_FOUR_WIDE, DECIDE_NONE);
          5'd9:  value = round_step(ROUND_EIGHT, TIE_EIGHT_WIDE, DECIDE_TOP);
          5'd10: begin
            value          = step_control(READ_EVEN, OP_STAGE, PATTERN_TOP);
            value.top_word = 1'b1;
          end
          5'd11: value = step_control(READ_ODD, OP_STAGE, PATTERN_TOP);
          5'd12: value = minsum_step(SIGN_NONE);
          5'd13: value = step_control(READ_SPLIT, OP_STAGE, PATTERN_PAIR);
          5'd14: value = step_control(READ_SPLIT, OP_STAGE, PATTERN_PAIR);
          5'd15: value = step_control(READ_SPLIT, OP_FUSED, PATTERN_FULL);
          5'd16: value = round_step(ROUND_FOUR, TIE_X, DECIDE_NONE);
          5'd17: value = round_step(ROUND_EIGHT, TIE_EIGHT_NARROW, DECIDE_EIGHT);
          5'd18: value = step_control(READ_EVEN, OP_STAGE, PATTERN_WORD);
          5'd19: value = step_control(READ_ODD, OP_STAGE, PATTERN_WORD);
          5'd20: value = step_control(READ_SPLIT, OP_STAGE, PATTERN_CHOICE);
          5'd21: value = minsum_step(SIGN_NARROW);
          5'd22: value = step_control(READ_SPLIT, OP_STAGE, PATTERN_QUAD);
          5'd23: value = step_control(READ_SPLIT, OP_FUSED, PATTERN_FULL);
          5'd24: value = round_step(ROUND_EIGHT, TIE_X, DECIDE_FOUR);
          5'd25: value.finish = 1'b1;
          default: value = CONTROL_IDLE;
        endcase
      end

      // RM(1,5): 16-point transforms of the half sum and half difference
      default: begin
        case (step_index)
          5'd1:  value = step_control(READ_EVEN, OP_STAGE, PATTERN_SUM);
          5'd2:  value = step_control(READ_ODD, OP_STAGE, PATTERN_SUM);
          5'd3:  value = step_control(READ_SPLIT, OP_STAGE, PATTERN_FULL);
          5'd4:  value = step_control(READ_SPLIT, OP_STAGE, PATTERN_FULL);
          5'd5:  value = step_control(READ_SPLIT, OP_STAGE, PATTERN_FULL);
          5'd6:  value = quantize_step(QUANTIZE_LOW_EVEN);
          5'd7: begin
            value          = step_control(READ_SPLIT, OP_FINAL, PATTERN_FULL);
            value.quantize = QUANTIZE_LOW_ODD;
          end
          5'd8:  value = round_step(ROUND_TWO, TIE_X, DECIDE_NONE);
          5'd9:  value = round_step(ROUND_FOUR, TIE_FOUR_WIDE, DECIDE_NONE);
          5'd10: value = round_step(ROUND_EIGHT, TIE_EIGHT_WIDE, DECIDE_BEST);
          5'd11: begin
            value        = step_control(READ_EVEN, OP_STAGE, PATTERN_DIFF);
            value.decide = DECIDE_BEST_VALUE;
          end
          5'd12: value = step_control(READ_ODD, OP_STAGE, PATTERN_DIFF);
          5'd13: value = step_control(READ_SPLIT, OP_STAGE, PATTERN_FULL);
          5'd14: value = step_control(READ_SPLIT, OP_STAGE, PATTERN_FULL);
          5'd15: value = step_control(READ_SPLIT, OP_STAGE, PATTERN_FULL);
          5'd16: value = quantize_step(QUANTIZE_HIGH_EVEN);
          5'd17: begin
            value          = step_control(READ_SPLIT, OP_FINAL, PATTERN_FULL);
            value.quantize = QUANTIZE_HIGH_ODD;
          end
          5'd18: value = round_step(ROUND_TWO, TIE_X, DECIDE_NONE);
          5'd19: value = round_step(ROUND_FOUR, TIE_FOUR_WIDE, DECIDE_NONE);
          5'd20: value = round_step(ROUND_EIGHT, TIE_EIGHT_WIDE, DECIDE_TOP);
          5'd21: begin
            value        = step_control(READ_BEST, OP_ROUND, PATTERN_FULL);
            value.decide = DECIDE_FINAL;
          end
          5'd22: value.finish = 1'b1;
          default: value = CONTROL_IDLE;
        endcase
      end
    endcase
    return value;
  endfunction

  // ------------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------------

  // The control word is decoded one step ahead and registered
  control_t   control;
  control_t   next_control;
  logic [4:0] step;
  logic [4:0] next_step;
  logic [1:0] row_level;

  always_comb begin
    next_control = control;
    next_step    = step;
    if (start) begin
      next_control = schedule(level, 5'd1);
      next_step    = 5'd1;
    end else if (control.finish) begin
      next_control = CONTROL_IDLE;
      next_step    = 5'd0;
    end else if (busy & ~done) begin
      next_control = schedule(row_level, step + 5'd1);
      next_step    = step + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= CONTROL_IDLE;
      step    <= 5'd0;
      busy    <= 1'b0;
      done    <= 1'b0;
    end else begin
      control <= next_control;
      step    <= next_step;
      busy    <= start | (busy & ~done);
      done    <= control.finish;
    end
  end

  // Every butterfly gets its own copy of the operand selects, one for each
  // operand, and of the operation. Each copy drives a few tens of loads
  // instead of hundreds, and the keep attribute stops synthesis from
  // merging the copies again. The copies need no reset: the gated lane
  // clock first runs in a start cycle, which loads them.
  logic [7:0]   read_work;
  logic [7:0]   read_other;
  logic [7:0]   read_even;
  logic [7:0]   read_odd;
  logic         read_best;
  operation_t   unit_operation [8];

  for (genvar i = 0; i < 8; i++) begin : g_unit_control
    (* keep *)
    always_ff @(posedge clk) begin
      read_work[i]      <= (next_control.read == READ_SPLIT) | ((next_control.read == READ_BEST) & (i != 0));
      read_other[i]     <= (next_control.read == READ_SPLIT) | ((next_control.read == READ_BEST) & (i != 0));
      read_even[i]      <= (next_control.read == READ_EVEN);
      read_odd[i]       <= (next_control.read == READ_ODD);
      unit_operation[i] <= next_control.operation;
    end
  end

  always_ff @(posedge clk) begin
    read_best <= (next_control.read == READ_BEST);
  end

  // ------------------------------------------------------------------------
  // Storage
  // ------------------------------------------------------------------------

  logic signed [8:0] work_value [16];
  logic [15:0]       work_flag;
  logic [3:0]        llr_store [32];

  // Signs of split sums and differences, kept where only a hard decision
  // follows: wide from an 8-pair split or the last adds of the row, narrow
  // from a 4-pair split
  logic [15:0]       sign_wide;
  logic [7:0]        sign_narrow;

  // First-order decisions and the top v word
  logic              top_a0;
  logic [3:0]        top_index;
  logic              eight_a0;
  logic [2:0]        eight_index;
  logic              four_a0;
  logic [1:0]        four_index;
  logic [15:0]       top_word;

  // Level-3 winner of the first half
  logic signed [8:0] best_value;
  logic [3:0]        best_index;

  // Level-3 half and sign of the last round
  logic              final_high;
  logic              final_a0;

  // Tournament bits: the lowest index bit of each butterfly's pair, then
  // the compares of the rounds on copies spaced two and four apart
  logic [7:0]        first_bit;
  logic [3:0]        compare_two;
  logic [1:0]        compare_four;

  // ------------------------------------------------------------------------
  // Butterflies
  // ------------------------------------------------------------------------

  function automatic logic [15:0] expand(input logic a0, input logic [3:0] index);
    logic [15:0] word;
    for (int j = 0; j < 16; j++) begin
      word[j] = a0 ^ (^(4'(j) & index));
    end
    return word;
  endfunction

  logic [15:0]       top_expanded;
  logic [15:0]       eight_expanded;
  logic [7:0]        eight_choice;

  assign top_expanded   = expand(top_a0, top_index);
  assign eight_expanded = expand(eight_a0, {1'b0, eight_index});
  assign eight_choice   = eight_expanded[7:0];

  // Subtract choices of the step, loaded at the end of the step before
  logic [7:0]        unit_choice;
  logic              second_differs;

  logic signed [8:0] x_value [8];
  logic              x_flag [8];
  logic signed [8:0] y_value [8];
  logic              y_flag [8];
  logic              first_choice [8];
  logic              second_choice [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      x_value[i] = ({9{read_work[i]}} & work_value[i])
                 | ({9{read_even[i]}} & 9'(signed'(llr_store[2 * i])))
                 | ({9{read_odd[i]}}  & 9'(signed'(llr_store[2 * i + 1])));
      x_flag[i]  = read_work[i] & work_flag[i];
      y_value[i] = ({9{read_other[i]}} & work_value[i + 8])
                 | ({9{read_even[i]}}  & 9'(signed'(llr_store[2 * i + 16])))
                 | ({9{read_odd[i]}}   & 9'(signed'(llr_store[2 * i + 17])));
      y_flag[i]  = read_other[i] & work_flag[i + 8];

      first_choice[i]  = unit_choice[i];
      second_choice[i] = unit_choice[i] | second_differs;
    end

    // Kept level-3 winner against the second half's winner
    x_value[0] = x_value[0] | ({9{read_best}} & best_value);
    y_value[0] = y_value[0] | ({9{read_best}} & work_value[0]);
    y_flag[0]  = y_flag[0]  | (read_best & work_flag[0]);
  end

  // Rounds whose y side may hold the lower index compare the indices the
  // earlier rounds left, to settle a tie
  logic [1:0] wide_x_pair;
  logic [1:0] wide_y_pair;
  logic [2:0] wide_x_index;
  logic [2:0] wide_y_index;
  logic       wide_y_first;
  logic       y_first [8];

  assign wide_x_pair  = {compare_four[0], 1'b0};
  assign wide_y_pair  = {compare_four[1], 1'b1};
  assign wide_x_index = {compare_two[wide_x_pair], wide_x_pair};
  assign wide_y_index = {compare_two[wide_y_pair], wide_y_pair};
  assign wide_y_first = (wide_y_index < wide_x_index);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      case (control.tie)
        TIE_FOUR_WIDE:    y_first[i] = compare_two[i / 4] & ~compare_two[i / 4 + 2];
        TIE_EIGHT_WIDE:   y_first[i] = wide_y_first;
        TIE_EIGHT_NARROW: y_first[i] = compare_four[0] & ~compare_four[1];
        default:          y_first[i] = 1'b0;
      endcase
    end
  end

  logic signed [8:0] first_value [8];
  logic              first_flag [8];
  logic signed [8:0] second_value [8];
  logic              second_flag [8];
  logic signed [8:0] second_sum [8];
  logic              compare [8];
  logic              fused [8];
  logic              winner_negative [8];
  logic              first_negative [8];
  logic              sum_negative [8];
  logic              difference_negative [8];

  for (genvar i = 0; i < 8; i++) begin : g_butterfly
    gc_lane_butterfly u_butterfly (
      .operation           (unit_operation[i]),
      .x_value             (x_value[i]),
      .x_flag              (x_flag[i]),
      .y_value             (y_value[i]),
      .y_flag              (y_flag[i]),
      .first_choice        (first_choice[i]),
      .second_choice       (second_choice[i]),
      .y_first             (y_first[i]),
      .first_value         (first_value[i]),
      .first_flag          (first_flag[i]),
      .second_value        (second_value[i]),
      .second_flag         (second_flag[i]),
      .second_sum          (second_sum[i]),
      .compare             (compare[i]),
      .fused               (fused[i]),
      .winner_negative     (winner_negative[i]),
      .first_negative      (first_negative[i]),
      .sum_negative        (sum_negative[i]),
      .difference_negative (difference_negative[i])
    );
  end

  // ------------------------------------------------------------------------
  // Spectrum codes
  // ------------------------------------------------------------------------

  // The second adder gives the sums of the last stage in one step and the
  // differences in the next. Both are registered and coded a step later,
  // to cut the quantizers off the adder path.
  logic signed [8:0] quantize_value [8];
  quantize_t         quantize_half;
  logic [3:0]        code [8];

  always_ff @(posedge clk) begin
    quantize_half <= control.quantize;
    if (control.quantize != QUANTIZE_NONE) begin
      for (int i = 0; i < 8; i++) begin
        quantize_value[i] <= second_sum[i];
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_quantizer
    gc_lane_quantizer u_quantizer (
      .value (quantize_value[i]),
      .code  (code[i])
    );
  end

  // ------------------------------------------------------------------------
  // Tournament result
  // ------------------------------------------------------------------------

  // The live compare of butterfly 0 settles the last round, earlier
  // compare bits lead back to the winner's pair. Both outcomes are
  // prepared from registers, so the live compare only selects.
  logic       live;
  logic [1:0] index_four;
  logic [2:0] index_eight;
  logic [3:0] index_sixteen;
  logic [1:0] four_option [2];
  logic [2:0] eight_option [2];
  logic [3:0] sixteen_option [2];

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      logic [1:0] path_two;
      logic [2:0] path_three;

      path_two          = {compare_four[n], 1'(n)};
      path_three        = {compare_two[path_two], path_two};
      four_option[n]    = {1'(n), first_bit[{1'(n), 2'b00}]};
      eight_option[n]   = {path_two, first_bit[{path_two, 1'b0}]};
      sixteen_option[n] = {path_three, first_bit[path_three]};
    end
  end

  assign live          = compare[0];
  assign index_four    = live ? four_option[1]    : four_option[0];
  assign index_eight   = live ? eight_option[1]   : eight_option[0];
  assign index_sixteen = live ? sixteen_option[1] : sixteen_option[0];

  // ------------------------------------------------------------------------
  // Row word and label
  // ------------------------------------------------------------------------

  logic [15:0] four_expanded;
  logic [3:0]  four_choice;
  logic [3:0]  four_hard;
  logic [7:0]  eight_word;
  logic [7:0]  eight_hard;
  logic [15:0] composite_wide;
  logic [15:0] composite_narrow;
  logic [15:0] u_word;
  logic [31:0] row_word;
  logic [31:0] coefficients;
  logic [9:0]  next_label;

  assign four_expanded = expand(four_a0, {2'b0, four_index});
  assign four_choice   = four_expanded[3:0];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      four_hard[j] = four_choice[j] ? sign_narrow[j + 4] : sign_narrow[j];
    end
    eight_word = {four_hard ^ four_choice, four_hard};

    for (int j = 0; j < 8; j++) begin
      eight_hard[j] = eight_word[j] ? sign_wide[j + 8] : sign_wide[j];
    end
    composite_wide   = {eight_hard ^ eight_word, eight_hard};
    composite_narrow = {eight_word ^ eight_choice, eight_word};
  end

  function automatic logic [31:0] moebius(input logic [31:0] word);
    logic [31:0] value;
    value = word;
    for (int stage = 0; stage < 5; stage++) begin
      for (int j = 0; j < 32; j++) begin
        if (j[stage]) begin
          value[j] = value[j] ^ value[j ^ (1 << stage)];
        end
      end
    end
    return value;
  endfunction

  always_comb begin
    case (row_level)
      2'd0:    u_word = sign_wide;
      2'd1:    u_word = composite_wide;
      default: u_word = composite_narrow;
    endcase
  end

  assign row_word     = {u_word ^ top_word, u_word};
  assign coefficients = moebius(row_word);

  always_comb begin
    case (row_level)
      2'd0: next_label = {5'd0, coefficients[30], coefficients[29], coefficients[27],
                          coefficients[23], coefficients[15]};
      2'd1: next_label = {coefficients[28], coefficients[26], coefficients[25], coefficients[22],
                          coefficients[21], coefficients[19], coefficients[14], coefficients[13],
                          coefficients[11], coefficients[7]};
      2'd2: next_label = {coefficients[24], coefficients[20], coefficients[18], coefficients[17],
                          coefficients[12], coefficients[10], coefficients[9], coefficients[6],
                          coefficients[5], coefficients[3]};
      default: begin
        if (final_high) begin
          next_label = {4'd0, 1'b1, top_index, final_a0};
        end else begin
          next_label = {4'd0, 1'b0, best_index, final_a0};
        end
      end
    endcase
  end

  // ------------------------------------------------------------------------
  // Subtract choices
  // ------------------------------------------------------------------------

  // Top word as it stands after this step
  logic [15:0] next_top_word;

  always_comb begin
    next_top_word = top_word;
    if (control.top_word) begin
      case (row_level)
        2'd0:    next_top_word = composite_wide;
        2'd1:    next_top_word = composite_narrow;
        default: next_top_word = top_expanded;
      endcase
    end
  end

  // Each choice is loaded from the decisions and top word as this step
  // leaves them. That covers a top pattern right after its decision (level
  // 2) and a word pattern right after the top word load (levels 0 and 1).
  // The word of a decision taken in this step is prepared for both
  // tournament outcomes, so the live compare only selects.
  logic [15:0] sixteen_parity [2];
  logic [7:0]  eight_parity [2];
  logic [15:0] next_top_expanded;
  logic [7:0]  next_eight_choice;
  logic [7:0]  next_choice;
  logic        next_odd;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      for (int j = 0; j < 16; j++) begin
        sixteen_parity[n][j] = ^(4'(j) & sixteen_option[n]);
      end
      for (int j = 0; j < 8; j++) begin
        eight_parity[n][j] = ^(3'(j) & eight_option[n]);
      end
    end

    next_top_expanded = top_expanded;
    if (control.decide == DECIDE_TOP) begin
      next_top_expanded = {16{winner_negative[0]}} ^ (live ? sixteen_parity[1] : sixteen_parity[0]);
    end
    next_eight_choice = eight_choice;
    if (control.decide == DECIDE_EIGHT) begin
      next_eight_choice = {8{winner_negative[0]}} ^ (live ? eight_parity[1] : eight_parity[0]);
    end
  end

  assign next_odd = (next_control.read == READ_ODD);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      case (next_control.pattern)
        PATTERN_PAIR:   next_choice[i] = 1'(i);
        PATTERN_QUAD:   next_choice[i] = 1'(i >> 1);
        PATTERN_CHOICE: next_choice[i] = next_eight_choice[i];
        PATTERN_DIFF:   next_choice[i] = 1'b1;
        PATTERN_TOP:    next_choice[i] = next_top_expanded[2 * i + int'(next_odd)];
        PATTERN_WORD:   next_choice[i] = next_top_word[2 * i + int'(next_odd)];
        default:        next_choice[i] = 1'b0;
      endcase
    end
  end

  // Only a full stage gives its two adders different choices
  always_ff @(posedge clk) begin
    unit_choice    <= next_choice;
    second_differs <= (next_control.pattern == PATTERN_FULL);
  end

  // ------------------------------------------------------------------------
  // Datapath registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin

    // Row capture
    if (start) begin
      row_level <= level;
      done_row  <= row;
      for (int j = 0; j < 32; j++) begin
        llr_store[j] <= llr[4 * j +: 4];
      end
    end

    // Workspace
    if ((control.operation != OP_IDLE) & ~control.hold) begin
      for (int i = 0; i < 8; i++) begin
        if (control.read != READ_ODD) begin
          work_value[2 * i]     <= first_value[i];
          work_flag[2 * i]      <= first_flag[i];
        end
        if (control.read != READ_EVEN) begin
          work_value[2 * i + 1] <= second_value[i];
          work_flag[2 * i + 1]  <= second_flag[i];
        end
      end
    end

    // Split signs
    case (control.sign)
      SIGN_WIDE: begin
        for (int i = 0; i < 8; i++) begin
          sign_wide[i]     <= sum_negative[i];
          sign_wide[i + 8] <= difference_negative[i];
        end
      end
      SIGN_NARROW: begin
        for (int j = 0; j < 4; j++) begin
          sign_narrow[j]     <= sum_negative[2 * j];
          sign_narrow[j + 4] <= difference_negative[2 * j];
        end
      end
      SIGN_EVEN: begin
        for (int i = 0; i < 8; i++) begin
          sign_wide[2 * i] <= first_negative[i];
        end
      end
      SIGN_ODD: begin
        for (int i = 0; i < 8; i++) begin
          sign_wide[2 * i + 1] <= first_negative[i];
        end
      end
      default: begin
      end
    endcase

    // Tournament bits
    if ((control.operation == OP_FUSED) | (control.operation == OP_FINAL)) begin
      for (int i = 0; i < 8; i++) begin
        first_bit[i] <= fused[i];
      end
    end
    if (control.round == ROUND_TWO) begin
      for (int m = 0; m < 4; m++) begin
        compare_two[m] <= compare[2 * m];
      end
    end
    if (control.round == ROUND_FOUR) begin
      for (int n = 0; n < 2; n++) begin
        compare_four[n] <= compare[4 * n];
      end
    end

    // Decisions
    // The level-3 winner is copied from slot 0 a step after its round, to
    // keep the compare select off its path. The round wrote it there, and
    // the next step overwrites the slot only at its end.
    case (control.decide)
      DECIDE_FOUR: begin
        four_a0    <= winner_negative[0];
        four_index <= index_four;
      end
      DECIDE_EIGHT: begin
        eight_a0    <= winner_negative[0];
        eight_index <= index_eight;
      end
      DECIDE_TOP: begin
        top_a0    <= winner_negative[0];
        top_index <= index_sixteen;
      end
      DECIDE_BEST:       best_index <= index_sixteen;
      DECIDE_BEST_VALUE: best_value <= work_value[0];
      DECIDE_FINAL: begin
        final_high <= compare[0];
        final_a0   <= winner_negative[0];
      end
      default: begin
      end
    endcase
    top_word <= next_top_word;

    // Spectrum codes, half by half
    for (int i = 0; i < 8; i++) begin
      case (quantize_half)
        QUANTIZE_LOW_EVEN:  spectrum_code[8 * i +: 4]      <= code[i];
        QUANTIZE_LOW_ODD:   spectrum_code[8 * i + 4 +: 4]  <= code[i];
        QUANTIZE_HIGH_EVEN: spectrum_code[8 * i + 64 +: 4] <= code[i];
        QUANTIZE_HIGH_ODD:  spectrum_code[8 * i + 68 +: 4] <= code[i];
        default: begin
        end
      endcase
    end

    if (control.finish) begin
      label <= next_label;
    end
  end

endmodule
