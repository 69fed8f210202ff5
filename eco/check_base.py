#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys

parser = argparse.ArgumentParser(description="Compares a rebuilt stage with a released layout")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--digest", required=True, help="file whose first field is the released DEF's digest")
parser.add_argument("--release", default="1.0", help="the release that the digest is of")
args = parser.parse_args()
release = f"release {args.release}"

for path in (args.def_file, args.digest):
    if not os.path.isfile(path):
        print(f"FAIL {release}: missing input {path}")
        sys.exit(1)
with open(args.digest) as handle:
    fields = handle.read().split()
if not fields or len(fields[0]) != 32:
    print(f"FAIL {release}: {args.digest} holds no MD5 digest")
    sys.exit(1)
with open(args.def_file, "rb") as handle:
    built = hashlib.md5(handle.read()).hexdigest()
same = built == fields[0]
print(f"{'PASS' if same else 'FAIL'} {release}: {args.def_file} {built}, {release} {fields[0]}")
sys.exit(0 if same else 1)
