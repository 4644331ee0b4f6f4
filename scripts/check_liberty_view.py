#!/usr/bin/env python3
# ============================================================================
# check_liberty_view.py : Liberty model against the block's port timing
# ============================================================================

# Run by make check-views. Arguments: the Liberty model, the port timing
# table of its corner from view_port_timing.tcl, and the report.

import re
import sys

# Model conditions, same corner, parasitics and constraints (ns)
model_tolerance = 0.020

# Sign-off conditions add the 5% derates early and late and the drivers. A
# figure then moves by up to 5% of its data path and clock latency, which
# together are at most the figure plus twice the clock's mean arrival.
signoff_fixed = 0.100
signoff_share = 0.05

liberty_path, table_path, report_path = sys.argv[1:4]

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

token_pattern = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_group(tokens, position):
    """Statements up to the closing brace: a list of (name, args, body)."""
    statements = []
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1].strip('"')
            position += 2
            if tokens[position] == ";":
                position += 1
            statements.append((name, [value], None))
            continue
        if tokens[position] != "(":
            raise SystemExit(f"check_liberty_view: unexpected '{tokens[position]}' after {name}")
        args = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            body, position = parse_group(tokens, position + 1)
            position += 1
            statements.append((name, args, body))
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            statements.append((name, args, None))
    return statements, position


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def table_value(group, load):
    """A delay table at a load (pF), linear between and beyond its points."""
    index = values = None
    for name, args, _ in group:
        if name == "index_1":
            index = numbers(args[0])
        elif name == "values":
            values = numbers(" ".join(args))
    if index is None:
        return values[0]
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            high = low + 1
            return values[low] + (values[high] - values[low]) * (load - index[low]) / (index[high] - index[low])
    return values[0]


text = open(liberty_path).read()
text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
text = text.replace("\\\n", " ")
statements, _ = parse_group(token_pattern.findall(text), 0)
library = statements[0]
cells = [body for name, args, body in library[2] if name == "cell"]
if len(cells) != 1:
    raise SystemExit(f"check_liberty_view: {len(cells)} cells in {liberty_path}")

pins = []


def collect_pins(body):
    for name, args, inner in body:
        if name == "pin":
            pins.append((args[0], inner))
        elif name == "bus":
            collect_pins(inner)


collect_pins(cells[0])

# Arcs as {(port, clock, figure): {transition: value or group}}
arcs = {}
pin_capacitance = {}
figure_of = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output_max"}
for pin, body in pins:
    for name, args, timing in body:
        if name == "capacitance" and timing is None:
            pin_capacitance[pin] = float(args[0])
        if name != "timing":
            continue
        attributes = {key: value[0] for key, value, inner in timing if inner is None and value}
        figure = figure_of.get(attributes.get("timing_type"))
        if figure is None:
            continue
        key = (pin, attributes["related_pin"], figure)
        for table_name, table_args, table in timing:
            if table_name in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                arcs.setdefault(key, {})[table_name] = table

# ----------------------------------------------------------------------------
# Port timing of the block
# ----------------------------------------------------------------------------

measured = {"model": {}, "signoff": {}}
loads = {}
mean_arrival = {}
with open(table_path) as table:
    next(table)
    for line in table:
        conditions, port, clock, figure, value = line.rstrip("\n").split("\t")
        if figure == "load_pf":
            loads[port] = float(value)
        elif figure == "mean_arrival":
            mean_arrival[clock] = float(value)
        else:
            measured[conditions][(port, clock, figure)] = float(value)

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

failures = 0
lines = [f"liberty   {liberty_path}", f"timing    {table_path}",
         f"tolerance model conditions {model_tolerance:.3f} ns, sign-off conditions "
         f"{signoff_fixed:.3f} ns + {signoff_share:.2f} x (|figure| + 2 x mean clock arrival)", ""]


def model_value(key, load):
    tables = arcs[key]
    return max(table_value(table, load) for table in tables.values())


# A Liberty model cannot state a set_max_delay, so an input whose worst
# path ends on one is listed and not judged.
bounded = {(port, clock, "setup") for conditions in measured for (port, clock, figure) in measured[conditions]
           if figure == "setup_max_delay"}

rows = []
for conditions in ("model", "signoff"):
    figures = measured[conditions]
    timed = {key for key in figures if key[2] in ("setup", "hold", "output_max")}
    only_model = sorted(set(arcs) - timed - bounded)
    only_block = sorted(timed - set(arcs))
    for key in only_model:
        rows.append((conditions, key, None, None, None, False))
    for key in only_block:
        rows.append((conditions, key, None, figures[key], None, False))
    for key in sorted(set(arcs) & timed):
        # The tables run over the total load, the pin's own net included
        load = pin_capacitance.get(key[0], 0.0) + (loads.get(key[0], 0.0) if conditions == "signoff" else 0.0)
        value = model_value(key, load)
        if conditions == "model":
            tolerance = model_tolerance
        else:
            tolerance = signoff_fixed + signoff_share * (abs(value) + 2 * mean_arrival.get(key[1], 0.0))
        rows.append((conditions, key, value, figures[key], tolerance, abs(value - figures[key]) <= tolerance))

lines.append(f"{'conditions':10} {'port':14} {'clock':7} {'figure':10} {'model':>9} {'block':>9} {'diff':>8} {'allowed':>8}")
worst = {}
for conditions, (port, clock, figure), value, block, tolerance, ok in rows:
    if not ok:
        failures += 1
    if value is None or block is None:
        side = "model only" if block is None else "block only"
        lines.append(f"{conditions:10} {port:14} {clock:7} {figure:10} {side}  FAIL")
        continue
    difference = value - block
    lines.append(f"{conditions:10} {port:14} {clock:7} {figure:10} {value:9.3f} {block:9.3f} {difference:+8.3f} "
                 f"{tolerance:8.3f}{'' if ok else '  FAIL'}")
    share = abs(difference) / tolerance
    if share > worst.get(conditions, (0, None))[0]:
        worst[conditions] = (share, f"{port} {figure} {difference:+.3f} ns of {tolerance:.3f}")

for port, clock, figure in sorted(bounded):
    if (port, clock, figure) in arcs and (port, clock, "setup_max_delay") in measured["model"]:
        value = model_value((port, clock, figure), 0.0)
        block = measured["model"].get((port, clock, "setup_max_delay"))
        lines.append(f"{'model':10} {port:14} {clock:7} {figure:10} {value:9.3f} {block:9.3f}  "
                     "set_max_delay path, not judged")

# The model states one clock to output, its longest, which the chip also
# uses for hold.
gaps = [(figures_max - measured["model"][(port, clock, "output_min")], port)
        for (port, clock, figure), figures_max in measured["model"].items()
        if figure == "output_max" and (port, clock, "output_min") in measured["model"]]

lines.append("")
for conditions in ("model", "signoff"):
    count = sum(1 for row in rows if row[0] == conditions)
    bad = sum(1 for row in rows if row[0] == conditions and not row[5])
    detail = worst.get(conditions, (0, "none"))[1]
    lines.append(f"{'pass' if not bad else 'FAIL':4}  {conditions + ' conditions':20} {count} arcs, {bad} outside, "
                 f"closest to its limit {detail}")
if gaps:
    gap, port = max(gaps)
    lines.append(f"note  shortest clock to output lies up to {gap:.3f} ns below the model's ({port})")
lines.append(f"check_liberty_view: {failures} failure(s)")

with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(line for line in lines if not line.startswith(("model ", "signoff ")) or "FAIL" in line))
sys.exit(1 if failures else 0)
