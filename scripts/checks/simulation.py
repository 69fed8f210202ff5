import json
import os
import re
import shlex
import subprocess
import sys

KIT_REF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM_DIR = os.path.join(KIT_REF, "sg13g2_sram", "verilog")
CELL_DIR = os.path.join(KIT_REF, "sg13g2_stdcell", "verilog")
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
CELL_MODELS = ["sg13g2_udp.v", "sg13g2_stdcell.v"]


class CheckError(Exception):
    pass


def design():
    if not os.path.isfile("design.json"):
        raise CheckError("design.json is missing")
    with open("design.json") as handle:
        return json.load(handle)


def kit_models(macros):
    files = [os.path.join(SRAM_DIR, name) for name in SRAM_CORES]
    files += [os.path.join(SRAM_DIR, macro + ".v") for macro in macros]
    files += [os.path.join(CELL_DIR, name) for name in CELL_MODELS]
    return files


def rtl_files(swaps=()):
    """The RTL of design.json, with any file replaced as ORIGINAL=REPLACEMENT says."""
    files = list(design()["files"])
    for swap in swaps:
        original, _, replacement = swap.partition("=")
        if original not in files:
            raise CheckError(f"{original} is not an RTL file of design.json")
        files[files.index(original)] = replacement
    return files


def read_chains(path):
    """The rows of a scan chain report: chain, position, instance (without its escapes) and clock."""
    if not os.path.isfile(path):
        raise CheckError(f"missing input: {path}")
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CheckError(f"{path}:{number}: expected chain, position, instance and clock")
            rows.append((int(fields[0]), int(fields[1]), re.sub(r"\\(.)", r"\1", fields[2]), fields[3]))
    if not rows:
        raise CheckError(f"{path} lists no chain")
    return rows


def write_file_list(path, files):
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise CheckError("missing input: " + ", ".join(missing))
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("".join(name + "\n" for name in files))


def run_status(template, file_list, top, log_path, timeout_s, plusargs=()):
    """Compile and run a bench; returns its exit status and printed lines."""
    if not template:
        raise CheckError("no simulator command given (the SIM_RUN templates of tools/tools.mk)")
    command = shlex.split(template.format(files=file_list, top=top)) + list(plusargs)
    environment = dict(os.environ, TMPDIR="/tmp")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout_s, env=environment)
    except FileNotFoundError:
        raise CheckError(f"simulator {command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation of {top} ran over {timeout_s} s")
    with open(log_path, "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout)
    return result.returncode, result.stdout.splitlines()


def run(template, file_list, top, log_path, timeout_s):
    """Compile and run a bench that must exit 0; returns its printed lines."""
    status, lines = run_status(template, file_list, top, log_path, timeout_s)
    if status != 0:
        raise CheckError(f"simulation of {top} exited {status}, see {log_path}")
    return lines


def result_line(passed, name, text):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    return passed


def main(body):
    try:
        passed = body()
    except CheckError as error:
        print(f"FAIL {error}")
        passed = False
    sys.exit(0 if passed else 1)
