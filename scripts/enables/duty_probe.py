#!/usr/bin/env python3
import argparse
import collections
import os
import re
import shlex
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "checks"))
import gating  # noqa: E402
import rtl_map  # noqa: E402
import simulation  # noqa: E402

BENCH_DUT = "mizar_sdp_tb.dut"
PROBE_TOP = "enable_duty_probe"
GATE_MODULE = "clock_gate"
CANDIDATE_COLUMNS = ["group", "scope", "clock", "registers", "enable", "kind", "expand", "word_flops"]
KINDS = ("rtl", "narrow", "valid", "port")
DUTY_COLUMNS = ["name", "kind", "group", "word", "word_flops", "clock", "high", "edges", "duty", "registers",
                "enable"]
TOKEN = re.compile(r"\d*'[sS]?[bodhBODH][0-9a-fA-F_xzXZ?]+|\d+|[A-Za-z_][A-Za-z0-9_$]*|\s+|.")
FIGURE = re.compile(r"^FIGURE (power_from_ns|power_to_ns) (\S+)$")
LINE = re.compile(r"^DUTY (\d+) (\d+) (\d+)$")
WINDOW_TOLERANCE_NS = 0.001


class ProbeError(Exception):
    pass


# CANDIDATE TABLE
def qualify(expression, scope):
    """The expression with every name that starts a reference taken from the bench's instance and scope."""
    prefix = ".".join(part for part in (BENCH_DUT, scope) if part)
    tokens = TOKEN.findall(expression)
    out = []
    for position, token in enumerate(tokens):
        before = next((value for value in reversed(tokens[:position]) if not value.isspace()), "")
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token) and before != ".":
            out.append(f"{prefix}.{token}")
        else:
            out.append(token)
    return "".join(out)


def spans(text):
    match = re.fullmatch(r"(words|each) (\d+):(\d+)", text)
    if not match:
        raise ProbeError(f"expand {text!r} is neither 'words A:B' nor 'each A:B'")
    first, last = int(match.group(2)), int(match.group(3))
    return match.group(1), list(range(first, last + 1))


def read_candidates(path):
    """One probe line a row, word or expanded group of the candidate table."""
    rows = []
    try:
        table = list(gating.read_tsv(path, CANDIDATE_COLUMNS, pad=True))
    except ValueError as error:
        raise ProbeError(str(error))
    for number, fields in table:
        row = dict(zip(CANDIDATE_COLUMNS, fields))
        if row["kind"] not in KINDS:
            raise ProbeError(f"{path}:{number}: kind {row['kind']!r} is not one of {', '.join(KINDS)}")
        if not row["enable"] or not row["registers"] or not row["clock"]:
            raise ProbeError(f"{path}:{number}: a row needs its clock, registers and enable")
        mode, indices = spans(row["expand"]) if row["expand"] else ("", [None])
        for index in indices:
            def fill(text):
                return text.replace("{i}", str(index)) if index is not None else text
            scope = fill(row["scope"])
            rows.append({
                "name": fill(row["group"]) + (f"[{index}]" if mode == "words" else ""),
                "kind": row["kind"], "group": fill(row["group"]),
                "word": str(index) if mode == "words" else "", "word_flops": row["word_flops"],
                "clock": qualify(row["clock"], scope), "enable": fill(row["enable"]),
                "expression": qualify(fill(row["enable"]), scope),
                "registers": " ".join(f"{scope}.{name}" if scope else name
                                      for name in fill(row["registers"]).split()),
            })
    names = collections.Counter((row["name"], row["kind"]) for row in rows)
    doubled = [name for name, count in names.items() if count > 1]
    if doubled:
        raise ProbeError(f"{path}: rows given twice: {doubled}")
    return rows


