#!/bin/bash
# ============================================================================
# run.sh : view checks on the views and on broken copies
# ============================================================================

# Usage: run.sh WORK_DIR, with VIEW_DB, VIEW_GDS, VIEWS_DIR and VIEW_REPORTS
# set as make negative-views sets them
set -u
cd "$(dirname "$0")/../.."
work=${1:-build/negative/views}
design=gc_decoder
openroad=${OPENROAD:-openroad}
python=${PYTHON:-python3}
lef=$VIEWS_DIR/$design.lef
slow_lib=$VIEWS_DIR/${design}_ss_100C_1v60.lib
slow_timing=$VIEW_REPORTS/port_timing_ss_100C_1v60.tsv
fast_timing=$VIEW_REPORTS/port_timing_ff_n40C_1v95.tsv

fail() {
  echo "views negative: FAIL $*"
  exit 1
}

for file in "$lef" "$slow_lib" "$slow_timing" "$fast_timing" "$VIEW_DB" "$VIEW_GDS"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work"

check_lef() {
  VIEW_LEF=$1 VIEW_REPORT=$work/$2.rpt \
    $openroad -python -no_init -no_splash -exit scripts/check_lef_view.py > "$work/$2.log" 2>&1
}

check_lib() {
  $python scripts/check_liberty_view.py "$1" "$2" "$work/$3.rpt" > "$work/$3.log" 2>&1
}

# ----------------------------------------------------------------------------
# Views as written
# ----------------------------------------------------------------------------

check_lef "$lef" lef_good
lef_good=$?
check_lib "$slow_lib" "$slow_timing" lib_good
lib_good=$?

# ----------------------------------------------------------------------------
# LEF with ch_clk moved 10 um along the notch edge
# ----------------------------------------------------------------------------

awk '/^  PIN ch_clk$/ { pin = 1 }
     pin && $1 == "RECT" { $2 += 10; $4 += 10; $0 = "        " $0; pin = 0 }
     { print }' "$lef" > "$work/pin_moved.lef"
cmp -s "$lef" "$work/pin_moved.lef" && fail "the pin-moved copy equals the LEF"
check_lef "$work/pin_moved.lef" lef_pin_moved
lef_pin_moved=$?

# ----------------------------------------------------------------------------
# LEF with the bands closed on met4
# ----------------------------------------------------------------------------

awk '/^    LAYER met4 ;$/ && obs { print; print "      RECT 0.000 0.000 3194.240 998.240 ;"; next }
     /^  OBS$/ { obs = 1 }
     { print }' "$lef" > "$work/bands_closed.lef"
cmp -s "$lef" "$work/bands_closed.lef" && fail "the bands-closed copy equals the LEF"
check_lef "$work/bands_closed.lef" lef_bands_closed
lef_bands_closed=$?

# ----------------------------------------------------------------------------
# Liberty with the setup of ch_valid 0.3 ns shorter
# ----------------------------------------------------------------------------

awk '/pin\("ch_valid"\)/ { pin = 1 }
     pin && /timing_type : setup_rising/ { setup = 1 }
     pin && setup && /values\(/ && !done {
         match($0, /"[-0-9.]+"/)
         value = substr($0, RSTART + 1, RLENGTH - 2) - 0.3
         $0 = substr($0, 1, RSTART) sprintf("%.5f", value) substr($0, RSTART + RLENGTH - 1)
         done = 1
     }
     { print }' "$slow_lib" > "$work/arc_changed.lib"
cmp -s "$slow_lib" "$work/arc_changed.lib" && fail "the arc-changed copy equals the Liberty model"
check_lib "$work/arc_changed.lib" "$slow_timing" lib_arc_changed
lib_arc_changed=$?

# ----------------------------------------------------------------------------
# Slow model against the fast corner's timing
# ----------------------------------------------------------------------------

check_lib "$slow_lib" "$fast_timing" lib_wrong_corner
lib_wrong_corner=$?

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

echo "LEF as written: exit $lef_good"
echo "LEF with ch_clk moved: exit $lef_pin_moved"
grep FAIL "$work/lef_pin_moved.rpt"
echo "LEF with the bands closed: exit $lef_bands_closed"
grep FAIL "$work/lef_bands_closed.rpt"
echo "Slow Liberty as written: exit $lib_good"
echo "Slow Liberty with ch_valid setup changed: exit $lib_arc_changed"
grep FAIL "$work/lib_arc_changed.rpt"
echo "Slow Liberty against the fast corner: exit $lib_wrong_corner"
grep -c FAIL "$work/lib_wrong_corner.rpt" | xargs echo "  lines marked FAIL:"

# Each broken copy must fail on its own fault
[ $lef_good -eq 0 ] || fail "the LEF check fails on $lef, see $work/lef_good.rpt"
[ $lib_good -eq 0 ] || fail "the Liberty check fails on $slow_lib, see $work/lib_good.rpt"
[ $lef_pin_moved -eq 1 ] || fail "the LEF check passes a moved pin"
grep -q "^FAIL  pin_shapes .*ch_clk" "$work/lef_pin_moved.rpt" || fail "the moved pin is not named"
[ $lef_bands_closed -eq 1 ] || fail "the LEF check passes closed bands"
grep -q "^FAIL  bands_open" "$work/lef_bands_closed.rpt" || fail "the closed bands are not named"
[ $lib_arc_changed -eq 1 ] || fail "the Liberty check passes a changed arc"
grep -q "^model .*ch_valid .*setup .*FAIL" "$work/lib_arc_changed.rpt" || fail "the changed arc is not named"
[ $lib_wrong_corner -eq 1 ] || fail "the Liberty check passes the slow model at the fast corner"
echo "views negative: pass"
