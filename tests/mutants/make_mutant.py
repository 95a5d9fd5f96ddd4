#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

# Each mutant replaces one statement of rtl/rbp_ingest.v. The replaced text must
# occur exactly once, so an edit of the RTL that moves it stops the copy.
MUTANTS = {
    # Drawn mutant 106: the reset condition of recent_a stuck at 0 (rst_n low),
    # so recent_a loads its reset value in every cycle.
    "106": ("recent_a <= recent_a_next[1:0];", "recent_a <= 2'd0;"),
    # The reset taken away from recent_a instead.
    "106-unreset": ("recent_a <= 2'd0;\n", ""),
    # Bad cases. Without its reset half_busy powers up as it likes and may hold
    # a half busy for ever. Stuck in reset, it lets a tile overwrite a half
    # that readout has not finished.
    "half-busy-unreset": ("half_busy <= 2'd0;\n", ""),
    "half-busy-stuck": ("half_busy <= busy_next;", "half_busy <= 2'd0;"),
}


def apply(text, mutant):
    old, new = MUTANTS[mutant]
    count = text.count(old)
    if count != 1:
        sys.exit(f"make_mutant: '{old.strip()}' occurs {count} times in rbp_ingest.v, expected once")
    if new == "":
        # drop the whole line, indentation included
        start = text.rfind("\n", 0, text.index(old)) + 1
        return text[:start] + text[text.index(old) + len(old):]
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the RTL with one mutant of the ingest applied.")
    parser.add_argument("mutant", choices=sorted(MUTANTS) + ["none"])
    parser.add_argument("out", type=pathlib.Path, help="folder for the copy")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--suffix", default="", help="appended to every module name of the copy")
    args = parser.parse_args()

    files = [pathlib.Path(name) for name in json.load(open(args.design))["files"]]
    texts = {path: path.read_text() for path in files}

    ingest = [path for path in files if path.name == "rbp_ingest.v"]
    if len(ingest) != 1:
        sys.exit("make_mutant: the design lists no rbp_ingest.v")
    if args.mutant != "none":
        texts[ingest[0]] = apply(texts[ingest[0]], args.mutant)

    # RENAMING
    # Only the design's own modules are renamed. Kit cells and macros keep
    # their names, so both copies share one model of each.
    if args.suffix:
        names = set()
        for text in texts.values():
            names.update(re.findall(r"^\s*module\s+(\w+)", text, flags=re.M))
        pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b(?=\s*(#|\(|\w))")
        for path, text in texts.items():
            texts[path] = pattern.sub(lambda match: match.group(1) + args.suffix, text)

    args.out.mkdir(parents=True, exist_ok=True)
    listing = []
    for path, text in texts.items():
        target = args.out / path.name
        target.write_text(text)
        listing.append(str(target.resolve()))
    (args.out / "files.f").write_text("\n".join(listing) + "\n")


if __name__ == "__main__":
    main()