# CLOCK GATES OF THE RTL
def rtl_gates(design, libraries, work):
    """Every clock gate instance that the RTL holds, with the registers on its gated clock."""
    rtl = rtl_map.read_rtl(design, libraries, work, blackboxes=[GATE_MODULE])
    by_clock = collections.defaultdict(list)
    for bit, (cell_name, _) in rtl.flop.items():
        by_clock[rtl.module["cells"][cell_name]["connections"]["CLK"][0]].append(bit)
    rows = []
    for name, cell in sorted(rtl.module["cells"].items()):
        if cell["type"] != GATE_MODULE:
            continue
        if "enable" not in cell["connections"] or "gclk" not in cell["connections"]:
            raise ProbeError(f"the clock gate {name} has no enable or gclk port")
        scope = name.rsplit(".", 1)[0] if "." in name else ""
        names = (rtl.bit_name(bit, scope) for bit in by_clock.get(cell["connections"]["gclk"][0], ()))
        registers = sorted({re.sub(r"\[\d+\]$", "", name) for name in names if name is not None})
        rows.append({"name": name, "kind": "gate", "group": name, "word": "", "word_flops": "",
                     "clock": qualify(f"{name}.clk", ""), "enable": f"{name}.enable",
                     "expression": qualify(f"{name}.enable", ""), "registers": " ".join(registers)})
    if not rows:
        raise ProbeError("the RTL holds no clock gate, so its gates cannot be read")
    return rows


