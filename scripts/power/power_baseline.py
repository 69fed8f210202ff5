#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import os
import re
import sys

import power_classes as pc

parser = argparse.ArgumentParser(description="Release 1.2's power by unit and class, and the renewed estimate on it")
parser.add_argument("--breakdown", required=True, help="breakdown.json of make power-report on the baseline run")
parser.add_argument("--enables", required=True, help="folder of make enable-report on the baseline run")
parser.add_argument("--instances", required=True, help="the baseline sign-off's instances.tsv, for register widths")
parser.add_argument("--run", required=True, help="the baseline run")
parser.add_argument("--out", required=True)
args = parser.parse_args()

FLOP = re.compile(r"^(.*?)(?:\[(\d+)\])?\$_[A-Z0-9_]+$")
PADS = re.compile(r"^pads \(\S+\) on ungated branches: (\d+), ([\d.]+) uW$", re.M)
CLASS_OF_PART = {"clock_pin": "clock_pins", "leaf": "tree", "pads": "tree", "gate": "gate", "logic": "logic"}
TREE_PARTS = ("leaf", "pads")


def fail(message):
    sys.exit(f"FAIL baseline: {message}")


def table_of(breakdown, title):
    for name, headers, rows in breakdown["tables"]:
        if name == title:
            return headers, rows
    fail(f"{args.breakdown} has no table '{title}'")


def register_widths(path):
    """Flops of each register in the baseline's final netlist, from the flops' names."""
    widths = collections.Counter()
    with open(path) as handle:
        next(handle)
        for line in handle:
            match = FLOP.match(line.split("\t", 1)[0])
            if match:
                widths[match.group(1)] += 1
    return widths


def register_flops(token, widths):
    """(register path, flops) of one register of the estimate's table, e.g. u_core.u_fetch.win[591:557,37:0]."""
    match = re.match(r"^(.*?)(?:\[([\d:,]+)\])?$", token)
    name, ranges = match.groups()
    if not ranges:
        if not widths[name]:
            fail(f"register {name} has no flop in {args.instances}")
        return name, widths[name]
    count = 0
    for part in ranges.split(","):
        high, _, low = part.partition(":")
        count += abs(int(high) - int(low or high)) + 1
    return name, count


def group_parts(row):
    """A gated group's saving, by where the power breakdown counts it. Negative parts are costs."""
    passed = 1.0 - float(row["duty"])
    clock_pin = float(row["clock_pin_w"]) * passed
    leaf = (float(row["leaf_w"]) + float(row["leaf_buffer_w"])) * passed
    selects = float(row["mux_w"]) + float(row["select_buffer_w"])
    gate = float(row["gate_w"])
    hold = float(row["hold_w"])
    saving = float(row["saving_w"])

    # The table gives no column for the enable buffers, so they are what is left of the saving.
    enable = clock_pin + leaf + selects - gate - hold - saving
    return {"clock_pin": clock_pin, "leaf": leaf, "gate": -gate, "logic": selects - hold - enable}


def main():
    with open(args.breakdown) as handle:
        breakdown = json.load(handle)
    with open(os.path.join(args.enables, "summary.json")) as handle:
        summary = json.load(handle)
    with open(os.path.join(args.enables, "enable_report.txt")) as handle:
        pads = PADS.search(handle.read())
    for label, run in (("breakdown", breakdown["run"]), ("enable report", summary["run"])):
        if run != args.run:
            fail(f"the {label} is of run {run}, not {args.run}")
    if not pads:
        fail(f"{args.enables}/enable_report.txt has no line of pads")

    headers, unit_rows = table_of(breakdown, "Power by unit")
    unit_power = {row[0]: float(row[headers.index("Total mW")]) for row in unit_rows}
    headers, class_rows = table_of(breakdown, "Power by class")
    class_power = {row[0]: float(row[headers.index("Total mW")]) for row in class_rows}
    total = class_power.pop("Total")
    if abs(total - summary["signoff_power_w"] * 1e3) > 0.001:
        fail(f"the breakdown's {total:.3f} mW is not the enable report's {summary['signoff_power_w'] * 1e3:.3f} mW")

    # SAVING BY UNIT AND CLASS
    # A group that spans units is split by its flops. Its leaf buffers and
    # leaf nets are counted in the clock trees, as the breakdown counts them.
    widths = register_widths(args.instances)
    by_unit = collections.defaultdict(float)
    by_class = collections.defaultdict(float)
    gated = 0
    with open(os.path.join(args.enables, "enable_groups.tsv"), newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["gated"] != "1":
                continue
            gated += 1
            flops = collections.Counter()
            for token in row["registers"].split():
                name, count = register_flops(token, widths)
                flops[pc.unit_of_path(name.rsplit(".", 1)[0]) or pc.TOP_UNIT] += count
            if sum(flops.values()) != int(row["flops"]):
                fail(f"group {row['rank']} has {row['flops']} flops, its registers {sum(flops.values())}")
            for part, value in group_parts(row).items():
                by_class[pc.CLASS_NAMES[CLASS_OF_PART[part]]] += value * 1e3
                for unit, count in flops.items():
                    target = pc.TREE_UNIT if part in TREE_PARTS else unit
                    by_unit[target] += value * 1e3 * count / int(row["flops"])
    if gated != summary["groups_gated"]:
        fail(f"{gated} gated groups in the table, {summary['groups_gated']} in the summary")
    pad_power = -float(pads.group(2)) * 1e-3
    by_unit[pc.TREE_UNIT] += pad_power
    by_class[pc.CLASS_NAMES["tree"]] += pad_power
    saving = sum(by_class.values())
    if abs(saving - summary["saving_w"] * 1e3) > 0.01:
        fail(f"the parts add up to {saving:.3f} mW, the enable report saves {summary['saving_w'] * 1e3:.3f} mW")
    unknown = sorted(set(by_unit) - set(unit_power))
    if unknown:
        fail(f"units {', '.join(unknown)} are not in the breakdown")

    # TABLE
    source = (f"run {args.run}'s power breakdown and renewed estimate ({summary['groups_gated']} groups, "
              f"{summary['gates']} gates, {pads.group(1)} pads)")
    lines = [f"# Generated by scripts/power/power_baseline.py (make power-baseline) from {source}. Do not edit.",
             "\t".join(("table", "name", "baseline_mw", "saving_mw", "estimate_mw"))]
    rows = [("unit", name, value, by_unit[name]) for name, value in unit_power.items()]
    rows += [("class", name, value, by_class[name]) for name, value in class_power.items()]
    rows.append(("total", "Total", total, saving))
    for table, name, value, part in rows:
        lines.append(f"{table}\t{name}\t{value:.3f}\t{part:.3f}\t{value - part:.3f}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {args.out}: {args.run} {total:.3f} mW, saving {saving:.3f} mW, estimate {total - saving:.3f} mW")


main()
