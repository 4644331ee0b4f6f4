#!/bin/bash
# ============================================================================
# run.sh : scan report on a good database and on broken copies
# ============================================================================

# Usage: run.sh DATABASE WORK_DIR
set -u
cd "$(dirname "$0")/../.."
database=$1
work=$2
export BLOCK_DIR=${BLOCK_DIR:-flow/gc_decoder}
run="openroad -threads 1 -no_init -no_splash -exit"

fail() {
  echo "scan report test: FAIL $*"
  exit 1
}

[ -f "$database" ] || fail "missing $database"
mkdir -p "$work"

SCAN_REPORT_DB=$database SCAN_REPORT=$work/good.rpt $run scripts/scan_report.tcl > "$work/good.log" 2>&1
good=$?
echo "scan report on $database: exit $good"
[ $good -eq 0 ] || fail "the report fails on $database, see $work/good.rpt"

# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------

# Each case must fail on its own item and name the chosen flop
for kind in bypass cut; do
  SCAN_REPORT_DB=$database SCAN_BAD_CASE=$kind SCAN_BAD_FLOP=5000 SCAN_BAD_DB=$work/$kind.odb \
    $run tests/scan_report/bad_copy.tcl > "$work/${kind}_copy.log" 2>&1 \
    || fail "the $kind copy could not be written, see $work/${kind}_copy.log"
  flop=$(sed -n "s/^bad_copy: $kind at //p" "$work/${kind}_copy.log")
  SCAN_REPORT_DB=$work/$kind.odb SCAN_REPORT=$work/$kind.rpt $run scripts/scan_report.tcl > "$work/$kind.log" 2>&1
  status=$?
  rm -f "$work/$kind.odb"
  echo "scan report on the $kind copy at $flop: exit $status"
  grep '^FAIL' "$work/$kind.rpt"
  [ $status -ne 0 ] || fail "the report passes the $kind copy, see $work/$kind.rpt"
  case $kind in
    bypass)
      grep -F "$flop" "$work/$kind.rpt" | grep -q "scan flop on no chain" \
        && grep -q '^FAIL  flops off chains' "$work/$kind.rpt" \
        || fail "the bypassed flop is not reported off its chain, see $work/$kind.rpt"
      ;;
    cut)
      grep -q '^FAIL  chain [0-9]  .*0 scan loads after' "$work/$kind.rpt" \
        || fail "no chain is reported cut, see $work/$kind.rpt"
      ;;
  esac
done
echo "scan report test: pass"
