#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

CLOCKS = ["clk_core", "clk_axi", "clk_pix"]
SCAN_OUTPUTS = ["scan_out"]
SCAN_CELL = re.compile(r"^\s*sg13g2_sdfrbpq?_\d\s", re.M)
UNKNOWN_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def run(command, cwd=None):
    print("+", " ".join(command), flush=True)
    result = subprocess.run(command, cwd=cwd)
    return result.returncode


def remove_outputs(text, names):
    for name in names:
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        ports = [port.strip() for port in header.group(1).split(",")]
        if name not in ports:
            sys.exit(f"eqcheck job: the netlist has no port {name}")
        ports.remove(name)
        text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
        text, count = re.subn(rf"\boutput\b(\s*(?:\[[^\]]*\]\s*)?){name}\s*;", rf"wire\1{name};", text)
        if count != 1:
            sys.exit(f"eqcheck job: no single output declaration of {name}")
    return text


def platform_settings(platform):
    with open(os.path.join(platform, "platform.mk")) as handle:
        return dict(re.findall(r"^export (\w+) = (.*)$", handle.read(), re.M))


def slow_libraries(platform):
    return [os.path.realpath(lib) for lib in platform_settings(platform)["SLOW_LIB_FILES"].split()]


def job_lines(golden, candidate, golden_top, candidate_top, libs, kinds, clocks, wall, threads,
              report="report.json", log="eqcheck.log"):
    lines = [
        "input_paths:",
        f"  - ['{golden}', '{golden}.boxes']",
        f"  - ['{candidate}', '{golden}.boxes']",
        f"verilog_design1_top: '{golden_top}'",
        f"verilog_design2_top: '{candidate_top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        f"golden_x: {'dont_care' if kinds & UNKNOWN_FINDINGS else 'free'}",
        "coarse_cells: true",
        "clock: [" + ", ".join(clocks) + "]",
    ]
    if len(clocks) > 1:
        # Several clocks: glitches and crossings are left to timing and the
        # crossing check.
        lines.append("control_rule: off")
    return lines + [
        f"budget_wall_s: {wall}",
        f"threads: {threads}",
        f"report_json: '{report}'",
        f"log_file: '{log}'",
    ]


def findings(path):
    with open(path) as handle:
        return {line.split()[0] for line in handle if line.strip()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--stages", help="folder of synthesize -stages")
    parser.add_argument("--scan", choices=["auto", "yes", "no"], default="auto")
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = handle.read()
    scan = args.scan == "yes" or (args.scan == "auto" and SCAN_CELL.search(netlist) is not None)
    libs = slow_libraries(args.platform)

    # FOLDERS
    # eqcheck refuses paths through links and inputs in its own folder, so it
    # runs in the resolved folder with its inputs one level below.
    work = os.path.realpath(args.work)
    if os.path.isdir(work):
        shutil.rmtree(work)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)

    # REFERENCE
    reference = [os.environ.get("SYNTH", "gatesyn"), "ref", "--top", args.top, "-o", f"{inputs}/ref.v",
                 "--findings", f"{inputs}/ref.findings"]
    for lib in libs:
        reference += ["--lib", lib]
    if scan:
        for name in SCAN_OUTPUTS:
            reference += ["--remove-port", name]
    if run(reference + args.sources) != 0:
        sys.exit("eqcheck job: the reference could not be written")
    kinds = findings(f"{inputs}/ref.findings")

    # NETLIST
    if scan:
        netlist = remove_outputs(netlist, SCAN_OUTPUTS)
    with open(f"{inputs}/net.v", "w") as handle:
        handle.write(netlist)
    hints = []
    if args.stages:
        shutil.copytree(os.path.realpath(args.stages), f"{inputs}/stages")
        hints = ["in/stages"]

    # JOB
    job = job_lines("in/ref.v", "in/net.v", args.top, args.top, libs, kinds, CLOCKS, args.wall, args.threads)
    if scan:
        # Functional mode only; shift is for the chain tests.
        job.append("constants: {scan_en: 0, scan_mode: 0}")
    if hints:
        job.append("hints: [" + ", ".join(f"'{hint}'" for hint in hints) + "]")
    with open(f"{work}/job.yaml", "w") as handle:
        handle.write("\n".join(job) + "\n")

    # PROOF
    status = run([os.environ.get("EQUIV", "eqcheck"), "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(status, "could not run")
    print(f"eqcheck: {verdict} (exit {status}), job and logs in {work}")
    sys.exit(0 if status == 0 else 1)


if __name__ == "__main__":
    main()
