#!/usr/bin/env python3
import argparse
import json
import os
import sys

import power_classes as pc

parser = argparse.ArgumentParser(description="Power of the sign-off's activity at each corner")
parser.add_argument("--figures", required=True, help="the sign-off's report.json")
parser.add_argument("--signoff-run", required=True, help="runs on the sign-off's own inputs")
parser.add_argument("--corner-runs", required=True, help="one folder a corner, each with opensta/ and router/")
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--clocks", nargs="+", required=True)
parser.add_argument("--flops", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--run-name", default="")
args = parser.parse_args()

RERUN_TOLERANCE = 1e-3
SUM_TOLERANCE = 0.01
ROWS = (
    ("Total", None),
    ("Internal", None),
    ("Switching", None),
    ("Leakage", None),
    ("Clock tree and gates", ("tree", "gate")),
    ("Flops' clock pins", ("clock_pins",)),
    ("Flops' data", ("flop_data",)),
    ("Logic", ("logic", "physical")),
    ("Macros", ("macro",)),
)


def figures_of(breakdown, power, clock_pins):
    rows = pc.split_rows(breakdown, power, clock_pins)
    by_class = pc.add_up(rows, lambda row: row[3])
    parts = [sum(row[4 + index] for row in rows) * 1e3 for index in range(3)]
    figures = {"Total": sum(parts), "Internal": parts[0], "Switching": parts[1], "Leakage": parts[2]}
    for label, classes in ROWS:
        if classes:
            figures[label] = sum(sum(by_class[power_class]) for power_class in classes) * 1e3
    figures["instances total"] = sum(row[4] for row in power.values()) * 1e3
    return figures


def main():
    ok = True
    try:
        with open(args.figures) as handle:
            signoff = json.load(handle)["figures"]
        netlist = pc.Netlist(os.path.join(args.signoff_run, "opensta", "pins.tsv"), args.flops)
        breakdown = pc.Breakdown(netlist, args.clocks)
    except (OSError, KeyError, ValueError, pc.InputError) as error:
        pc.result_line(False, "inputs", str(error))
        return 1

    runs = [("typ, sign-off inputs", os.path.join(args.signoff_run, "{timer}"))]
    runs += [(corner, os.path.join(args.corner_runs, corner, "{timer}")) for corner in args.corners]
    results = {}
    for label, folder in runs:
        for timer in ("opensta", "router"):
            path = folder.format(timer=timer)
            try:
                _, power, clock_pins = pc.read_run(path, netlist)
                results[label, timer] = figures_of(breakdown, power, clock_pins)
            except pc.InputError as error:
                ok &= pc.result_line(False, f"run {label} {timer}", str(error))
    if not ok:
        return 1

    for (label, timer), figures in results.items():
        ok &= pc.result_line(abs(figures["Total"] - figures["instances total"]) <= SUM_TOLERANCE * figures["Total"],
                          f"sum: {label}, {timer}", f"classes {figures['Total']:.4f} mW, instances "
                          f"{figures['instances total']:.4f} mW")
    rerun = results["typ, sign-off inputs", "opensta"]["Total"]
    ok &= pc.result_line(abs(rerun - signoff["power_mw"]) <= RERUN_TOLERANCE * signoff["power_mw"], "rerun",
                      f"typical corner with the sign-off's Liberty {rerun:.4f} mW, sign-off {signoff['power_mw']:.4f} mW")

    signoff_column = {"Total": signoff["power_mw"], "Internal": signoff["internal_power_mw"],
                      "Switching": signoff["switching_power_mw"], "Leakage": signoff["leakage_power_mw"]}
    labels = [label for label, _ in runs]
    headers = ["mW", f"Sign-off{' ' + args.run_name if args.run_name else ''}"] + labels
    main_rows = []
    for row_label, _ in ROWS:
        value = signoff_column.get(row_label)
        main_rows.append([row_label, f"{value:.3f}" if value is not None else ""]
                         + [f"{results[label, 'opensta'][row_label]:.3f}" for label in labels])
    main_rows.append(["Against the sign-off", ""] + [
        f"{100 * (results[label, 'opensta']['Total'] / signoff['power_mw'] - 1):+.2f}%" for label in labels])

    router_rows = []
    for row_label in ("Total", "Flops' clock pins"):
        router_rows.append([row_label] + [f"{results[label, 'router'][row_label]:.3f}" for label in labels])
    router_rows.append(["Against the sign-off's timer"] + [
        f"{results[label, 'router']['Total'] - results[label, 'opensta']['Total']:+.3f}" for label in labels])

    tables = [
        ("Power at each corner, the sign-off's timer", headers, main_rows),
        ("The router's timer on the same inputs", ["mW"] + labels, router_rows),
    ]
    title = f"Power at each corner{', run ' + args.run_name if args.run_name else ''}"
    sections = [title, "=" * len(title), "",
                "The workload's activity at every corner, timed by OpenSTA (the sign-off's timer) and by the "
                "router's timer.", ""]
    sections += pc.rst_sections(tables)
    pc.write_reports(args.out, "corners", sections, {"run": args.run_name, "tables": tables})
    print("\n".join(sections[3:]))
    return 0 if ok else 1


sys.exit(main())
