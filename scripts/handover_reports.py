#!/usr/bin/env python3
import argparse
import os
import fnmatch
import hashlib
import json
import math
import re
import shutil
import sys
import tomllib
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CLOCKS = ("core_clk", "hclk")
DIGEST_LENGTH = 12


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def match(pattern, text, source, flags=0):
    found = re.search(pattern, text, flags)
    if not found:
        raise InputError(f"{source}: cannot parse {pattern!r}")
    return found


def ps(value_ns):
    return f"{value_ns * 1000:.1f}"


def literal(name):
    return f"``{name}``"


# LAYOUT IDENTITY
# A report names the DEF that it read. The DEF is taken as the report's layout only if it has not
# been rewritten since, because build/flow is overwritten by every layout run.
class Layouts:
    def __init__(self, signed, allow_other):
        self.signed = signed
        self.allow_other = allow_other
        self.digests = {}

    def digest(self, path):
        path = Path(path)
        if path not in self.digests:
            sha = hashlib.sha256()
            with open(path, "rb") as source:
                for block in iter(lambda: source.read(1 << 22), b""):
                    sha.update(block)
            self.digests[path] = sha.hexdigest()
        return self.digests[path]

    def of_report(self, report, def_path):
        report, def_path = Path(report), Path(def_path)
        if not def_path.exists():
            return self.judge(report, None, f"names {def_path}, which no longer exists")
        if def_path.stat().st_mtime > report.stat().st_mtime:
            return self.judge(report, None, f"names {def_path}, which was rewritten after the report")
        return self.judge(report, self.digest(def_path)[:DIGEST_LENGTH], f"names {def_path}")

    def of_digest(self, report, digest):
        return self.judge(report, digest[:DIGEST_LENGTH], "names its layout")

    def judge(self, report, digest, how):
        if digest == self.signed:
            return Layout("the layout of the sign-off run", True)
        what = f"layout {digest}" if digest else "an unknown layout"
        if not self.allow_other:
            raise InputError(f"{report} {how}: {what}, not the layout of the sign-off run {self.signed}"
                             " (rerun the check, or pass --other-layouts to report it as such)")
        return Layout(f"**{what}, not the layout of the sign-off run**", False)


class Layout:
    def __init__(self, text, signed):
        self.text = text
        self.signed = signed

    def __str__(self):
        return self.text


def def_named_in_log(path):
    text = read_text(path)
    found = re.findall(r"Reading DEF file: (\S+)", text)
    if len(set(found)) != 1:
        raise InputError(f"{path}: expected one 'Reading DEF file' line, found {len(found)}")
    return found[0]


def check_lines(path, text):
    figures = {}
    for name, value, limit, verdict in re.findall(r"^CHECK (\S+) (\S+) (\S+) (PASS|FAIL)$", text, re.M):
        figures[name] = (value, limit, verdict)
    if not figures:
        raise InputError(f"{path}: no CHECK lines")
    return figures


def check_figure(figures, name, path):
    if name not in figures:
        raise InputError(f"{path}: no CHECK {name}")
    return figures[name]


# SIGN-OFF RUN
class Signoff:
    def __init__(self, folder, report_path):
        self.folder = Path(folder)
        self.path = Path(report_path)
        try:
            self.data = json.loads(read_text(self.path))
        except json.JSONDecodeError as error:
            raise InputError(f"{self.path}: not JSON ({error})")
        for key in ("name", "figures", "checks", "inputs"):
            if key not in self.data:
                raise InputError(f"{self.path}: no '{key}'")

    def figure(self, name):
        value = self.data["figures"].get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise InputError(f"{self.path}: missing figure {name}")
        return float(value)

    def check(self, name):
        check = self.data["checks"].get(name)
        if not isinstance(check, dict) or "items" not in check:
            raise InputError(f"{self.path}: missing check {name}")
        return check

    def item(self, check_name, item_name):
        for item in self.check(check_name)["items"]:
            if item.get("name") == item_name:
                if not item.get("text") or not item.get("status"):
                    raise InputError(f"{self.path}: item {check_name} {item_name} has no text or status")
                return item
        raise InputError(f"{self.path}: missing item {check_name} {item_name}")

    def items(self, check_name, pattern):
        return [item for item in self.check(check_name)["items"] if fnmatch.fnmatchcase(item.get("name", ""), pattern)]

    def layout_digest(self, layout=None):
        found = [digest for path, digest in self.data["inputs"].items() if path.endswith("final.def")]
        # An ECO's run also reads the start layout: the one described is the layout named on the command line.
        if len(found) > 1 and layout is not None:
            found = [digest for path, digest in self.data["inputs"].items()
                     if os.path.normpath(path) == os.path.normpath(str(layout))]
        if len(found) != 1:
            raise InputError(f"{self.path}: expected one final.def among the inputs, found {len(found)}")
        return found[0]

    def file(self, *parts):
        path = self.folder.joinpath(*parts)
        if not path.is_file():
            raise InputError(f"missing {path}")
        return path


