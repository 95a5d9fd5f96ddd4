#!/usr/bin/env python3
"""Compares a new abstract with the one it replaces at the top: size, pins, their order, shapes and layers."""
import argparse
import re
import sys


class Unreadable(Exception):
    pass


def check(name, value, limit, ok):
    print(f"CHECK {name} {value} {limit} {'PASS' if ok else 'FAIL'}")
    return ok


# LEF
def read_lef(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    macro = None
    size = None
    pins = []
    shapes = {}
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            if macro is not None:
                raise Unreadable(f"{path}:{number}: a second MACRO")
            macro = words[1]
        elif macro is None:
            continue
        elif words[0] == "SIZE":
            size = (words[1], words[3].rstrip(";"))
        elif words[0] == "PIN":
            pin = words[1]
            pins.append(pin)
            shapes[pin] = {"direction": None, "use": None, "rects": []}
        elif pin is not None and words[0] == "DIRECTION":
            shapes[pin]["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            shapes[pin]["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            if layer is None:
                raise Unreadable(f"{path}:{number}: RECT before LAYER")
            values = [word for word in words[1:] if word != ";"]
            if len(values) != 4:
                raise Unreadable(f"{path}:{number}: unparsed RECT '{line.strip()}'")
            shapes[pin]["rects"].append((layer, *(round(float(value), 4) for value in values)))
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
            layer = None
        elif words[0] == "OBS":
            pin = None
    if macro is None or size is None:
        raise Unreadable(f"{path}: no MACRO or SIZE")
    if not pins:
        raise Unreadable(f"{path}: no PIN")
    for name in pins:
        if not shapes[name]["rects"]:
            raise Unreadable(f"{path}: pin {name} has no shape")
        shapes[name]["rects"].sort()
    return {"macro": macro, "size": size, "pins": pins, "shapes": shapes}


# EDGE ORDER
def edge_order(abstract):
    width, height = (float(value) for value in abstract["size"])
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name in abstract["pins"]:
        if abstract["shapes"][name]["use"] in ("POWER", "GROUND"):
            continue
        _, x0, y0, x1, y1 = abstract["shapes"][name]["rects"][0]
        if x0 <= 0.0:
            edges["west"].append((y0, name))
        elif x1 >= width:
            edges["east"].append((y0, name))
        elif y0 <= 0.0:
            edges["south"].append((x0, name))
        elif y1 >= height:
            edges["north"].append((x0, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the new abstract")
    parser.add_argument("--reference", required=True, help="the abstract that the top reads today")
    args = parser.parse_args()
    try:
        new = read_lef(args.lef)
        old = read_lef(args.reference)
    except (OSError, Unreadable) as error:
        print(f"drop-in check: {error}", file=sys.stderr)
        return 2

    ok = True
    ok &= check("drop_in_macro", new["macro"], old["macro"], new["macro"] == old["macro"])
    ok &= check("drop_in_size", "x".join(new["size"]), "x".join(old["size"]),
                tuple(float(v) for v in new["size"]) == tuple(float(v) for v in old["size"]))

    missing = [name for name in old["pins"] if name not in new["shapes"]]
    added = [name for name in new["pins"] if name not in old["shapes"]]
    for name in missing[:10]:
        print(f"  missing pin {name}")
    for name in added[:10]:
        print(f"  added pin {name}")
    ok &= check("drop_in_pins_missing", len(missing), 0, not missing)
    ok &= check("drop_in_pins_added", len(added), 0, not added)
    ok &= check("drop_in_pin_list_order", "same" if new["pins"] == old["pins"] else "differs", "same",
                new["pins"] == old["pins"])

    differing = []
    for name in old["pins"]:
        if name not in new["shapes"]:
            continue
        if new["shapes"][name] != old["shapes"][name]:
            differing.append(name)
    for name in differing[:10]:
        print(f"  pin {name}: {old['shapes'][name]['rects'][:2]} became {new['shapes'][name]['rects'][:2]}")
    signal = [name for name in differing if old["shapes"][name]["use"] not in ("POWER", "GROUND")]
    supply = [name for name in differing if name not in signal]
    ok &= check("drop_in_signal_pin_shapes", len(signal), 0, not signal)
    ok &= check("drop_in_supply_pin_shapes", len(supply), 0, not supply)

    new_edges = edge_order(new)
    old_edges = edge_order(old)
    for edge in ("west", "east", "south", "north"):
        same = new_edges[edge] == old_edges[edge]
        ok &= check(f"drop_in_order_{edge}", f"{len(new_edges[edge])}_pins", f"{len(old_edges[edge])}_pins", same)

    print(f"drop-in check: {len(new['pins'])} pins against {len(old['pins'])}, {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
