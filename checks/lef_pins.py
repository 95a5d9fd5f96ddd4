#!/usr/bin/env python3
"""Compares the block's LEF abstract with the final DEF: size, pins, supply straps and blockages."""
import argparse
import re
import sys

ROUTING = [f"M{n}" for n in range(1, 10)]
BLOCKED = [f"M{n}" for n in range(1, 8)]


class Unreadable(Exception):
    pass


def check(name, value, limit, ok):
    print(f"CHECK {name} {value} {limit} {'PASS' if ok else 'FAIL'}")
    return ok


# DEF
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    dbu = int(units.group(1))
    layout = {"dbu": dbu, "die": tuple(int(value) for value in die.groups())}
    layout["pins"] = read_def_pins(section(text, "PINS", path))
    layout["special"] = read_wires(section(text, "SPECIALNETS", path), special=True)
    layout["wires"] = read_wires(section(text, "NETS", path), special=False)
    return layout


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    return match.group(1)


def orient(rect, origin, orientation):
    if orientation != "N":
        raise Unreadable(f"pin orientation {orientation} is not handled")
    (x0, y0, x1, y1), (x, y) = rect, origin
    return (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))


def read_def_pins(text):
    pins = {}
    for entry in text.split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        head = re.match(r"- (\S+) \+ NET (\S+)", entry)
        if not head:
            raise Unreadable(f"unparsed DEF pin: {entry[:80]}")
        name = head.group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise Unreadable(f"DEF pin {name} has a port without placement")
            origin = (int(place.group(1)), int(place.group(2)))
            for layer, *corners in re.findall(
                    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                rect = tuple(int(value) for value in corners)
                shapes.append((layer, orient(rect, origin, place.group(3))))
        if not shapes:
            raise Unreadable(f"DEF pin {name} has no shape")
        pins[name] = {
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": sorted(shapes),
        }
    return pins


POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)")


def read_wires(text, special):
    """Every wire as (net, layer, rectangle), from the routed segments."""
    wires = []
    net = None
    for statement in text.split(";\n"):
        match = re.match(r"\s*- (\S+)", statement)
        if match:
            net = match.group(1)
        for segment in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\bNEW ", statement)[1:]:
            words = segment.split()
            if not words or words[0] not in ROUTING and not re.match(r"^(M\d+|Pad)$", words[0]):
                raise Unreadable(f"unparsed wire of {net}: {segment[:80]}")
            layer = words[0]
            width = int(words[1]) if special else None
            if special and "+ RECT" in segment:
                raise Unreadable(f"special RECT on {net} is not handled")
            points = []
            for x, y, _ in POINT.findall(segment.split(" + MASK")[0]):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            if len(points) < 2:
                continue
            half = (width if special else 0) // 2
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if x0 == x1:
                    rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                elif y0 == y1:
                    rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                else:
                    raise Unreadable(f"diagonal wire on {net}")
                wires.append((net, layer, rect))
    return wires


# LEF
def read_lef(path, dbu):
    macro = None
    pins = {}
    blockages = []
    size = None
    pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif words[0] == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "OBS":
                in_obs, pin = True, None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(round(float(value) * dbu) for value in words[1:5])
                rect = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
                if in_obs:
                    blockages.append((layer, rect))
                elif pin is not None:
                    pin["shapes"].append((layer, rect))
                else:
                    raise Unreadable(f"{path}:{number}: RECT outside a pin or OBS")
            elif words[0] == "END" and len(words) == 1:
                if in_obs:
                    in_obs = False
            elif words[0] in ("POLYGON", "PATH", "VIA"):
                raise Unreadable(f"{path}:{number}: {words[0]} is not handled")
    if macro is None or size is None:
        raise Unreadable(f"{path}: no MACRO with a SIZE")
    for entry in pins.values():
        entry["shapes"].sort()
    return {"macro": macro, "size": size, "pins": pins, "blockages": blockages}


def inside(rect, outer):
    return outer[0] <= rect[0] and outer[1] <= rect[1] and rect[2] <= outer[2] and rect[3] <= outer[3]