def pending_reasons(path):
    reasons = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) != 2:
            raise InputError(f"{path}:{number}: a row without a reason")
        reasons[fields[0]] = fields[1].strip()
    return reasons


def pending_reason(reasons, key):
    for pattern, reason in reasons.items():
        if fnmatch.fnmatchcase(key, pattern):
            return reason
    return None


# REPORT TEXT
def table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        if len(row) != len(headers):
            raise InputError(f"table row {row} has {len(row)} cells for {len(headers)} headers")
        for number, cell in enumerate(row):
            cell = str(cell).strip()
            if not cell:
                raise InputError(f"blank cell under '{headers[number]}' in row {row}")
            lines.append(f"   {'*' if number == 0 else ' '} - {cell}")
    return lines + [""]


class Document:
    def __init__(self, title, context):
        self.lines = [context.stamp, "", title, "=" * len(title), ""]

    def paragraph(self, *sentences):
        self.lines += [" ".join(sentences), ""]

    def section(self, title):
        self.lines += [title, "-" * len(title), ""]

    def table(self, headers, rows):
        self.lines += table(headers, rows)

    def text(self):
        return "\n".join(self.lines).rstrip() + "\n"


class Context:
    def __init__(self, arguments, signoff, layouts):
        self.arguments = arguments
        self.signoff = signoff
        self.layouts = layouts
        self.run = arguments.run
        self.checks = Path(arguments.checks)
        self.reports = self.checks / "reports"
        self.stamp = (f".. generated by scripts/handover_reports.py from sign-off run {arguments.run}"
                      f" and the layout whose final.def has sha256 {layouts.signed}")
        self.copies = []

    def check_report(self, name):
        path = self.reports / name
        if not path.is_file():
            raise InputError(f"missing {path}")
        return path


# TIMING
PATH_PATTERN = re.compile(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)",
                          re.S | re.M)


def report_paths(path):
    text = read_text(path)
    blocks = re.split(r"(?=^Startpoint: )", text, flags=re.M)[1:]
    paths = []
    for block in blocks:
        found = PATH_PATTERN.search(block)
        if not found:
            raise InputError(f"{path}: unparsed path '{block.splitlines()[0]}'")
        paths.append((float(found.group(3)), found.group(1), found.group(2)))
    if not paths:
        raise InputError(f"{path}: no paths")
    return sorted(paths)


def timing_report(context):
    signoff = context.signoff
    slacks = {}
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                slacks[mode, corner, check] = signoff.figure(f"{check}_slack_{mode}_{corner}_ns")

    worst_rows, path_rows = [], []
    for mode in MODES:
        for corner in CORNERS:
            worst_rows.append([mode, corner, ps(slacks[mode, corner, "setup"]), ps(slacks[mode, corner, "hold"])])
            for check in ("setup", "hold"):
                path = signoff.file("timing", mode, corner, f"{check}.rpt")
                paths = report_paths(path)
                # The report prints 0.1 ps, so its worst path must round to the run's figure.
                if abs(paths[0][0] - slacks[mode, corner, check]) > 0.00006:
                    raise InputError(f"{path}: worst slack {paths[0][0]} ns, the run's figure"
                                     f" {slacks[mode, corner, check]} ns")
                for slack, start, end in paths[:3]:
                    path_rows.append([mode, corner, check, f"{slack * 1000:.1f}", literal(start), literal(end)])

    failing = [key for key, value in slacks.items() if value < 0]
    document = Document("Timing", context)
    verdict = ("Every mode meets setup and hold at every corner." if not failing else
               f"{len(failing)} of the {len(slacks)} worst slacks are negative.")
    sentences = [f"Worst slack of sign-off run {context.run} by mode and corner, in ps.", verdict]
    for note in signoff.check("slack").get("notes", []):
        estimated = re.match(r"paths that touch (.+) are estimates", note)
        if estimated:
            sentences.append(f"Paths through {estimated.group(1).replace(', ', ' and ')} are estimates, because"
                             " the macros have typical timing views only.")
    document.paragraph(*sentences)
    document.table(["Mode", "Corner", "Setup", "Hold"], worst_rows)
    document.section("Worst paths")
    document.paragraph("The three worst paths of each report, slack in ps.")
    document.table(["Mode", "Corner", "Check", "Slack", "Start", "End"], path_rows)
    return document


