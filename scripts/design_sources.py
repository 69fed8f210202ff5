#!/usr/bin/env python3
import glob
import json
import os
import sys

PACKAGE = "rtl/sdp_pkg.sv"

if len(sys.argv) != 2 or sys.argv[1] not in ("top", "files"):
    sys.exit("usage: design_sources.py top|files")

if os.path.isfile("design.json"):
    with open("design.json") as handle:
        design = json.load(handle)
    top, files = design["top"], design["files"]
else:
    # Until design.json exists, every RTL file is read, the package first
    top = "mizar_sdp"
    files = sorted(glob.glob("rtl/*.sv"))
    if PACKAGE in files:
        files.remove(PACKAGE)
        files.insert(0, PACKAGE)

print(top if sys.argv[1] == "top" else " ".join(files))
