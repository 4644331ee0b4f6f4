#!/bin/bash
# ============================================================================
# run.sh : supply check on a good database and on a broken copy
# ============================================================================

# usage: tests/supply/run.sh DATABASE WORK_DIR
set -u
database=$1
work=$2
mkdir -p "$work"
run="openroad -no_init -no_splash -exit"

SUPPLY_DB=$database SUPPLY_REPORT=$work/good.rpt $run scripts/check_supply.tcl > "$work/good.log" 2>&1
good=$?
SUPPLY_DB=$database SUPPLY_BAD_DB=$work/bad.odb $run tests/supply/bad_copy.tcl > "$work/bad_copy.log" 2>&1 || {
    echo "supply test: the broken copy could not be written"
    exit 1
}
SUPPLY_DB=$work/bad.odb SUPPLY_REPORT=$work/bad.rpt $run scripts/check_supply.tcl > "$work/bad.log" 2>&1
bad=$?
rm -f "$work/bad.odb"

echo "supply check on $database: exit $good"
echo "supply check on the copy without one ring's pins: exit $bad"
if [ $good -ne 0 ] || [ $bad -eq 0 ]; then
    echo "supply test: FAIL"
    exit 1
fi
echo "supply test: pass"