# TRANSITION
SLEW_ITEM = re.compile(r"^(\d+) pins over; worst (\S+) ([\d.]+) ns \(at most ([\d.]+)\)$")
CLOCK_SLEW_ITEM = re.compile(r"^([\d.]+) ps \(at most ([\d.]+)\), (\S+); (\d+) of (\d+) pins over$")


def transition_report(context):
    signoff = context.signoff
    rows = []
    for corner in CORNERS:
        item = signoff.item("electrical", f"slew/func/{corner}")
        found = SLEW_ITEM.match(item["text"])
        if not found:
            raise InputError(f"{signoff.path}: cannot parse electrical slew/func/{corner}: {item['text']!r}")
        over, pin, worst, limit = found.groups()
        rows.append([f"sign-off {context.run}", "every pin", corner, ps(float(worst)), ps(float(limit)), over,
                     literal(pin)])

    clock_item = signoff.item("clocks", "slew/func/TT")
    found = CLOCK_SLEW_ITEM.match(clock_item["text"])
    if not found:
        raise InputError(f"{signoff.path}: cannot parse clocks slew/func/TT: {clock_item['text']!r}")
    clock_worst, clock_limit, clock_pin, clock_over, clock_pins = found.groups()
    rows.append([f"sign-off {context.run}", f"register clock pins ({clock_pins})", "TT", f"{float(clock_worst):.1f}",
                 f"{float(clock_limit):.1f}", clock_over, literal(clock_pin)])

    report = context.check_report("transition.rpt")
    text = read_text(report)
    def_path = match(r"^Transition report of (\S+)", text, report, re.M).group(1)
    layout = context.layouts.of_report(report, def_path)
    corner = match(r"^Corner (\S+) ", text, report, re.M).group(1)
    pins = match(r"^Limits: .*?\. (\d+) pins", text, report, re.M).group(1)
    figures = check_lines(report, text)
    log = context.check_report("transition.log")
    log_text = read_text(log)
    data_pin = match(r"^note: worst data slew at (\S+)", log_text, log, re.M).group(1)
    clock_check_pin = match(r"^note: worst clock slew at (\S+)", log_text, log, re.M).group(1)
    for name, kind, pin in (("data", "data pins", data_pin), ("clock", "clock-network pins", clock_check_pin)):
        worst, limit, _ = check_figure(figures, f"{name}_slew_max_ps", report)
        over = check_figure(figures, f"{name}_pins_over_limit", report)[0]
        rows.append(["project check", kind, corner, worst, limit, over, literal(pin)])

    over_nets = []
    for net, count, worst, pin in re.findall(r"^  (\S+)\s+(\d+)\s+([\d.]+)\s+(\S+)$", text, re.M):
        over_nets.append([literal(net), count, worst, literal(pin)])
    listed = sum(int(row[1]) for row in over_nets)
    if listed != int(check_figure(figures, "clock_pins_over_limit", report)[0]):
        raise InputError(f"{report}: the net table lists {listed} clock pins over the limit,"
                         f" the check counts {figures['clock_pins_over_limit'][0]}")

    document = Document("Transition", context)
    sentences = [f"Worst transition in ps against its limit. Sign-off judges every pin at each corner and the"
                 f" registers' clock pins at TT. The project's check judges data and clock-network pins at {corner}"
                 f" on {layout}."]
    try:
        locked = tomllib.loads(read_text(context.arguments.limits)).get("limits", {}).get("clock_slew_ps")
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{context.arguments.limits}: {error}")
    if locked is not None and float(clock_limit) != float(locked):
        verdict = "over" if float(clock_worst) > float(locked) else "within"
        sentences.append(f"Run {context.run} judged clock pins against {float(clock_limit):g} ps. The locked limit"
                         f" is now {locked:g} ps, and the run's worst clock pin ({float(clock_worst):.1f} ps) is"
                         f" {verdict} it.")
    if clock_item["status"] != "pass" and clock_item.get("pending"):
        sentences.append("Sign-off lists its clock-pin item as open.")
    document.paragraph(*sentences)
    document.table(["Source", "Pins", "Corner", "Worst", "Limit", "Pins over", "Worst pin"], rows)
    if over_nets:
        document.section("Clock nets over the limit")
        document.paragraph(f"From the project's check at {corner}.")
        document.table(["Net", "Pins over", "Worst", "Worst pin"], over_nets)
    return document


# CLOCKS
PORT_SKEW_ITEM = re.compile(r"^([\d.]+) ns \(at most ([\d.]+)\), (\S+) at ([\d.]+), mean ([\d.]+); "
                            r"(\d+) of (\d+) port registers over$")
