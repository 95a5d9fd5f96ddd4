#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import time
from pathlib import Path

# Sections that are read, and those that are passed over up to their END line
READ_SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "NETS"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS",
                    "SCANCHAINS", "GROUPS", "REGIONS", "STYLES", "BEGINEXT"}

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_OPTIONS = {"USE": 1, "NONDEFAULTRULE": 1, "SOURCE": 1, "WEIGHT": 1, "XTALK": 1, "ORIGINAL": 1,
               "PATTERN": 1, "ESTCAP": 1, "FREQUENCY": 1, "SHIELDNET": 1, "FIXEDBUMP": 0}
ROUTE_KEYWORDS = {"(", ")", "*", ";", "+", "NEW", "MASK", "RECT", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"}
VIA_NAME = re.compile(r"[A-Za-z_][^\s()*;+]*$")
SHOWN_SHAPES = 5
SHOWN_OTHER_NETS = 20


class ParseError(Exception):
    pass


class Net:
    __slots__ = ("line", "use", "rule", "pins", "shapes", "vias")

    def __init__(self, line):
        self.line = line
        self.use = None
        self.rule = None
        self.pins = []
        self.shapes = []
        self.vias = set()


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.sections = set()
        self.errors = []
        self.seconds = 0.0

    def error(self, line, message):
        self.errors.append(f"{self.path}:{line}: {message}")


# STATEMENTS
def statements(lines, section, layout):
    """Yields (first line number, tokens) of each statement up to END section."""
    tokens = []
    first = None
    for number, text in lines:
        words = text.split()
        if not words:
            continue
        if not tokens and words[0] == "END":
            if words[1:2] != [section]:
                layout.error(number, f"END {' '.join(words[1:])} inside {section}")
            return
        if not tokens:
            first = number
        tokens.extend(words)
        if words[-1].endswith(";"):
            if words[-1] != ";":
                tokens[-1] = words[-1][:-1]
                tokens.append(";")
            yield first, tokens
            tokens = []
    layout.error(first or 0, f"file ends inside {section}")


def integer(token):
    try:
        return int(token)
    except ValueError:
        raise ParseError(f"expected an integer, found {token!r}") from None


# ROUTING
def read_point(tokens, position, x, y):
    if tokens[position] != "(":
        raise ParseError(f"expected '(' at {tokens[position]!r}")
    close = tokens.index(")", position)
    values = tokens[position + 1:close]
    if len(values) not in (2, 3):
        raise ParseError(f"point ( {' '.join(values)} )")
    if values[0] == "*":
        if x is None:
            raise ParseError("'*' in the first point of a wire")
        new_x = x
    else:
        new_x = integer(values[0])
    if values[1] == "*":
        if y is None:
            raise ParseError("'*' in the first point of a wire")
        new_y = y
    else:
        new_y = integer(values[1])
    extension = f" {integer(values[2])}" if len(values) == 3 else ""
    return close + 1, new_x, new_y, extension


def read_wiring(tokens, position, status, net):
    """Appends every wire, via and rectangle as a string with absolute coordinates."""
    count = len(tokens)
    shapes = net.shapes
    while True:
        layer = tokens[position]
        if layer in ROUTE_KEYWORDS:
            raise ParseError(f"expected a layer, found {layer!r}")
        position += 1
        head = f"{status} {layer}"
        if tokens[position] == "TAPER":
            head += " TAPER"
            position += 1
        elif tokens[position] == "TAPERRULE":
            head += f" TAPERRULE {tokens[position + 1]}"
            position += 2
        if tokens[position] == "STYLE":
            head += f" STYLE {integer(tokens[position + 1])}"
            position += 2
        position, x, y, extension = read_point(tokens, position, None, None)
        mask = ""
        drawn = False
        while position < count and tokens[position] not in ("NEW", "+", ";"):
            token = tokens[position]
            if token == "MASK":
                mask = f" MASK {integer(tokens[position + 1])}"
                position += 2
                continue
            if token == "(":
                position, new_x, new_y, new_extension = read_point(tokens, position, x, y)
                ends = sorted([(x, y, extension), (new_x, new_y, new_extension)])
                (x1, y1, e1), (x2, y2, e2) = ends
                shapes.append(f"{head}{mask} ( {x1} {y1}{e1} ) ( {x2} {y2}{e2} )")
                x, y, extension = new_x, new_y, new_extension
            elif token == "RECT":
                if tokens[position + 1] != "(" or tokens[position + 6] != ")":
                    raise ParseError("RECT without four offsets")
                dx1, dy1, dx2, dy2 = (integer(value) for value in tokens[position + 2:position + 6])
                shapes.append(f"{head}{mask} RECT ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
                position += 7
            elif token == "VIRTUAL":
                position, new_x, new_y, _ = read_point(tokens, position + 1, x, y)
                shapes.append(f"{head} VIRTUAL ( {x} {y} ) ( {new_x} {new_y} )")
                x, y, extension = new_x, new_y, ""
            elif token in ROUTE_KEYWORDS or not VIA_NAME.match(token):
                raise ParseError(f"unexpected {token!r} in a wire")
            else:
                position += 1
                orient = ""
                if position < count and tokens[position] in ORIENTS:
                    orient = f" {tokens[position]}"
                    position += 1
                shapes.append(f"{head}{mask} ( {x} {y} ) {token}{orient}")
                net.vias.add(token)
                # Wires after a via in the same statement are on the via's other layer, which
                # only the LEF tells, so they are labelled by the via instead.
                head = f"{head}>{token}"
            mask = ""
            drawn = True
        if not drawn:
            shapes.append(f"{head} ( {x} {y}{extension} )")
        if position >= count or tokens[position] != "NEW":
            return position
        position += 1


def read_net(tokens, line):
    if tokens[0] != "-" or len(tokens) < 3 or tokens[-1] != ";":
        raise ParseError("a net statement must start with '-' and end with ';'")
    name = tokens[1]
    net = Net(line)
    position = 2
    count = len(tokens) - 1
    while position < count and tokens[position] in ("(", "MUSTJOIN"):
        prefix = ""
        if tokens[position] == "MUSTJOIN":
            prefix = "MUSTJOIN "
            position += 1
        close = tokens.index(")", position)
        inside = tokens[position + 1:close]
        if tokens[position] != "(" or not (len(inside) == 2 or inside[2:] == ["+", "SYNTHESIZED"]):
            raise ParseError(f"unparsed connection ( {' '.join(inside)} )")
        net.pins.append(prefix + " ".join(inside))
        position = close + 1
    while position < count:
        if tokens[position] != "+":
            raise ParseError(f"expected '+', found {tokens[position]!r}")
        keyword = tokens[position + 1]
        position += 2
        if keyword in WIRING:
            position = read_wiring(tokens, position, keyword, net)
        elif keyword in NET_OPTIONS:
            values = tokens[position:position + NET_OPTIONS[keyword]]
            if len(values) != NET_OPTIONS[keyword] or any(value in ("+", ";") for value in values):
                raise ParseError(f"+ {keyword} without its value")
            if keyword == "USE":
                net.use = values[0]
            elif keyword == "NONDEFAULTRULE":
                net.rule = values[0]
            position += len(values)
        elif keyword == "PROPERTY":
            while position < count and tokens[position] != "+":
                position += 1
        else:
            raise ParseError(f"net option + {keyword} is not read by this check")
    net.pins.sort()
    net.shapes.sort()
    return name, net


# SECTIONS
def read_named(layout, lines, section, store):
    for line, tokens in statements(lines, section, layout):
        if tokens[0] != "-" or len(tokens) < 3:
            layout.error(line, f"unparsed {section} statement {' '.join(tokens[:6])}")
            continue
        store[tokens[1]] = " ".join(tokens[2:])


def read_components(layout, lines):
    for line, tokens in statements(lines, "COMPONENTS", layout):
        if tokens[0] != "-" or len(tokens) < 4:
            layout.error(line, f"unparsed component {' '.join(tokens[:6])}")
            continue
        place = "UNPLACED"
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                place = " ".join(tokens[index:index + 6])
                break
        layout.components[tokens[1]] = (tokens[2], place)


def read_nets(layout, lines):
    for line, tokens in statements(lines, "NETS", layout):
        try:
            name, net = read_net(tokens, line)
        except (ParseError, IndexError, ValueError) as error:
            message = str(error) if isinstance(error, ParseError) else "statement cut short"
            layout.error(line, f"unparsed net {tokens[1] if len(tokens) > 1 else ''}: {message}")
            continue
        if name in layout.nets:
            layout.error(line, f"net {name} is defined twice")
        layout.nets[name] = net


def section_size(layout, keyword):
    store = {"VIAS": layout.vias, "NONDEFAULTRULES": layout.rules, "COMPONENTS": layout.components,
             "PINS": layout.ports, "NETS": layout.nets}[keyword]
    return len(store)


def read_def(path):
    layout = Layout(path)
    start = time.time()
    with open(path, encoding="latin-1") as stream:
        lines = enumerate(stream, 1)
        for number, text in lines:
            words = text.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                layout.units = integer(words[3])
            elif keyword in READ_SECTIONS and len(words) >= 2 and words[-1] == ";":
                if keyword in layout.sections:
                    layout.error(number, f"second {keyword} section")
                layout.sections.add(keyword)
                before = section_size(layout, keyword)
                if keyword == "VIAS":
                    read_named(layout, lines, keyword, layout.vias)
                elif keyword == "NONDEFAULTRULES":
                    read_named(layout, lines, keyword, layout.rules)
                elif keyword == "PINS":
                    read_named(layout, lines, keyword, layout.ports)
                elif keyword == "COMPONENTS":
                    read_components(layout, lines)
                else:
                    read_nets(layout, lines)
                declared = integer(words[1])
                if section_size(layout, keyword) - before != declared:
                    layout.error(number, f"{keyword} {declared} declared, "
                                         f"{section_size(layout, keyword) - before} read")
            elif keyword in SKIPPED_SECTIONS:
                for _, skipped in lines:
                    if skipped.split()[:2] == ["END", keyword]:
                        break
                else:
                    layout.error(number, f"file ends inside {keyword}")
    for section in ("COMPONENTS", "NETS"):
        if section not in layout.sections:
            layout.error(0, f"no {section} section")
    if layout.units is None:
        layout.error(0, "no UNITS DISTANCE MICRONS")
    layout.seconds = time.time() - start
    return layout


# COMPARISON
def multiset_difference(first, second):
    only_first = collections.Counter(first)
    only_first.subtract(second)
    only_second = [shape for shape, count in (-only_first).items() for _ in range(count)]
    only_first = [shape for shape, count in (+only_first).items() for _ in range(count)]
    return sorted(only_first), sorted(only_second)


FLAVOUR = re.compile(r"^(.*)_(R|L|SL)$")


def same_cell_other_flavour(old_master, new_master):
    old = FLAVOUR.match(old_master)
    new = FLAVOUR.match(new_master)
    return bool(old and new and old.group(1) == new.group(1))


def compare_clock_net(name, start, eco, swaps, swapped):
    """Lines that describe every difference of one clock net, none if it is the same."""
    before = start.nets[name]
    after = eco.nets[name]
    lines = []

    only_start, only_eco = multiset_difference(before.shapes, after.shapes)
    if only_start or only_eco:
        lines.append(f"  routing: {len(before.shapes)} shapes in start, {len(after.shapes)} in ECO, "
                     f"{len(only_start)} only in start, {len(only_eco)} only in ECO")
        lines += [f"    start only: {shape}" for shape in only_start[:SHOWN_SHAPES]]
        lines += [f"    ECO only:   {shape}" for shape in only_eco[:SHOWN_SHAPES]]

    only_start, only_eco = multiset_difference(before.pins, after.pins)
    if only_start or only_eco:
        lines.append(f"  pins: {len(only_start)} only in start, {len(only_eco)} only in ECO")
        lines += [f"    start only: ( {pin} )" for pin in only_start[:SHOWN_SHAPES]]
        lines += [f"    ECO only:   ( {pin} )" for pin in only_eco[:SHOWN_SHAPES]]

    if before.rule != after.rule:
        lines.append(f"  nondefault rule: {before.rule} in start, {after.rule} in ECO")
    elif before.rule and start.rules.get(before.rule) != eco.rules.get(before.rule):
        lines.append(f"  nondefault rule {before.rule} is defined differently")

    for via in sorted(before.vias | after.vias):
        if start.vias.get(via) != eco.vias.get(via):
            lines.append(f"  via {via} is defined differently in the VIAS sections")

    # A moved or resized cell leaves the frozen wires off its pins.
    for pin in sorted(set(before.pins) & set(after.pins)):
        words = pin.split()
        owner = words[1] if words[0] == "MUSTJOIN" else words[0]
        if owner == "PIN":
            port = words[1] if words[0] == "PIN" else words[2]
            if start.ports.get(port) != eco.ports.get(port):
                lines.append(f"  port {port} changed: {start.ports.get(port)} -> {eco.ports.get(port)}")
            continue
        old = start.components.get(owner)
        new = eco.components.get(owner)
        if old is None or new is None:
            lines.append(f"  cell {owner} is missing from the COMPONENTS of the "
                         f"{'start' if old is None else 'ECO'} DEF")
        elif old != new:
            # A listed threshold-voltage swap keeps the cell's footprint, pins and place.
            if owner in swaps and old[1] == new[1] and same_cell_other_flavour(old[0], new[0]):
                swapped.add(owner)
            else:
                lines.append(f"  cell {owner}: {old[0]} {old[1]} -> {new[0]} {new[1]}")
    return lines


def compare(start, eco, report, swaps):
    clock = sorted(name for name, net in start.nets.items() if net.use == "CLOCK")
    clock_set = set(clock)
    eco_clock = {name for name, net in eco.nets.items() if net.use == "CLOCK"}
    differing = []
    swapped = set()
    for name in clock:
        if name not in eco.nets:
            report(f"DIFFER {name}: USE CLOCK in the start DEF, missing from the ECO DEF")
            differing.append(name)
            continue
        lines = compare_clock_net(name, start, eco, swaps, swapped)
        if name not in eco_clock:
            lines.insert(0, f"  USE CLOCK in the start DEF, USE {eco.nets[name].use} in the ECO DEF")
        if lines:
            report(f"DIFFER {name} (start line {start.nets[name].line}, ECO line {eco.nets[name].line})")
            for line in lines:
                report(line)
            differing.append(name)

    gained = sorted(eco_clock - clock_set)
    gained_set = set(gained)
    for name in gained:
        if name in start.nets:
            report(f"DIFFER {name}: USE {start.nets[name].use} in the start DEF, USE CLOCK in the ECO DEF")
        else:
            report(f"DIFFER {name}: USE CLOCK in the ECO DEF, missing from the start DEF")

    # Other nets, for information
    rerouted = []
    for name, net in start.nets.items():
        if name in clock_set or name in gained_set or name not in eco.nets:
            continue
        if net.shapes != eco.nets[name].shapes:
            rerouted.append(name)
    removed = sum(1 for name in start.nets if name not in eco.nets and name not in clock_set)
    added = sum(1 for name in eco.nets if name not in start.nets and name not in gained_set)

    report("")
    report(f"clock wiring: {len(clock)} clock nets compared, {len(differing)} differ")
    if gained:
        report(f"clock wiring: {len(gained)} clock nets new in the ECO DEF")
    report(f"other nets: {len(rerouted)} differ in wiring, {removed} only in the start DEF, "
           f"{added} only in the ECO DEF")
    for name in sorted(rerouted)[:SHOWN_OTHER_NETS]:
        report(f"  rerouted: {name}")
    if len(rerouted) > SHOWN_OTHER_NETS:
        report(f"  and {len(rerouted) - SHOWN_OTHER_NETS} more")
    if swaps:
        report(f"clock sinks: {len(swapped)} of {len(swaps)} listed cells swapped to another threshold voltage "
               f"in place, each on a clock net whose wiring is unchanged")
    report(f"CHECK clock_nets_compared {len(clock)} >0 {'PASS' if clock else 'FAIL'}")
    report(f"CHECK clock_nets_differing {len(differing)} 0 {'PASS' if not differing else 'FAIL'}")
    report(f"CHECK clock_nets_gained {len(gained)} 0 {'PASS' if not gained else 'FAIL'}")
    return bool(clock) and not differing and not gained


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--swaps", help="cells whose threshold voltage the ECO changed, one name first on each line")
    args = parser.parse_args()

    def report(line):
        print(line, flush=True)

    for label, path in (("start", args.start), ("ECO", args.eco)):
        if not Path(path).is_file():
            report(f"clock wiring: FAIL, missing {label} DEF {path}")
            return 2

    layouts = []
    for label, path in (("start", args.start), ("ECO", args.eco)):
        layout = read_def(path)
        clock = sum(1 for net in layout.nets.values() if net.use == "CLOCK")
        shapes = sum(len(net.shapes) for net in layout.nets.values())
        report(f"{label} DEF {path}: {len(layout.components)} components, {len(layout.nets)} nets, "
               f"{clock} clock nets, {shapes} routing shapes, read in {layout.seconds:.1f} s")
        layouts.append(layout)
    start, eco = layouts

    errors = start.errors + eco.errors
    if start.units is not None and eco.units is not None and start.units != eco.units:
        errors.append(f"UNITS DISTANCE MICRONS {start.units} in the start DEF, {eco.units} in the ECO DEF")
    if errors:
        for error in errors[:20]:
            report(f"unparsed: {error}")
        if len(errors) > 20:
            report(f"unparsed: {len(errors) - 20} more")
        report(f"clock wiring: FAIL, read errors: {len(errors)}")
        return 2

    report("Each clock net is compared on its wires, vias and rectangles (as a multiset of shapes with "
           "absolute coordinates), its pin list, its nondefault rule, the DEF vias it uses, "
           "and the master and placement of its cells and ports, where a listed cell may change only its "
           "threshold voltage. Not compared: the SOURCE, WEIGHT and PROPERTY "
           "of a net, the special nets and the geometry of LEF vias.")
    report("")
    swaps = set()
    if args.swaps:
        if not Path(args.swaps).is_file():
            report(f"clock wiring: FAIL, missing list of swapped cells {args.swaps}")
            return 2
        swaps = {line.split()[0] for line in Path(args.swaps).read_text().splitlines() if line.strip()}
    passed = compare(start, eco, report, swaps)
    report(f"clock wiring: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
