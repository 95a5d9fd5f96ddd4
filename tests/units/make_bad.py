#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

FORMATTER = ("rbp_output_formatter", "tests/units/bad/formatter_wrapper.v")
SORTER = ("rbp_sorter", "tests/units/bad/sorter_wrapper.v")

# Each case edits a copy of the RTL. The replaced text must occur exactly once,
# so a rewrite that moves it stops the copy instead of running the bench on
# unchanged RTL. A wrapped module keeps its name and ports, and the original
# is renamed to NAME_core inside the copy.
CASES = {
    # The update in the stage just ahead is no longer forwarded to a lookup.
    "degree-forward": {
        "edits": [("rtl/rbp_degree_bank.v",
                   "assign op_counter_match[0] = u1_update & (u1_index == op_index);",
                   "assign op_counter_match[0] = 1'b0;")],
    },
    # The first update of a tile counts on top of the words of the tile before last.
    "degree-stale-words": {
        "edits": [("rtl/rbp_degree_bank.v",
                   "wire op_word_valid = ~u0_clear & word_valid[u0_index[8:3]];",
                   "wire op_word_valid = word_valid[u0_index[8:3]];")],
    },
    # A tile without kept records gets n = 0.
    "planner-no-tile": {
        "edits": [("rtl/rbp_tile_planner.v",
                   "work_tiles <= (tiles == 6'd0) ? 6'd1 : tiles;",
                   "work_tiles <= tiles;")],
    },
    # The request keeps its level through a core reset, so the core can take
    # the held word of before the reset.
    "crossing-request-kept": {
        "edits": [("rtl/rbp_config_crossing.v",
                   "if (~core_running) request <= 1'b0; else if (launch) request <= ~request;",
                   "if (launch) request <= ~request;")],
    },
    # A cleared acknowledge counts as a delivery while the core is in reset.
    "crossing-delivered-in-reset": {
        "edits": [("rtl/rbp_config_crossing.v",
                   "wire delivered = idle & ~resend & core_running;",
                   "wire delivered = idle & ~resend;")],
    },
    "formatter-ready-ignored": {
        "wrap": FORMATTER,
        "edits": [(FORMATTER[1], "localparam READY_IGNORED = 0;", "localparam READY_IGNORED = 1;")],
    },
    "formatter-credit-late": {
        "wrap": FORMATTER,
        "edits": [(FORMATTER[1], "localparam CREDIT_DELAY = 0;", "localparam CREDIT_DELAY = 1;")],
    },
    # Three cycles more than the reserve window covers at 16 keys.
    "formatter-credit-slow": {
        "wrap": FORMATTER,
        "edits": [(FORMATTER[1], "localparam CREDIT_DELAY = 0;", "localparam CREDIT_DELAY = 5;")],
    },
    "formatter-credit-twice": {
        "wrap": FORMATTER,
        "edits": [(FORMATTER[1], "localparam CREDIT_REPEAT = 0;", "localparam CREDIT_REPEAT = 16;")],
    },
    # The readout is offered credits that the sorter does not hold.
    "sorter-credit-stuck": {
        "wrap": SORTER,
        "edits": [(SORTER[1], "localparam CREDIT_STUCK = 0;", "localparam CREDIT_STUCK = 1;")],
    },
}


def replace_once(text, old, new, where):
    # whitespace runs in the pattern match any whitespace run in the file
    pattern = r"\s+".join(re.escape(word) for word in old.split())
    found = re.findall(pattern, text)
    if len(found) != 1:
        sys.exit(f"make_bad: '{old}' occurs {len(found)} times in {where}, expected once")
    return re.sub(pattern, lambda match: new, text)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the RTL with one bad case applied.")
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("out", type=pathlib.Path, help="folder for the copy")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    case = CASES[args.case]
    files = [pathlib.Path(name) for name in json.load(open(args.design))["files"]]
    if "wrap" in case:
        files.append(pathlib.Path(case["wrap"][1]))
    texts = {str(path): path.read_text() for path in files}

    for name, old, new in case["edits"]:
        if name not in texts:
            sys.exit(f"make_bad: {name} is not among the files of {args.design}")
        texts[name] = replace_once(texts[name], old, new, name)

    if "wrap" in case:
        module, wrapper = case["wrap"]
        owners = [name for name, text in texts.items()
                  if name != wrapper and re.search(rf"\bmodule\s+{module}\b", text)]
        if len(owners) != 1:
            sys.exit(f"make_bad: module {module} is defined in {len(owners)} files, expected one")
        texts[owners[0]] = re.sub(rf"\bmodule\s+{module}\b", f"module {module}_core", texts[owners[0]])

    folder = args.out / "rtl"
    folder.mkdir(parents=True, exist_ok=True)
    listed = []
    for name, text in texts.items():
        copy = folder / pathlib.Path(name).name
        copy.write_text(text)
        listed.append(str(copy.resolve()))
    (args.out / "rtl.f").write_text("\n".join(listed) + "\n")
    print(f"make_bad: {args.case} written to {args.out}")


if __name__ == "__main__":
    main()