SKEW_NOTE = re.compile(r"^note: (\S+) at (\S+), (\d+) sinks, late arrival ([\d.]+) to ([\d.]+) ps \((\S+), (\S+)\), "
                       r"earliest early arrival ([\d.]+) ps$", re.M)


def clock_report(context):
    signoff = context.signoff

    # TRUNK LAYERS
    layers_log = context.check_report("clock_layers.log")
    figures = check_lines(layers_log, read_text(layers_log))
    layers_report = context.check_report("clock_layers.rpt")
    layers_text = read_text(layers_report)
    def_path = match(r"^Clock trunk layers of (\S+)", layers_text, layers_report, re.M).group(1)
    trunk_layout = context.layouts.of_report(layers_report, def_path)
    nets = re.findall(r"^(\S+)\s+(core_clk|hclk)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)(  FAIL)?$", layers_text, re.M)
    total = int(check_figure(figures, "clock_trunk_nets", layers_log)[0])
    if len(nets) != total:
        raise InputError(f"{layers_report}: {len(nets)} nets in the table, the check counts {total}")
    trunk_rows = []
    for clock in CLOCKS:
        own = [net for net in nets if net[1] == clock]
        if not own:
            trunk_rows.append([clock, "0", "0.0", "0.0", "0.00"])
            continue
        trunk_rows.append([clock, str(len(own)), f"{sum(float(net[2]) for net in own):.1f}",
                           f"{sum(float(net[3]) for net in own):.1f}", f"{max(float(net[4]) for net in own):.2f}"])
    unrouted = check_figure(figures, "clock_trunk_nets_unrouted", layers_log)[0]
    off_layers = check_figure(figures, "clock_trunk_nets_off_layers", layers_log)[0]
    off_rows = [[literal(net[0]), net[1], net[3], net[4]] for net in nets if net[5]]
    if len(off_rows) != int(off_layers):
        raise InputError(f"{layers_report}: {len(off_rows)} nets marked FAIL, the check counts {off_layers}")
    by_layer = match(r"^Trunk wire length by layer:\n((?:  M\d+\s+[\d.]+ um\n)+)", layers_text, layers_report, re.M)
    layer_rows = [line.split()[:2] for line in by_layer.group(1).splitlines()]
    trunk_total = sum(float(length) for _, length in layer_rows)
    layer_rows = [[layer, length, f"{100 * float(length) / trunk_total:.1f}"] for layer, length in layer_rows]

    # ARRIVAL AND SKEW
    own = {}
    skew_layouts = set()
    for corner in CORNERS:
        log = context.check_report(f"clock_skew_{corner}.log")
        text = read_text(log)
        skew_layouts.add(str(context.layouts.of_report(log, def_named_in_log(log))))
        log_figures = check_lines(log, text)
        for clock, note_corner, sinks, earliest, latest, _, _, early in SKEW_NOTE.findall(text):
            if note_corner != corner:
                raise InputError(f"{log}: a note for corner {note_corner}")
            skew = check_figure(log_figures, f"{clock}_skew_ps_{corner}", log)[0]
            own[clock, corner] = (earliest, latest, skew, early)
        for clock in CLOCKS:
            if (clock, corner) not in own:
                raise InputError(f"{log}: no arrival note for {clock}")

    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            mean = signoff.figure(f"clock_arrival_{clock}_func_{corner}_ns")
            item = signoff.item("clocks", f"port_skew/func/{corner}/{clock}")
            found = PORT_SKEW_ITEM.match(item["text"])
            if not found:
                raise InputError(f"{signoff.path}: cannot parse clocks port_skew/func/{corner}/{clock}:"
                                 f" {item['text']!r}")
            spread, limit, _, _, item_mean, over, port_registers = found.groups()
            if abs(float(item_mean) - mean) > 0.00006:
                raise InputError(f"{signoff.path}: mean arrival {item_mean} ns in port_skew/func/{corner}/{clock},"
                                 f" {mean} ns in its figure")
            earliest, latest, skew, early = own[clock, corner]
            rows.append([clock, corner, ps(mean), f"{ps(float(spread))} of {ps(float(limit))}",
                         f"{over} of {port_registers}", f"{earliest} to {latest}", skew, early])

    document = Document("Clocks", context)
    document.paragraph(
        f"The clock trunk, the nets above the last buffer level, must run on M6 and M7. On {trunk_layout}"
        f" the project's check finds {total} trunk nets, {unrouted} of them unrouted and {off_layers} with more"
        " than pin-access wire on other layers.")
    document.table(["Clock", "Trunk nets", "M6 and M7 (um)", "Other layers (um)", "Longest other (um)"], trunk_rows)
    document.table(["Layer", "Trunk wire (um)", "Share (%)"], layer_rows)
    if off_rows:
        document.paragraph("Trunk nets with more than pin-access wire off M6 and M7:")
        document.table(["Net", "Clock", "Other layers (um)", "Longest other (um)"], off_rows)
    document.section("Insertion delay and skew")
    layouts = " and ".join(sorted(skew_layouts))
    document.paragraph(
        f"The port budgets count from the mean arrival at the registers, which the top balances against. Sign-off"
        f" run {context.run} gives the mean and the spread of the registers on port paths around it. The"
        f" project's check on {layouts} gives the late arrival over every register clock pin, its skew, and the"
        " earliest early arrival. The two extract their own parasitics, so their arrivals differ. All times in ps.")
    document.table(["Clock", "Corner", "Mean arrival", "Port register spread", "Port registers over",
                    "Late arrival (check)", "Skew (check)", "Earliest early (check)"], rows)
    return document


