#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

NUMBER = re.compile(r"(?<![\w.])\d+\.\d+|(?<![\w.])\d+(?![\w.])")


def fail(message):
    print(f"ERROR check_flow_lib: {message}")
    sys.exit(2)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def setup_value(text, name):
    match = re.search(rf"^\s*set\s+{name}\s+(?:\{{([^}}]*)\}}|(\S+))", text, re.M)
    if not match:
        fail(f"the block's setup sets no {name}")
    return [float(value) for value in (match.group(1) or match.group(2)).split()]


# BLOCK NAMES
# The block's name and its parts, the RTL's instance names (u_*), its clock
# and reset ports, and the core and die sizes of its setup.
def block_names(design_file, setup_file):
    design = json.loads(read(design_file))
    words = {design["top"]: "block"}
    for part in design["top"].split("_"):
        if len(part) >= 3:
            words[part] = "block"
    for source in design["files"]:
        for name in re.findall(r"\bu_\w+", read(source)):
            words.setdefault(name, "instance")
    for clock in design.get("clocks", []):
        words.setdefault(clock["port"], "clock")
    for reset in [design.get("reset")] + design.get("more_resets", []):
        if reset:
            words.setdefault(reset["port"], "reset")

    setup = read(setup_file)
    width, height = setup_value(setup, "core_fixed")
    margin_x = setup_value(setup, "core_margin_x")[0]
    margin_y = setup_value(setup, "core_margin_y")[0]
    sizes = {width: "core width", height: "core height",
             round(width + 2 * margin_x, 2): "die width", round(height + 2 * margin_y, 2): "die height"}
    return words, sizes


def main():
    parser = argparse.ArgumentParser(description="Fails where the flow library names the block.")
    parser.add_argument("--lib", default="flow/lib")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--setup", required=True, help="the block's setup.tcl")
    args = parser.parse_args()

    words, sizes = block_names(args.design, args.setup)
    files = sorted(path for path in glob.glob(os.path.join(args.lib, "*")) if os.path.isfile(path))
    if not files:
        fail(f"no files in {args.lib}")
    # A name counts inside a longer identifier too (hold_cells_clk_axi).
    pattern = re.compile(r"(?<![A-Za-z0-9])(" + "|".join(sorted(map(re.escape, words), key=len, reverse=True)) +
                         r")(?![A-Za-z0-9])", re.IGNORECASE)
    lowered = {word.lower(): kind for word, kind in words.items()}

    hits = 0
    for path in files:
        for number, line in enumerate(read(path).splitlines(), 1):
            for match in pattern.finditer(line):
                print(f"FAIL {path}:{number}: {lowered[match.group(1).lower()]} {match.group(1)}: {line.strip()}")
                hits += 1
            for literal in NUMBER.findall(line):
                value = float(literal)
                for size, kind in sizes.items():
                    if abs(value - size) < 1e-6:
                        print(f"FAIL {path}:{number}: {kind} {literal}: {line.strip()}")
                        hits += 1

    print(f"check_flow_lib: {len(files)} files, {len(words)} names, sizes "
          f"{' '.join(f'{size:g}' for size in sizes)}")
    if hits:
        print(f"check_flow_lib: {hits} places in {args.lib} name the block")
        sys.exit(1)
    print(f"PASS {args.lib}: names no block, instance, port or size of the block")


if __name__ == "__main__":
    main()
