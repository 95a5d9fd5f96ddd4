#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TRUNK_LAYERS = ("M6", "M7")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")   # repeaters of the tree
CLOCK_GATE = re.compile(r"^ICG")
# The flow puts a net on the trunk layers when every input it drives is on one of these.
TRUNK_LOADS = re.compile(r"^(BUF|INV|CKINV|ICG)")
CLOCK_PORTS = ("core_clk", "hclk")


def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {"pins": {}, "block": False}
            elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                masters[master]["block"] = True
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                masters[master]["pins"][pin] = words[1].rstrip(";")
            elif master and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def statements(handle, end_keyword):
    """Yields each ';'-terminated statement of a DEF section with its byte offset."""
    buffer = []
    start = None
    while True:
        offset = handle.tell()
        line = handle.readline()
        if not line:
            raise ValueError(f"DEF ends inside a section, before END {end_keyword}")
        text = line.decode()
        if not buffer and text.strip().startswith(f"END {end_keyword}"):
            return
        if not buffer:
            start = offset
        buffer.append(text)
        if text.rstrip().endswith(";"):
            yield start, " ".join(buffer)
            buffer = []


def read_def(path):
    components = {}
    nets = {}
    with open(path, "rb") as handle:
        while True:
            line = handle.readline()
            if not line:
                break
            words = line.decode().split()
            if words[:1] == ["COMPONENTS"]:
                for _, text in statements(handle, "COMPONENTS"):
                    fields = text.split()
                    if fields[0] != "-":
                        raise ValueError(f"unparsed component {text[:80]!r}")
                    components[fields[1]] = fields[2]
            elif words[:1] == ["NETS"]:
                for offset, text in statements(handle, "NETS"):
                    head = text.split("+", 1)[0]
                    fields = head.split()
                    if fields[0] != "-":
                        raise ValueError(f"unparsed net {text[:80]!r}")
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    nets[fields[1]] = {"pins": pins, "offset": offset, "routed": "ROUTED" in text}
    if not components or not nets:
        raise ValueError(f"{path}: no COMPONENTS or NETS section")
    return components, nets


def routing(path, offset):
    """Wire segments of one net: (layer, length in DEF units)."""
    with open(path, "rb") as handle:
        handle.seek(offset)
        text = next(statements(handle, "NETS"))[1]
    segments = []
    for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER)|\bNEW\b", text)[1:]:
        layer_match = re.match(r"\s*(\w+)", part)
        if not layer_match:
            raise ValueError(f"unparsed wire {part[:60]!r}")
        layer = layer_match.group(1)
        body = re.sub(r"RECT\s*\([^)]*\)", "", part.split("+")[0])
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", body)
        x = y = None
        for px, py in points:
            new_x = x if px == "*" else int(px)
            new_y = y if py == "*" else int(py)
            if x is not None:
                segments.append((layer, abs(new_x - x) + abs(new_y - y)))
            x, y = new_x, new_y
    return segments


def clock_trees(components, nets, masters):
    """Every net of the two trees, with whether it drives anything but buffers, inverters and clock gates."""
    pin_net = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            pin_net[(inst, pin)] = name
    found = {}
    for port in CLOCK_PORTS:
        roots = [name for name, net in nets.items() if ("PIN", port) in net["pins"]]
        if len(roots) != 1:
            raise ValueError(f"port {port} is on {len(roots)} nets")
        queue = [roots[0]]
        while queue:
            name = queue.pop()
            if name in found:
                continue
            leaf = False
            for inst, pin in nets[name]["pins"]:
                if inst == "PIN":
                    continue
                master = components.get(inst)
                if master not in masters:
                    raise ValueError(f"instance {inst} of unknown master {master}")
                pins = masters[master]["pins"]
                if pins.get(pin) != "INPUT":
                    continue
                if masters[master]["block"] or not TRUNK_LOADS.match(master):
                    leaf = True
                if PASS_THROUGH.match(master):
                    outputs = [out for out, direction in pins.items() if direction == "OUTPUT"]
                    queue += [pin_net[(inst, out)] for out in outputs if (inst, out) in pin_net]
                elif CLOCK_GATE.match(master) and pin == "CLK" and (inst, "GCLK") in pin_net:
                    queue.append(pin_net[(inst, "GCLK")])
            found[name] = (port, leaf)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--stub", type=float, default=1.0, help="longest wire off the trunk layers, um")
    args = parser.parse_args()

    for path in [args.def_file] + args.lef:
        if not Path(path).is_file():
            print(f"clock layers: missing {path}", file=sys.stderr)
            return 2
    masters = read_lef(args.lef)
    components, nets = read_def(args.def_file)
    units = 1000
    with open(args.def_file) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
                break
    trees = clock_trees(components, nets, masters)

    lines = [f"Clock trunk layers of {args.def_file}", "",
             f"Trunk nets are the clock nets that drive only buffers, inverters and clock gates.",
             f"Each must run on {' and '.join(TRUNK_LAYERS)}, with only pin-access wires of at most {args.stub} um on other layers.", ""]
    trunk = sorted(name for name, (_, leaf) in trees.items() if not leaf)
    unrouted = [name for name in trunk if not nets[name]["routed"]]
    off_layer = []
    lengths = defaultdict(float)
    lines.append(f"{'net':48} {'clock':9} {'trunk um':>9} {'other um':>9} {'longest other um':>17}")
    for name in trunk:
        if not nets[name]["routed"]:
            lines.append(f"{name:48} {trees[name][0]:9} not routed")
            continue
        segments = routing(args.def_file, nets[name]["offset"])
        on_trunk = sum(length for layer, length in segments if layer in TRUNK_LAYERS) / units
        others = [length / units for layer, length in segments if layer not in TRUNK_LAYERS]
        longest = max(others, default=0.0)
        for layer, length in segments:
            lengths[layer] += length / units
        if longest > args.stub:
            off_layer.append(name)
        lines.append(f"{name:48} {trees[name][0]:9} {on_trunk:9.1f} {sum(others):9.1f} {longest:17.2f}"
                     + ("  FAIL" if longest > args.stub else ""))

    lines += ["", "Trunk wire length by layer:"]
    lines += [f"  {layer:4} {length:10.1f} um" for layer, length in sorted(lengths.items())]
    checks = [
        ("clock_trunk_nets", len(trunk), ">0", len(trunk) > 0),
        ("clock_trunk_nets_unrouted", len(unrouted), 0, not unrouted),
        ("clock_trunk_nets_off_layers", len(off_layer), 0, not off_layer),
    ]
    lines.append("")
    for name, value, limit, ok in checks:
        line = f"CHECK {name} {value} {limit} {'PASS' if ok else 'FAIL'}"
        lines.append(line)
        print(line)
    verdict = "PASS" if all(ok for *_, ok in checks) else "FAIL"
    if unrouted:
        lines.append(f"note: {len(unrouted)} trunk nets not routed")
    lines.append(f"clock trunk layers: {verdict}")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print(f"clock layers: {verdict}, {len(trunk)} trunk nets, report in {args.report}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"clock layers: {error!r}", file=sys.stderr)
        sys.exit(2)
