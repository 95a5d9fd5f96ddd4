#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

PLACE_LINE = re.compile(
    r"^stage place: setup WNS (?P<wns>-?[0-9.]+) ps, TNS (?P<tns>-?[0-9.]+) ps, "
    r"hold WNS (?P<hold>-?[0-9.]+) ps, (?P<cells>[0-9]+) cells, (?P<area>[0-9.]+) um2 of cells$"
)
SUMMARY_KEYS = {
    "outline": str,
    "synth_cells": int,
    "synth_cell_area_um2": float,
    "macros": int,
    "macro_area_um2": float,
    "die_um": str,
    "core_um": str,
    "core_area_um2": float,
    "starting_utilization": float,
    "rule_core_um": str,
}
COLUMNS = [
    ("keys", "Keys"),
    ("synth_cells", "Synthesized cells"),
    ("placed_cells", "Placed cells"),
    ("cell_area_um2", "Cell area (um2)"),
    ("core_area_um2", "Core area (um2)"),
    ("utilization", "Utilization"),
    ("wns_ps", "Setup WNS (ps)"),
]


class EstimateError(Exception):
    pass


def read_summary(path):
    if not path.is_file():
        raise EstimateError(f"{path}: missing")
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        name, _, value = line.partition(" ")
        if name not in SUMMARY_KEYS or not value:
            raise EstimateError(f"{path}:{number}: unparsed line {line!r}")
        try:
            values[name] = SUMMARY_KEYS[name](value)
        except ValueError:
            raise EstimateError(f"{path}:{number}: bad value {value!r}") from None
    missing = sorted(set(SUMMARY_KEYS) - set(values))
    if missing:
        raise EstimateError(f"{path}: no {', '.join(missing)}")
    return values


def read_place(path, setup_gate_optional):
    if not path.is_file():
        raise EstimateError(f"{path}: missing")
    text = path.read_text(errors="replace")
    failures = [line for line in text.splitlines() if "FLOW FAIL" in line]
    setup_missed = failures == [line for line in failures if line.startswith("FLOW FAIL: flow-place-setup:")]
    if failures and not (setup_missed and setup_gate_optional):
        raise EstimateError(f"{path}: the place stage failed ({failures[0]})")
    found = [match for match in map(PLACE_LINE.match, text.splitlines()) if match]
    if len(found) != 1:
        raise EstimateError(f"{path}: {len(found)} 'stage place: setup WNS' lines, expected one")
    match = found[0]
    return {
        "placed_cells": int(match["cells"]),
        "cell_area_um2": float(match["area"]),
        "wns_ps": float(match["wns"]),
        "tns_ns": float(match["tns"]) / 1000.0,
        "hold_ps": float(match["hold"]),
        "setup_gate": "missed" if failures else "met",
    }


def read_seconds(path):
    if not path.is_file():
        raise EstimateError(f"{path}: missing")
    text = path.read_text().strip()
    if not text.isdigit():
        raise EstimateError(f"{path}: unparsed {text!r}")
    return int(text)


def estimate_row(folder, keys):
    summary = read_summary(folder / "outline.txt")
    placed = read_place(folder / "place.log", setup_gate_optional=summary["outline"] == "rule")
    if summary["macros"] != 24:
        raise EstimateError(f"{folder}: {summary['macros']} macros, expected 24")
    if placed["placed_cells"] <= 0 or summary["synth_cells"] <= 0:
        raise EstimateError(f"{folder}: no cells")
    utilization = (placed["cell_area_um2"] + summary["macro_area_um2"]) / summary["core_area_um2"]
    die_width, die_height = (float(value) for value in summary["die_um"].split())
    return {
        "keys": keys,
        "synth_cells": summary["synth_cells"],
        "placed_cells": placed["placed_cells"],
        "cell_area_um2": placed["cell_area_um2"],
        "core_area_um2": summary["core_area_um2"],
        "utilization": round(utilization, 4),
        "wns_ps": placed["wns_ps"],
        "tns_ns": placed["tns_ns"],
        "hold_ps": placed["hold_ps"],
        "setup_gate": placed["setup_gate"],
        "outline": summary["outline"],
        "synth_cell_area_um2": summary["synth_cell_area_um2"],
        "starting_utilization": summary["starting_utilization"],
        "die_um": summary["die_um"],
        "core_um": summary["core_um"],
        "die_area_um2": round(die_width * die_height, 1),
        "rule_core_um": summary["rule_core_um"],
        "run_seconds": read_seconds(folder / "run_seconds.txt"),
    }


def cell_text(name, value):
    if name in ("synth_cells", "placed_cells"):
        return f"{value:,}"
    if name in ("cell_area_um2", "core_area_um2"):
        return f"{value:,.1f}"
    if name == "utilization":
        return f"{value:.1%}"
    if name == "wns_ps":
        return f"{value:+.1f}"
    return str(value)


def table_text(rows):
    cells = [[title for _, title in COLUMNS]]
    cells += [[cell_text(name, row[name]) for name, _ in COLUMNS] for row in rows]
    widths = [max(len(line[index]) for line in cells) for index in range(len(COLUMNS))]
    lines = ["  ".join(text.rjust(width) for text, width in zip(line, widths)) for line in cells]
    lines.insert(1, "  ".join("-" * width for width in widths))
    lines.append("")
    lines.append("Utilization is placed cell area plus macro area over the core area.")
    for row in rows:
        lines.append(
            f"{row['keys']} keys: {row['outline']} outline, die {row['die_um'].replace(' ', ' x ')} um "
            f"({row['die_area_um2']:,.1f} um2), core {row['core_um'].replace(' ', ' x ')} um, "
            f"{row['synth_cell_area_um2']:,.1f} um2 of cells synthesized, starting utilization "
            f"{row['starting_utilization']:.1%}, TNS {row['tns_ns']:.3f} ns, hold WNS {row['hold_ps']:+.1f} ps, "
            f"run {row['run_seconds']} s"
        )
        if row["setup_gate"] == "missed":
            lines.append(f"{row['keys']} keys: the place stage failed its setup gate; its layout is counted as placed.")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--keys", required=True, nargs="+")
    parser.add_argument("--table", required=True, type=Path)
    parser.add_argument("--csv", required=True, type=Path)
    arguments = parser.parse_args()

    try:
        rows = [estimate_row(arguments.dir / keys, keys) for keys in arguments.keys]
    except EstimateError as error:
        print(f"size-estimate: {error}", file=sys.stderr)
        for path in (arguments.table, arguments.csv):
            path.unlink(missing_ok=True)
        return 1

    arguments.table.write_text(table_text(rows))
    with arguments.csv.open("w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
