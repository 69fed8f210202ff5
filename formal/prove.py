#!/usr/bin/env python3
import argparse
import fnmatch
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SLANG = "read_slang --single-unit --ignore-assertions"


def apply_changes(changes, gate_dir):
    """Copy each changed RTL file into gate_dir with its line edits; returns {rtl path: copy}."""
    edited = {}
    for change in changes:
        source = change["file"]
        lines = edited.setdefault(source, (ROOT / source).read_text().splitlines())
        index = change["line"] - 1
        if index >= len(lines) or lines[index] != change["old"]:
            raise SystemExit(f"{source}:{change['line']} does not read {change['old']!r}")
        lines[index] = change["new"]
    copies = {}
    for source, lines in edited.items():
        copies[source] = gate_dir / Path(source).name
        copies[source].write_text("\n".join(lines) + "\n")
    return copies


def yosys_script(check, changes, work):
    sources = [ROOT / name for name in check["sources"]]
    models = " ".join(str(ROOT / name) for name in check.get("models", []))
    harness = ROOT / check["harness"]
    script = []
    read = (lambda files, tops: (f"read_verilog {models}\n" if models else "")
            + f"{SLANG} {' '.join(str(f) for f in files)} " + " ".join(f"--top {t}" for t in tops))

    # MUTATED COPY OF THE SCOPE
    if "scope" in check:
        gate_dir = work / "gate"
        gate_dir.mkdir(parents=True)
        copies = apply_changes(changes, gate_dir)
        gate_sources = [copies.get(name, ROOT / name) for name in check["sources"]]
        scope = check["scope"]
        script += [read(gate_sources, [scope]), f"hierarchy -top {scope}", "proc", "flatten",
                   f"rename {scope} {scope}_gate", "design -stash gate"]

    # UNMUTATED DESIGN AND HARNESS
    # A check without a scope has no second copy, so its changes go into the one design.
    if "scope" not in check and changes:
        changed_dir = work / "changed"
        changed_dir.mkdir(parents=True)
        copies = apply_changes(changes, changed_dir)
        sources = [copies.get(name, ROOT / name) for name in check["sources"]]
    tops = [check["scope"]] if "scope" in check else []
    tops += check.get("tops", [])
    script += [read(sources, tops), "proc"]
    if "scope" in check:
        script.append(f"design -copy-from gate -as {check['scope']}_gate {check['scope']}_gate")
    script += [f"read_verilog -formal {harness}", f"hierarchy -top {check['top']} -check", "proc", "flatten",
               "opt_clean"]
    for selection in check.get("cut", []):
        script.append(f"cutpoint {selection}")
    # Flops behind a latch-based clock gate become enable flops of the ungated clock; a latch left over is a
    # gate that was not recognised.
    script += ["formalff -declockgate", "opt_clean", "select -assert-none t:$dlatch t:$adlatch t:$dlatchsr",
               "async2sync",
               "setundef -undriven -anyseq", "opt -fast", "memory_map", "setundef -zero -init", "techmap",
               "opt -fast", "simplemap", "dffunmap", "aigmap", "opt_clean", "stat",
               f"write_aiger -zinit -map {work / 'check.aim'} {work / 'check.aig'}"]
    return "\n".join(script) + "\n"


