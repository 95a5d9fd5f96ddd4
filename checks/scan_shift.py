#!/usr/bin/env python3
import argparse
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

failures = 0


def check(name, value, limit, ok):
    global failures
    print(f"CHECK {name} {value} {limit} {'PASS' if ok else 'FAIL'}")
    if not ok:
        failures += 1


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or fields[2] not in ("core_clk", "hclk"):
            raise ValueError(f"{path}:{number}: unparsed line {line!r}")
        chains.setdefault(int(fields[0]), []).append((fields[1], fields[2]))
    return chains


def top_ports(netlist, top):
    text = Path(netlist).read_text()
    body = re.search(rf"^module\s+{top}\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise ValueError(f"{netlist}: no module {top}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body.group(1), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width or "")
    scan_flops = len(re.findall(r"^\s*SDFH\w+\s", body.group(1), re.M))
    latches = len(re.findall(r"^\s*DLL\w+\s", body.group(1), re.M))
    return ports, scan_flops, latches


def testbench(ports, top, cycles, period, clocks):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;",
             "  reg clock = 1'b0;", f"  reg [15:0] pattern [0:{cycles - 1}];",
             "  reg [15:0] scan_in = 16'd0;", "  wire [15:0] scan_out;",
             "  integer cycle, log;"]
    connections = []
    for name, (direction, width) in ports.items():
        if name in clocks:
            connections.append(f".{name}(clock)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name in ("test_mode", "scan_en", "core_rst_n", "hresetn"):
            connections.append(f".{name}(1'b1)")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines += [
        f"  always #{period / 2} clock = ~clock;",
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        '    log = $fopen("scan_out.log", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clock);",
        '      $fdisplay(log, "%0d %b", cycle, scan_out);',
        "      scan_in = pattern[cycle];",
        "    end",
        "    $fclose(log);",
        '    $display("scan shift: %0d cycles", cycle);',
        "    $finish;",
        "  end",
        "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--top", default="forestay_rbp")
    parser.add_argument("--count", type=int, default=16, help="chains planned")
    parser.add_argument("--clocks", default="core_clk,hclk")
    parser.add_argument("--period", type=float, default=10.0, help="scan clock, ns")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command, given a file list and a top")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    for path in [args.netlist, args.chains] + args.models:
        if not Path(path).is_file():
            print(f"scan shift: missing {path}", file=sys.stderr)
            return 2
    chains = read_chains(args.chains)
    ports, scan_flops, latches = top_ports(args.netlist, args.top)
    for name in ["scan_in", "scan_out", "test_mode", "scan_en"] + args.clocks.split(","):
        if name not in ports:
            print(f"scan shift: {args.top} has no port {name}", file=sys.stderr)
            return 2

    # CHAIN LIST
    lengths = {chain: len(flops) for chain, flops in sorted(chains.items())}
    check("scan_chains", len(lengths), args.count, len(lengths) == args.count and set(lengths) == set(range(args.count)))
    listed = sum(lengths.values())
    check("scan_flops_in_chains", listed, scan_flops, listed == scan_flops)
    # A lockup latch stands wherever a chain passes from one clock tree to the other.
    crossings = sum(sum(1 for before, after in zip(flops, flops[1:]) if before[1] != after[1])
                    for flops in chains.values())
    check("scan_lockup_latches", latches, crossings, latches == crossings)
    if lengths:
        spread = max(lengths.values()) - min(lengths.values())
        check("scan_chain_spread", spread, 1, spread <= 1)

    # SHIFT SIMULATION
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    longest = max(lengths.values(), default=0)
    cycles = 2 * longest + 64
    generator = random.Random(7407)
    pattern = [[generator.randint(0, 1) for _ in range(16)] for _ in range(cycles)]
    (work / "pattern.mem").write_text("".join("".join(str(bit) for bit in reversed(word)) + "\n" for word in pattern))
    (work / "scan_shift_tb.sv").write_text(testbench(ports, args.top, cycles, args.period, args.clocks.split(",")))
    (work / "files.f").write_text("\n".join(str(Path(path).resolve()) for path in
                                             [work / "scan_shift_tb.sv", args.netlist] + args.models) + "\n")
    log_path = work / "scan_out.log"
    log_path.unlink(missing_ok=True)
    command = shlex.split(args.simulate) + ["-f", "files.f", "--top", "scan_shift_tb"]
    print(f"scan shift: {' '.join(command)} in {work}", flush=True)
    try:
        result = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"scan shift: simulation ran over {args.timeout} s", file=sys.stderr)
        return 2
    (work / "simulation.log").write_text(result.stdout)
    if result.returncode != 0 or not log_path.is_file():
        print(result.stdout[-3000:])
        print(f"scan shift: simulation failed (exit {result.returncode})", file=sys.stderr)
        return 2

    observed = []
    for number, line in enumerate(log_path.read_text().splitlines()):
        fields = line.split()
        if len(fields) != 2 or int(fields[0]) != number or len(fields[1]) != 16:
            print(f"scan shift: unparsed output line {line!r}", file=sys.stderr)
            return 2
        observed.append(fields[1][::-1])
    if len(observed) != cycles:
        print(f"scan shift: {len(observed)} cycles logged, {cycles} run", file=sys.stderr)
        return 2

    # A bit driven before rising edge n is on scan_out after edge n + length - 1, and is logged
    # at the falling edge that follows, with one inversion for each flop on the way.
    for chain, length in lengths.items():
        def matches(delay):
            invert = delay % 2
            return all(observed[cycle][chain] == str(pattern[cycle - delay][chain] ^ invert)
                       for cycle in range(delay, cycles))
        found = next((delay for delay in range(1, cycles - 32) if matches(delay)), None)
        check(f"scan_chain_{chain}_length", found if found is not None else "none", length, found == length)

    print(f"scan shift: {'FAIL' if failures else 'PASS'}, {len(lengths)} chains of "
          f"{min(lengths.values(), default=0)} to {longest} flops")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"scan shift: {error}", file=sys.stderr)
        sys.exit(2)
