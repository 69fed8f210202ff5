#!/usr/bin/env python3
import argparse
import os
import re

import simulation
from simulation import CheckError, result_line

LIMIT_CYCLES = 7

parser = argparse.ArgumentParser(description="Main-pipe latency from the west port to the FIFO write port")
parser.add_argument("--sim", default=os.environ.get("SIM_RUN", ""), help="simulator command template")
parser.add_argument("--bench", default="tests/cases/checks/latency_tb.sv")
parser.add_argument("--swap", action="append", default=[], metavar="RTL=FILE",
                    help="simulate FILE in place of the RTL file")
parser.add_argument("--work", default="build/checks/latency")
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()


def check():
    files = simulation.rtl_files(args.swap)
    files += simulation.kit_models(simulation.design()["macros"]) + [args.bench]
    file_list = os.path.join(args.work, "files.f")
    simulation.write_file_list(file_list, files)
    lines = simulation.run(args.sim, file_list, "latency_tb", os.path.join(args.work, "sim.log"), args.timeout)

    for line in lines:
        if line.startswith(("LATENCY_FAIL", "LATENCY_MISMATCH")):
            print(line)
    results = [line for line in lines if line.startswith("LATENCY_RESULT")]
    if not results:
        raise CheckError("the bench printed no result")
    figures = {key: int(value) for key, value in re.findall(r"(\w+) (-?\d+)", results[-1])}

    passed = result_line(figures["max"] <= LIMIT_CYCLES and figures["late"] == 0, "latency",
                         f"max {figures['max']} cycles, min {figures['min']}, limit {LIMIT_CYCLES}, "
                         f"{figures['late']} pixels over it")
    passed &= result_line(figures["accepted"] == figures["queued"] and figures["written"] == figures["accepted"]
                          and figures["outstanding"] == 0, "pixels",
                          f"{figures['accepted']} of {figures['queued']} accepted, {figures['written']} written, "
                          f"{figures['outstanding']} missing")
    passed &= result_line(figures["mismatched"] == 0, "words",
                          f"{figures['mismatched']} FIFO words differ from their pixels")
    passed &= result_line(figures["misses"] == figures["frames"], "misses",
                          f"{figures['misses']} of {figures['frames']} frames missed in the expected region")
    passed &= result_line(figures["commit_pending"] == 0, "commit", "the commit in the run was taken"
                          if figures["commit_pending"] == 0 else "the commit in the run is still pending")
    print(f"FIGURE main_pipe_latency_cycles {figures['max']}")
    return passed


simulation.main(check)
