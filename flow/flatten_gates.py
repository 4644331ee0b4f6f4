#!/usr/bin/env python3
"""Clock gates behind clock gates, taken up to the ungated clock.

Run by flow/synth.tcl on Yosys's JSON of the flattened design, after the
clockgate pass. A register enable inside a unit whose clock is already gated
(a lane, the BCH unit, the label store) gets an inferred gate whose clock
input is the unit gate's output, so its registers sit behind two gates.
Each such inner gate is moved onto the outer gate's clock input, and its
enable becomes the AND of both enables:

    GCLK = CLK & L(E_outer | SE) & L(E_inner | SE)      (nested)
    GCLK = CLK & L((E_outer & E_inner) | SE)            (flattened)

where L() is the gate's latch, open while CLK is low and closed at its rising
edge. Both latches close at the same rising edge of CLK, where the outer
gate's output rises, so both forms pass the same edges, for any SE common to
both gates. The script stops if an inner gate's test enable is not its outer
gate's. The outer gate keeps the registers that it drives directly.

Usage: flatten_gates.py IN.json OUT.json TOP
Prints one line per gate moved and a count.
"""

import json
import sys

GATE_PREFIX = "sky130_fd_sc_hd__sdlclkp_"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: flatten_gates.py IN.json OUT.json TOP")
    source, target, top = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)
    module = design["modules"].get(top)
    if module is None:
        sys.exit(f"flatten_gates: no module {top} in {source}")
    cells = module["cells"]

    gates = {name: cell for name, cell in cells.items()
             if cell["type"].startswith(GATE_PREFIX)}
    for name, gate in gates.items():
        for port in ("CLK", "GATE", "GCLK", "SCE"):
            if len(gate["connections"].get(port, [])) != 1:
                sys.exit(f"flatten_gates: gate {name} has no single {port} bit")
    driver = {gate["connections"]["GCLK"][0]: name for name, gate in gates.items()}

    bits = [bit for net in module["netnames"].values() for bit in net["bits"]
            if isinstance(bit, int)]
    for cell in cells.values():
        for conn in cell["connections"].values():
            bits.extend(bit for bit in conn if isinstance(bit, int))
    next_bit = max(bits) + 1

    done = set()
    moved = 0

    def flatten(name, path=()):
        nonlocal next_bit, moved
        if name in done:
            return
        if name in path:
            sys.exit(f"flatten_gates: gates form a loop through {name}")
        gate = gates[name]
        clock = gate["connections"]["CLK"][0]
        outer_name = driver.get(clock)
        if outer_name is not None:
            flatten(outer_name, path + (name,))
            outer = gates[outer_name]
            if outer["connections"]["SCE"] != gate["connections"]["SCE"]:
                sys.exit(f"flatten_gates: {name} and its outer gate {outer_name} "
                         "have different test enables")
            enable = next_bit
            next_bit += 1
            and_name = f"$flatten_gates${name}$enable"
            cells[and_name] = {
                "hide_name": 1,
                "type": "$_AND_",
                "parameters": {},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {
                    "A": list(outer["connections"]["GATE"]),
                    "B": list(gate["connections"]["GATE"]),
                    "Y": [enable],
                },
            }
            module["netnames"][f"flat_gate_enable_{name.lstrip(chr(92))}"] = {
                "hide_name": 0, "bits": [enable], "attributes": {}}
            gate["connections"]["GATE"] = [enable]
            gate["connections"]["CLK"] = list(outer["connections"]["CLK"])
            moved += 1
            print(f"flatten_gates: {name} moved from {outer_name} onto its clock")
        done.add(name)

    for name in sorted(gates):
        flatten(name)

    with open(target, "w") as handle:
        json.dump(design, handle)
    print(f"flatten_gates: {moved} of {len(gates)} gates moved")


if __name__ == "__main__":
    main()
