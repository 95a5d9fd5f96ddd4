#!/usr/bin/env python3
import re
import sys

SHIFT = 144  # DEF units, 0.144 um
SEGMENT = re.compile(r"^(\s*NEW \S+(?: TAPER)? )\( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)(\s*;?\s*)$")

if len(sys.argv) != 3:
    sys.exit("usage: clock_segment_shifted.py START.def SHIFTED.def")
source, target = sys.argv[1:]

# Copy the DEF and move the first plain wire segment of the first clock net sideways.
shifted = None
in_nets = False
in_clock = False
with open(source, encoding="latin-1") as read, open(target, "w", encoding="latin-1") as write:
    for line in read:
        words = line.split()
        if words[:1] == ["NETS"]:
            in_nets = True
        elif words[:2] == ["END", "NETS"]:
            in_nets = False
        elif in_nets and words[:1] == ["-"]:
            name = words[1]
            in_clock = False
        if in_nets and shifted is None:
            if "+ USE CLOCK" in line:
                in_clock = True
            match = SEGMENT.match(line) if in_clock else None
            if match:
                start, x, y, end_x, end_y, tail = match.groups()
                if end_x == "*":
                    x = str(int(x) + SHIFT)
                else:
                    y = str(int(y) + SHIFT)
                new_line = f"{start}( {x} {y} ) ( {end_x} {end_y} ){tail}"
                print(f"shifted in {name}: {line.strip()} -> {new_line.strip()}", file=sys.stderr)
                line = new_line
                shifted = name
        write.write(line)

if shifted is None:
    sys.exit(f"no plain wire segment of a clock net in {source}")
print(shifted)
