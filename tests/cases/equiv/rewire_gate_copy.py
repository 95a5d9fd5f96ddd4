import re
import sys

netlist, edited = sys.argv[1:3]

with open(netlist) as source:
    text = source.read()

# FIRST CLOCK GATE COPY
gates = re.finditer(r"^ ICG\w+ (\\\S+ |\S+) *\(([^;]*)\);", text, re.MULTILINE)
match = next((gate for gate in gates if re.search(r"_copy\d+$", gate.group(1).strip())), None)
if not match:
    sys.exit(f"{netlist}: no clock gate copy")
pins = match.group(2)
enable = re.search(r"\.ENA\(([^)]*)\)", pins)
scan_enable = re.search(r"\.SE\(([^)]*)\)", pins)

# ENABLE FROM THE SCAN ENABLE NET
rewired = pins[:enable.start(1)] + scan_enable.group(1) + pins[enable.end(1):]
text = text[:match.start(2)] + rewired + text[match.end(2):]
with open(edited, "w") as copy:
    copy.write(text)
print(f"{edited}: {match.group(1).strip()} now takes ENA from {scan_enable.group(1).strip()}")
