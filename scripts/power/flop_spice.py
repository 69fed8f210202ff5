#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

import power_classes as pc

parser = argparse.ArgumentParser(description="Energy per clock cycle of one sg13g2_sdfrbpq_1 in ngspice, "
                                             "against the two timers' pricing of the same activity")
parser.add_argument("--template", required=True, help="the deck with @NAME@ fields")
parser.add_argument("--models", required=True, help="the kit's cornerMOSlv.lib")
parser.add_argument("--view", action="append", required=True, metavar="NAME=NETLIST",
                    help="a netlist that holds the flop's subcircuit, such as the kit's or one extracted from its layout")
parser.add_argument("--spiceinit", required=True, help="the kit's .spiceinit, copied beside each deck")
parser.add_argument("--liberty", required=True, help="the typical Liberty, for the clock pin's capacitance")
parser.add_argument("--timer", action="append", required=True, metavar="NAME=LOG",
                    help="a timer's pricing of the cases (tests/power/one_flop.tcl)")
parser.add_argument("--timers-table", help="timers.txt of the one-flop test, which the hold_low pricing must repeat")
parser.add_argument("--cases", nargs="+", default=None)
parser.add_argument("--out", required=True)
parser.add_argument("--run-name", default="")
parser.add_argument("--cycles", type=int, default=32, help="cycles measured after the first four, an even count")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()
if args.cycles < 2 or args.cycles % 2:
    parser.error("--cycles takes an even count of at least 2, so that Q rises and falls alike")

SUPPLY_V = 1.2
PERIOD_NS = 8.333
SLEW_NS = 0.1  # 20% to 80%, as the Liberty's thresholds
RAMP_NS = SLEW_NS / 0.6
LOAD_F = 10e-15
FIRST_EDGE_NS = 2.0
SETTLE_CYCLES = 4
MEASURED_CYCLES = args.cycles
STILL_NS = 30.0
STILL_MEASURED_NS = 5.0
STEP_NS = 0.002
TRAPEZOID_TOLERANCE = 0.005
TIMERS_TABLE_TOLERANCE_UW = 0.001

VIEWS = dict(text.split("=", 1) for text in args.view)
CELL = "sg13g2_sdfrbpq_1"
PIN_NETS = {"Q": "q", "CLK": "clk", "D": "d", "RESET_B": "reset_b", "SCD": "scd", "SCE": "sce", "VDD": "vdd", "VSS": "0"}

# case: D level while held, or delay of D's change after each rising clock edge,
# and the timers' case that prices the same activity
CASES = {
    "hold_low": {"level": 0, "priced_as": "hold_low"},
    "hold_high": {"level": 1, "priced_as": "hold_high"},
    "toggle": {"delay_ns": 1.0, "priced_as": "toggle"},
    "toggle_low_phase": {"delay_ns": PERIOD_NS / 2 + 1.0, "priced_as": "toggle"},
}


def pwl(points):
    text = " ".join(f"{time:.5f}n {level * SUPPLY_V:g}" for time, level in points)
    return re.sub(r"((?:\S+ \S+ ){6})", "\\1\n+ ", text)


def clock_points():
    points = [(0.0, 0)]
    for cycle in range(SETTLE_CYCLES + MEASURED_CYCLES + 1):
        rise = FIRST_EDGE_NS + cycle * PERIOD_NS
        fall = rise + PERIOD_NS / 2
        points += [(rise - RAMP_NS / 2, 0), (rise + RAMP_NS / 2, 1), (fall - RAMP_NS / 2, 1), (fall + RAMP_NS / 2, 0)]
    return points


def data_points(case):
    if "level" in case:
        return [(0.0, case["level"])]
    points = [(0.0, 0)]
    level = 0
    for cycle in range(SETTLE_CYCLES + MEASURED_CYCLES + 1):
        change = FIRST_EDGE_NS + cycle * PERIOD_NS + case["delay_ns"]
        points += [(change - RAMP_NS / 2, level), (change + RAMP_NS / 2, 1 - level)]
        level = 1 - level
    return points


def windows():
    start = FIRST_EDGE_NS + SETTLE_CYCLES * PERIOD_NS - PERIOD_NS / 4
    end = start + MEASURED_CYCLES * PERIOD_NS
    clock_end = FIRST_EDGE_NS + (SETTLE_CYCLES + MEASURED_CYCLES) * PERIOD_NS + PERIOD_NS / 2 + RAMP_NS
    stop = clock_end + STILL_NS
    return start, end, stop


