#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import time

from simulation import CheckError, main, result_line

parser = argparse.ArgumentParser(description="Clock arrival of gated flops against the flops of other clock branches one register "
                                             "stage away, unit by unit and corner by corner")
parser.add_argument("--pnr", default=os.environ.get("PNR_RUN", ""), help="layout tool command template")
parser.add_argument("--database", default="build/mizar_sdp/3_cts.odb", help="the clock-tree stage's or a later one")
parser.add_argument("--platform", default="build/platform")
parser.add_argument("--corners", default="slow,typ,fast")
parser.add_argument("--bound", required=True, help="largest difference in ns a corner, as slow=0.15,fast=0.1")
parser.add_argument("--parasitics", default="global_routing", choices=["placement", "global_routing"])
parser.add_argument("--wrappers", default="u_core,u_core.u_tt", help="instances that hold units and are none")
parser.add_argument("--synchronous", default="clk_core+clk_axi",
                    help="groups of clocks timed as one system; pairs across groups are not compared")
parser.add_argument("--work", default="build/checks/gate_latency")
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()


def bounds():
    found = {}
    for item in args.bound.split(","):
        corner, _, value = item.partition("=")
        try:
            found[corner.strip()] = float(value)
        except ValueError:
            raise CheckError(f"bound '{item}' is not CORNER=NS")
    return found


