#!/bin/bash
# ============================================================================
# run.sh : gating report on good inputs and on broken copies
# ============================================================================

# Usage: run.sh DATABASE ACTIVITY WORK_DIR, with GATING_LIBS, GATING_SPEF and
# GATING_SDC set as make gating-report sets them
set -u
cd "$(dirname "$0")/../.."
database=$1
activity=$2
work=$3
run="openroad -threads 1 -no_init -no_splash -exit"

fail() {
  echo "gating report test: FAIL $*"
  exit 1
}

for file in "$database" "$activity" "$GATING_SPEF" "$GATING_SDC" $GATING_LIBS; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work"

# Report on DATABASE ACTIVITY NAME, which must fail exactly when EXPECTED is
# a check name
report() {
  local name=$3 expected=$4 status
  GATING_DB=$1 GATING_ACTIVITY=$2 GATING_REPORT=$work/$name.rpt \
    $run scripts/gating_report.tcl > "$work/$name.log" 2>&1
  status=$?
  echo "gating report on the $name inputs: exit $status"
  grep '^FAIL' "$work/$name.rpt" 2>/dev/null
  if [ -z "$expected" ]; then
    [ $status -eq 0 ] || fail "the report fails on the $name inputs, see $work/$name.log"
  else
    [ $status -ne 0 ] || fail "the report passes the $name inputs, see $work/$name.rpt"
    grep -q "^FAIL  $expected" "$work/$name.rpt" \
      || fail "the $name inputs do not fail on $expected, see $work/$name.rpt"
  fi
}

report "$database" "$activity" good ""

# ----------------------------------------------------------------------------
# Register off the clock tree
# ----------------------------------------------------------------------------

GATING_DB=$database GATING_BAD_DB=$work/unclocked.odb $run tests/gating_report/bad_copy.tcl \
  > "$work/unclocked_copy.log" 2>&1 || fail "the unclocked copy could not be written, see $work/unclocked_copy.log"
grep '^bad_copy:' "$work/unclocked_copy.log"
report "$work/unclocked.odb" "$activity" unclocked "registers clocked"
rm -f "$work/unclocked.odb"

# ----------------------------------------------------------------------------
# Activity without the gated clocks
# ----------------------------------------------------------------------------

grep -v '\.GCLK)"' "$activity" > "$work/no_gclk.tcl"
echo "activity without the gate outputs: $(($(wc -l < "$activity") - $(wc -l < "$work/no_gclk.tcl"))) lines removed"
report "$database" "$work/no_gclk.tcl" no_gclk "workload activity"
rm -f "$work/no_gclk.tcl"

echo "gating report test: pass"
