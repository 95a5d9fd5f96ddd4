#!/usr/bin/env python3
import argparse
import re
import sys


def parse_cells(paths, wanted):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            cells[name] = parse_group(text, match.end())
    return cells


def parse_group(text, start):
    """Returns the cell's pins, sequential groups and attributes."""
    cell = {"pins": {}, "ff": [], "latch": [], "attrs": {}}
    depth = 1
    position = start
    stack = [("cell", None)]
    token = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*(\"[^\"]*\"|[^;\n]*);?|\{|\}")
    while depth and position < len(text):
        match = token.search(text, position)
        if not match:
            raise ValueError("unterminated cell group")
        position = match.end()
        if match.group(1):
            kind, args = match.group(1), match.group(2).strip().strip('"')
            depth += 1
            stack.append((kind, args))
            if kind == "pin" and len(stack) == 2:
                cell["pins"].setdefault(args, {})
            elif kind in ("ff", "latch") and len(stack) == 2:
                names = [part.strip() for part in args.split(",")]
                cell[kind].append({"vars": names})
        elif match.group(3):
            key, value = match.group(3), match.group(4).strip().strip('"')
            kind, args = stack[-1]
            if len(stack) == 1:
                cell["attrs"][key] = value
            elif len(stack) == 2 and kind == "pin":
                cell["pins"][args][key] = value
            elif len(stack) == 2 and kind in ("ff", "latch"):
                cell[kind][-1][key] = value
        elif match.group(0) == "{":
            depth += 1
            stack.append(("", None))
        else:
            depth -= 1
            stack.pop()
    return cell


def expression(text):
    """Liberty Boolean function to a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]|\s+", text)
    if "".join(tokens) != text:
        raise ValueError(f"unparsed function {text!r}")
    out = []
    previous = None
    for item in tokens:
        if item.isspace():
            continue
        operand = re.match(r"[A-Za-z_0-9(!]", item)
        if operand and previous in ("operand", ")"):
            out.append("&")
        if item == "'":
            out.insert(last_operand_start(out), "~")
            previous = "operand"
            continue
        if item in ("*", "&"):
            out.append("&")
        elif item in ("+", "|"):
            out.append("|")
        elif item == "!":
            out.append("~")
        elif item in ("0", "1"):
            out.append("1'b" + item)
        else:
            out.append(item)
        if re.match(r"\w", item):
            previous = "operand"
        elif item == ")":
            previous = ")"
        else:
            previous = "operator"
    return " ".join(out)


def last_operand_start(out):
    if out[-1] != ")":
        return len(out) - 1
    depth = 0
    for index in range(len(out) - 1, -1, -1):
        if out[index] == ")":
            depth += 1
        elif out[index] == "(":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced parentheses")


def edge(clock):
    clock = clock.strip()
    if re.fullmatch(r"\w+", clock):
        return f"posedge {clock}"
    inverted = re.fullmatch(r"!\s*(\w+)|\(\s*!\s*(\w+)\s*\)", clock)
    if inverted:
        return f"negedge {inverted.group(1) or inverted.group(2)}"
    raise ValueError(f"clock {clock!r}")


def model(name, cell):
    pins = cell["pins"]
    inputs = [pin for pin, attrs in pins.items() if attrs.get("direction") == "input"]
    outputs = [pin for pin, attrs in pins.items() if attrs.get("direction") == "output"]
    if not outputs:
        raise ValueError(f"{name}: no output pin")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    if cell["attrs"].get("clock_gating_integrated_cell") == "latch_posedge_precontrol":
        lines += ["  reg IQ;",
                  "  always @(CLK or ENA or SE) if (!CLK) IQ <= ENA | SE;",
                  "  assign GCLK = CLK & IQ;",
                  "endmodule"]
        return "\n".join(lines)
    if "clock_gating_integrated_cell" in cell["attrs"]:
        raise ValueError(f"{name}: clock gate style {cell['attrs']['clock_gating_integrated_cell']}")

    # Registers and latches update by nonblocking assignment, so that a clock tree of
    # zero-delay buffers cannot race data from one register into the next.
    for group in cell["ff"]:
        state, inverse = group["vars"]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        events = [edge(group["clocked_on"])]
        body = f"{state} <= {expression(group['next_state'])};"
        clear = group.get("clear")
        preset = group.get("preset")
        if preset:
            lines.append(f"  wire {state}_preset = {expression(preset)};")
            events.append(f"posedge {state}_preset")
            body = f"if ({state}_preset) {state} <= 1'b1; else {body}"
        if clear:
            lines.append(f"  wire {state}_clear = {expression(clear)};")
            events.append(f"posedge {state}_clear")
            body = f"if ({state}_clear) {state} <= 1'b0; else {body}"
        if clear and preset:
            both = {"L": "1'b0", "H": "1'b1"}.get(group.get("clear_preset_var1"), "1'bx")
            body = f"if ({state}_clear && {state}_preset) {state} <= {both}; else {body}"
        lines.append(f"  always @({' or '.join(events)}) {body}")
    for group in cell["latch"]:
        state, inverse = group["vars"]
        if "clear" in group or "preset" in group:
            raise ValueError(f"{name}: latch with clear or preset")
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @* if ({expression(group['enable'])}) {state} <= {expression(group['data_in'])};"]

    for pin in outputs:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if function is None:
            raise ValueError(f"{name}/{pin}: no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def netlist_masters(paths):
    masters = set()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
    for path in paths:
        with open(path) as handle:
            for match in pattern.finditer(handle.read()):
                if match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    masters.add(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="*", default=[])
    parser.add_argument("--cells", nargs="*", default=[], help="cells instantiated in RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--defined", nargs="*", default=[], help="Verilog files whose modules need no model")
    parser.add_argument("--empty", default=r"^(TAPCELL|FILLER|DECAP)", help="cells without signal pins")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    defined = set()
    for path in args.defined:
        with open(path) as handle:
            defined |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    modules = set()
    for path in args.netlist:
        with open(path) as handle:
            modules |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    wanted = (netlist_masters(args.netlist) | set(args.cells)) - defined - modules
    if not wanted:
        print("cell_models: no cells asked for", file=sys.stderr)
        return 1
    cells = parse_cells(args.liberty, wanted)

    missing = []
    with open(args.output, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for name in sorted(wanted):
            if name in cells:
                out.write(model(name, cells[name]) + "\n\n")
            elif re.search(args.empty, name):
                out.write(f"module {name} ();\nendmodule\n\n")
            else:
                missing.append(name)
    if missing:
        print(f"cell_models: no Liberty cell for {' '.join(sorted(missing))}", file=sys.stderr)
        return 1
    print(f"cell_models: {len(wanted)} cells written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
