#!/usr/bin/env python3
import argparse
import json
import os
import sys

import power_classes as pc

parser = argparse.ArgumentParser(description="Power by unit and class against release 1.2's baseline and the estimate")
parser.add_argument("--breakdown", required=True, help="breakdown.json of make power-report")
parser.add_argument("--baseline", required=True, help="the committed baseline and estimate table")
parser.add_argument("--reasons", required=True, help="the committed table of reasons by unit")
parser.add_argument("--out", required=True)
parser.add_argument("--share", type=float, default=0.20, help="share of its estimate beyond which a unit needs a reason")
parser.add_argument("--floor-mw", type=float, default=0.1, help="difference under which a unit needs no reason")
args = parser.parse_args()

BASELINE_COLUMNS = ("table", "name", "baseline_mw", "saving_mw", "estimate_mw")
REASON_COLUMNS = ("unit", "reason")


def read_rows(path, columns):
    rows = pc.read_table(path, columns)
    for number, row in enumerate(rows, 2):
        if None in row or any(value is None or not value.strip() for value in row.values()):
            raise pc.InputError(f"{path}: row {number} has an empty or extra field")
    return rows


def read_baseline(path):
    tables = {"unit": {}, "class": {}, "total": {}}
    for row in read_rows(path, BASELINE_COLUMNS):
        if row["table"] not in tables:
            raise pc.InputError(f"{path}: unknown table '{row['table']}'")
        try:
            tables[row["table"]][row["name"]] = (float(row["baseline_mw"]), float(row["estimate_mw"]))
        except ValueError:
            raise pc.InputError(f"{path}: unreadable figure in the row of {row['name']}") from None
    if "Total" not in tables["total"] or not tables["unit"] or not tables["class"]:
        raise pc.InputError(f"{path} lacks the unit, class or total rows")
    return tables


def read_reasons(path):
    reasons = {}
    for row in read_rows(path, REASON_COLUMNS):
        if row["unit"] in reasons:
            raise pc.InputError(f"{path}: {row['unit']} has two reasons")
        reasons[row["unit"]] = row["reason"].strip()
    return reasons


def breakdown_totals(breakdown, title):
    for name, headers, rows in breakdown["tables"]:
        if name == title:
            column = headers.index("Total mW")
            return {row[0]: float(row[column]) for row in rows}
    raise pc.InputError(f"{args.breakdown} has no table '{title}'")


def compare_row(name, baseline, estimate, release):
    difference = release - estimate
    share = difference / estimate if estimate > 0 else None
    missed = abs(difference) > args.floor_mw and (share is None or abs(share) > args.share)
    share_text = f"{100 * share:+.0f}%" if share is not None else "-"
    return [name, f"{baseline:.3f}", f"{estimate:.3f}", f"{release:.3f}", f"{difference:+.3f}", share_text], missed


def main():
    try:
        with open(args.breakdown) as handle:
            breakdown = json.load(handle)
        baseline = read_baseline(args.baseline)
        reasons = read_reasons(args.reasons)
        release_units = breakdown_totals(breakdown, "Power by unit")
        release_classes = breakdown_totals(breakdown, "Power by class")
    except (OSError, ValueError, KeyError, pc.InputError) as error:
        pc.result_line(False, "inputs", str(error))
        return 1
    run = breakdown["run"]
    ok = True

    # UNITS
    names = sorted(set(baseline["unit"]) | set(release_units),
                   key=lambda name: (-release_units.get(name, 0.0), name))
    unit_rows = []
    misses = []
    for name in names:
        base, estimate = baseline["unit"].get(name, (0.0, 0.0))
        row, missed = compare_row(name, base, estimate, release_units.get(name, 0.0))
        if missed:
            misses.append(name)
        unit_rows.append(row + [reasons.get(name, "")])
    for name in misses:
        if name not in reasons:
            ok &= pc.result_line(False, "reasons", f"{name} is {unit_rows[names.index(name)][4]} mW "
                                 f"({unit_rows[names.index(name)][5]}) off its estimate and has no reason in "
                                 f"{args.reasons}")
    unknown = sorted(set(reasons) - set(names))
    for name in unknown:
        ok &= pc.result_line(False, "reasons", f"{args.reasons} names {name}, which is no unit of the breakdown")
    for name in sorted(set(reasons) - set(misses) - set(unknown)):
        print(f"NOTE reasons: {name} has a reason but is within its estimate")
    base_total, estimate_total = baseline["total"]["Total"]
    total_row, _ = compare_row("Total", base_total, estimate_total, release_classes["Total"])
    unit_rows.append(total_row + [""])

    # CLASSES
    class_rows = []
    for name, (base, estimate) in baseline["class"].items():
        if name not in release_classes:
            ok &= pc.result_line(False, "classes", f"the breakdown has no class {name}")
            continue
        class_rows.append(compare_row(name, base, estimate, release_classes[name])[0])
    class_rows.append(total_row)

    unit_sum = sum(release_units.values())
    ok &= pc.result_line(abs(unit_sum - release_classes["Total"]) <= 0.01 * release_classes["Total"], "sum: units",
                         f"{unit_sum:.3f} mW against the breakdown's {release_classes['Total']:.3f} mW")
    pc.result_line(not misses or all(name in reasons for name in misses), "units",
                   f"{len(misses)} units more than {100 * args.share:.0f}% and {args.floor_mw} mW off their "
                   f"estimate: {', '.join(misses) or 'none'}")

    headers = ["R26 mW", "Estimate mW", f"{run} mW", "Difference mW", "Of estimate"]
    tables = [
        ("Power by class against release 1.2 and the estimate", ["Class"] + headers, class_rows),
        ("Power by unit against release 1.2 and the estimate", ["Unit"] + headers + ["Reason"], unit_rows),
    ]
    title = f"Power against release 1.2 (R26) and the renewed estimate, run {run}"
    sections = [title, "=" * len(title), "",
                f"Release 2.0 draws {release_classes['Total']:.3f} mW in run {run}, release 1.2 {base_total:.3f} mW "
                f"in R26, and the estimate gave {estimate_total:.3f} mW.", ""]
    sections += pc.rst_sections(tables)
    pc.write_reports(args.out, "compare", sections, {"run": run, "tables": tables})
    print("\n".join(sections[3:]))
    return 0 if ok else 1


sys.exit(main())
