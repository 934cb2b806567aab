#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import os
import subprocess
import sys

MANIFEST_NAME = "manifest.txt"


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of a hand-off folder")
    parser.add_argument("handoff_dir")
    parser.add_argument("--run", default="", help="layout run number, empty when not given")
    parser.add_argument("--note", action="append", default=[], help="a sentence for the notes")
    args = parser.parse_args()

    # Take the commit and whether tracked files differ from it
    try:
        commit = git("rev-parse", "HEAD")
        dirty = git("status", "--porcelain", "--untracked-files=no") != ""
    except (RuntimeError, OSError) as error:
        print(f"handoff_manifest: FAIL: {error}", file=sys.stderr)
        return 1

    # List every view below the folder
    files = []
    for root, folders, names in os.walk(args.handoff_dir):
        folders.sort()
        for name in sorted(names):
            path = os.path.join(root, name)
            relative = os.path.relpath(path, args.handoff_dir)
            if relative != MANIFEST_NAME:
                files.append(relative)
    if not files:
        print(f"handoff_manifest: FAIL: no files in {args.handoff_dir}", file=sys.stderr)
        return 1

    # Hash them
    rows = []
    for relative in files:
        path = os.path.join(args.handoff_dir, relative)
        if os.path.getsize(path) == 0:
            print(f"handoff_manifest: FAIL: {relative} is empty", file=sys.stderr)
            return 1
        print(f"handoff_manifest: hashing {relative}")
        rows.append(f"{sha256_of(path)}  {relative}")

    run = f"run {args.run}" if args.run.strip() else "run not given"
    state = "dirty (tracked files differ from the commit)" if dirty else "clean"
    lines = [
        "# Siwa-PVF hand-off",
        f"# Layout run: {run}",
        f"# Commit: {commit}, tree {state}",
    ]
    if args.run.strip():
        lines.append(f"# Every file below was collected at this commit from the layouts of {run}.")
    else:
        lines.append("# Every file below was collected at this commit.")
    lines.append(f"# Check the files with sha256sum -c {MANIFEST_NAME} in this folder.")
    lines += [f"# {note}" for note in args.note]
    lines += ["# sha256, file", *rows]

    path = os.path.join(args.handoff_dir, MANIFEST_NAME)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(rows)} files, {run}, commit {commit[:12]}{' (dirty)' if dirty else ''}")
    print(f"handoff_manifest: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