def run_corner(corner):
    if not args.pnr:
        raise CheckError("no layout tool command given (PNR_RUN in tools/tools.mk)")
    work = os.path.join(args.work, corner)
    os.makedirs(work, exist_ok=True)
    for name in ("flops.txt", "pairs.txt", "summary.txt"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    command = shlex.split(args.pnr.format(script="scripts/checks/gate_latency.tcl"))
    environment = dict(os.environ, TMPDIR="/tmp", BLOCK="mizar_sdp", BLOCK_DIR="flow/mizar_sdp",
                       BUILD_DIR=os.path.dirname(args.database) or ".", PLATFORM_DIR=args.platform,
                       NUM_THREADS="4", CHECK_WORK=work, GATE_LATENCY_CORNER=corner,
                       GATE_LATENCY_DB=args.database, GATE_LATENCY_PARASITICS=args.parasitics)
    log = os.path.join(work, "run.log")
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout).returncode
    except FileNotFoundError:
        raise CheckError(f"layout tool {command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"the {corner} corner ran over {args.timeout} s")
    seconds = time.monotonic() - start
    if status != 0:
        with open(log) as handle:
            errors = [line.strip() for line in handle if "ERROR" in line or line.startswith("Error")]
        raise CheckError(f"the {corner} corner exited {status}" + (f": {errors[-1]}" if errors else "")
                         + f", see {log}")
    return work, seconds


def read_rows(path, columns):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns:
                raise CheckError(f"{path} line {number} has {len(fields)} fields, not {columns}")
            rows.append(fields)
    return rows


def read_summary(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    summary = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            summary[key] = value
    for key in ("gates", "flops", "falling_edge_flops", "gated_flops", "no_data_pin", "spare_gates",
                "empty_gates", "total_s"):
        if key not in summary:
            raise CheckError(f"{path} has no {key}")
    return summary


def unit_of(name, wrappers):
    parts = name.split(".")
    for depth in range(1, len(parts)):
        prefix = ".".join(parts[:depth])
        if prefix not in wrappers:
            return prefix
    return ".".join(parts[:-1]) or "top"


def clock_group(clock, groups):
    for group in groups:
        if clock in group:
            return group
    return frozenset([clock])


def check_corner(corner, bound, work, seconds):
    summary = read_summary(os.path.join(work, "summary.txt"))
    gates = int(summary["gates"])
    gated_count = int(summary["gated_flops"])
    spares = int(summary["spare_gates"].split()[0])
    print(f"corner {corner}: {gates - spares} clock gates and {spares} spare ones, {gated_count} gated flops of "
          f"{summary['flops']}, {seconds:.0f} s in the router ({summary['total_s']} s in its script)")
    passed = True
    if summary["empty_gates"].split()[0] != "0":
        passed &= result_line(False, f"{corner} gates", f"clock gates that clock no flop: {summary['empty_gates']}")
    if summary["falling_edge_flops"] != "0":
        passed &= result_line(False, f"{corner} flops", f"{summary['falling_edge_flops']} falling-edge flops, "
                                                        f"whose arrival is taken on the rising edge")
    if summary["no_data_pin"].split()[0] != "0":
        passed &= result_line(False, f"{corner} flops", f"gated flops without a D pin: {summary['no_data_pin']}")

    wrappers = set(args.wrappers.split(","))
    groups = [frozenset(group.split("+")) for group in args.synchronous.split(",") if group]
    flops = {row[0]: row[1:] for row in read_rows(os.path.join(work, "flops.txt"), 5)}

    # The midpoint of early and late arrival takes the derates back out, as
    # the tree builder balances without them.
    def arrival(name):
        if name not in flops:
            raise CheckError(f"flop {name} has no line in {work}/flops.txt")
        clocks, gate, early, late = flops[name]
        if not clocks or "," in clocks:
            raise CheckError(f"flop {name} has clocks '{clocks}' at {corner}, where one is expected")
        try:
            return clocks, gate, (float(early) + float(late)) / 2
        except ValueError:
            raise CheckError(f"flop {name} has no clock arrival at {corner} ({early}, {late})")

    gated = [name for name, row in flops.items() if row[1] != "-"]
    if len(gated) != gated_count:
        raise CheckError(f"{len(gated)} gated flops in {work}/flops.txt, of {gated_count}")

    units = {}
    for name in gated:
        arrival(name)
        units.setdefault(unit_of(name, wrappers), {"flops": 0, "pairs": []})["flops"] += 1
    between_gated = 0
    crossings = 0
    for name, other, direction in read_rows(os.path.join(work, "pairs.txt"), 3):
        if direction not in ("launch", "capture"):
            raise CheckError(f"pair {name} {other} has no direction but '{direction}'")
        clock, gate, gated_arrival = arrival(name)
        other_clock, other_gate, other_arrival = arrival(other)
        # A partner behind the same gate shares its clock; one behind another
        # gate is compared like an ungated one, since hold between two gated
        # subtrees is as exposed.
        if other_gate == gate:
            between_gated += 1
            continue
        if clock_group(clock, groups) != clock_group(other_clock, groups):
            crossings += 1
            continue
        units[unit_of(name, wrappers)]["pairs"].append((gated_arrival - other_arrival, name, gate, other, direction))

    for unit in sorted(units):
        pairs = units[unit]["pairs"]
        label = f"{corner} {unit}"
        if not pairs:
            print(f"NOTE {label}: {units[unit]['flops']} gated flops, no partner one register stage away")
            continue
        late = max(pairs)
        early = min(pairs)
        worst = max(pairs, key=lambda pair: abs(pair[0]))
        mean = sum(pair[0] for pair in pairs) / len(pairs)
        other_role = "launches" if worst[4] == "launch" else "captures"
        passed &= result_line(abs(worst[0]) <= bound, label,
                              f"{units[unit]['flops']} gated flops, {len(pairs)} pairs, late {late[0]:+.3f}, "
                              f"early {early[0]:+.3f}, mean {mean:+.3f} ns, worst {worst[0]:+.3f} ns from "
                              f"{worst[1]} (gate {worst[2]}) where {worst[3]} {other_role}, bound {bound:.3f} ns")
    print(f"NOTE {corner}: {between_gated} pairs behind one gate and {crossings} crossings between "
          f"asynchronous clocks are not compared")
    all_pairs = [pair[0] for unit in units.values() for pair in unit["pairs"]]
    if not all_pairs:
        passed &= result_line(False, f"{corner} pairs", "no gated flop has a partner one register stage away")
    else:
        print(f"FIGURE gate_latency_late_{corner}_ns {max(all_pairs):.3f}")
        print(f"FIGURE gate_latency_early_{corner}_ns {min(all_pairs):.3f}")
    return passed


def check():
    corner_bounds = bounds()
    corners = [corner for corner in args.corners.split(",") if corner]
    missing = [corner for corner in corners if corner not in corner_bounds]
    if missing:
        raise CheckError(f"no bound for {', '.join(missing)}")
    if not os.path.isfile(args.database):
        raise CheckError(f"missing {args.database}")
    # Without its platform the flow's set-up falls back to the kit's views
    # and wire values, which time the trees differently.
    if not os.path.isfile(os.path.join(args.platform, "platform.tcl")):
        raise CheckError(f"missing {args.platform}/platform.tcl (make platform)")
    print(f"database: {args.database}, {args.parasitics.replace('_', ' ')} parasitics")
    print("bound on a gated flop's clock arrival minus its partner's (ns): "
          + ", ".join(f"{corner} {corner_bounds[corner]:.3f}" for corner in corners))
    passed = True
    for corner in corners:
        work, seconds = run_corner(corner)
        passed &= check_corner(corner, corner_bounds[corner], work, seconds)
    return passed


main(check)
