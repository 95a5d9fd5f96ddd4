import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="Copy a flat netlist for the equivalence check.")
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--remove-port", action="append", default=[], metavar="NAME",
                    help="output port to turn into an internal wire")
parser.add_argument("--merge-gate-copies", action="store_true",
                    help="fold clock gates named NAME_copyN back into NAME")
arguments = parser.parse_args()

removed = set(arguments.remove_port)
instance_without_pins = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;\s*$")
port_declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)([A-Za-z_][\w$]*)\s*;\s*$")

with open(arguments.netlist) as source:
    lines = source.readlines()

modules = sum(1 for line in lines if re.match(r"\s*module\s", line))
if modules != 1:
    sys.exit(f"{arguments.netlist}: {modules} modules, a flat netlist has one")

# PORT LIST
header_end = next(index for index, line in enumerate(lines) if ";" in line)
header = "".join(lines[:header_end + 1])
opening = header.index("(")
closing = header.rindex(")")
ports = [name.strip() for name in header[opening + 1:closing].split(",")]
missing = removed - set(ports)
if missing:
    sys.exit(f"{arguments.netlist}: no port {', '.join(sorted(missing))}")
kept = [name for name in ports if name not in removed]
output = [header[:opening + 1] + ",\n    ".join(kept) + header[closing:]]

# DECLARATIONS AND CELLS
declared = set()
dropped_cells = 0
for line in lines[header_end + 1:]:
    match = port_declaration.match(line)
    if match and match.group(3) in removed:
        output.append(f"{match.group(1)}wire{match.group(2)}{match.group(3)};\n")
        declared.add(match.group(3))
        continue
    # Fill, decap and tap cells have no pins and no Liberty model, so they carry no logic.
    if instance_without_pins.match(line):
        dropped_cells += 1
        continue
    output.append(line)

# CLOCK GATE COPIES
# Clock tree synthesis copies a clock gate next to each group of its registers, and the check
# finds no register relation across the copies. A copy is folded into its original only where
# every input traces to the same source as the original's, so the fold keeps the logic unchanged.
FUNCTIONS = {}


def cell_functions():
    """Output functions of the single-output cells in EQUIV_LIBS, as (evaluate, input pins)."""
    if FUNCTIONS:
        return FUNCTIONS
    cell_pattern = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)")
    function_pattern = re.compile(r"\bpin\s*\(\s*\"?Y\"?\s*\)[^}]*?\bfunction\s*:\s*\"([^\"]+)\"", re.S)
    for library in os.environ.get("EQUIV_LIBS", "").split():
        text = open(library).read()
        starts = [(match.start(), match.group(1)) for match in cell_pattern.finditer(text)]
        for (start, cell), (end, _) in zip(starts, starts[1:] + [(len(text), "")]):
            found = function_pattern.search(text, start, end)
            if not found:
                continue
            expression = found.group(1)
            pins = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
            python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
            code = compile(python.strip(), cell, "eval")
            FUNCTIONS[cell] = (lambda values, code=code: bool(eval(code, {}, values)), pins)
    if not FUNCTIONS:
        sys.exit("equiv_netlist: no cell functions read from EQUIV_LIBS")
    return FUNCTIONS


