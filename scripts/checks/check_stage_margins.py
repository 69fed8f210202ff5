#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

STAGES = {"place": "placement", "cts": "clock tree", "route": "global route"}

parser = argparse.ArgumentParser(description="Slack of each stage's worst endpoints against sign-off")
parser.add_argument("--setup", action="append",
                    help="set-up files in the order the flow sources them; the last setting counts")
parser.add_argument("--reports", default="build/mizar_sdp/reports", help="holds STAGE/worst_endpoints.txt")
parser.add_argument("--signoff", default="build/signoff/mizar_sdp/timing/func",
                    help="sign-off timing of the main mode, one folder a corner")
parser.add_argument("--corner", default="slow", help="prefix of the sign-off corner's folder")
parser.add_argument("--endpoints", type=int, default=200)
args = parser.parse_args()


def result_line(passed, name, text):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    return passed


def bare(name):
    return name.replace("\\", "")


def margins():
    """Each stage's setup margin, as the set-up gives it to repair (STAGE_setup_margin)."""
    found = {}
    for path in args.setup or ["flow/mizar_sdp/setup.tcl"]:
        if not os.path.isfile(path):
            return None, path
        with open(path) as handle:
            text = handle.read()
        for stage in STAGES:
            for match in re.finditer(rf"^\s*set\s+{stage}_setup_margin\s+(-?[\d.]+)", text, re.MULTILINE):
                found[stage] = float(match.group(1))
    return found, None


def stage_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and not fields[0].startswith("#"):
                slacks[bare(fields[0])] = float(fields[1])
    return slacks


def signoff_slacks():
    folders = sorted(glob.glob(os.path.join(args.signoff, args.corner + "*")))
    if len(folders) != 1:
        return None, f"{len(folders)} sign-off corners match {args.signoff}/{args.corner}*"
    path = os.path.join(folders[0], "sta.tsv")
    if not os.path.isfile(path):
        return None, f"missing {path}"
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 6 and fields[0] == "slack" and fields[1] == "max":
                endpoint = bare(fields[5])
                slack = float(fields[4])
                slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        return None, f"{path} holds no setup slack"
    return slacks, path


def check():
    passed = True
    stage_margins, missing_setup = margins()
    if stage_margins is None:
        return result_line(False, "margins", f"missing {missing_setup}")
    for stage in STAGES:
        if stage not in stage_margins:
            passed &= result_line(False, f"{stage} margin", f"the set-up sets no {stage}_setup_margin")

    reference, source = signoff_slacks()
    if reference is None:
        passed = result_line(False, "sign-off", source)
    else:
        print(f"sign-off setup slack from {source}, {len(reference)} endpoints")

    for stage, title in STAGES.items():
        path = os.path.join(args.reports, stage, "worst_endpoints.txt")
        if not os.path.isfile(path):
            passed &= result_line(False, stage, f"missing {path}")
            continue
        slacks = stage_slacks(path)
        if len(slacks) < args.endpoints:
            passed &= result_line(False, stage, f"{path} lists {len(slacks)} endpoints, {args.endpoints} expected")
            continue
        if reference is None:
            continue
        worst = sorted(slacks.items(), key=lambda item: item[1])[:args.endpoints]
        missing = [name for name, _ in worst if name not in reference]
        drops = [slack - reference[name] for name, slack in worst if name in reference]
        if missing:
            passed &= result_line(False, stage, f"{len(missing)} of its endpoints have no sign-off slack, "
                                                f"first {missing[0]}")
        if not drops:
            passed &= result_line(False, stage, "no endpoint to compare")
            continue
        if stage not in stage_margins:
            continue
        margin = stage_margins[stage]
        largest = max(drops)
        mean = sum(drops) / len(drops)
        worst_name = worst[[slack - reference.get(name, slack) for name, slack in worst].index(largest)][0]
        passed &= result_line(largest <= margin, stage,
                              f"{title} slack minus sign-off slack over {len(drops)} endpoints: mean {mean:+.3f} ns, "
                              f"largest {largest:+.3f} ns at {worst_name}, margin {margin:.3f} ns")
    return passed


try:
    sys.exit(0 if check() else 1)
except Exception as error:
    print(f"FAIL {type(error).__name__}: {error}")
    sys.exit(1)