# POWER
IR_ITEM = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.-]+), ([\d.-]+)\)$")
POWER_GROUPS = ("clock", "sequential", "combinational", "macro", "pad")


def power_report(context, out):
    signoff = context.signoff
    ir_rows = []
    for item in signoff.items("ir", "drop/*"):
        found = IR_ITEM.match(item["text"])
        if not found:
            raise InputError(f"{signoff.path}: cannot parse ir {item['name']}: {item['text']!r}")
        percent, limit, millivolts, where, x, y = found.groups()
        ir_rows.append([item["name"].split("/", 1)[1], f"{float(percent):.2f}", limit, millivolts, literal(where),
                        f"{x}, {y}"])
    if not ir_rows:
        raise InputError(f"{signoff.path}: no ir drop items")
    worst = signoff.figure("ir_drop_pct")
    if abs(max(float(IR_ITEM.match(item["text"]).group(1)) for item in signoff.items("ir", "drop/*")) - worst) > 0.0001:
        raise InputError(f"{signoff.path}: ir_drop_pct {worst} is not the worst drop item")

    maps = [Path(image) for image in context.arguments.drop_maps]
    if not maps:
        raise InputError("no drop map given (--drop-maps); draw them with make picture-ir")
    for image in maps:
        if not image.is_file():
            raise InputError(f"missing drop map {image} (draw it with make picture-ir)")
    if len({image.name for image in maps}) != len(maps):
        raise InputError(f"two drop maps share a file name: {' '.join(str(image) for image in maps)}")

    total = signoff.figure("power_mw")
    groups = [(group, signoff.figure(f"{group}_power_mw")) for group in POWER_GROUPS]
    if abs(sum(value for _, value in groups) - total) > 0.001 * total:
        raise InputError(f"{signoff.path}: the power groups add up to {sum(v for _, v in groups):.3f} mW,"
                         f" power_mw is {total:.3f}")
    total_item = signoff.item("power", "total")
    workload = match(r"on the run (\S+), mode (\S+), corner (\S+)$", total_item["text"], signoff.path)
    workload_ns = signoff.figure("workload_ns")
    energy = signoff.figure("workload_energy_nj")
    power_rows = [[group, f"{value:.1f}", f"{100 * value / total:.1f}"] for group, value in groups]
    power_rows.append(["total", f"{total:.1f}", "100.0"])

    slvt_log = context.check_report("slvt_share.log")
    slvt_text = read_text(slvt_log)
    slvt_layout = context.layouts.of_report(slvt_log, def_named_in_log(slvt_log))
    flavours = re.findall(r"^note: (\w+)\s+(\d+) cells,\s+([\d.]+)%$", slvt_text, re.M)
    if not flavours:
        raise InputError(f"{slvt_log}: no cell counts by flavour")
    share, share_limit, share_verdict = check_figure(check_lines(slvt_log, slvt_text), "slvt_share_pct", slvt_log)

    document = Document("Power", context)
    supplies = []
    for note in signoff.check("ir").get("notes", []):
        supplies += re.findall(r"(\w+) over its (\d+) pin shapes on (\w+)", note)
    if not supplies:
        raise InputError(f"{signoff.path}: no note on the supply pins in check ir")
    document.paragraph(
        f"Static IR drop of sign-off run {context.run}, worst instance of each net. The run holds every supply pin"
        " at the ideal supply: " + " and ".join(f"{count} {net} shapes on {layer}" for net, count, layer in supplies)
        + ".")
    document.table(["Net", "Drop (%)", "Limit (%)", "Drop (mV)", "Worst at", "Location (um)"], ir_rows)
    document.paragraph("The maps give the drop at the worst cell supply pin of each bin, on a scale up to the limit,"
                       " and mark the worst pin of each net.")
    for image in maps:
        context.copies.append((image, out / image.name))
        document.lines += [f".. image:: {image.name}", f"   :alt: static drop map {image.stem}", ""]
    document.section("Power by group")
    document.paragraph(
        f"Power of the workload {workload.group(1)} ({workload_ns:.0f} ns, {energy:.0f} nJ) in mode"
        f" {workload.group(2)} at {workload.group(3)}, in mW.",
        *["The macros draw what their Liberty views and the configured macro power give, so power and drop are"
          " estimates." for note in signoff.check("power").get("notes", []) if "are estimates" in note][:1])
    document.table(["Group", "Power (mW)", "Share (%)"], power_rows)
    document.section("Threshold voltage mix")
    document.paragraph(f"Cells by threshold voltage on {slvt_layout}. The SLVT share is {share}%, against at most"
                       f" {share_limit}% ({share_verdict}).")
    document.table(["Flavour", "Cells", "Share (%)"], [[name, count, percent] for name, count, percent in flavours])
    return document


