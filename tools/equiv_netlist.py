import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a flat netlist for the equivalence check.")
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--remove-port", action="append", default=[], metavar="NAME",
                    help="output port to turn into an internal wire")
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

if declared != removed:
    sys.exit(f"{arguments.netlist}: no output declaration of {', '.join(sorted(removed - declared))}")

with open(arguments.copy, "w") as copy:
    copy.writelines(output)
print(f"{arguments.copy}: ports removed {len(removed)}, cells without pins dropped {dropped_cells}")
