#!/bin/sh
# ============================================================================
# equiv.sh : lane butterfly and quantizer against an earlier revision
# ============================================================================

set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BASE=${1:?usage: equiv.sh REVISION}
OUT=${OUT:-$ROOT/build/lane_equiv}
RTL=${RTL:-$ROOT/rtl}

git -C "$ROOT" rev-parse --quiet --verify "$BASE^{commit}" > /dev/null
mkdir -p "$OUT"

# Earlier revision, renamed
for unit in gc_lane_pkg gc_lane_adder gc_lane_butterfly gc_lane_quantizer; do
  git -C "$ROOT" show "$BASE:rtl/$unit.sv" \
    | sed -e 's/gc_lane_pkg/base_lane_pkg/g' \
          -e 's/gc_lane_adder/base_lane_adder/g' \
          -e 's/gc_lane_butterfly/base_lane_butterfly/g' \
          -e 's/gc_lane_quantizer/base_lane_quantizer/g' > "$OUT/base_$unit.sv"
done

# The base side reads its own package, so an encoding that moved since the
# base revision shows as a difference rather than passing unseen.

# Quantizer miter
# The base code takes -256 as magnitude 0 and the current one as 256 or
# more. The lane never forms -256, so that input is left out.
cat > "$OUT/quantizer_check.sv" <<'EOF'
module quantizer_check (
  input  logic signed [8:0] value,
  output logic              trigger
);

  logic [3:0] base_code;
  logic [3:0] code;

  base_lane_quantizer u_base (.value(value), .code(base_code));
  gc_lane_quantizer   u_current (.value(value), .code(code));

  assign trigger = (value != {1'b1, 8'd0}) & (code != base_code);

endmodule
EOF

# Proofs
cat > "$OUT/equiv.ys" <<EOF
read_slang --top base_lane_butterfly --top gc_lane_butterfly --top quantizer_check \
  $RTL/gc_lane_pkg.sv $RTL/gc_lane_adder.sv $RTL/gc_lane_butterfly.sv $RTL/gc_lane_quantizer.sv \
  $OUT/base_gc_lane_pkg.sv $OUT/base_gc_lane_adder.sv $OUT/base_gc_lane_butterfly.sv $OUT/base_gc_lane_quantizer.sv \
  $OUT/quantizer_check.sv
proc
opt_clean

miter -equiv -flatten -make_outputs base_lane_butterfly gc_lane_butterfly butterfly_miter
sat -verify -prove trigger 0 -show-inputs -show-outputs butterfly_miter

sat -verify -prove trigger 0 -show-inputs quantizer_check
EOF
yosys -q -l "$OUT/equiv.log" -s "$OUT/equiv.ys" > /dev/null

echo "PASS lane equivalence against $BASE"