# SCAN
CHAIN_LINE = re.compile(r"^chain (\d+) (\S+) (\S+) flops (\d+) lockups (\d+) inverting ([01])$")
CELL_LINE = re.compile(r"^(\d+) (\d+) (flop|lockup) (\S+) (\S+) (\S+) ([01])$")


def read_traced_chains(path, lines, context):
    stamp = match(r"^# generated by flow/views\.tcl from the layout whose final\.def has sha256 (\w+)",
                  lines[0] if lines else "", path)
    layout = context.layouts.of_digest(path, stamp.group(1))
    chains = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = CHAIN_LINE.match(line)
        cell = CELL_LINE.match(line)
        if header:
            index = int(header.group(1))
            chains[index] = {"in": header.group(2), "out": header.group(3), "flops": int(header.group(4)),
                             "lockups": int(header.group(5)), "inverting": header.group(6), "cells": []}
        elif cell and int(cell.group(1)) in chains:
            chains[int(cell.group(1))]["cells"].append(cell.groups())
        else:
            raise InputError(f"{path}:{number}: unparsed line {line!r}")
    for index, chain in chains.items():
        cells = chain["cells"]
        flops = sum(1 for cell in cells if cell[2] == "flop")
        lockups = len(cells) - flops
        if (flops, lockups) != (chain["flops"], chain["lockups"]):
            raise InputError(f"{path}: chain {index} lists {flops} flops and {lockups} lockups,"
                             f" its header {chain['flops']} and {chain['lockups']}")
        if [int(cell[1]) for cell in cells] != list(range(1, len(cells) + 1)):
            raise InputError(f"{path}: chain {index} has positions out of order")
    if sorted(chains) != list(range(len(chains))) or not chains:
        raise InputError(f"{path}: chains {sorted(chains)} are not numbered from 0")
    return chains, layout


def scan_report(context):
    path = Path(context.arguments.chains)
    lines = read_text(path).splitlines()
    if not lines or not lines[0].startswith("# generated by flow/views.tcl"):
        raise InputError(f"{path} holds no lockup latches or chain parity; give --chains the traced list that"
                         " the views target writes (forestay_rbp.scan_chains.txt)")
    chains, layout = read_traced_chains(path, lines, context)

    rows = []
    for index in sorted(chains):
        chain = chains[index]
        clocks = {}
        for cell in chain["cells"]:
            if cell[2] == "flop":
                clocks[cell[5]] = clocks.get(cell[5], 0) + 1
        rows.append([str(index), literal(chain["in"]), literal(chain["out"]), str(chain["flops"]),
                     str(chain["lockups"]), "yes" if chain["inverting"] == "1" else "no",
                     ", ".join(f"{clock} {count}" for clock, count in sorted(clocks.items()))])

    # SHIFT SIMULATION
    shift_log = Path(context.arguments.scan_shift)
    shift_text = read_text(shift_log)
    netlist_log = shift_log.parent / "netlist.log"
    shift_layout = context.layouts.of_report(shift_log, def_named_in_log(netlist_log))
    figures = check_lines(shift_log, shift_text)
    verdict = match(r"^scan shift: (PASS|FAIL)", shift_text, shift_log, re.M).group(1)
    for index, chain in chains.items():
        length = check_figure(figures, f"scan_chain_{index}_length", shift_log)[0]
        if int(length) != chain["flops"] and shift_layout.signed:
            raise InputError(f"{shift_log}: chain {index} shifts {length} flops, the chain list has {chain['flops']}")
    lockups = check_figure(figures, "scan_lockup_latches", shift_log)[0]

    lengths = sorted(chain["flops"] for chain in chains.values())
    plain = [str(index) for index in sorted(chains) if chains[index]["inverting"] == "0"]
    with_lockups = [str(index) for index in sorted(chains) if chains[index]["lockups"]]
    document = Document("Scan chains", context)
    document.paragraph(
        f"{len(chains)} chains of {lengths[0]} to {lengths[-1]} flops on {layout}, traced from each scan_in to its"
        f" scan_out. Lockup latches sit in chains {', '.join(with_lockups) or 'none'}, and chains"
        f" {', '.join(plain) or 'none'} do not invert, the others invert. The project's shift simulation on"
        f" {shift_layout} counts {lockups} lockup latches and gives {verdict}.")
    document.table(["Chain", "In", "Out", "Flops", "Lockup latches", "Inverts", "Flops by clock"], rows)
    return document


