import re
import sys

netlist, edited, port = sys.argv[1:4]

with open(netlist) as source:
    text = source.read()

# DRIVER OF THE PORT
instances = re.finditer(r"^\s*((BUF|INV)x\w*?(_ASAP7_75t_\w+))\s+\S+\s*\([^;]*\.Y\(\s*" + re.escape(port) + r"\s*\)[^;]*;",
                        text, re.MULTILINE)
found = list(instances)
if len(found) != 1:
    sys.exit(f"{netlist}: {len(found)} buffers or inverters drive {port}, the edit needs exactly one")
match = found[0]

# OPPOSITE POLARITY
# The cell is swapped in place, so the netlist keeps every instance and net name.
replacement = ("INVx2" if match.group(2) == "BUF" else "BUFx2") + match.group(3)
text = text[:match.start(1)] + replacement + text[match.end(1):]
with open(edited, "w") as copy:
    copy.write(text)
print(f"{edited}: the {match.group(1)} driving {port} is now {replacement}")
