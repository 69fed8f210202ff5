#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eqcheck import findings, job_lines, platform_settings, slow_libraries  # noqa: E402

SYNTH = os.environ.get("SYNTH", "gatesyn")
EQUIV = os.environ.get("EQUIV", "eqcheck")
EXITS = {0: "equivalent", 1: "not equivalent", 2: "undecided (no answer)", 3: "undecided (candidate refused)",
         4: "undecided (job refused)", 5: "undecided (the checker could not run)"}
# The period only sizes the cells, so the core clock's serves every unit.
SYNTH_PERIOD_PS = 8333


class Stop(Exception):
    pass


# The full command heads its log, and the terminal gets the tool and the log.
def run(command, log, cwd=None, timeout=None):
    print("+", " ".join(command[:2]), "...", log, flush=True)
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n\n")
        handle.flush()
        try:
            return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def ports(top, sources, work, name):
    path = f"{work}/{name}_ports.json"
    if run([SYNTH, "ports", "--top", top, "-o", path, *sources], f"{work}/{name}_ports.log") != 0:
        raise Stop(f"the ports of the {name} {top} could not be read ({work}/{name}_ports.log)")
    with open(path) as handle:
        module = json.load(handle)["modules"][top]
    shapes = {}
    for port, value in module["ports"].items():
        low, high = value.get("offset", 0), value.get("offset", 0) + len(value["bits"]) - 1
        shapes[port] = (value["direction"], f"[{low}:{high}]" if value.get("upto") else f"[{high}:{low}]")
    return shapes