# DRC AND LVS
RULE_ITEM = re.compile(r"^(\d+) of '(.*?)' at ")


def drc_lvs_report(context):
    signoff = context.signoff
    design = signoff.data["name"]
    reasons = pending_reasons(context.arguments.pending)
    violations = signoff.file("drc", "violations.txt")
    markers = {}
    for number, line in enumerate(read_text(violations).splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            raise InputError(f"{violations}:{number}: unparsed line {line!r}")
        markers[fields[0]] = markers.get(fields[0], 0) + 1

    judged_rows, judged = [], set()
    for item in signoff.items("drc", "rule/*"):
        rule = item["name"].split("/", 1)[1]
        found = RULE_ITEM.match(item["text"])
        if not found:
            raise InputError(f"{signoff.path}: cannot parse drc {item['name']}: {item['text']!r}")
        count = int(found.group(1))
        if markers.get(rule, 0) != count:
            raise InputError(f"{violations}: {markers.get(rule, 0)} markers of {rule}, the run counts {count}")
        reason = pending_reason(reasons, f"{design}:drc:{item['name']}")
        if item["status"] != "pass" and reason is None:
            raise InputError(f"drc {item['name']} fails and the pending list gives no reason")
        kind = "tool item" if reason and reason.startswith("tool:") else "open" if reason else item["status"]
        judged_rows.append([rule, str(count), kind, found.group(2), reason or "none"])
        judged.add(rule)
    if sum(int(row[1]) for row in judged_rows) != int(signoff.figure("drc_violations")):
        raise InputError(f"{signoff.path}: the rule items do not add up to drc_violations")
    stock = sorted((rule, count) for rule, count in markers.items() if rule not in judged)
    if sum(count for _, count in stock) != int(signoff.figure("drc_stock_markers")):
        raise InputError(f"{violations}: the unjudged markers do not add up to drc_stock_markers")

    deck = match(r"ran (\d+) rules", signoff.item("drc", "deck")["text"], signoff.path).group(1)
    drc_notes = signoff.check("drc").get("notes", [])
    windows = next((re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in drc_notes
                    if "windows" in note), None)
    if windows is None:
        raise InputError(f"{signoff.path}: no note on the drawn windows in check drc")

    # STAND-IN FOR THE MACRO PIN SPACING
    spacing_log = context.check_report("macro_pin_spacing.log")
    spacing_text = read_text(spacing_log)
    own, _, spacing_verdict = check_figure(check_lines(spacing_log, spacing_text), "m4_markers_of_the_layout",
                                           spacing_log)
    explained = match(r"^note: (\d+) M4\.S\.2 markers; (\d+) lie between", spacing_text, spacing_log, re.M)
    if "M4.S.2" in judged and int(explained.group(1)) != markers["M4.S.2"]:
        raise InputError(f"{spacing_log}: read {explained.group(1)} M4.S.2 markers, the run has"
                         f" {markers['M4.S.2']} (rerun make check-macro-pin-spacing after the sign-off run)")

    lvs = signoff.check("lvs")
    lvs_rows = [[item["name"], item["status"], item["text"]] for item in lvs["items"]]
    if not lvs_rows:
        raise InputError(f"{signoff.path}: check lvs has no items")

    document = Document("DRC and LVS", context)
    document.paragraph(
        f"Sign-off run {context.run} ran {deck} rules of the deck on {windows.group(1)} of the die's"
        f" {windows.group(2)} windows. The rules below are judged, with the reason that the pending list gives. The stand-in for M4.S.2 at the tile buffer macros finds {explained.group(2)} of"
        f" {explained.group(1)} markers between a pin and the same macro's own rail and {own} of the layout's"
        f" own ({spacing_verdict}). It names no layout, and it reads the markers of this run.")
    if judged_rows:
        document.table(["Rule", "Markers", "State", "Rule text", "Reason"], judged_rows)
    else:
        document.paragraph("No judged rule has a marker.")
    document.section("Rules that stock blocks break")
    document.paragraph(f"These {sum(c for _, c in stock)} markers lie in {len(stock)} rules that stock blocks break"
                       " too, and sign-off does not judge them.")
    document.table(["Rule", "Markers"], [[rule, str(count)] for rule, count in stock])
    document.section("LVS")
    lvs_sentences = [f"LVS {'passes' if lvs['status'] == 'pass' else 'fails'}."]
    for note in lvs.get("notes", []):
        if note.startswith("asap7 has no LVS deck"):
            lvs_sentences.append("The kit has no LVS deck, so the GDS's metal and vias were traced to the cells'"
                                 " pins, and no device was extracted.")
        unchecked = re.match(r"traced to their pins, and not checked inside: (.+)$", note)
        if unchecked:
            lvs_sentences.append(f"The macros ({unchecked.group(1)}) were traced to their pins only.")
    document.paragraph(*lvs_sentences)
    document.table(["Item", "Result", "Text"], lvs_rows)
    return document


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Hand-over reports of one sign-off run, in reStructuredText.")
    parser.add_argument("--run", required=True, help="sign-off run id, such as so3")
    parser.add_argument("--signoff", default="build/signoff/forestay_rbp", help="the run's output folder")
    parser.add_argument("--report", help="the run's report.json (default: in --signoff)")
    parser.add_argument("--def", dest="def_path", default="build/flow/final.def",
                        help="the layout, which must be the one that the run took")
    parser.add_argument("--checks", default="build/checks", help="the project's check folder")
    parser.add_argument("--chains", help="traced scan chain list (default: the views folder's)")
    parser.add_argument("--scan-shift", help="scan shift log (default: checks/scan_shift/final/scan_shift.log)")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--limits", default="signoff/forestay_rbp.limits.toml")
    parser.add_argument("--drop-maps", nargs="*", default=[], metavar="PNG",
                        help="static drop maps of the run, as make picture-ir draws them")
    parser.add_argument("--out", default="doc/reports")
    parser.add_argument("--other-layouts", action="store_true",
                        help="write sections whose check reports come from another layout, saying so")
    arguments = parser.parse_args()
    if not re.fullmatch(r"[A-Za-z0-9_.-]+", arguments.run):
        parser.error(f"run id {arguments.run!r} is not a plain name")
    if not arguments.chains:
        traced = Path("build/flow/views/forestay_rbp.scan_chains.txt")
        arguments.chains = str(traced if traced.exists() else Path("build/flow/reports/scan_chains.txt"))
    arguments.scan_shift = arguments.scan_shift or str(Path(arguments.checks) / "scan_shift/final/scan_shift.log")

    errors = []
    try:
        signoff = Signoff(arguments.signoff, arguments.report or Path(arguments.signoff) / "report.json")
        signed = signoff.layout_digest(arguments.def_path)[:DIGEST_LENGTH]
        layouts = Layouts(signed, arguments.other_layouts)
        if not Path(arguments.def_path).is_file():
            errors.append(f"missing {arguments.def_path}")
        elif layouts.digest(arguments.def_path)[:DIGEST_LENGTH] != signed:
            errors.append(f"{arguments.def_path} has sha256 {layouts.digest(arguments.def_path)[:DIGEST_LENGTH]},"
                          f" but sign-off run {arguments.run} took {signed}")
    except InputError as error:
        sys.exit(f"handover_reports: FAIL, {error}")

    context = Context(arguments, signoff, layouts)
    out = Path(arguments.out)
    builders = {"timing": timing_report, "transition": transition_report, "clock": clock_report,
                "power": lambda context: power_report(context, out), "scan": scan_report,
                "drc_lvs": drc_lvs_report}
    documents = {}
    for name, build in builders.items():
        try:
            documents[name] = build(context).text()
        except InputError as error:
            errors.append(f"{name}: {error}")
    if errors:
        for error in errors:
            print(f"handover_reports: FAIL, {error}", file=sys.stderr)
        sys.exit(1)

    out.mkdir(parents=True, exist_ok=True)
    for name, text in documents.items():
        (out / f"{name}.rst").write_text(text)
    for source, copy in context.copies:
        shutil.copyfile(source, copy)
    print(f"handover_reports: {len(documents)} reports of sign-off run {arguments.run} on layout {signed} in {out}")


if __name__ == "__main__":
    main()
