#!/bin/bash
# ============================================================================
# negative.sh : scan shift check on a netlist with one cut chain
# ============================================================================

# Usage: negative.sh [DATABASE [WORK_DIR]]
set -u
cd "$(dirname "$0")/../.."
database=${1:-build/gc_decoder/3_place.odb}
work=${2:-build/negative}
flop_index=${SCAN_CUT_FLOP:-1000}
export SCAN_TIME_LIMIT=${SCAN_TIME_LIMIT:-600}
run_limit=1200

fail() {
  echo "scan negative: FAIL $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

mkdir -p "$work"
good=$work/scan_good.v
bad=$work/scan_cut.v
rm -f "$good" "$bad"

SCAN_DATABASE="$database" SCAN_NETLIST="$good" \
  openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl > "$work/scan_write_netlist.log" 2>&1 \
  || fail "netlist from $database, see $work/scan_write_netlist.log"

# Scan data input of the chosen scan flop tied low
awk -v target="$flop_index" '
  /^ *sky130_fd_sc_hd__sdf/ { count++; if (count == target) { name = $2; cutting = 1 } }
  cutting && /\.SCD\(/      { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)"); cutting = 0; cut = 1 }
  { print }
  END { if (!cut) exit 1; print "scan data input of " name " tied low" > "/dev/stderr" }
' "$good" > "$bad" || fail "no scan flop number $flop_index in $good"
diff "$good" "$bad"

# ----------------------------------------------------------------------------
# Check on both
# ----------------------------------------------------------------------------

# Each run uses one core, so the two run side by side. The outer limit also
# covers the compile, which SCAN_TIME_LIMIT does not.
timeout $run_limit tests/scan/run.sh "$good" "$work/scan_good" > "$work/scan_good.log" 2>&1 &
good_pid=$!
timeout $run_limit tests/scan/run.sh "$bad" "$work/scan_cut" > "$work/scan_cut.log" 2>&1 &
bad_pid=$!
wait $good_pid
good_status=$?
wait $bad_pid
bad_status=$?

echo "scan check on $good: exit $good_status"
tail -n 3 "$work/scan_good.log"
echo "scan check on the copy with one cut chain: exit $bad_status"
grep "broken" "$work/scan_cut.log" || true
tail -n 3 "$work/scan_cut.log"

# The copy must fail on the cut chain, not on a compile or a time limit
[ $good_status -eq 0 ] || fail "the check fails on $good, see $work/scan_good.log"
[ $bad_status -ne 0 ] || fail "the check passes on $bad, see $work/scan_cut.log"
grep -q "^chain [0-9]*  broken after" "$work/scan_cut.log" \
  || fail "no broken chain traced in $bad, see $work/scan_cut.log"
grep -q "^SCAN FAIL [0-9]* of [0-9]* chains" "$work/scan_cut.log" \
  || fail "the shift of $bad did not fail on a chain, see $work/scan_cut.log"
echo "scan negative: pass"