# RELEASE WRAPPER
# The golden takes the candidate's ports. An input that only the golden has
# is tied to 0, an input that only the candidate has and that the job holds
# is left open, and any other difference stops the job.
def wrapper(unit, name, golden, candidate, held):
    problems = []
    for port, (direction, shape) in golden.items():
        if port not in candidate and direction != "input":
            problems.append(f"output {port} of release 1.2 is gone")
        elif port in candidate and candidate[port] != (direction, shape):
            problems.append(f"port {port} changed from {direction} {shape} to {' '.join(candidate[port])}")
    for port, (direction, _) in candidate.items():
        if port not in golden and port not in held:
            problems.append(f"new {direction} {port} is not held")
    if problems:
        raise Stop("the ports differ from release 1.2: " + "; ".join(problems))

    def declare(port, direction, shape):
        return f"  {direction:<6} logic {'' if shape == '[0:0]' else shape + ' '}{port}"

    lines = [f"module {name} ("]
    lines.append(",\n".join(declare(port, *candidate[port]) for port in candidate))
    lines.append(");")
    connections = [f"    .{port} ({port})" for port in golden if port in candidate]
    connections += [f"    .{port} ('0)" for port in golden if port not in candidate]
    lines.append(f"  {unit} u_release (\n" + ",\n".join(connections) + "\n  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def proof(work, name, golden, candidate, golden_top, candidate_top, libs, kinds, clocks, args, extra):
    job = job_lines(golden, candidate, golden_top, candidate_top, libs, kinds, clocks, args.wall, args.threads,
                    report=f"{name}.json", log=f"{name}.log") + extra + ["hints: ['in/stages']"]
    with open(f"{work}/{name}.yaml", "w") as handle:
        handle.write("\n".join(job) + "\n")
    start = time.time()
    status = run([EQUIV, "--config", f"{name}.yaml"], f"{work}/{name}.out", cwd=work, timeout=args.wall + 300)
    seconds = time.time() - start
    verdict = "undecided (time-out)" if status is None else EXITS.get(status, f"undecided (exit {status})")
    print(f"{name}: {verdict} in {seconds:.0f} s, {work}/{name}.log", flush=True)
    return status, verdict, seconds


def check(args, work):
    inputs = f"{work}/in"
    libs = slow_libraries(args.platform)
    dont_use = platform_settings(args.platform)["SYNTH_DONT_USE_CELLS"].split()
    lib_flags = [word for lib in libs for word in ("--lib", lib)]

    golden_ports = ports(args.unit, args.golden, work, "release")
    gated_ports = ports(args.unit, args.gated, work, "gated")
    clocks = args.clock or [port for port, (direction, _) in gated_ports.items()
                            if direction == "input" and re.fullmatch(r"clk|\w+_clk|clk_\w+", port)]
    if not clocks:
        raise Stop("no clock input found; name it with --clock")
    # A wrapper puts its instance's name in front of every register and box,
    # which leaves macros of one kind without a partner, so release 1.2 is
    # read bare wherever its ports have not changed.
    release_top, release_sources = args.unit, list(args.golden)
    if golden_ports != gated_ports:
        release_top = f"{args.unit}_release_1_2"
        release_sources.append(f"{inputs}/release_wrapper.sv")
        with open(release_sources[-1], "w") as handle:
            handle.write(wrapper(args.unit, release_top, golden_ports, gated_ports, args.hold))

    # SYNTHESIS OF THE GATED UNIT
    # The RTL's clock gates stay as instantiated, and registers keep their
    # names and polarity.
    command = [SYNTH, "--top", args.unit, *lib_flags, *[word for cell in dont_use for word in ("--dont-use", cell)],
               "--same-polarity", "--registers", "keep", "--period", str(SYNTH_PERIOD_PS),
               "--threads", str(args.threads), "--stages", f"{inputs}/stages", "-o", f"{inputs}/net.v", *args.gated]
    if run(command, f"{work}/synth.log", timeout=args.wall) != 0:
        raise Stop(f"synthesis of the gated unit failed or ran out of time ({work}/synth.log)")

    # REFERENCES
    for name, top, sources in (("release", release_top, release_sources),
                               ("gated", args.unit, args.gated)):
        command = [SYNTH, "ref", "--top", top, *lib_flags, "-o", f"{inputs}/{name}.v",
                   "--findings", f"{inputs}/{name}.findings", *sources]
        if run(command, f"{work}/{name}_ref.log") != 0:
            raise Stop(f"the {name} reference could not be written ({work}/{name}_ref.log)")

    # PROOFS
    # Release 1.2 against the netlist takes each clock gate as the enable of
    # its flops, in functional mode. The gated RTL against the same netlist
    # keeps the gates as cells and leaves every input free, which closes the
    # chain from the gated RTL to release 1.2.
    held = [f"{port}: 0" for port in args.hold if port in gated_ports]
    release = proof(work, "release", "in/release.v", "in/net.v", release_top, args.unit, libs,
                    findings(f"{inputs}/release.findings"), clocks, args,
                    ["clock_gates: as_enables"] + (["constants: {" + ", ".join(held) + "}"] if held else []))
    synthesis = proof(work, "synthesis", "in/gated.v", "in/net.v", args.unit, args.unit, libs,
                      findings(f"{inputs}/gated.findings"), clocks, args, ["clock_gates: as_cells"])
    return release, synthesis


def main():
    parser = argparse.ArgumentParser(description="Proves one gated unit against its release 1.2 RTL.")
    parser.add_argument("--unit", required=True)
    parser.add_argument("--golden", nargs="+", required=True, help="release 1.2's RTL files")
    parser.add_argument("--gated", nargs="+", required=True, help="the gated RTL files")
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--clock", action="append", help="clock inputs; clk, *_clk and clk_* by default")
    parser.add_argument("--hold", action="append", help="inputs held at 0; scan_en and scan_mode by default")
    parser.add_argument("--wall", type=int, default=1800, help="seconds for each proof and for synthesis")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.hold = args.hold or ["scan_en", "scan_mode"]

    # FOLDERS
    # The checker refuses paths through links and inputs in its own folder,
    # so it runs in the resolved folder with its inputs one level below.
    work = os.path.realpath(args.work)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(f"{work}/in")

    start = time.time()
    try:
        (release_status, release, release_s), (synthesis_status, synthesis, synthesis_s) = check(args, work)
        if release_status == 0 and synthesis_status == 0:
            verdict = "equivalent"
        elif 1 in (release_status, synthesis_status):
            verdict = "not equivalent"
        else:
            verdict = "undecided"
        detail = (f"release 1.2 to netlist {release} ({release_s:.0f} s), gated RTL to netlist {synthesis} "
                  f"({synthesis_s:.0f} s)")
    except Stop as stop:
        verdict, detail = "undecided", f"the job could not run: {stop}"
    line = f"{args.unit}: {verdict}; {detail}; {time.time() - start:.0f} s in all"
    with open(f"{work}/result.txt", "w") as handle:
        handle.write(line + "\n")
    print(line)
    sys.exit(0 if verdict == "equivalent" else 1)


if __name__ == "__main__":
    main()
