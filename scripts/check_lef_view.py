# ============================================================================
# check_lef_view.py : LEF abstract against the GDS and database
# ============================================================================

# Run by make check-views with openroad -python. VIEW_DB names the final
# database, VIEW_LEF the abstract, VIEW_GDS the stream and VIEW_REPORT the
# report.

import os
import sys

import klayout.db as kdb
import odb

database = os.environ["VIEW_DB"]
lef_path = os.environ["VIEW_LEF"]
gds_path = os.environ["VIEW_GDS"]
report_path = os.environ["VIEW_REPORT"]

obstruction_layers = ["met1", "met2", "met3", "met4"]
band_layer = "met4"

# GDS layer numbers of the kit (drawing, pin, label)
gds_layers = {
    "met1": (68, 20, 16, 5),
    "met2": (69, 20, 16, 5),
    "met3": (70, 20, 16, 5),
    "met4": (71, 20, 16, 5),
    "met5": (72, 20, 16, 5),
}
boundary_layer = (235, 4)

failures = 0
lines = [f"lef       {lef_path}", f"gds       {gds_path}", f"database  {database}"]


def verdict(name, ok, detail):
    global failures
    line = f"{'pass' if ok else 'FAIL':4}  {name:22} {detail}"
    lines.append(line)
    print(line)
    if not ok:
        failures += 1


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path):
    """Size, pins as {name: (use, [(layer, box)])} and obstructions by layer."""
    size = None
    pins = {}
    obstructions = {}
    units = 1000
    pin = None
    layer = None
    in_obs = False
    for raw in open(path):
        words = raw.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "DATABASE" and words[1] == "MICRONS":
            units = int(words[2])
        elif key == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif key == "PIN":
            pin = words[1]
            pins[pin] = ["SIGNAL", []]
        elif key == "USE" and pin:
            pins[pin][0] = words[1]
        elif key == "OBS":
            in_obs = True
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = kdb.Box(*[round(float(value) * units) for value in words[1:5]])
            if in_obs:
                obstructions.setdefault(layer, kdb.Region()).insert(box)
            elif pin:
                pins[pin][1].append((layer, box))
        elif key == "POLYGON":
            sys.exit("check_lef_view: POLYGON is not read, write rectangles")
        elif key == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif key == "END" and in_obs and len(words) == 1 and layer is not None:
            in_obs = False
    return size, pins, obstructions


lef_size, lef_pins, lef_obstructions = read_lef(lef_path)
for region in lef_obstructions.values():
    region.merge()

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

db = odb.dbDatabase.create()
if odb.read_db(db, database) is None:
    sys.exit(f"check_lef_view: cannot read {database}")
block = db.getChip().getBlock()
die_box = block.getDieArea()
die = kdb.Region(kdb.Polygon([kdb.Point(point.getX(), point.getY())
                              for point in block.getDieAreaPolygon().getPoints()]))
notch = kdb.Region(kdb.Box(die_box.xMin(), die_box.yMin(), die_box.xMax(), die_box.yMax())) - die

# The notch holds blockages on every layer too, outside the L
band_boxes = []
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    rect = kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if box.getTechLayer().getName() == band_layer and (kdb.Region(rect) - die).is_empty():
        band_boxes.append(rect)
bands = kdb.Region(band_boxes)

