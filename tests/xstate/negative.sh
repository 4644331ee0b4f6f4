#!/bin/bash
# ============================================================================
# negative.sh : four-state check on RTL copies with a reset removed
# ============================================================================

# Usage: negative.sh [WORK_DIR]
set -u
cd "$(dirname "$0")/../.."
work=${1:-build/negative}
mkdir -p "$work"

fail() {
  echo "xstate negative: FAIL $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------

# A copy loses the first assignment of one register in its file, which is
# the one in the reset branch, and must fail in simulation on that register,
# not in the compile.
check_copy() {
  local name=$1 file=$2 line=$3 pattern=$4
  local copy=$work/xstate_rtl_$name
  local log=$work/xstate_bad_$name.log
  local removed bad

  rm -rf "$copy"
  cp -r rtl "$copy"
  sed -i "0,/^ *${line}\$/{//d}" "$copy/$file"
  removed=$(diff "rtl/$file" "$copy/$file" | grep -c "^< " || true)
  [ "$removed" -eq 1 ] || fail "expected one line removed from $file for $name, found $removed"
  diff "rtl/$file" "$copy/$file"

  tests/xstate/run.sh "$copy" "$work/xstate_bad_$name" > "$log" 2>&1
  bad=$?
  echo "four-state check on the copy without the $name reset: exit $bad"
  tail -n 3 "$log"
  [ $bad -ne 0 ] || fail "the check passes on the copy without the $name reset, see $log"
  grep -q "$pattern" "$log" || fail "the copy without the $name reset fails for another reason, see $log"
}

# ----------------------------------------------------------------------------
# Check on rtl and on each copy
# ----------------------------------------------------------------------------

tests/xstate/run.sh rtl "$work/xstate_good" > "$work/xstate_good.log" 2>&1
good=$?
echo "four-state check on rtl: exit $good"
tail -n 1 "$work/xstate_good.log"
[ $good -eq 0 ] || fail "the check fails on rtl, see $work/xstate_good.log"

# Unknown through the reset, and after it until out_ready first rises
check_copy out_valid     gc_output.sv        "out_valid <= 1'b0;"     "^ERROR .* out_valid = x"

# The ports stay known, since Icarus takes the else branch on the unknown
# flag, so only the probes show it
check_copy expect_header gc_input_channel.sv "expect_header <= 1'b1;" "^ERROR .* register .*u_channel\.expect_header = x"

# Unknown through the reset until the first ch_clk edge after it
check_copy ch_ready      gc_input_channel.sv "ch_ready <= 1'b0;"      "^ERROR .* ch_ready = x"

echo "xstate negative: pass"
