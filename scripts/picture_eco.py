# Usage: klayout -zz -rd start=START.def -rd eco=ECO.def -rd png=OUT.png -rd platform=PLATFORM_DIR
#        [-rd width=1200] -r scripts/picture_eco.py
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import klayout.db as db  # noqa: E402
from picture_canvas import Canvas, hex_colour  # noqa: E402

LEF_FILES = [
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeregfile_64x64.lef",
]

# Fill, decap and tap cells are left out of the marks, so that a refill around the new cells does not
# bury the logic changes.
PHYSICAL = re.compile(r"FILLER_|TAP_|PHY_EDGE_ROW_")
PHYSICAL_LABEL = "FILLER_, TAP_ and PHY_EDGE_ROW_"

MARKER_RADIUS = 2.5  # um, half the width of a ring or cross
MARKER_LINE = 0.8  # um, about three pixels at 1200 px

# COLOURS
CELL = "#9ecae1"
PHYSICAL_CELL = "#e6eef4"
MACRO = "#54278f"
ADDED = "#e31a1c"
RESIZED = "#1a9850"
REMOVED = "#000000"


def fail(message):
    print(f"picture-eco: {message}", file=sys.stderr)
    sys.exit(1)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"no value for {name}, pass it as -rd {name}=...")
    return value


# LEF
def read_masters(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
        name = size = kind = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, kind, size = words[1], None, None
                elif words[0] == "CLASS" and name:
                    kind = words[1]
                elif words[0] == "SIZE" and name:
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "END" and name and words[1:2] == [name]:
                    if size is None:
                        fail(f"{path}: macro {name} has no SIZE")
                    masters[name] = (*size, kind == "BLOCK")
                    name = None
    return masters


# DEF
def read_components(path, masters):
    """Die box and {name: (master, box in um, block)} of the COMPONENTS section."""
    if not os.path.isfile(path):
        fail(f"missing DEF {path}")
    scale = die = None
    components = {}
    place = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path, encoding="latin-1") as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif words[:1] == ["COMPONENTS"]:
                break
        else:
            fail(f"{path}: no COMPONENTS section")
        if scale is None or die is None or len(die) != 4:
            fail(f"{path}: no UNITS or rectangular DIEAREA before COMPONENTS")

        statement = ""
        for line in stream:
            if line.split()[:2] == ["END", "COMPONENTS"]:
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            if words[0] != "-" or len(words) < 3:
                fail(f"{path}: unparsed component {statement.strip()[:80]}")
            name, master = words[1], words[2]
            statement_text, statement = statement, ""
            if master not in masters:
                fail(f"{path}: {name} is a {master}, which is in no LEF read")
            location = place.search(statement_text)
            if not location:
                fail(f"{path}: {name} is not placed")
            x, y = int(location.group(1)) / scale, int(location.group(2)) / scale
            width, height, block = masters[master]
            if location.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            components[name] = (master, (x, y, x + width, y + height), block)
        else:
            fail(f"{path}: the file ends inside COMPONENTS")
    die_box = tuple(value / scale for value in die)
    return die_box, components


# CHANGES
def changes(start, eco):
    added, resized, removed = [], [], []
    ignored = {"added": 0, "resized": 0, "removed": 0}
    moved = 0
    for name, (master, box, _) in eco.items():
        old = start.get(name)
        if old is not None and old[0] == master:
            moved += old[1] != box and not PHYSICAL.match(name)
            continue
        kind = "added" if old is None else "resized"
        if PHYSICAL.match(name):
            ignored[kind] += 1
        elif old is None:
            added.append(box)
        else:
            resized.append(box)
    for name, (_, box, _) in start.items():
        if name not in eco:
            if PHYSICAL.match(name):
                ignored["removed"] += 1
            else:
                removed.append(box)
    return added, resized, removed, ignored, moved


# MARKERS
def ring(canvas, layer, box):
    x1, y1, x2, y2 = box
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    half = max(MARKER_RADIUS, (x2 - x1) / 2 + MARKER_LINE, (y2 - y1) / 2 + MARKER_LINE)
    outline = db.DPolygon(db.DBox(x - half, y - half, x + half, y + half))
    inner = half - MARKER_LINE
    outline.insert_hole(db.DBox(x - inner, y - inner, x + inner, y + inner))
    canvas.top.shapes(layer).insert(outline)


