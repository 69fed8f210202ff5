#!/usr/bin/env python3
import argparse
import os
import re
import sys

RESULT = re.compile(r"^(\w+): (equivalent|not equivalent|undecided); (.*)$")


def main():
    parser = argparse.ArgumentParser(description="Collects the result of each unit's equivalence job.")
    parser.add_argument("--work", required=True, help="folder of the unit jobs")
    parser.add_argument("--out", help="table of the results")
    parser.add_argument("units", nargs="+")
    args = parser.parse_args()

    rows = []
    for unit in args.units:
        path = os.path.join(args.work, unit, "result.txt")
        if not os.path.isfile(path):
            rows.append((unit, "undecided", f"no result in {path}"))
            continue
        with open(path) as handle:
            text = handle.read().strip()
        match = RESULT.match(text)
        if not match or match.group(1) != unit:
            rows.append((unit, "undecided", f"unparsed result in {path}: {text[:200]}"))
            continue
        rows.append((unit, match.group(2), match.group(3)))

    width = max(len(unit) for unit, _, _ in rows)
    lines = [f"{unit:<{width}}  {verdict:<14}  {detail}" for unit, verdict, detail in rows]
    counts = {verdict: sum(1 for row in rows if row[1] == verdict)
              for verdict in ("equivalent", "not equivalent", "undecided")}
    lines.append(f"{len(rows)} jobs: " + ", ".join(f"{count} {verdict}" for verdict, count in counts.items()))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    failed = [(unit, verdict) for unit, verdict, _ in rows if verdict != "equivalent"]
    for unit, verdict in failed:
        print(f"FAIL {unit}: {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
