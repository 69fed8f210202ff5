#!/usr/bin/env python3
import argparse
import collections
import json
import os
import sys

import power_classes as pc

parser = argparse.ArgumentParser(description="Sign-off power by unit, clock and class")
parser.add_argument("--instances", required=True, help="the sign-off's instances.tsv")
parser.add_argument("--figures", required=True, help="the sign-off's report.json")
parser.add_argument("--run", required=True, help="folder of the own timer run on the sign-off's inputs")
parser.add_argument("--clocks", nargs="+", required=True)
parser.add_argument("--flops", required=True, help="glob of the flop cells")
parser.add_argument("--out", required=True)
parser.add_argument("--run-name", default="", help="the run whose build this is, for the report's title")
args = parser.parse_args()

TOTAL_TOLERANCE = 1e-4
RERUN_TOLERANCE = 1e-3
SUM_TOLERANCE = 0.01


def signoff_figures(path):
    if not os.path.isfile(path):
        raise pc.InputError(f"missing {path}")
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    wanted = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise pc.InputError(f"{path} has no figure {', '.join(missing)}")
    return figures


def table_rows(sums, order, total):
    rows = []
    for key in order:
        internal, switching, leakage = sums.get(key, (0.0, 0.0, 0.0))
        row_total = internal + switching + leakage
        rows.append([key, pc.milliwatts(internal), pc.milliwatts(switching), pc.milliwatts(leakage),
                     pc.milliwatts(row_total), f"{100 * row_total / total:.1f}%"])
    return rows


