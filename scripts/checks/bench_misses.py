#!/usr/bin/env python3
import argparse
import os

import simulation
from simulation import CheckError, result_line

# Bench runs that fail on the frozen RTL. Each stays here, and fails this
# target, until the RTL behaviour that it shows is changed.
MISSES = {
    "frame_size_dot_windows": ["+test=frame_size", "+dot_windows"],
}

parser = argparse.ArgumentParser(description="Bench runs listed as misses, run on the RTL")
parser.add_argument("--sim", default=os.environ.get("SIM_RUN", ""), help="simulator command template")
parser.add_argument("--work", default="build/checks/bench_misses")
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()


def check():
    if not args.sim:
        raise CheckError("no simulator command given (the SIM_RUN templates of tools/tools.mk)")
    design = simulation.design()
    bench = design["bench"]
    files = list(design["files"]) + simulation.kit_models(design["macros"]) + list(bench["files"])
    file_list = os.path.join(args.work, "files.f")
    simulation.write_file_list(file_list, files)
    period = design["clocks"][0]["period_ns"]
    passed = True
    for name, plusargs in MISSES.items():
        log = os.path.join(args.work, f"{name}.log")
        status, lines = simulation.run_status(args.sim, file_list, bench["top"], log, args.timeout,
                                              plusargs + [f"+period_ns={period}"])
        failures = [line for line in lines if line.startswith("BENCH FAIL")]
        bench_passed = status == 0 and not failures and lines and lines[-1].startswith("BENCH PASS")
        if bench_passed:
            passed &= result_line(True, name, f"the run passes now ({' '.join(plusargs)}), so it leaves the list")
        else:
            reason = failures[0] if failures else f"exit {status}, see {log}"
            passed &= result_line(False, name, f"{' '.join(plusargs)}: {reason}")
    return passed


simulation.main(check)
