#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys


def fail(message):
    print(f"ERROR eco_sources: {message}")
    sys.exit(2)


# RTL OF THE RELEASED LAYOUT
# The listed RTL files are copied under the output folder, at their own
# paths, and the ECO's patch is reversed on the copy. A patch that does not
# reverse cleanly stops the build.
def main():
    parser = argparse.ArgumentParser(description="Copies the RTL and reverses the ECO's patch on the copy.")
    parser.add_argument("--out", required=True, help="folder of the copy")
    parser.add_argument("--reverse", required=True, help="patch from the released RTL to the repository's")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    if not os.path.isfile(args.reverse) or os.path.getsize(args.reverse) == 0:
        fail(f"missing or empty patch {args.reverse}")
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    for path in args.files:
        if not os.path.isfile(path):
            fail(f"missing RTL file {path}")
        target = os.path.join(args.out, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy(path, target)

    result = subprocess.run(["patch", "-R", "-p1", "--batch", "--no-backup-if-mismatch", "-d", args.out,
                             "-i", os.path.abspath(args.reverse)])
    if result.returncode != 0:
        fail(f"{args.reverse} does not reverse on the repository's RTL")

    # A file that the patch adds is gone from the copy, so the list of the
    # files left is written beside them.
    kept = [path for path in args.files if os.path.isfile(os.path.join(args.out, path))]
    with open(os.path.join(args.out, "files.txt"), "w") as handle:
        handle.write("\n".join(os.path.join(args.out, path) for path in kept) + "\n")
    print(f"eco_sources: {len(args.files)} RTL files under {args.out}, {args.reverse} reversed")


if __name__ == "__main__":
    main()