def cross(canvas, layer, box):
    x1, y1, x2, y2 = box
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    half = MARKER_RADIUS
    for sign in (1, -1):
        stroke = db.DPath([db.DPoint(x - half, y - sign * half), db.DPoint(x + half, y + sign * half)], MARKER_LINE)
        canvas.top.shapes(layer).insert(stroke)


# DRAWING
def draw(png, width, die_box, components, added, resized, removed, ignored, moved):
    canvas = Canvas(0.001)
    x1, y1, x2, y2 = die_box
    die_width = x2 - x1
    size = die_width / 90  # text size of the legend, in microns

    cell_layer = canvas.layer(hex_colour(CELL))
    physical_layer = canvas.layer(hex_colour(PHYSICAL_CELL))
    macro_layer = canvas.layer(hex_colour(MACRO))
    die_layer = canvas.layer(0x000000, 0x000000, hollow=True)
    added_layer = canvas.layer(hex_colour(ADDED))
    resized_layer = canvas.layer(hex_colour(RESIZED))
    removed_layer = canvas.layer(hex_colour(REMOVED))

    for name, (_, box, block) in components.items():
        if block:
            canvas.box(macro_layer, *box)
        elif PHYSICAL.match(name):
            canvas.box(physical_layer, *box)
        else:
            canvas.box(cell_layer, *box)
    canvas.box(die_layer, x1, y1, x2, y2)
    for box in added:
        ring(canvas, added_layer, box)
    for box in resized:
        ring(canvas, resized_layer, box)
    for box in removed:
        cross(canvas, removed_layer, box)

    # LEGEND AND TITLE
    line = 1.9 * size
    top = y1 - 2 * size
    entries = [
        (added_layer, ring, f"added ({len(added):,})"),
        (resized_layer, ring, f"resized, another master ({len(resized):,})"),
        (removed_layer, cross, f"removed, at the old place ({len(removed):,})"),
    ]
    for column, (layer, mark, label) in enumerate(entries):
        x = x1 + column * die_width / 3
        half = 0.6 * size
        mark(canvas, layer, (x + half, top - half, x + half, top - half))
        canvas.text(label, x + 3 * half + 0.6 * size, top - size, size)
    notes = [
        f"Fill, decap and tap cells ({PHYSICAL_LABEL} names) are not marked: {ignored['added']:,} added, "
        f"{ignored['resized']:,} resized, {ignored['removed']:,} removed.",
        f"Moved cells that kept their master are not marked ({moved:,}). Wiring is not drawn.",
    ]
    for number, note in enumerate(notes):
        canvas.text(note, x1, top - line - number * 1.3 * size - size, 0.85 * size)
    bottom = top - line - len(notes) * 1.3 * size - 0.6 * size
    canvas.text("forestay_rbp after the ECO, changed cells against the start layout", x1, y2 + size, 1.3 * size)

    margin = size
    return canvas.save(png, x1 - margin, bottom - margin, x2 + margin, y2 + 3.2 * size, width)


def main():
    platform = setting("platform")
    png = setting("png")
    width = int(setting("width", "1200"))
    masters = read_masters([os.path.join(platform, path) for path in LEF_FILES])
    _, start = read_components(setting("start"), masters)
    die_box, eco = read_components(setting("eco"), masters)
    added, resized, removed, ignored, moved = changes(start, eco)

    print(f"picture-eco: start {len(start):,} components, ECO {len(eco):,} components")
    print(f"picture-eco: {len(added)} added, {len(resized)} resized, {len(removed)} removed, "
          f"{moved} moved and not marked")
    print(f"picture-eco: not marked ({PHYSICAL_LABEL}): {ignored['added']} added, "
          f"{ignored['resized']} resized, {ignored['removed']} removed")
    os.makedirs(os.path.dirname(os.path.abspath(png)), exist_ok=True)
    width, height = draw(png, width, die_box, eco, added, resized, removed, ignored, moved)
    print(f"picture-eco: wrote {png} ({width} x {height} px)")


main()