def flop_pins(netlist):
    """The deck's nets in the order of the subcircuit's ports, which differs between netlists."""
    if not os.path.isfile(netlist):
        raise pc.InputError(f"netlist: missing {netlist}")
    with open(netlist) as handle:
        found = re.search(rf"^\.subckt\s+{CELL}\s+([^\n]*)", handle.read(), re.MULTILINE | re.IGNORECASE)
    if not found:
        raise pc.InputError(f"netlist: no subcircuit {CELL} in {netlist}")
    ports = [port.upper() for port in found.group(1).split()]
    if sorted(ports) != sorted(PIN_NETS):
        raise pc.InputError(f"netlist: {CELL} in {netlist} has the ports {' '.join(ports)}")
    return " ".join(PIN_NETS[port] for port in ports)


def write_deck(name, case, view, netlist, folder):
    with open(args.template) as handle:
        deck = handle.read()
    start, end, stop = windows()
    fields = {
        "CASE": f"{name}, {view} netlist", "MODELS": os.path.abspath(args.models), "CELLS": os.path.abspath(netlist),
        "FLOP": flop_pins(netlist),
        "CLOCK": pwl(clock_points()), "DATA": pwl(data_points(case)), "LOAD": f"{LOAD_F * 1e15:g}f",
        "STOP": f"{stop:.5f}n", "STEP": f"{STEP_NS * 1e3:g}p", "FROM": f"{start:.5f}n", "TO": f"{end:.5f}n",
        "STILL_FROM": f"{stop - STILL_MEASURED_NS:.5f}n", "RISE_TO": f"{start + PERIOD_NS / 2:.5f}n",
        "WAVES": "waves.txt",
    }
    for key, value in fields.items():
        deck = deck.replace(f"@{key}@", value)
    left = re.findall(r"@[A-Z_]+@", deck)
    if left:
        raise pc.InputError(f"template: {args.template} has fields the driver does not fill: {' '.join(left)}")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "deck.sp"), "w") as handle:
        handle.write(deck)
    # ngspice runs two threads a deck unless told otherwise, which would put
    # twice the jobs' count on the machine.
    shutil.copy(args.spiceinit, os.path.join(folder, ".spiceinit"))
    with open(os.path.join(folder, ".spiceinit"), "a") as handle:
        handle.write("\nset num_threads=1\n")


