#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess

import simulation
from simulation import CheckError, result_line

MONITOR_DIR = "tests/checks/macro_pins"
PROBE = "macro_pin_binds"
# Four single-port macros of the telltale plane and the FIFO's two ports
PORTS = ["u_core.u_tt.u_icon0", "u_core.u_tt.u_icon1", "u_core.u_tt.u_icon2", "u_core.u_tt.u_icon3",
         "u_core.u_tt.u_palette", "u_core.u_tt.u_line0", "u_core.u_tt.u_line1", "u_fifo.u_sram write port",
         "u_fifo.u_sram read port"]

parser = argparse.ArgumentParser(description="Macro input pins that change between rising edges of their clock")
parser.add_argument("--sim", default=os.environ.get("SIM_RUN_PROBE", ""),
                    help="simulator command template with {files}, {top} and {probe}")
parser.add_argument("--plusargs", default="+test=axi +axi_phase=1", help="the bench run")
parser.add_argument("--swap", action="append", default=[], metavar="RTL=FILE",
                    help="simulate FILE in place of the RTL file")
parser.add_argument("--work", default="build/checks/macro_pins")
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()


def check():
    spec = simulation.design()
    files = simulation.kit_models(spec["macros"]) + simulation.rtl_files(args.swap) + spec["bench"]["files"]
    files += [os.path.join(MONITOR_DIR, "macro_pin_monitor.sv"), os.path.join(MONITOR_DIR, "macro_pin_binds.sv")]
    file_list = os.path.join(args.work, "files.f")
    simulation.write_file_list(file_list, files)
    if "{probe}" not in args.sim:
        raise CheckError("the simulator command has no {probe} (SIM_RUN_PROBE of tools/tools.mk)")
    command = shlex.split(args.sim.format(files=file_list, top=spec["bench"]["top"], probe=PROBE))
    command += shlex.split(args.plusargs)
    log_path = os.path.join(args.work, "sim.log")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout, env=dict(os.environ, TMPDIR="/tmp"))
    except FileNotFoundError:
        raise CheckError(f"simulator {command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation ran over {args.timeout} s")
    with open(log_path, "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout)
    lines = result.stdout.splitlines()

    if result.returncode != 0 or "BENCH PASS" not in lines:
        raise CheckError(f"the bench run {args.plusargs} did not pass, see {log_path}")
    counts = {}
    first = {}
    for line in lines:
        found = re.match(r"MACRO PINS \S*?\.dut\.(\S+?)\.u_\w+_monitor( \w+ port)?: (\d+) changes", line)
        if found:
            counts[found.group(1) + (found.group(2) or "")] = int(found.group(3))
        found = re.match(r"MACRO PIN \S*?\.dut\.(\S+?)\.u_\w+_monitor( \w+ port)?: (.*)", line)
        if found:
            first.setdefault(found.group(1) + (found.group(2) or ""), found.group(3))
    passed = True
    for port in PORTS:
        if port not in counts:
            raise CheckError(f"no monitor reported for {port}, see {log_path}")
        text = f"{counts[port]} pin changes between rising edges of its clock"
        if port in first:
            text += f", the first with {first[port]}"
        passed &= result_line(counts[port] == 0, port, text)
    return passed


simulation.main(check)
