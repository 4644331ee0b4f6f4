// ============================================================================
// gc_lane_butterfly.sv : lane adder pair with compare and select
// ============================================================================

module gc_lane_butterfly (
  input  gc_lane_pkg::operation_t operation,

  // Operands of both adders
  input  logic signed [8:0] x_value,
  input  logic              x_flag,
  input  logic signed [8:0] y_value,
  input  logic              y_flag,

  // Subtract choices of a stage or an add
  input  logic              first_choice,
  input  logic              second_choice,

  // The y operand holds the lower index, so it wins a tie
  input  logic              y_first,

  // Results for the even and the odd workspace slot
  output logic signed [8:0] first_value,
  output logic              first_flag,
  output logic signed [8:0] second_value,
  output logic              second_flag,

  // Second adder result for the spectrum codes
  output logic signed [8:0] second_sum,

  // Decisions
  output logic              compare,
  output logic              fused,
  output logic              winner_negative,
  output logic              first_negative,
  output logic              sum_negative,
  output logic              difference_negative
);

  import gc_lane_pkg::*;

  // A value with its flag set stands for its negation. Min-sum results
  // carry the flag instead of being negated, so that no adder is spent on
  // the sign. An adder subtracts when its choice differs from the operand
  // flags, which gives the sum and difference of the values the operands
  // stand for.

  // ------------------------------------------------------------------------
  // Operand setup
  // ------------------------------------------------------------------------

  logic compare_operation;
  logic minsum_like;

  assign minsum_like       = (operation == OP_MINSUM);
  assign compare_operation = minsum_like | (operation == OP_ROUND);

  logic flags_differ;
  logic x_zero;
  logic y_zero;
  logic x_sign;
  logic y_sign;
  logic same_sign;

  assign flags_differ = x_flag ^ y_flag;
  assign x_zero       = (x_value == '0);
  assign y_zero       = (y_value == '0);
  assign x_sign       = x_value[8];
  assign y_sign       = y_value[8];
  assign same_sign    = ~(x_sign ^ y_sign);

  // |X + Y| >= |X - Y| exactly when X * Y >= 0, and the sum has the lower
  // index, so it also wins a tie. Fused is set when the difference wins.
  assign fused = ~x_zero & ~y_zero & (x_sign ^ y_sign ^ flags_differ);

  // A compare subtracts operands of equal sign and adds the others, which
  // cannot overflow at any magnitude. Fused and final stages always form
  // the sum in the first adder and the difference in the second, and fused
  // picks between them only after the adders, because on the subtract
  // inputs it set the longest lane paths.
  logic first_subtract;
  logic second_subtract;

  always_comb begin
    first_subtract  = flags_differ ^ first_choice;
    second_subtract = flags_differ ^ second_choice;
    case (operation)
      OP_MINSUM,
      OP_ROUND: begin
        first_subtract  = same_sign;
        second_subtract = ~same_sign;
      end
      OP_FUSED,
      OP_FINAL: begin
        first_subtract  = flags_differ;
        second_subtract = ~flags_differ;
      end
      default: begin
      end
    endcase
  end

  // ------------------------------------------------------------------------
  // Adders
  // ------------------------------------------------------------------------

  logic signed [8:0] first_adder_sum;
  logic signed [8:0] second_adder_sum;

  gc_lane_adder u_first_adder (
    .a        (x_value),
    .b        (y_value ^ {9{first_subtract}}),
    .carry_in (first_subtract),
    .sum      (first_adder_sum)
  );

  gc_lane_adder u_second_adder (
    .a        (x_value),
    .b        (y_value ^ {9{second_subtract}}),
    .carry_in (second_subtract),
    .sum      (second_adder_sum)
  );

  // Fused pick: both results take the winner in a fused stage, the first
  // result only in a final stage
  logic              fused_operation;
  logic              first_takes_difference;
  logic              second_takes_sum;
  logic signed [8:0] first_sum;

  assign fused_operation        = (operation == OP_FUSED) | (operation == OP_FINAL);
  assign first_takes_difference = fused_operation & fused;
  assign second_takes_sum       = (operation == OP_FUSED) & ~fused;

  assign first_sum              = first_takes_difference ? second_adder_sum : first_adder_sum;
  assign second_sum             = second_takes_sum ? first_adder_sum : second_adder_sum;

  // Each adder has its own zero test, picked like the sums, so that the
  // pick follows the test on the compare path instead of preceding it.
  logic first_adder_zero;
  logic second_adder_zero;
  logic first_zero;
  logic second_zero;

  assign first_adder_zero  = (first_adder_sum == '0);
  assign second_adder_zero = (second_adder_sum == '0);
  assign first_zero        = first_takes_difference ? second_adder_zero : first_adder_zero;
  assign second_zero       = second_takes_sum ? first_adder_zero : second_adder_zero;

  // ------------------------------------------------------------------------
  // Compares
  // ------------------------------------------------------------------------

  // |x| >= |y|, exact on ties, or |x| > |y| when y comes first
  logic keep_x;
  logic pick_y;

  assign keep_x = (x_sign ? (first_sum[8] | first_zero) : ~first_sum[8]) & ~(first_zero & y_first);

  // Min-sum keeps the smaller magnitude, a round the larger
  assign pick_y = minsum_like ? keep_x : ~keep_x;

  assign compare         = ~keep_x;
  assign winner_negative = pick_y ? (~y_zero & (y_sign ^ y_flag)) : (~x_zero & (x_sign ^ x_flag));

  // ------------------------------------------------------------------------
  // Results
  // ------------------------------------------------------------------------

  // A min-sum result gets the product of the operand signs. The late pick
  // enters one and-or level, with the operation's selects ready early.
  logic take_sum;
  logic take_x;
  logic take_y;
  logic winner_flag;

  assign take_sum    = ~compare_operation;
  assign take_x      = compare_operation & ~pick_y;
  assign take_y      = compare_operation & pick_y;
  assign winner_flag = minsum_like ? (x_sign ^ x_flag ^ y_sign ^ y_flag ^ (pick_y ? y_sign : x_sign))
                                   : (pick_y ? y_flag : x_flag);

  assign first_value  = ({9{take_sum}} & first_sum)  | ({9{take_x}} & x_value) | ({9{take_y}} & y_value);
  assign second_value = ({9{take_sum}} & second_sum) | ({9{take_x}} & x_value) | ({9{take_y}} & y_value);
  assign first_flag   = compare_operation ? winner_flag : x_flag;
  assign second_flag  = first_flag;

  // Signs of the first result and of the split sum and difference
  logic first_sign;
  logic second_sign;

  assign first_sign  = ~first_zero & (first_sum[8] ^ x_flag);
  assign second_sign = ~second_zero & (second_sum[8] ^ x_flag);

  assign first_negative      = first_sign;
  assign sum_negative        = (first_subtract == flags_differ) ? first_sign : second_sign;
  assign difference_negative = (first_subtract == flags_differ) ? second_sign : first_sign;

endmodule
