# ============================================================================
# check_rules.py : clock trunk layers, reserved bands and padding
# ============================================================================

# Run by make check-rules with openroad -python. RULES_DB names the routed
# database, RULES_DIR the generated rules and RULES_REPORT the report.

import os
import re
import sys

import odb

database = os.environ.get("RULES_DB", "build/gc_decoder/final/gc_decoder.odb")
rules_dir = os.environ.get("RULES_DIR", "build/gc_decoder/rules")
report_path = os.environ.get("RULES_REPORT", "build/gc_decoder/reports/check_rules.rpt")
trunk_share_min = 90.0


def tcl_list(path, name):
    text = open(path).read()
    match = re.search(r"^set\s+" + name + r"\s+\{(.*?)\}", text, re.S | re.M)
    if not match:
        sys.exit(f"check_rules: no list {name} in {path}")
    return match.group(1).split()


def tcl_rects(path, name):
    text = open(path).read()
    match = re.search(r"^set\s+" + name + r"\s+\{((?:\s*\{[^{}]*\})*)\s*\}", text, re.M)
    if not match:
        sys.exit(f"check_rules: no list {name} in {path}")
    values = [float(value) for value in match.group(1).replace("{", " ").replace("}", " ").split()]
    if not values or len(values) % 4:
        sys.exit(f"check_rules: {name} in {path} is not a list of rectangles")
    return [values[index:index + 4] for index in range(0, len(values), 4)]


trunk_layers = tcl_list(f"{rules_dir}/clock.tcl", "clock_trunk_layers")
band_rects = tcl_rects(f"{rules_dir}/bands.tcl", "reserved_rects")
band_layer = re.search(r"^set\s+reserved_layer\s+(\S+)",
                       open(f"{rules_dir}/bands.tcl").read(), re.M).group(1)
flagged = set(tcl_list(f"{rules_dir}/padding.tcl", "padded_masters"))
flagged |= set(tcl_list(f"{rules_dir}/padding.tcl", "spacing_masters"))

db = odb.dbDatabase.create()
if odb.read_db(db, database) is None:
    sys.exit(f"check_rules: cannot read {database}")
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()

failures = 0
lines = [f"database {database}", "", "Generated rules and the kit figures they derive from"]

# The generator's comment lines carry the kit figures behind each rule
for name in ("bands", "clock", "padding"):
    path = f"{rules_dir}/{name}.tcl"
    notes = [line[1:].strip() for line in open(path) if line.startswith("#")]
    if not notes:
        sys.exit(f"check_rules: no derivation in {path}")
    lines.append(f"rule  {name:9} " + "; ".join(notes))
lines.append(f"rule  bands     layer {band_layer}, rectangles in block coordinates (um):")
for rect in band_rects:
    lines.append("      " + " ".join(f"{value:9.3f}" for value in rect))
lines.append(f"rule  clock     trunk layers {' '.join(trunk_layers)}, at least {trunk_share_min:.0f}% of trunk length")
lines.append(f"rule  padding   {len(flagged)} flagged masters, one free site on each side")
lines.append("")
lines.append("Measured on the final database")
for line in lines:
    print(line)


def verdict(name, ok, detail):
    global failures
    line = f"{'pass' if ok else 'FAIL':4}  {name:16} {detail}"
    lines.append(line)
    print(line)
    failures += 0 if ok else 1


def wire_shapes(wire):
    """Each routed segment and via box of a net's wire, with its layer."""
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                x, y = box.getViaXY()
                # Via boxes sit around the via origin
                for via_box in via.getBoxes():
                    placed = odb.Rect(via_box.xMin() + x, via_box.yMin() + y,
                                      via_box.xMax() + x, via_box.yMax() + y)
                    yield via_box.getTechLayer(), placed, False
            else:
                yield box.getTechLayer(), box.getBox(), True


# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------

# Walk each clock from its port through buffers, inverters and clock gates.
# A net that reaches a register or macro clock pin is a leaf net, and every
# other net of the walk is a trunk.
def is_register_pin(iterm):
    master = iterm.getInst().getMaster()
    if master.isBlock():
        return iterm.getMTerm().getSigType() == "CLOCK"
    return re.search(r"__s?e?df", master.getName()) is not None


def tree_outputs(iterm):
    master = iterm.getInst().getMaster().getName()
    if not re.search(r"__(clkbuf|clkinv|clkdlybuf|buf|inv|s?dlclkp)_", master):
        return []
    return [output.getNet() for output in iterm.getInst().getITerms()
            if output.isOutputSignal() and output.getNet() is not None]