def run_ngspice(folder):
    environment = dict(os.environ, PDK="ihp-sg13g2", OMP_NUM_THREADS="1")
    with open(os.path.join(folder, "ngspice.log"), "w") as log:
        try:
            return subprocess.run(["ngspice", "-b", "deck.sp"], cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                  env=environment, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return "timeout"


def read_measures(folder):
    with open(os.path.join(folder, "ngspice.log"), errors="replace") as handle:
        text = handle.read()
    errors = [line.strip() for line in text.splitlines()
              if re.search(r"\berror\b|failed|no such vector|not found", line, re.IGNORECASE)]
    measures = {}
    for name in ("cycles_charge", "still_charge", "clock_rise_charge"):
        found = re.search(rf"^{name}\s*=\s*(\S+)", text, re.MULTILINE)
        try:
            measures[name] = float(found.group(1)) if found else None
        except ValueError:
            measures[name] = None
    return measures, errors


def read_waves(folder):
    path = os.path.join(folder, "waves.txt")
    if not os.path.isfile(path):
        raise pc.InputError(f"waves: ngspice wrote no {path}")
    rows = []
    with open(path) as handle:
        header = handle.readline().split()
        if header[:5] != ["time", "v(clk)", "v(d)", "v(q)", "i(vdd)"]:
            raise pc.InputError(f"waves: {path} starts with '{' '.join(header)}'")
        for number, line in enumerate(handle, 2):
            try:
                rows.append(tuple(float(value) for value in line.split()[:5]))
            except ValueError:
                raise pc.InputError(f"waves: {path} line {number} has '{line.strip()[:80]}'") from None
    if len(rows) < 100:
        raise pc.InputError(f"waves: {path} has {len(rows)} rows")
    return rows


def crossings(rows, column, start, end):
    half = SUPPLY_V / 2
    rises = falls = 0
    for previous, row in zip(rows, rows[1:]):
        if start <= row[0] <= end:
            if previous[column] < half <= row[column]:
                rises += 1
            elif previous[column] >= half > row[column]:
                falls += 1
    return rises, falls


def trapezoid_charge(rows, start, end):
    charge = 0.0
    for previous, row in zip(rows, rows[1:]):
        low, high = max(previous[0], start), min(row[0], end)
        if high > low:
            charge += (high - low) * (previous[4] + row[4]) / 2
    return charge


def simulate(job):
    view, name = job
    folder = os.path.join(args.out, view, name)
    write_deck(name, CASES[name], view, VIEWS[view], folder)
    return job, run_ngspice(folder)


def check_case(view, name, status):
    folder = os.path.join(args.out, view, name)
    case = CASES[name]
    label = f"{view} {name}"
    start_ns, end_ns, stop_ns = windows()
    start, end = start_ns * 1e-9, end_ns * 1e-9
    measures, errors = read_measures(folder)
    passed = pc.result_line(status == 0, f"{label} ngspice", f"exit {status}, log {folder}/ngspice.log")
    passed &= pc.result_line(not errors, f"{label} log", f"{len(errors)} error lines"
                             + (f", first '{errors[0][:100]}'" if errors else ""))
    missing = [key for key, value in measures.items() if value is None]
    if missing:
        supply = any(re.search(r"no such vector.*i\(vdd\)", line, re.IGNORECASE) for line in errors)
        pc.result_line(False, "supply" if supply else "measures",
                       f"{label}: no figure for {', '.join(missing)} in {folder}/ngspice.log")
        return False, None
    rows = read_waves(folder)

    clock_rises, clock_falls = crossings(rows, 1, start, end)
    if not pc.result_line(clock_rises == MEASURED_CYCLES and clock_falls == MEASURED_CYCLES, "clock",
                          f"{label}: {clock_rises} rising and {clock_falls} falling edges in the window, "
                          f"{MEASURED_CYCLES} of each expected"):
        return False, None
    q_rises, q_falls = crossings(rows, 3, start, end)
    q_levels = [row[3] for row in rows if start <= row[0] <= end]
    if "level" in case:
        expected = case["level"] * SUPPLY_V
        holds = q_rises + q_falls == 0 and max(abs(level - expected) for level in q_levels) < 0.1 * SUPPLY_V
        passed &= pc.result_line(holds, f"{label} output", f"Q holds at {case['level']}" if holds else
                                 f"Q has {q_rises} rises and {q_falls} falls, expected none at level {case['level']}")
    else:
        toggles = q_rises == q_falls == MEASURED_CYCLES // 2
        passed &= pc.result_line(toggles, f"{label} output", f"Q rises {q_rises} and falls {q_falls} times, "
                                 f"{MEASURED_CYCLES // 2} of each expected")

    own = trapezoid_charge(rows, start, end)
    spread = abs(own - measures["cycles_charge"]) / abs(measures["cycles_charge"])
    passed &= pc.result_line(spread <= TRAPEZOID_TOLERANCE, f"{label} integral",
                             f"the waves' charge is {spread:.3%} off ngspice's, at most "
                             f"{TRAPEZOID_TOLERANCE:.1%}")

    gross_fj = -measures["cycles_charge"] * SUPPLY_V / MEASURED_CYCLES * 1e15
    leakage_w = -measures["still_charge"] / (STILL_MEASURED_NS * 1e-9) * SUPPLY_V
    leakage_fj = leakage_w * PERIOD_NS * 1e-9 * 1e15
    clock_ff = -measures["clock_rise_charge"] / SUPPLY_V * 1e15
    return passed, {"clock_ff": clock_ff, "gross_fj": gross_fj, "leakage_nw": leakage_w * 1e9, "leakage_fj": leakage_fj,
                    "net_fj": gross_fj - leakage_fj, "q_transitions": q_rises + q_falls}


def read_pricing(text):
    name, path = text.split("=", 1)
    if not os.path.isfile(path):
        raise pc.InputError(f"pricing: missing {path}")
    cases = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("CASE "):
                fields = line.split()
                try:
                    cases[fields[1]] = dict(zip(("internal", "switching", "leakage", "total"),
                                                (float(value) for value in fields[2:6])))
                except (ValueError, IndexError):
                    raise pc.InputError(f"pricing: {path} has '{line.strip()}'") from None
    wanted = {case["priced_as"] for case in CASES.values()}
    if not wanted <= set(cases):
        raise pc.InputError(f"pricing: {path} lacks {', '.join(sorted(wanted - set(cases)))}")
    return name, cases


def check_timers_table(pricing):
    # power-timers holds the clock at 240 M transitions per second and D low,
    # which is the hold_low case
    if not args.timers_table:
        return True
    if not os.path.isfile(args.timers_table):
        raise pc.InputError(f"pricing: missing {args.timers_table}")
    passed = True
    with open(args.timers_table) as handle:
        table = handle.read()
    for timer, cases in pricing.items():
        found = re.search(rf"^{timer}, sg13g2_stdcell_typ_1p20V_25C\.lib: D duty 0\.0 internal (\S+) uW", table,
                          re.MULTILINE)
        if not found:
            raise pc.InputError(f"pricing: {args.timers_table} has no line for {timer} with the kit's Liberty")
        mine = cases["hold_low"]["internal"] * 1e6
        passed &= pc.result_line(abs(mine - float(found.group(1))) <= TIMERS_TABLE_TOLERANCE_UW, f"{timer} table",
                                 f"hold_low internal {mine:.4f} uW, the one-flop test {found.group(1)} uW")
    return passed


def energy_fj(power_w):
    return power_w * PERIOD_NS * 1e-9 * 1e15


def report(results, pricing, liberty_ff):
    timers = list(pricing)
    title = f"One {CELL} in ngspice against the timers{', run ' + args.run_name if args.run_name else ''}"
    lines = [title, "=" * len(title), "",
             f"typical models, 1.20 V, 25 C, clock {PERIOD_NS} ns, slew {SLEW_NS} ns (20-80%), "
             f"Q load {LOAD_F * 1e15:g} fF, SCE and SCD low, RESET_B high",
             f"{MEASURED_CYCLES} cycles measured after {SETTLE_CYCLES}, energy drawn from VDD, fJ per cycle",
             "leakage is the still clock's, in fJ per cycle and included in the ngspice column",
             "CLK rise fF is the charge of the clock's rising edges over the supply, "
             f"against the Liberty's rise_capacitance of {liberty_ff:.3f} fF", ""]
    header = ["netlist", "case", "Q edges", "CLK rise fF", "ngspice", "leakage"] + timers + [f"ngspice/{timer}" for timer in timers]
    lines.append("  ".join(f"{column:>16}" for column in header))
    for (view, name), figures in results.items():
        priced = pricing_energy(pricing, name)
        row = [view, name, str(figures["q_transitions"]), f"{figures['clock_ff']:.3f}", f"{figures['gross_fj']:.2f}", f"{figures['leakage_fj']:.4f}"]
        row += [f"{priced[timer]:.2f}" for timer in timers]
        row += [f"{figures['gross_fj'] / priced[timer]:.3f}" for timer in timers]
        lines.append("  ".join(f"{column:>16}" for column in row))
    lines.append("")
    for (view, name), figures in results.items():
        priced = pricing_energy(pricing, name)
        distance = {timer: abs(figures["gross_fj"] / priced[timer] - 1) for timer in timers}
        closest = min(distance, key=distance.get)
        lines.append(f"FIGURE {view}_{name}_fj_per_cycle {figures['gross_fj']:.3f}")
        lines.append(f"FIGURE {view}_{name}_leakage_nw {figures['leakage_nw']:.3f}")
        lines.append(f"CLOSEST {view} {name} {closest} ({distance[closest]:.1%} off, "
                     + ", ".join(f"{timer} {distance[timer]:.1%}" for timer in timers if timer != closest) + ")")
    for view in dict.fromkeys(view for view, _ in results):
        if (view, "toggle") in results and (view, "hold_low") in results:
            held = pricing_energy(pricing, "hold_low")
            toggled = pricing_energy(pricing, "toggle")
            lines.append(f"RATIO {view} toggle over hold_low: ngspice "
                         f"{results[view, 'toggle']['gross_fj'] / results[view, 'hold_low']['gross_fj']:.3f}, "
                         + ", ".join(f"{timer} {toggled[timer] / held[timer]:.3f}" for timer in timers))
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")


def liberty_clock_ff():
    with open(args.liberty) as handle:
        text = handle.read()
    cell = re.search(rf"\bcell\s*\(\s*\"?{CELL}\"?\s*\)", text)
    pin = cell and re.compile(r"\bpin\s*\(\s*\"?CLK\"?\s*\)").search(text, cell.end())
    found = pin and re.compile(r"\brise_capacitance\s*:\s*([0-9.eE+-]+)").search(text, pin.end())
    if not found:
        raise pc.InputError(f"liberty: no rise_capacitance of {CELL}/CLK in {args.liberty}")
    return float(found.group(1)) * 1e3


def pricing_energy(pricing, name):
    return {timer: energy_fj(cases[CASES[name]["priced_as"]]["total"]) for timer, cases in pricing.items()}


def main():
    names = args.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        raise SystemExit(f"unknown cases: {' '.join(unknown)}")
    jobs = [(view, name) for view in VIEWS for name in names]
    os.makedirs(args.out, exist_ok=True)
    try:
        pricing = dict(read_pricing(text) for text in args.timer)
        liberty_ff = liberty_clock_ff()
        passed = check_timers_table(pricing)
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            statuses = dict(pool.map(simulate, jobs))
        results = {}
        for job in jobs:
            case_passed, figures = check_case(*job, statuses[job])
            passed &= case_passed
            if figures:
                results[job] = figures
    except pc.InputError as error:
        print(f"FAIL {error}")
        return 1
    if not passed or len(results) != len(jobs):
        return 1
    report(results, pricing, liberty_ff)
    return 0


sys.exit(main())
