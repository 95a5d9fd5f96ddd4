"""Stand-in for the deck's M4.S.2 markers at the tile buffer macros.

The abstract of fakeram_256x128 puts most signal pins at the same height as one of the macro's
own M4 supply rails, 24 nm from it: the pin from 0 to 0.024 um off the pin edge and the rail
from 0.048 um. The sign-off deck sees the two as M4 shapes closer than 40 nm. This check
passes only if every M4.S.2 marker that the deck wrote is such a pin-to-own-rail edge inside
one placed fakeram_256x128, so that any marker of the layout's own making fails it.

Usage: macro_pin_spacing.py VIOLATIONS DEF LEF
"""
import re
import sys

RULE = "M4.S.2"
MACRO = "fakeram_256x128"
SPACING = 0.040
TOLERANCE = 0.0015

if len(sys.argv) != 4:
    sys.exit(__doc__)
violations_path, def_path, lef_path = sys.argv[1:]


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        sys.exit(f"macro_pin_spacing: FAIL, cannot read {path}: {error}")


# MACRO ABSTRACT
lef = read(lef_path)
macro = re.search(rf"^MACRO {MACRO}\b(.*?)^END {MACRO}\b", lef, re.S | re.M)
if not macro:
    sys.exit(f"macro_pin_spacing: FAIL, no MACRO {MACRO} in {lef_path}")
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(1))
width, height = float(size.group(1)), float(size.group(2))
signal_pins, rails = [], []
for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", macro.group(1), re.S | re.M):
    body = pin.group(2)
    supply = re.search(r"USE (POWER|GROUND)", body) is not None
    for layer_block in re.finditer(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", body, re.S):
        if layer_block.group(1) != "M4":
            continue
        for rect in re.finditer(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", layer_block.group(2)):
            box = tuple(float(value) for value in rect.groups())
            (rails if supply else signal_pins).append(box)
if not signal_pins or not rails:
    sys.exit(f"macro_pin_spacing: FAIL, {MACRO} in {lef_path} has no M4 signal pins or rails")

# Local edges where a signal pin faces one of the macro's own rails closer than the rule allows:
# (x of the pin's edge, x of the rail's edge, y from, y to).
close_pairs = []
for pin in signal_pins:
    for rail in rails:
        if rail[1] >= pin[3] or rail[3] <= pin[1]:
            continue
        gap = rail[0] - pin[2] if rail[0] >= pin[2] else pin[0] - rail[2]
        if 0 < gap < SPACING:
            pin_edge, rail_edge = (pin[2], rail[0]) if rail[0] >= pin[2] else (pin[0], rail[2])
            close_pairs.append((pin_edge, rail_edge, max(pin[1], rail[1]), min(pin[3], rail[3])))

# PLACED MACROS
design = read(def_path)
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", design)
if not units:
    sys.exit(f"macro_pin_spacing: FAIL, no UNITS in {def_path}")
scale = float(units.group(1))
placements = [(name, float(x) / scale, float(y) / scale, orient) for name, x, y, orient in re.findall(
    rf"^\s*- (\S+) {MACRO} \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", design, re.M)]
if not placements:
    sys.exit(f"macro_pin_spacing: FAIL, no placed {MACRO} in {def_path}")


def to_global(x, y, origin_x, origin_y, orient):
    if orient == "N":
        return origin_x + x, origin_y + y
    if orient == "FN":
        return origin_x + width - x, origin_y + y
    if orient == "S":
        return origin_x + width - x, origin_y + height - y
    if orient == "FS":
        return origin_x + x, origin_y + height - y
    sys.exit(f"macro_pin_spacing: FAIL, orientation {orient} is not handled")


explained_edges = []
for name, origin_x, origin_y, orient in placements:
    for pin_edge, rail_edge, low, high in close_pairs:
        for edge in (pin_edge, rail_edge):
            x, y_low = to_global(edge, low, origin_x, origin_y, orient)
            _, y_high = to_global(edge, high, origin_x, origin_y, orient)
            explained_edges.append((x, min(y_low, y_high), max(y_low, y_high), name))

# MARKERS
markers = []
for number, line in enumerate(read(violations_path).splitlines(), 1):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if len(fields) != 5:
        sys.exit(f"macro_pin_spacing: FAIL, {violations_path}:{number} is not 'RULE x1 y1 x2 y2': {line}")
    if fields[0] != RULE:
        continue
    try:
        markers.append(tuple(float(value) for value in fields[1:]))
    except ValueError:
        sys.exit(f"macro_pin_spacing: FAIL, {violations_path}:{number} has no coordinates: {line}")

unexplained = []
macros_seen = set()
for x1, y1, x2, y2 in markers:
    match = None
    if abs(x1 - x2) <= TOLERANCE:
        for x, low, high, name in explained_edges:
            if abs(x1 - x) <= TOLERANCE and min(y1, y2) >= low - TOLERANCE and max(y1, y2) <= high + TOLERANCE:
                match = name
                break
    if match:
        macros_seen.add(match)
    else:
        unexplained.append((x1, y1, x2, y2))

for marker in unexplained[:10]:
    print(f"macro_pin_spacing: {RULE} marker at {marker} is not a {MACRO} pin facing its own rail")
print(f"note: {len(markers)} {RULE} markers; {len(markers) - len(unexplained)} lie between a signal pin and its "
      f"own M4 rail inside {MACRO} ({', '.join(sorted(macros_seen)) or 'none'}), where the abstract has "
      f"{len(close_pairs)} such pin-rail pairs per macro")
print(f"CHECK m4_markers_of_the_layout {len(unexplained)} 0 {'FAIL' if unexplained else 'PASS'}")
if unexplained:
    sys.exit(1)