def covered(rect, rects):
    """True when the union of rects covers rect, which may straddle a blockage and a pin."""
    if any(inside(rect, other) for other in rects):
        return True
    parts = [(max(rect[0], o[0]), max(rect[1], o[1]), min(rect[2], o[2]), min(rect[3], o[3])) for o in rects]
    parts = [part for part in parts if part[0] < part[2] and part[1] < part[3]]
    xs = sorted({rect[0], rect[2], *[part[0] for part in parts], *[part[2] for part in parts]})
    ys = sorted({rect[1], rect[3], *[part[1] for part in parts], *[part[3] for part in parts]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if x0 < rect[0] or x1 > rect[2] or y0 < rect[1] or y1 > rect[3]:
                continue
            if not any(part[0] <= x0 and x1 <= part[2] and part[1] <= y0 and y1 <= part[3] for part in parts):
                return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()
    try:
        layout = read_def(args.def_file)
        abstract = read_lef(args.lef, layout["dbu"])
    except (OSError, Unreadable, ValueError, IndexError) as error:
        print(f"lef_pins: cannot run: {error}")
        return 2

    dbu = layout["dbu"]
    die = layout["die"]
    results = []
    width, height = die[2] - die[0], die[3] - die[1]
    error = max(abs(abstract["size"][0] - width), abs(abstract["size"][1] - height)) / dbu
    results.append(check("lef_size_error_um", f"{error:.3f}", "0.000", die[:2] == (0, 0) and error == 0))

    # PINS
    def_pins, lef_pins = layout["pins"], abstract["pins"]
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    for name in missing[:5]:
        print(f"note: pin {name} of the DEF is missing in the LEF")
    for name in extra[:5]:
        print(f"note: pin {name} of the LEF is not in the DEF")
    results.append(check("lef_pins_missing", len(missing), 0, not missing))
    results.append(check("lef_pins_extra", len(extra), 0, not extra))
    wrong_kind = []
    wrong_shape = []
    for name in sorted(set(def_pins) & set(lef_pins)):
        theirs, ours = def_pins[name], lef_pins[name]
        if (theirs["direction"], theirs["use"]) != (ours["direction"], ours["use"]):
            wrong_kind.append(name)
            print(f"note: pin {name} is {ours['direction']} {ours['use']} in the LEF, "
                  f"{theirs['direction']} {theirs['use']} in the DEF")
        if theirs["shapes"] != ours["shapes"]:
            wrong_shape.append(name)
            if len(wrong_shape) <= 5:
                print(f"note: pin {name} has {ours['shapes'][:2]} in the LEF, {theirs['shapes'][:2]} in the DEF")
    results.append(check("lef_pin_direction_mismatches", len(wrong_kind), 0, not wrong_kind))
    results.append(check("lef_pin_shape_mismatches", len(wrong_shape), 0, not wrong_shape))
    layers = sorted({layer for name, pin in lef_pins.items() if name not in args.supplies for layer, _ in pin["shapes"]})
    print(f"note: signal pins on {' '.join(layers)}")
    results.append(check("lef_signal_pins_off_M4_M5", sum(
        1 for name, pin in lef_pins.items() if name not in args.supplies
        and any(layer not in ("M4", "M5") for layer, _ in pin["shapes"])), 0, set(layers) <= {"M4", "M5"}))

    # SUPPLY PINS
    # Each supply pin must be its net's M9 straps, and every M9 strap a supply pin.
    bad_supplies = 0
    uncovered_straps = 0
    for supply, use in zip(args.supplies, ("POWER", "GROUND")):
        pin = lef_pins.get(supply)
        if not pin or pin["use"] != use or {layer for layer, _ in pin["shapes"]} != {"M9"}:
            bad_supplies += 1
            print(f"note: supply pin {supply} is not a {use} pin on M9 alone")
            continue
        straps = [rect for net, layer, rect in layout["special"] if net == supply and layer == "M9"]
        if not straps:
            bad_supplies += 1
            print(f"note: {supply} has no M9 strap in the DEF")
        uncovered_straps += sum(1 for rect in straps if not covered(rect, [r for _, r in pin["shapes"]]))
    results.append(check("lef_supply_pins_wrong", bad_supplies, 0, bad_supplies == 0))
    results.append(check("lef_supply_straps_not_pins", uncovered_straps, 0, uncovered_straps == 0))

    # BLOCKAGES AND COVER
    # M1 to M7 are blocked over the whole die. Every other shape of the layout lies under a blockage
    # or a pin of its own layer, and nothing lies outside the die.
    blockages = {}
    for layer, rect in abstract["blockages"]:
        blockages.setdefault(layer, []).append(rect)
    unblocked = [layer for layer in BLOCKED if not covered(die, blockages.get(layer, []))]
    for layer in unblocked:
        print(f"note: {layer} is not blocked over the die")
    results.append(check("lef_layers_unblocked", len(unblocked), 0, not unblocked))
    cover = {layer: list(rects) for layer, rects in blockages.items()}
    for pin in lef_pins.values():
        for layer, rect in pin["shapes"]:
            cover.setdefault(layer, []).append(rect)
    outside = sum(1 for layer, rect in abstract["blockages"] if not inside(rect, die))
    results.append(check("lef_blockages_outside_die", outside, 0, outside == 0))
    # A pin may reach past the die where the DEF's pin does; the pin comparison above holds it to the DEF.
    for name, pin in sorted(lef_pins.items()):
        for layer, rect in pin["shapes"]:
            if not inside(rect, die):
                reach = max(die[0] - rect[0], die[1] - rect[1], rect[2] - die[2], rect[3] - die[3]) / dbu
                print(f"note: pin {name} on {layer} reaches {reach:.3f} um past the die, as in the DEF")
    uncovered = 0
    for net, layer, rect in layout["special"] + layout["wires"]:
        if layer == "Pad":
            continue
        if not covered(rect, cover.get(layer, [])):
            uncovered += 1
            if uncovered <= 5:
                print(f"note: {net} on {layer} at {[value / dbu for value in rect]} is not covered")
    print(f"note: {len(layout['special'])} supply and {len(layout['wires'])} signal wire segments read")
    results.append(check("lef_metal_uncovered", uncovered, 0, uncovered == 0))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
