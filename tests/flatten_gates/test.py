#!/usr/bin/env python3
"""Checks of flow/flatten_gates.py on small Yosys JSON designs.

Run from the project's root: python3 tests/flatten_gates/test.py
Three designs are built here:
  good      a gate behind a gate, and a gate behind that (three levels), plus
            a free gate: every inner gate must end on the ungated clock, with
            the AND of its own and its outer gates' enables;
  bad_sce   an inner gate with a test enable of its own: the script must stop;
  loop      two gates that clock each other: the script must stop.
Exits non-zero on any miss. FLATTEN_GATES_SCRIPT names another copy of the
script, for the broken copies of tests/flatten_gates/negative.sh.
"""

import json
import os
import subprocess
import sys
import tempfile

SCRIPT = os.environ.get("FLATTEN_GATES_SCRIPT", os.path.join(
    os.path.dirname(__file__), "..", "..", "flow", "flatten_gates.py"))
GATE = "sky130_fd_sc_hd__sdlclkp_1"


def gate(clk, en, gclk, sce):
    return {"hide_name": 0, "type": GATE, "parameters": {}, "attributes": {},
            "port_directions": {"CLK": "input", "GATE": "input", "SCE": "input",
                                "GCLK": "output"},
            "connections": {"CLK": [clk], "GATE": [en], "GCLK": [gclk], "SCE": [sce]}}


def design(cells):
    nets = {f"n{bit}": {"hide_name": 0, "bits": [bit], "attributes": {}}
            for bit in range(2, 20)}
    return {"creator": "test", "modules": {"top": {
        "attributes": {}, "ports": {}, "cells": cells, "netnames": nets}}}


def run(data):
    with tempfile.TemporaryDirectory() as work:
        source = os.path.join(work, "in.json")
        target = os.path.join(work, "out.json")
        with open(source, "w") as handle:
            json.dump(data, handle)
        result = subprocess.run([sys.executable, SCRIPT, source, target, "top"],
                                capture_output=True, text=True)
        out = None
        if result.returncode == 0:
            with open(target) as handle:
                out = json.load(handle)
        return result.returncode, result.stdout + result.stderr, out


def enables(cells, bit):
    """The set of enable bits that an AND tree over cells gives for bit."""
    for cell in cells.values():
        if cell["type"] == "$_AND_" and cell["connections"]["Y"] == [bit]:
            return (enables(cells, cell["connections"]["A"][0])
                    | enables(cells, cell["connections"]["B"][0]))
    return {bit}


def main():
    misses = []
    # clk 2, scan_en 3; enables 4 to 7; gated clocks 10 to 13
    good = design({
        "outer": gate(2, 4, 10, 3),
        "inner": gate(10, 5, 11, 3),
        "inmost": gate(11, 6, 12, 3),
        "free": gate(2, 7, 13, 3),
    })
    code, log, out = run(good)
    if code != 0:
        misses.append(f"good: script failed: {log}")
    else:
        cells = out["modules"]["top"]["cells"]
        expect = {"outer": {4}, "inner": {4, 5}, "inmost": {4, 5, 6}, "free": {7}}
        for name, want in expect.items():
            conn = cells[name]["connections"]
            if conn["CLK"] != [2]:
                misses.append(f"good: {name} clocked by {conn['CLK']}, not the ungated clock")
            got = enables(cells, conn["GATE"][0])
            if got != want:
                misses.append(f"good: {name} enabled by {sorted(got)}, expected {sorted(want)}")
            if conn["SCE"] != [3]:
                misses.append(f"good: {name} lost its test enable")
        if "2 of 4 gates moved" not in log:
            misses.append(f"good: count line missing: {log}")

    bad_sce = design({
        "outer": gate(2, 4, 10, 3),
        "inner": gate(10, 5, 11, 8),
    })
    code, log, _ = run(bad_sce)
    if code == 0 or "different test enables" not in log:
        misses.append(f"bad_sce: expected a stop on different test enables, got {code}: {log}")

    loop = design({
        "a": gate(11, 4, 10, 3),
        "b": gate(10, 5, 11, 3),
    })
    code, log, _ = run(loop)
    if code == 0 or "loop" not in log:
        misses.append(f"loop: expected a stop on a loop, got {code}: {log}")

    for miss in misses:
        print("MISS", miss)
    print(f"flatten_gates tests: {3 - len(set(m.split(':')[0] for m in misses))} of 3 designs pass")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
