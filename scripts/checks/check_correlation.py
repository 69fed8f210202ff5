#!/usr/bin/env python3
import argparse
import glob
import os
import shlex
import subprocess
import sys

MEAN_LIMIT = 0.10
NET_LIMIT = 0.20
NET_SHARE = 0.90
LONG_NET_UM = 20.0
UNITS_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6}

parser = argparse.ArgumentParser(description="Global-route wire capacitance against extraction, net by net")
parser.add_argument("--pnr", default=os.environ.get("PNR_RUN", ""), help="layout tool command template")
parser.add_argument("--route-db", default="build/mizar_sdp/4_route.odb")
parser.add_argument("--routed-def", default="build/mizar_sdp/5_finish.def")
parser.add_argument("--signoff-spef", default="build/signoff/mizar_sdp/parasitics/typ*.spef",
                    help="sign-off's SPEF; where none exists, the routed DEF is extracted here")
parser.add_argument("--work", default="build/checks/correlation")
parser.add_argument("--inputs", help="a folder that already holds global_route.spef, lengths.csv, layer_rc.txt "
                                     "and extracted.spef; nothing is run")
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()


class CheckError(Exception):
    pass


def result_line(passed, name, text):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    return passed


def run_step(step, extracted):
    if not args.pnr:
        raise CheckError("no layout tool command given (PNR_RUN in tools/tools.mk)")
    command = shlex.split(args.pnr.format(script="scripts/checks/correlation.tcl"))
    environment = dict(os.environ, TMPDIR="/tmp", BLOCK_DIR="flow/mizar_sdp", CHECK_WORK=args.work,
                       CORRELATION_STEP=step, ROUTE_DB=args.route_db, ROUTED_DEF=args.routed_def,
                       EXTRACTED_SPEF=extracted)
    log = os.path.join(args.work, f"{step}.log")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout).returncode
    except FileNotFoundError:
        raise CheckError(f"layout tool {command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"the {step} step ran over {args.timeout} s")
    if status != 0:
        with open(log) as handle:
            errors = [line.strip() for line in handle if "ERROR" in line]
        raise CheckError(f"the {step} step exited {status}" + (f": {errors[0]}" if errors else "") + f", see {log}")


def extract(routed_def):
    """The routed DEF extracted as sign-off extracts it, where no sign-off SPEF exists yet."""
    environment = dict(os.environ, TMPDIR="/tmp", BLOCK="mizar_sdp", BLOCK_DIR="flow/mizar_sdp",
                       EXTRACT_DEF=routed_def, EXTRACT_DIR=args.work, EXTRACT_CORNERS="typ")
    log = os.path.join(args.work, "extract.log")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "flow/lib/extract.tcl"],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout).returncode
    except FileNotFoundError:
        raise CheckError("openroad not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"the extraction ran over {args.timeout} s")
    if status != 0:
        raise CheckError(f"the extraction exited {status}, see {log}")
    return os.path.join(args.work, "mizar_sdp.typ.spef")


def spef_caps(path):
    """Total capacitance of each net in fF, by its unescaped name."""
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    names = {}
    caps = {}
    scale = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * UNITS_FF[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
                if fields and fields[0] in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                    in_map = False
            elif line.startswith("*D_NET"):
                in_map = False
                _, name, total = line.split()[:3]
                caps[names.get(name, name).replace("\\", "")] = float(total)
    if scale is None:
        raise CheckError(f"{path} has no *C_UNIT")
    return {name: value * scale for name, value in caps.items()}


def net_lengths(path):
    """Global-route length of each net in um, from report_wire_length's file (a header, then a row a route)."""
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    with open(path) as handle:
        rows = [line.replace(",", " ").split() for line in handle if line.strip()]
    if not rows:
        raise CheckError(f"{path} is empty")
    header = [field.lower() for field in rows[0]]
    if "net" not in header or not any("wl" in field or "length" in field for field in header):
        raise CheckError(f"{path} has no net and length columns in its header ({' '.join(header)})")
    name_column = header.index("net")
    length_column = next(index for index, field in enumerate(header) if "wl" in field or "length" in field)
    lengths = {}
    for row in rows[1:]:
        if len(row) > max(name_column, length_column):
            name = row[name_column].replace("\\", "")
            lengths[name] = lengths.get(name, 0.0) + float(row[length_column])
    return lengths


def layer_values(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    with open(path) as handle:
        return [line.rstrip() for line in handle if line.strip()]


def check():
    if args.inputs:
        folder = args.inputs
        extracted_path = os.path.join(folder, "extracted.spef")
    else:
        folder = args.work
        os.makedirs(folder, exist_ok=True)
        signoff = sorted(glob.glob(args.signoff_spef))
        run_step("estimate", signoff[0] if signoff else "")
        extracted_path = signoff[0] if signoff else extract(args.routed_def)

    estimated = spef_caps(os.path.join(folder, "global_route.spef"))
    extracted = spef_caps(extracted_path)
    lengths = net_lengths(os.path.join(folder, "lengths.csv"))
    common = sorted(set(estimated) & set(extracted))
    if not common:
        raise CheckError("no net is in both SPEF files")

    print(f"global route: {os.path.join(folder, 'global_route.spef')}, {len(estimated)} nets")
    print(f"extraction: {extracted_path}, {len(extracted)} nets, {len(common)} in both")
    print("layer values in use (report_layer_rc after the platform's set-up):")
    for line in layer_values(os.path.join(folder, "layer_rc.txt")):
        print(f"  {line}")

    total_estimated = sum(estimated[name] for name in common)
    total_extracted = sum(extracted[name] for name in common)
    mean_error = total_estimated / total_extracted - 1.0
    passed = result_line(abs(mean_error) <= MEAN_LIMIT, "mean",
                         f"global route {total_estimated:.1f} fF against {total_extracted:.1f} fF extracted "
                         f"over {len(common)} nets, {mean_error:+.1%}, limit {MEAN_LIMIT:.0%}")

    long_nets = [name for name in common if lengths.get(name, 0.0) > LONG_NET_UM and extracted[name] > 0]
    if not long_nets:
        return result_line(False, "nets", f"no net over {LONG_NET_UM:.0f} um is in both SPEF files")
    close = [name for name in long_nets if abs(estimated[name] / extracted[name] - 1.0) <= NET_LIMIT]
    share = len(close) / len(long_nets)
    worst = max(long_nets, key=lambda name: abs(estimated[name] / extracted[name] - 1.0))
    passed &= result_line(share >= NET_SHARE, "nets",
                          f"{len(close)} of {len(long_nets)} nets over {LONG_NET_UM:.0f} um within {NET_LIMIT:.0%} "
                          f"({share:.1%}, at least {NET_SHARE:.0%}), worst {worst} at "
                          f"{estimated[worst]:.2f} fF against {extracted[worst]:.2f} fF")
    print(f"FIGURE groute_cap_error_pct {100 * mean_error:.1f}")
    return passed


try:
    sys.exit(0 if check() else 1)
except CheckError as error:
    print(f"FAIL {error}")
    sys.exit(1)