def run_check(check, changes, work, seconds, bmc=0):
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    (work / "check.ys").write_text(yosys_script(check, changes, work))
    start = time.monotonic()
    with open(work / "yosys.log", "w") as log:
        built = subprocess.run(["yosys", "-q", "-l", str(work / "yosys_full.log"), str(work / "check.ys")],
                               stdout=log, stderr=subprocess.STDOUT)
    full = (work / "yosys_full.log").read_text() if (work / "yosys_full.log").exists() else ""
    if built.returncode != 0:
        return "error", "yosys failed, see yosys.log", time.monotonic() - start
    if "Resizing cell port" in full:
        return "error", "a port width differs between harness and scope", time.monotonic() - start
    asserts = re.findall(r"^\s+(\d+)\s+\$assert\s*$", full, re.M)
    if not asserts or int(asserts[-1]) == 0:
        return "error", "no assertion reached the model", time.monotonic() - start

    # SIGNAL CORRESPONDENCE UNDER THE CONSTRAINTS, THEN PROPERTY DIRECTED REACHABILITY
    # A model that correspondence leaves without flops is finished by a combinational check instead.
    # A check with an induction depth tries k-induction first (base case by BMC, then the inductive
    # step) and falls back on PDR where the step does not close. The step runs on the model before
    # correspondence, because on the reduced model ABC's ind gave no answer where the original closed.
    # A bad input with a BMC depth is searched by BMC first, which finds deep counterexamples that PDR
    # can take minutes over.
    reduced = work / "reduced.aig"
    commands = [f"read_aiger {work / 'check.aig'}; scorr -c; fold; strash; print_stats; write_aiger {reduced}"]
    depth = check.get("induction", 0)
    text = ""
    step = 0
    while step < len(commands):
        try:
            run = subprocess.run(["yosys-abc", "-c", commands[step]], capture_output=True, text=True,
                                 timeout=seconds + 120)
        except subprocess.TimeoutExpired:
            (work / "abc.log").write_text(text)
            return "undecided", f"no answer within {seconds} s", time.monotonic() - start
        text += run.stdout + run.stderr
        if step == 0:
            latches = re.findall(r"lat =\s*(\d+)", text)
            if run.returncode != 0 or not latches or not reduced.exists():
                (work / "abc.log").write_text(text)
                return "error", "signal correspondence did not finish, see abc.log", time.monotonic() - start
            flops = int(latches[-1])
            if flops == 0:
                commands.append(f"read_aiger {reduced}; dprove")
                step += 1
                continue
            if bmc:
                commands.append(f"read_aiger {reduced}; bmc3 -F {bmc} -T {seconds}")
            if depth:
                commands.append(f"read_aiger {work / 'check.aig'}; bmc3 -F {depth + 1}")
                commands.append(f"read_aiger {work / 'check.aig'}; ind -F {depth + 1} -T {seconds} -v")
            else:
                commands.append(f"read_aiger {reduced}; pdr -T {seconds}")
        elif " bmc3 " in commands[step] and "was asserted in frame" in run.stdout:
            break
        elif " ind -F " in commands[step] and "Networks are equivalent" not in run.stdout:
            commands.append(f"read_aiger {reduced}; pdr -T {seconds}")
        step += 1
    (work / "abc.log").write_text(text)
    elapsed = time.monotonic() - start
    invariant = re.search(r"Invariant F\[(\d+)\] : (\d+) clauses", text)
    failed = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", text)
    base = re.findall(r"No output asserted in (\d+) frames", text)
    if flops == 0 and "Running CEC" in text and "UNSATISFIABLE" in text:
        return "proved", "no flop left after signal correspondence, outputs constant", elapsed
    if failed:
        return "failed", f"assertion {failed.group(1)} fails in frame {failed.group(2)}", elapsed
    if depth and base and int(base[-1]) > depth and "Networks are equivalent" in text:
        return "proved", f"{depth}-induction on the model before correspondence, base case over " \
                         f"{base[-1]} frames", elapsed
    if "Property proved" in text and invariant:
        return "proved", f"{flops} flops after signal correspondence, inductive invariant at frame " \
                         f"{invariant.group(1)} with {invariant.group(2)} clauses", elapsed
    if flops == 0 and "SATISFIABLE" in text.replace("UNSATISFIABLE", ""):
        return "failed", "an output is not constant after signal correspondence", elapsed
    return "undecided", "no proof and no counterexample, see abc.log", elapsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=str(ROOT / "formal" / "proofs.toml"))
    parser.add_argument("--work", default="build/formal")
    parser.add_argument("--bad", action="store_true", help="run the bad inputs, each of which must fail")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    cases = tomllib.loads(Path(args.cases).read_text())
    checks = {check["name"]: check for check in cases["check"]}
    runs = []
    if args.bad:
        for bad in cases["bad"]:
            runs.append((f"{bad['check']}.bad", checks[bad["check"]], bad["changes"], "failed", bad["what"],
                         bad.get("bmc", 0)))
    else:
        for check in cases["check"]:
            runs.append((check["name"], check, check.get("changes", []), "proved", check["what"], 0))
    if args.names:
        runs = [run for run in runs if any(fnmatch.fnmatchcase(run[0], name)
                                           or fnmatch.fnmatchcase(run[0].removesuffix(".bad"), name)
                                           for name in args.names)]
        if not runs:
            raise SystemExit(f"no check named {' '.join(args.names)}")

    work_root = Path(args.work).resolve()
    lines = []
    status = 0
    for name, check, changes, wanted, what, bmc in runs:
        result, detail, elapsed = run_check(check, changes, work_root / name, check.get("seconds", 900), bmc)
        verdict = "PASS" if result == wanted else "FAIL"
        if verdict == "FAIL":
            status = 1
        line = f"{verdict} {name}: {result}, {detail}, {elapsed:.1f} s ({what})"
        print(line, flush=True)
        lines.append(line)
    work_root.mkdir(parents=True, exist_ok=True)
    (work_root / ("summary_bad.txt" if args.bad else "summary.txt")).write_text("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
