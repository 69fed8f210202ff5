#!/usr/bin/env python3
"""Compare the net totals of two SPEF files of the same layout."""
import argparse
import re
import sys


def read_spef(path):
    names = {}
    totals = {}
    resistance = {}
    unit = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1e3, "FF": 1.0}[scale.upper()]
            elif line.startswith("*R_UNIT") and line.split()[1:3] != ["1", "OHM"]:
                sys.exit(f"compare_spef: {path} has {line.strip()}, where 1 OHM is read")
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                net = names.get(name, name)
                totals[net] = float(total)
                resistance[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "names" and re.match(r"\*\d+\s", line):
                key, value = line.split()[:2]
                names[key] = value
            elif line.startswith("*PORTS"):
                section = None
            elif section == "res" and line[:1].isdigit():
                resistance[net] += float(line.split()[3])
    if unit is None:
        sys.exit(f"compare_spef: no *C_UNIT in {path}")
    if not totals:
        sys.exit(f"compare_spef: no *D_NET in {path}")
    return {net: total * unit for net, total in totals.items()}, resistance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ours")
    parser.add_argument("reference")
    parser.add_argument("--nets", nargs="*", default=[])
    parser.add_argument("--count", type=int, default=5, help="largest differences to list")
    args = parser.parse_args()

    ours, our_res = read_spef(args.ours)
    theirs, their_res = read_spef(args.reference)
    common = sorted(set(ours) & set(theirs))
    only_ours = sorted(set(ours) - set(theirs))
    only_theirs = sorted(set(theirs) - set(ours))
    print(f"nets: {len(ours)} against {len(theirs)}, {len(common)} in both")
    for label, names in (("only in the first", only_ours), ("only in the second", only_theirs)):
        if names:
            print(f"{label}: {len(names)} ({' '.join(names[:8])}{' ...' if len(names) > 8 else ''})")

    total_ours = sum(ours[net] for net in common)
    total_theirs = sum(theirs[net] for net in common)
    print(f"total capacitance: {total_ours:.1f} fF against {total_theirs:.1f} fF "
          f"({100 * (total_ours / total_theirs - 1):+.3f}%)")
    res_ours = sum(our_res[net] for net in common)
    res_theirs = sum(their_res[net] for net in common)
    if res_theirs > 0:
        print(f"total resistance: {res_ours:.0f} ohm against {res_theirs:.0f} ohm "
              f"({100 * (res_ours / res_theirs - 1):+.3f}%)")

    ratios = sorted(ours[net] / theirs[net] for net in common if theirs[net] > 0)
    if ratios:
        middle = ratios[len(ratios) // 2]
        within = sum(1 for ratio in ratios if abs(ratio - 1) <= 0.01)
        print(f"per net: median ratio {middle:.4f}, {within} of {len(ratios)} within 1%")

    worst = sorted(common, key=lambda net: -abs(ours[net] - theirs[net]))[:args.count]
    for net in args.nets + worst:
        if net in ours and net in theirs:
            print(f"net {net}: {ours[net]:.3f} fF against {theirs[net]:.3f} fF, "
                  f"R {our_res[net]:.1f} against {their_res[net]:.1f} ohm")
        else:
            print(f"net {net}: missing in {'the first' if net not in ours else 'the second'}")


if __name__ == "__main__":
    main()
