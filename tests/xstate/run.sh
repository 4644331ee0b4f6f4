#!/bin/bash
# ============================================================================
# run.sh : four-state reset check of gc_decoder in Icarus
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

# Usage: run.sh [RTL_DIR [BUILD_DIR]]
rtl_dir=${1:-rtl}
out=${2:-build/xstate}
seeds=${XSTATE_SEEDS:-"1 2 3"}
compile_limit=300
run_limit=300

cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cell_models="$cells/primitives.v $cells/sky130_fd_sc_hd.v"
sram_models="tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"
bench=tests/xstate/xstate_tb.sv

fail() {
  echo "XSTATE FAIL $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

for file in "$rtl_dir/gc_pkg.sv" "$rtl_dir/gc_decoder.sv" $sram_models $cell_models $bench; do
  [ -f "$file" ] || fail "missing $file"
done
grep -q "^module sky130_fd_sc_hd__sdlclkp_2 " "$cells/sky130_fd_sc_hd.v" \
  || fail "no sky130_fd_sc_hd__sdlclkp_2 in $cells/sky130_fd_sc_hd.v"

# Copy with probes, so that an unknown register or condition is reported
probed="$out/rtl_probed"
rm -rf "$probed"
mkdir -p "$out"
python3 tests/xstate/instrument.py "$rtl_dir" "$probed" || fail "instrumenting $rtl_dir"

# Packages first, gc_pkg ahead of the others
packages="$probed/gc_pkg.sv"
units=""
for file in "$probed"/*.sv; do
  case "$file" in
    "$probed/gc_pkg.sv") ;;
    *_pkg.sv)            packages="$packages $file" ;;
    *)                   units="$units $file" ;;
  esac
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

rm -f "$out/xstate.vvp" "$out"/*.log

# The bench goes first so that its timescale covers the RTL.
status=0
timeout $compile_limit iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s xstate_tb -o "$out/xstate.vvp" \
  $bench $packages $units $sram_models $cell_models > "$out/compile.log" 2>&1 || status=$?
if [ $status -eq 124 ]; then
  fail "compile timed out after $compile_limit s"
fi
if [ $status -ne 0 ] || grep -qE ": error|error\(s\)" "$out/compile.log"; then
  grep -E ": error|error\(s\)" "$out/compile.log" | head -20 || true
  fail "compile, see $out/compile.log"
fi
warnings=$(grep -c "warning" "$out/compile.log" || true)
echo "compile warnings $warnings, see $out/compile.log"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

for seed in $seeds; do
  log="$out/seed_$seed.log"
  status=0
  timeout $run_limit vvp -n "$out/xstate.vvp" +seed="$seed" > "$log" 2>&1 || status=$?
  grep -E "^(ERROR [0-9]|XSTATE)" "$log" | head -20 || true
  if [ $status -eq 124 ]; then
    fail "seed $seed timed out after $run_limit s"
  fi
  if [ $status -ne 0 ]; then
    fail "seed $seed exit status $status, see $log"
  fi

  # RTL assertions may fire on unknown inputs before the resets, never after
  after_reset=$(sed -n '/^XSTATE resets applied/,$p' "$log")
  assertions=$(grep -c "^ERROR: " <<< "$after_reset" || true)
  if [ "$assertions" -ne 0 ]; then
    grep -m 5 -A 1 "^ERROR: " <<< "$after_reset" || true
    fail "seed $seed with $assertions RTL assertion failures after the resets, see $log"
  fi

  # Probes report only once the first reset has acted
  probes=$(grep -cE "^ERROR [0-9.]+ ns (register|condition|case)" "$log" || true)
  if [ "$probes" -ne 0 ]; then
    grep -m 5 -E "^ERROR [0-9.]+ ns (register|condition|case)" "$log" || true
    fail "seed $seed with $probes unknown registers or conditions after the resets, see $log"
  fi
  grep -q "^XSTATE PASS" "$log" || fail "seed $seed without a PASS line, see $log"
done

echo "XSTATE PASS all seeds ($seeds)"