db_pins = {}
for bterm in block.getBTerms():
    shapes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.append((box.getTechLayer().getName(), kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    db_pins[bterm.getName()] = (bterm.getSigType(), shapes)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

layout = kdb.Layout()
layout.read(gds_path)
top = layout.top_cell()
if round(layout.dbu * 1000, 6) != 1.0 or block.getDbUnitsPerMicron() != 1000:
    sys.exit("check_lef_view: the GDS or database is not in nanometres")


def top_region(layer, datatype):
    index = layout.find_layer(layer, datatype)
    return kdb.Region() if index is None else kdb.Region(top.shapes(index))


gds_boundary = top_region(*boundary_layer)
gds_pins = {}
for name, (_, _, pin_type, label_type) in gds_layers.items():
    pin_region = top_region(gds_layers[name][0], pin_type)
    label_index = layout.find_layer(gds_layers[name][0], label_type)
    labels = []
    if label_index is not None:
        for shape in top.shapes(label_index).each():
            if shape.is_text():
                labels.append((shape.text.string, shape.text.trans.disp))
    gds_pins[name] = (pin_region, labels)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

verdict("size", lef_size == (die_box.dx(), die_box.dy()),
        f"LEF {lef_size[0] / 1000:.3f} x {lef_size[1] / 1000:.3f} um, "
        f"die {die_box.dx() / 1000:.3f} x {die_box.dy() / 1000:.3f} um")
verdict("gds_boundary", (gds_boundary ^ die).is_empty(),
        f"{gds_boundary.count()} boundary shape(s), {(gds_boundary ^ die).area() / 1e6:.3f} um2 apart from the die")
verdict("notch", not notch.is_empty() and all((region & notch).is_empty() for region in lef_obstructions.values()),
        f"notch {notch.area() / 1e6:.0f} um2, free on every obstruction layer")
extra = sorted(set(lef_obstructions) - set(obstruction_layers))
verdict("obstruction_layers", not extra, f"layers {sorted(lef_obstructions)}")

for layer in obstruction_layers:
    region = lef_obstructions.get(layer, kdb.Region())
    expected = die - bands if layer == band_layer else die
    difference = region ^ expected
    verdict(f"obstruction_{layer}", difference.is_empty(),
            f"{region.area() / 1e6:.0f} um2, {difference.area() / 1e6:.3f} um2 apart from the "
            + ("L less the bands" if layer == band_layer else "L"))

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------

verdict("band_count", len(band_boxes) > 0, f"{len(band_boxes)} band(s) on {band_layer} in the database")
met4_in_bands = kdb.Region()
for index in [layout.find_layer(gds_layers[band_layer][0], datatype) for datatype in (20, 16)]:
    if index is None:
        continue
    for box in band_boxes:
        met4_in_bands += kdb.Region(top.begin_shapes_rec_touching(index, box)) & kdb.Region(box)
verdict("bands_open", (lef_obstructions.get(band_layer, kdb.Region()) & bands).is_empty() and met4_in_bands.is_empty(),
        f"LEF obstruction in bands {(lef_obstructions.get(band_layer, kdb.Region()) & bands).area() / 1e6:.3f} um2, "
        f"GDS {band_layer} in bands {met4_in_bands.area() / 1e6:.3f} um2")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

missing = sorted(set(db_pins) - set(lef_pins))
unknown = sorted(set(lef_pins) - set(db_pins))
verdict("pin_names", not missing and not unknown,
        f"{len(lef_pins)} in LEF, {len(db_pins)} in the database"
        + (f", missing {missing[:5]}" if missing else "") + (f", unknown {unknown[:5]}" if unknown else ""))

boundary_edges = die.edges()
moved, off_edge, not_in_gds, unlabelled, wrong_use = [], [], [], [], []
for name, (use, shapes) in sorted(lef_pins.items()):
    if name not in db_pins:
        continue
    db_use, db_shapes = db_pins[name]
    if use != db_use:
        wrong_use.append(name)
    if sorted((layer, box.to_s()) for layer, box in shapes) != sorted((layer, box.to_s()) for layer, box in db_shapes):
        moved.append(name)
    for layer, box in shapes:
        if use == "SIGNAL" and (kdb.Region(box).edges() & boundary_edges).is_empty():
            off_edge.append(name)
        pin_region, labels = gds_pins.get(layer, (kdb.Region(), []))
        if (kdb.Region(box) - pin_region).area() > 0:
            not_in_gds.append(name)
        if not any(text == name and box.contains(point) for text, point in labels):
            unlabelled.append(name)

supplies = {name: shapes for name, (use, shapes) in lef_pins.items() if use in ("POWER", "GROUND")}
supply_layers = sorted({layer for shapes in supplies.values() for layer, _ in shapes})
verdict("pin_shapes", not moved, f"every LEF pin shape equals the database's" if not moved
        else f"{len(moved)} pins differ, first {moved[:5]}")
verdict("pin_use", not wrong_use, "signal and supply use as in the database" if not wrong_use
        else f"{len(wrong_use)} differ, first {wrong_use[:5]}")
verdict("pin_edges", not off_edge, "every signal pin touches the outline" if not off_edge
        else f"{len(set(off_edge))} signal pins off the outline, first {sorted(set(off_edge))[:5]}")
verdict("pin_gds", not not_in_gds and not unlabelled,
        f"pin shapes missing in the GDS {len(set(not_in_gds))}, unlabelled {len(set(unlabelled))}"
        + (f", first {sorted(set(not_in_gds) | set(unlabelled))[:5]}" if not_in_gds or unlabelled else ""))
verdict("supply_pins", sorted(supplies) == ["VDD", "VSS"] and supply_layers == ["met4"],
        f"{sorted(supplies)} on {supply_layers}, "
        + ", ".join(f"{name} {len(shapes)} straps" for name, shapes in sorted(supplies.items())))

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

lines.append(f"check_lef_view: {failures} failure(s)")
os.makedirs(os.path.dirname(report_path) or ".", exist_ok=True)
with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print(lines[-1])
sys.exit(1 if failures else 0)
