#!/bin/bash
# ============================================================================
# run.sh : SRAM capture margin check on good and broken inputs
# ============================================================================

# Usage: run.sh [DATABASE [WORK_DIR]], DATABASE a placed database
set -u
cd "$(dirname "$0")/../.."
database=${1:-build/gc_decoder/3_place.odb}
work=${2:-build/negative}
run="openroad -threads 1 -no_init -no_splash -exit"
slow_scale=20

fail() {
  echo "sram margin negative: FAIL $*"
  exit 1
}

[ -f "$database" ] || fail "missing $database"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Good database
# ----------------------------------------------------------------------------

SRAM_DESIGN=$database SRAM_PARASITICS=placement SRAM_REPORT=$work/sram_good.rpt \
  $run scripts/sram_capture_margin.tcl > "$work/sram_good.log" 2>&1
good=$?

# ----------------------------------------------------------------------------
# Slow macro outputs
# ----------------------------------------------------------------------------

# Twenty times the library's clock-to-output, about 8 ns, exceeds the half
# cycle from the falling edge on every port.
SRAM_DESIGN=$database SRAM_PARASITICS=placement SRAM_SCALE=$slow_scale SRAM_REPORT=$work/sram_slow.rpt \
  $run scripts/sram_capture_margin.tcl > "$work/sram_slow.log" 2>&1
slow=$?

# ----------------------------------------------------------------------------
# Inverter before capture
# ----------------------------------------------------------------------------

SRAM_GOOD_DB=$database SRAM_BAD_DB=$work/sram_logic.odb \
  $run tests/sram_margin/bad_copy.tcl > "$work/sram_bad_copy.log" 2>&1 \
  || fail "the broken copy could not be written, see $work/sram_bad_copy.log"
SRAM_DESIGN=$work/sram_logic.odb SRAM_PARASITICS=placement SRAM_REPORT=$work/sram_logic.rpt \
  $run scripts/sram_capture_margin.tcl > "$work/sram_logic.log" 2>&1
logic=$?
rm -f "$work/sram_logic.odb"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

echo "margin check on $database: exit $good"
tail -n 1 "$work/sram_good.rpt"
echo "margin check at clock-to-output x$slow_scale: exit $slow"
grep -c " FAIL$" "$work/sram_slow.rpt" | sed 's/^/ports with a negative margin: /'
tail -n 1 "$work/sram_slow.rpt"
echo "margin check on the copy with an inverter before capture: exit $logic"
grep "FAIL logic before capture" "$work/sram_logic.rpt"
tail -n 1 "$work/sram_logic.rpt"

# Each broken input must fail on its own fault
[ $good -eq 0 ] || fail "the check fails on $database, see $work/sram_good.log"
[ $slow -ne 0 ] || fail "the check passes at clock-to-output x$slow_scale"
grep -q " -[0-9.]* .* FAIL$" "$work/sram_slow.rpt" \
  || fail "no negative margin at clock-to-output x$slow_scale, see $work/sram_slow.rpt"
[ $logic -ne 0 ] || fail "the check passes with an inverter before capture"
grep -q "FAIL logic before capture: sram_margin_inverter" "$work/sram_logic.rpt" \
  || fail "the inverter is not reported, see $work/sram_logic.rpt"
echo "sram margin negative: pass"
