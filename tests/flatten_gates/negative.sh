#!/usr/bin/env bash
# The flattening tests on broken copies of flow/flatten_gates.py, where each
# must fail: one copy drops the outer gate's enable from the AND, one leaves
# inner gates on the gated clock, one skips the test-enable comparison.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0
check() {
    local name=$1 from=$2 to=$3
    local copy=$work/$name.py
    sed "s|$from|$to|" flow/flatten_gates.py > "$copy"
    if cmp -s flow/flatten_gates.py "$copy"; then
        echo "negative $name: the edit did not apply"
        status=1
        return
    fi
    if FLATTEN_GATES_SCRIPT=$copy python3 tests/flatten_gates/test.py > "$work/$name.log" 2>&1; then
        echo "negative $name: the tests passed on a broken copy"
        status=1
    else
        echo "negative $name: fails as it must ($(grep -c MISS "$work/$name.log") misses)"
    fi
}
check no_outer_enable '"A": list(outer\["connections"\]\["GATE"\])' '"A": list(gate["connections"]["GATE"])'
check gated_clock 'gate\["connections"\]\["CLK"\] = list(outer\["connections"\]\["CLK"\])' 'pass'
check no_sce_check 'if outer\["connections"\]\["SCE"\] != gate\["connections"\]\["SCE"\]:' 'if False:'
exit $status
