#!/bin/bash
# ============================================================================
# negative.sh : four-state check on an RTL copy without out_valid reset
# ============================================================================

# Usage: negative.sh [WORK_DIR]
set -u
cd "$(dirname "$0")/../.."
work=${1:-build/negative}
copy=$work/xstate_rtl

fail() {
  echo "xstate negative: FAIL $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Broken copy
# ----------------------------------------------------------------------------

rm -rf "$copy"
mkdir -p "$work"
cp -r rtl "$copy"

# The first assignment of out_valid to zero is the one in the reset branch.
# Without it the flop stays unknown until out_ready is first high, which the
# bench holds low for its first cycles after reset.
sed -i "0,/^ *out_valid <= 1'b0;\$/{//d}" "$copy/gc_output.sv"
removed=$(diff rtl/gc_output.sv "$copy/gc_output.sv" | grep -c "^< " || true)
[ "$removed" -eq 1 ] || fail "expected one line removed from gc_output.sv, found $removed"
diff rtl/gc_output.sv "$copy/gc_output.sv"

# ----------------------------------------------------------------------------
# Check on both
# ----------------------------------------------------------------------------

tests/xstate/run.sh rtl "$work/xstate_good" > "$work/xstate_good.log" 2>&1
good=$?
tests/xstate/run.sh "$copy" "$work/xstate_bad" > "$work/xstate_bad.log" 2>&1
bad=$?

echo "four-state check on rtl: exit $good"
tail -n 1 "$work/xstate_good.log"
echo "four-state check on the copy without the out_valid reset: exit $bad"
tail -n 3 "$work/xstate_bad.log"

# The copy must fail in simulation on out_valid, not in the compile
[ $good -eq 0 ] || fail "the check fails on rtl, see $work/xstate_good.log"
[ $bad -ne 0 ] || fail "the check passes on the broken copy, see $work/xstate_bad.log"
grep -q "^ERROR .* out_valid = x" "$work/xstate_bad.log" \
  || fail "the broken copy fails for another reason, see $work/xstate_bad.log"
echo "xstate negative: pass"
