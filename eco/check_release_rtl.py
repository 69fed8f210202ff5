#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys


def fail(message):
    print(f"FAIL release {message}")
    sys.exit(1)


def git(*words):
    return subprocess.run(["git", *words], capture_output=True)


# RTL OF A RELEASE AGAINST ITS COMMIT
# Every file under the commit's folder must be in the tree with the same
# bytes, and the tree may hold no other file.
def main():
    parser = argparse.ArgumentParser(description="Compares an extracted RTL tree with the RTL of a commit.")
    parser.add_argument("--tree", required=True, help="folder that holds the extracted rtl/")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--folder", default="rtl")
    args = parser.parse_args()

    if git("cat-file", "-e", f"{args.commit}^{{commit}}").returncode != 0:
        fail(f"{args.release}: commit {args.commit} is not in this clone's history, so the extracted RTL "
             "cannot be compared; fetch the full history")
    listing = git("ls-tree", "-r", "--name-only", args.commit, "--", f"{args.folder}/")
    if listing.returncode != 0:
        fail(f"{args.release}: git ls-tree failed: {listing.stderr.decode().strip()}")
    expected = set(listing.stdout.decode().split())
    if not expected:
        fail(f"{args.release}: commit {args.commit} has no {args.folder}/")

    found = set()
    for root, _, names in os.walk(os.path.join(args.tree, args.folder)):
        for name in names:
            found.add(os.path.relpath(os.path.join(root, name), args.tree))

    problems = [f"{path}: missing from the extracted tree" for path in sorted(expected - found)]
    problems += [f"{path}: not in commit {args.commit}" for path in sorted(found - expected)]
    for path in sorted(expected & found):
        committed = git("show", f"{args.commit}:{path}").stdout
        with open(os.path.join(args.tree, path), "rb") as handle:
            if handle.read() != committed:
                problems.append(f"{path}: differs from commit {args.commit}")
    for problem in problems:
        print(f"FAIL release {args.release}: {problem}")
    if problems:
        sys.exit(1)
    print(f"release {args.release}: {len(expected)} files under {args.tree}/{args.folder} equal commit {args.commit}")


if __name__ == "__main__":
    main()