def fold_gate_copies(lines):
    text = "".join(lines)
    instance = re.compile(r"^ (\w+) (\\\S+ |\S+) *\(([^;]*)\);\n", re.MULTILINE)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^(){}\s,]+)\s*\)")
    buffer_input = {}
    inverter_input = {}
    logic_driver = {}
    cells_by_output = {}
    gates = {}
    for match in instance.finditer(text):
        cell, name = match.group(1), match.group(2).strip()
        pins = {pin: net.strip() for pin, net in connection.findall(match.group(3))}
        if cell.startswith("BUF") and "Y" in pins and "A" in pins:
            buffer_input[pins["Y"]] = pins["A"]
        elif cell.startswith(("INV", "CKINV")) and "Y" in pins and "A" in pins:
            inverter_input[pins["Y"]] = pins["A"]
        elif cell.startswith("ICG"):
            gates[name] = (match.start(), match.end(), pins)
        elif "Y" in pins:
            cells_by_output[pins["Y"]] = (cell, pins)
            function = re.sub(r"x\d*(p\d+)?f?_ASAP7_75t_\w+$", "", cell)
            inputs = tuple(pins[pin] for pin in sorted(pins) if pin != "Y")
            logic_driver[pins["Y"]] = (function, inputs)

    # The source of a net is the first driver that is neither a buffer nor an inverter,
    # and whether an odd number of inverters lies between. Repair can also copy the gates
    # that make an enable, so a few levels of logic are compared by cell function and inputs.
    def source(net, depth=6):
        inverted = False
        while True:
            if net in buffer_input:
                net = buffer_input[net]
            elif net in inverter_input:
                net = inverter_input[net]
                inverted = not inverted
            elif net in logic_driver and depth > 0:
                function, inputs = logic_driver[net]
                return (function, tuple(source(pin, depth - 1) for pin in inputs)), inverted
            else:
                return net, inverted

    # Repair may also rebuild an enable in other gates (an AND2 of two inverted inputs for a NOR2).
    # Such cones are compared by their truth tables over the sources they share, with the cell
    # functions taken from the Liberty that the check reads.
    def cone(net, leaves, depth=8):
        if net in buffer_input:
            return cone(buffer_input[net], leaves, depth)
        if net in inverter_input:
            inner = cone(inverter_input[net], leaves, depth)
            return lambda values: not inner(values)
        if net in cells_by_output and depth > 0:
            cell, pins = cells_by_output[net]
            function = cell_functions().get(cell)
            if function is not None:
                inputs = {pin: cone(pins[pin], leaves, depth - 1) for pin in function[1]}
                return lambda values: function[0]({pin: inputs[pin](values) for pin in inputs})
        leaves.add(net)
        return lambda values: values[net]

    def same_function(first, second):
        leaves = set()
        functions = (cone(first, leaves), cone(second, leaves))
        if len(leaves) > 14:
            return False
        order = sorted(leaves)
        for code in range(1 << len(order)):
            values = {net: bool(code >> index & 1) for index, net in enumerate(order)}
            if functions[0](values) != functions[1](values):
                return False
        return True

    def describe(net):
        root, inverted = source(net, 0)
        return f"the inverse of {root}" if inverted else root

    renamed = {}
    spans = []
    for name, (start, end, pins) in gates.items():
        original = re.sub(r"_copy\d+$", "", name)
        if original == name:
            continue
        if original not in gates:
            sys.exit(f"{arguments.netlist}: clock gate {name} has no original {original}")
        original_pins = gates[original][2]
        for pin in ("CLK", "ENA", "SE"):
            if source(pins[pin]) != source(original_pins[pin]) and not (
                    pin != "CLK" and same_function(pins[pin], original_pins[pin])):
                sys.exit(f"{arguments.netlist}: {name} pin {pin} comes from {describe(pins[pin])}, "
                         f"{original} from {describe(original_pins[pin])}")
        renamed[pins["GCLK"]] = original_pins["GCLK"]
        spans.append((start, end))

    kept = []
    position = 0
    for start, end in sorted(spans):
        kept.append(text[position:start])
        position = end
    kept.append(text[position:])
    text = "".join(kept)

    def rename(match):
        net = match.group(2).strip()
        if net not in renamed:
            return match.group(0)
        target = renamed[net]
        return f".{match.group(1)}({target}{' ' if target.startswith(chr(92)) else ''})"

    text = connection.sub(rename, text)
    declaration = re.compile(r"^ wire (\\\S+ |\S+);\n", re.MULTILINE)
    text = declaration.sub(lambda match: "" if match.group(1).strip() in renamed else match.group(0), text)

    # A copy's clock net left anywhere else, such as in a concatenation, would be undriven now.
    left = renamed.keys() & set(token.strip() for token in re.findall(r"\\\S+ |[A-Za-z_][\w$]*", text))
    if left:
        sys.exit(f"{arguments.netlist}: clock nets of folded copies still in use: {', '.join(sorted(left)[:5])}")
    return text.splitlines(keepends=True), len(spans)


folded = 0
if arguments.merge_gate_copies:
    output, folded = fold_gate_copies(output)

if declared != removed:
    sys.exit(f"{arguments.netlist}: no output declaration of {', '.join(sorted(removed - declared))}")

with open(arguments.copy, "w") as copy:
    copy.writelines(output)
print(f"{arguments.copy}: ports removed {len(removed)}, cells without pins dropped {dropped_cells}, "
      f"clock gate copies folded {folded}")