# PROBE
def write_probe(path, rows, sources):
    clocks = list(dict.fromkeys(row["clock"] for row in rows))
    lines = ["`timescale 1ns / 1ps", "",
             f"// Generated by scripts/enables/duty_probe.py from {' and '.join(sources)}.",
             f"module {PROBE_TOP};", "",
             "  real    from_ns;",
             "  real    to_ns;",
             f"  longint high [{len(rows)}];",
             f"  longint edges [{len(clocks)}];", "",
             "  initial begin",
             '    if (!$value$plusargs("duty_from_ns=%f", from_ns) || !$value$plusargs("duty_to_ns=%f", to_ns))',
             '      $fatal(1, "DUTY no window: give +duty_from_ns and +duty_to_ns");',
             f"    foreach (high[index]) high[index] = 0;",
             f"    foreach (edges[index]) edges[index] = 0;",
             "  end", ""]
    for number, clock in enumerate(clocks):
        lines.append(f"  // {clock.removeprefix(BENCH_DUT + '.')}")
        lines.append(f"  always @(posedge {clock}) begin")
        lines.append("    if ($realtime > from_ns && $realtime <= to_ns) begin")
        lines.append(f"      edges[{number}]++;")
        for index, row in enumerate(rows):
            if row["clock"] == clock:
                lines.append(f"      if ((|({row['expression']})) === 1'b1) high[{index}]++;")
        lines.append("    end")
        lines.append("  end")
        lines.append("")
    lines.append("  final begin")
    for index, row in enumerate(rows):
        lines.append(f'    $display("DUTY {index} %0d %0d", high[{index}], edges[{clocks.index(row["clock"])}]);')
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_window(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = FIGURE.match(line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
    if set(figures) != {"power_from_ns", "power_to_ns"}:
        raise ProbeError(f"{path}: no FIGURE power_from_ns and power_to_ns")
    return figures["power_from_ns"], figures["power_to_ns"]


def run_probe(args, rows, probe_path):
    spec = simulation.design()
    files = simulation.kit_models(spec["macros"]) + spec["files"] + spec["bench"]["files"] + [probe_path]
    file_list = os.path.join(args.out, "probe", "files.f")
    simulation.write_file_list(file_list, files)
    template = args.sim.replace("{probe}", PROBE_TOP)
    plusargs = shlex.split(args.plusargs) + [f"+duty_from_ns={args.from_ns}", f"+duty_to_ns={args.to_ns}"]
    log = os.path.join(args.out, "probe", "run.log")
    status, lines = simulation.run_status(template, file_list, spec["bench"]["top"], log, args.timeout, plusargs)

    counts = {}
    for line in lines:
        match = LINE.match(line.strip())
        if match:
            counts[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if status != 0 or not counts:
        reason = next((line for line in lines if "error" in line.lower()), f"exit {status}")
        raise ProbeError(f"the workload run with the probe failed ({reason.strip()[:200]}), see {log}")
    if len(counts) != len(rows):
        raise ProbeError(f"{len(counts)} of {len(rows)} probe lines printed, see {log}")
    idle = sorted({row["clock"].removeprefix(BENCH_DUT + ".") for index, row in enumerate(rows)
                   if counts[index][1] == 0})
    if idle:
        raise ProbeError(f"window: {args.from_ns} to {args.to_ns} ns holds no rising edge of {len(idle)} clocks "
                         f"({', '.join(idle[:3])}{', ...' if len(idle) > 3 else ''})")
    if not any(line.strip() == "BENCH PASS" for line in lines):
        raise ProbeError(f"the workload run did not pass, see {log}")
    window = {}
    for line in lines:
        match = FIGURE.match(line.strip())
        if match:
            window[match.group(1)] = float(match.group(2))
    for key, given in (("power_from_ns", args.from_ns), ("power_to_ns", args.to_ns)):
        if key not in window or abs(window[key] - given) > WINDOW_TOLERANCE_NS:
            raise ProbeError(f"the run's {key} {window.get(key)} is not the window given ({given})")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Duty of each clock gate enable and candidate enable in the "
                                                 "workload run, counted at its clock's rising edges.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--candidates", default=os.path.join(HERE, "enable_candidates.tsv"))
    parser.add_argument("--sim", required=True, help="simulator template with {files}, {top} and {probe}")
    parser.add_argument("--plusargs", default="+test=workload +period_ns=8.333")
    parser.add_argument("--window-log", help="a bench log whose FIGURE lines give the power window")
    parser.add_argument("--from-ns", type=float)
    parser.add_argument("--to-ns", type=float)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--out", default="build/enables")
    args = parser.parse_args()
    try:
        if args.window_log:
            if not os.path.isfile(args.window_log):
                raise ProbeError(f"input: {args.window_log} is missing")
            window = read_window(args.window_log)
            args.from_ns = window[0] if args.from_ns is None else args.from_ns
            args.to_ns = window[1] if args.to_ns is None else args.to_ns
        if args.from_ns is None or args.to_ns is None:
            raise ProbeError("no power window: give --window-log or --from-ns and --to-ns")
        os.makedirs(os.path.join(args.out, "probe"), exist_ok=True)

        spec = simulation.design()
        reference = os.path.join(args.pdk_root, "ihp-sg13g2", "libs.ref")
        libraries = [os.path.join(reference, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")]
        libraries += [os.path.join(reference, "sg13g2_sram", "lib", f"{macro}_typ_1p20V_25C.lib")
                      for macro in spec["macros"]]
        for path in libraries:
            if not os.path.isfile(path):
                raise ProbeError(f"input: {path} is missing")
        rows = rtl_gates(args.design, libraries, os.path.join(args.out, "probe", "rtl"))
        rows += read_candidates(args.candidates)
        probe_path = os.path.join(args.out, "probe", f"{PROBE_TOP}.sv")
        write_probe(probe_path, rows, [args.candidates, "the RTL's clock gates"])
        counts = run_probe(args, rows, probe_path)
    except (ProbeError, simulation.CheckError, RuntimeError) as error:
        print(f"FAIL {error}")
        return 1

    path = os.path.join(args.out, "duties.tsv")
    with open(path, "w") as handle:
        handle.write("\t".join(DUTY_COLUMNS) + "\n")
        for index, row in enumerate(rows):
            high, edges = counts[index]
            values = dict(row, high=high, edges=edges, duty=f"{high / edges:.5f}",
                          clock=row["clock"].removeprefix(BENCH_DUT + "."))
            handle.write("\t".join(str(values[column]) for column in DUTY_COLUMNS) + "\n")
    gates = sum(row["kind"] == "gate" for row in rows)
    print(f"duties: {len(rows)} enables ({gates} RTL clock gates, {len(rows) - gates} candidate lines) over "
          f"{args.from_ns} to {args.to_ns} ns, written to {path}")
    for index, row in enumerate(rows):
        high, edges = counts[index]
        print(f"DUTY {row['name']} {row['kind']} {high / edges:.5f} ({high} of {edges})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
