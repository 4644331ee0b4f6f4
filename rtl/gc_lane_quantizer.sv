// ============================================================================
// gc_lane_quantizer.sv : 4-bit spectrum code of one transform value
// ============================================================================

module gc_lane_quantizer (
  input  logic signed [8:0] value,
  output logic        [3:0] code
);

  // Thresholds 8, 16, 32, 48, 64, 96, 128
  // Both signs are counted from the low bits and the sign bit picks a count
  // last, because it is the last bit out of the adder. A negative value is
  // held against 256 minus each threshold instead of being negated. This
  // reads -256 as 1111 instead of 1000, and the lane never forms -256,
  // since its transform values lie within -224 to +224.
  function automatic logic [2:0] thermometer(input logic [6:0] above);
    logic [2:0] count;
    count[2] = above[3];
    count[1] = (above[1] & ~above[3]) | above[5];
    count[0] = (above[0] & ~above[1]) | (above[2] & ~above[3]) | (above[4] & ~above[5]) | above[6];
    return count;
  endfunction

  logic [6:0] positive_above;
  logic [6:0] negative_above;

  assign positive_above[0] = (value[7:0] >= 8'd8);
  assign positive_above[1] = (value[7:0] >= 8'd16);
  assign positive_above[2] = (value[7:0] >= 8'd32);
  assign positive_above[3] = (value[7:0] >= 8'd48);
  assign positive_above[4] = (value[7:0] >= 8'd64);
  assign positive_above[5] = (value[7:0] >= 8'd96);
  assign positive_above[6] = (value[7:0] >= 8'd128);

  assign negative_above[0] = (value[7:0] <= 8'd248);
  assign negative_above[1] = (value[7:0] <= 8'd240);
  assign negative_above[2] = (value[7:0] <= 8'd224);
  assign negative_above[3] = (value[7:0] <= 8'd208);
  assign negative_above[4] = (value[7:0] <= 8'd192);
  assign negative_above[5] = (value[7:0] <= 8'd160);
  assign negative_above[6] = (value[7:0] <= 8'd128);

  assign code[3]   = value[8];
  assign code[2:0] = value[8] ? thermometer(negative_above) : thermometer(positive_above);

endmodule