trunks = []
leaves = 0
for port in ("clk", "ch_clk"):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        sys.exit(f"check_rules: no clock port {port}")
    queue = [bterm.getNet()]
    seen = set()
    while queue:
        net = queue.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if any(is_register_pin(iterm) for iterm in loads):
            leaves += 1
            continue
        trunks.append(net)
        for iterm in loads:
            queue.extend(tree_outputs(iterm))

lengths = {}
unrouted = []
for net in trunks:
    wire = net.getWire()
    if wire is None:
        unrouted.append(net.getName())
        continue
    for layer, box, segment in wire_shapes(wire):
        if segment:
            name = layer.getName()
            lengths[name] = lengths.get(name, 0) + max(box.dx(), box.dy())
total = sum(lengths.values())
on_trunk_layers = sum(lengths.get(layer, 0) for layer in trunk_layers)
share = 100.0 * on_trunk_layers / total if total else 0.0
per_layer = ", ".join(f"{layer} {lengths[layer] / units:.0f} um"
                      for layer in sorted(lengths))
verdict("trunk_routed", not unrouted and total > 0,
        f"{len(trunks)} trunk nets, {leaves} leaf nets, {len(unrouted)} unrouted"
        + (f", first {unrouted[0]}" if unrouted else ""))
verdict("trunk_share", share >= trunk_share_min,
        f"{share:.1f}% of {total / units:.0f} um on {' '.join(trunk_layers)} "
        f"(at least {trunk_share_min:.0f}%): {per_layer}")

# ----------------------------------------------------------------------------
# Reserved bands
# ----------------------------------------------------------------------------

bands = [[round(value * units) for value in rect] for rect in band_rects]


def in_band(box):
    return any(box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax()
               for x0, y0, x1, y1 in bands)


intruders = []
for net in block.getNets():
    if net.getWire() is not None:
        for layer, box, segment in wire_shapes(net.getWire()):
            if layer is not None and layer.getName() == band_layer and in_band(box):
                intruders.append(f"{net.getName()} wire at {box.xMin() / units:.2f}")
    for swire in net.getSWires():
        for box in swire.getWires():
            layers = []
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                layers = [via.getTopLayer().getName(), via.getBottomLayer().getName()]
            else:
                layers = [box.getTechLayer().getName()]
            if band_layer in layers and in_band(box):
                intruders.append(f"{net.getName()} strap at {box.xMin() / units:.2f}")
for inst in block.getInsts():
    master = inst.getMaster()
    on_layer = master.isBlock() or any(
        obstruction.getTechLayer() is not None
        and obstruction.getTechLayer().getName() == band_layer
        for obstruction in master.getObstructions())
    if on_layer and in_band(inst.getBBox()):
        intruders.append(f"instance {inst.getName()}")
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if in_band(box):
                intruders.append(f"pin {bterm.getName()}")
verdict("band_clear", not intruders,
        f"{len(intruders)} {band_layer} shapes in {len(bands)} bands"
        + (f", first {intruders[0]}" if intruders else ""))

# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------

# A flagged cell keeps a site on each side free of other cells. Filler cells
# go in after routing and carry no pins, so they do not count.
site_width = block.getRows()[0].getSite().getWidth()
rows = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced() or master.getType() == "CORE_SPACER":
        continue
    box = inst.getBBox()
    rows.setdefault(box.yMin(), []).append(
        (box.xMin(), box.xMax(), master.getName() in flagged, inst.getName()))
crowded = []
flagged_count = 0
for cells in rows.values():
    cells.sort()
    for index, (x0, x1, padded, name) in enumerate(cells):
        if not padded:
            continue
        flagged_count += 1
        if index > 0 and x0 - cells[index - 1][1] < site_width:
            crowded.append(name)
        elif index < len(cells) - 1 and cells[index + 1][0] - x1 < site_width:
            crowded.append(name)
verdict("padding", flagged_count > 0 and not crowded,
        f"{flagged_count} flagged cells, {len(crowded)} without a free site beside"
        + (f", first {crowded[0]}" if crowded else ""))

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

lines.append(f"RULES CHECK FAIL ({failures})" if failures else "RULES CHECK PASS")
print(lines[-1])
os.makedirs(os.path.dirname(report_path), exist_ok=True)
with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
sys.exit(1 if failures else 0)
