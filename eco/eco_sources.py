#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys

FOLDERS = ["rtl", "tb", "model"]


def fail(message):
    print(f"ERROR eco_sources: {message}")
    sys.exit(2)


def design_files(design):
    files = list(design["files"]) + list(design.get("bench", {}).get("files", []))
    if design.get("model"):
        files.append(design["model"])
    return files


# SOURCES OF THE ECO
# The frozen sources are copied, with design.json, and the ECO's patches are
# applied to the copy. The copy's design.json names its files under the copy,
# since the sign-off reads paths from the project's root.
def build(args):
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    for folder in FOLDERS:
        if os.path.isdir(folder):
            shutil.copytree(folder, os.path.join(args.out, folder))
    shutil.copy(args.design, os.path.join(args.out, "design.json"))

    for patch in args.patch:
        if not os.path.isfile(patch):
            fail(f"missing patch {patch}")
        if os.path.getsize(patch) == 0:
            print(f"eco_sources: {patch} is empty")
            continue
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                                 "-d", args.out, "-i", os.path.abspath(patch)])
        if result.returncode != 0:
            fail(f"{patch} does not apply to the frozen sources")
        print(f"eco_sources: applied {patch}")

    with open(os.path.join(args.out, "design.json")) as handle:
        design = json.load(handle)
    for path in design_files(design):
        if not os.path.isfile(os.path.join(args.out, path)):
            fail(f"design.json names {path}, which the copy lacks")

    def moved(path):
        return os.path.join(args.out, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    bench = design.get("bench", {})
    for key in ("files", "inc", "data"):
        if key in bench:
            bench[key] = [moved(path) for path in bench[key]]
    if design.get("model"):
        design["model"] = moved(design["model"])
    with open(os.path.join(args.out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_sources: {args.out}/design.json names {len(design['files'])} RTL files under {args.out}")


def main():
    parser = argparse.ArgumentParser(description="Copies the frozen sources and applies the ECO's patches.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", help="folder of the copy")
    parser.add_argument("--patch", action="append", default=[])
    parser.add_argument("--list", metavar="DESIGN", help="print the RTL files of a copy's design.json")
    args = parser.parse_args()

    if args.list:
        if not os.path.isfile(args.list):
            fail(f"missing {args.list}")
        with open(args.list) as handle:
            print(" ".join(json.load(handle)["files"]))
        return
    if not args.out:
        fail("--out or --list is needed")
    build(args)


if __name__ == "__main__":
    main()