def main():
    ok = True

    # INPUTS
    try:
        netlist = pc.Netlist(os.path.join(args.run, "pins.tsv"), args.flops)
        log, rerun, clock_pins = pc.read_run(args.run, netlist)
    except pc.InputError as error:
        pc.result_line(False, "timer run", str(error))
        return 1
    try:
        figures = signoff_figures(args.figures)
        power = pc.read_power(args.instances, required=netlist.cells)
    except pc.InputError as error:
        pc.result_line(False, "instances", str(error))
        return 1

    pc.result_line(True, "timer run", f"{log['pins_annotated']} pins with the workload's activity, "
                f"{log['unannotated_drivers']} drivers without parasitics, {len(log['loaded_unannotated'])} of "
                f"them with loads (at most {len(rerun) // 1000})")

    # SIGN-OFF TOTALS
    sums = [sum(row[index] for row in power.values()) for index in range(1, 5)]
    for value, key in zip(sums, ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")):
        expected = figures[key]
        same = abs(value * 1e3 - expected) <= TOTAL_TOLERANCE * figures["power_mw"]
        if key == "power_mw":
            name = "instances: total"
        else:
            name = "instances: " + key.replace("_power_mw", "")
        ok &= pc.result_line(same, name, f"{value * 1e3:.4f} mW in the instances, {expected:.4f} mW in report.json")
    if not ok:
        return 1

    # RERUN AGAINST THE SIGN-OFF
    worst_name, worst = max(((name, abs(rerun[name][4] - power[name][4])) for name in rerun),
                            key=lambda item: item[1])
    rerun_total = sum(row[4] for row in rerun.values())
    ok &= pc.result_line(abs(rerun_total * 1e3 - figures["power_mw"]) <= RERUN_TOLERANCE * figures["power_mw"],
                      "rerun", f"{rerun_total * 1e3:.4f} mW against {figures['power_mw']:.4f} mW, largest "
                      f"instance difference {worst * 1e9:.3f} nW ({worst_name})")
    flop_internal = sum(power[name][1] for name in clock_pins if name in power)
    clock_part = sum(clock_pins.values())
    ok &= pc.result_line(0 < clock_part <= flop_internal * (1 + RERUN_TOLERANCE), "clock pins",
                      f"{clock_part * 1e3:.3f} mW of the flops' {flop_internal * 1e3:.3f} mW internal power, "
                      f"{len(clock_pins)} flops")

    # BREAKDOWN
    try:
        breakdown = pc.Breakdown(netlist, args.clocks)
        rows = pc.split_rows(breakdown, power, clock_pins)
    except pc.InputError as error:
        pc.result_line(False, "classes", str(error))
        return 1
    total = figures["power_mw"] * 1e-3
    by_unit = pc.add_up(rows, lambda row: row[1])
    by_clock = pc.add_up(rows, lambda row: row[2])
    by_class = pc.add_up(rows, lambda row: pc.CLASS_NAMES[row[3]])
    by_unit_class = pc.add_up(rows, lambda row: (row[1], row[3]))
    by_clock_class = pc.add_up(rows, lambda row: (row[2], row[3]))
    for name, sums_of in (("units", by_unit), ("clocks", by_clock), ("classes", by_class)):
        breakdown_total = sum(sum(entry) for entry in sums_of.values())
        ok &= pc.result_line(abs(breakdown_total - total) <= SUM_TOLERANCE * total, f"sum: {name}",
                          f"{breakdown_total * 1e3:.4f} mW against the sign-off's {figures['power_mw']:.4f} mW "
                          f"({100 * (breakdown_total - total) / total:+.4f}%, within 1%)")

    unit_order = sorted(by_unit, key=lambda unit: -sum(by_unit[unit]))
    cells_of = collections.Counter(breakdown.unit[name] for name in netlist.cells)
    flops_of = collections.Counter(breakdown.unit[name] for name in netlist.cells if netlist.kind(name) == "flop")
    unit_rows = []
    for unit in unit_order:
        internal, switching, leakage = by_unit[unit]
        row_total = internal + switching + leakage
        unit_rows.append([unit, cells_of[unit], flops_of[unit], pc.milliwatts(sum(by_unit_class[unit, "clock_pins"])),
                          pc.milliwatts(internal), pc.milliwatts(switching), pc.milliwatts(leakage),
                          pc.milliwatts(row_total), f"{100 * row_total / total:.1f}%"])

    clock_order = list(args.clocks) + [pc.SEVERAL, pc.NO_CLOCK]
    clock_rows = []
    for clock in clock_order:
        parts = [sum(by_clock_class[clock, power_class]) for power_class in pc.CLASSES]
        clock_rows.append([clock, sum(1 for name in netlist.cells if breakdown.domain[name] == clock)]
                          + [pc.milliwatts(part) for part in parts]
                          + [pc.milliwatts(sum(parts)), f"{100 * sum(parts) / total:.1f}%"])

    class_order = [pc.CLASS_NAMES[power_class] for power_class in pc.CLASSES]
    class_rows = table_rows(by_class, class_order, total)
    class_rows.append(["Total"] + [pc.milliwatts(sum(entry[index] for entry in by_class.values()))
                                   for index in range(3)]
                      + [pc.milliwatts(sum(sum(entry) for entry in by_class.values())), "100.0%"])

    def class_sum(*classes):
        return sum(sum(by_class[pc.CLASS_NAMES[power_class]]) for power_class in classes) * 1e3

    signoff_rows = [
        ["Clock", f"{figures['clock_power_mw']:.3f}", f"{class_sum('tree', 'gate'):.3f}",
         "tree cells and clock gates"],
        ["Sequential", f"{figures['sequential_power_mw']:.3f}", f"{class_sum('clock_pins', 'flop_data'):.3f}",
         "flops, clock pins and data"],
        ["Combinational", f"{figures['combinational_power_mw']:.3f}", f"{class_sum('logic', 'physical'):.3f}",
         "logic, ties, repair and hold cells, antenna diodes"],
        ["Macro", f"{figures['macro_power_mw']:.3f}", f"{class_sum('macro'):.3f}", "SRAM macros"],
    ]

    tables = [
        ("Power by class", ["Class", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share"], class_rows),
        ("The sign-off's own classes", ["Sign-off class", "Sign-off mW", "Here mW", "Here"], signoff_rows),
        ("Power by unit", ["Unit", "Cells", "Flops", "Clock pins mW", "Internal mW", "Switching mW", "Leakage mW",
                           "Total mW", "Share"], unit_rows),
        ("Power by clock", ["Clock", "Cells", "Tree mW", "Gates mW", "Clock pins mW", "Flop data mW", "Logic mW",
                            "Macros mW", "Antenna mW", "Total mW", "Share"], clock_rows),
    ]
    title = f"Power breakdown{', run ' + args.run_name if args.run_name else ''}"
    sections = [title, "=" * len(title), "",
                f"Sign-off total {figures['power_mw']:.3f} mW at the typical corner on the workload's activity. "
                f"Every table adds up to it within 1%.", ""]
    sections += pc.rst_sections(tables)
    if breakdown.clock_as_data:
        sections += ["Clock pins that feed logic", "--------------------------", ""]
        sections += [f"- {name}/{pin} ({clock})" for name, pin, clock in breakdown.clock_as_data] + [""]
    pc.write_reports(args.out, "breakdown", sections, {"run": args.run_name, "tables": tables})
    print("\n".join(sections[3:]))
    return 0 if ok else 1


sys.exit(main())
