#!/usr/bin/env python3
"""Copy a level's hand-off files into one folder and write its manifest.

Each --file is KIND=SOURCE=STAGE: the file's kind (gds, lef, liberty_SS, ...), the
build file it is copied from, and the make target whose run wrote it. The manifest
(MANIFEST.txt) names each file with its SHA-256, the source, the stage, the commit of
the checkout and whether the checkout had changes. A missing source fails the run.
"""
import argparse
import hashlib
import os
import shutil
import subprocess
import sys


def commit_of(root):
    head = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        sys.exit("handoff: no git commit: " + head.stderr.strip())
    status = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True)
    return head.stdout.strip(), bool(status.stdout.strip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--state", required=True, choices=["pre_eco", "post_eco"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--file", action="append", default=[], metavar="KIND=SOURCE=STAGE")
    args = parser.parse_args()

    entries = []
    for item in args.file:
        parts = item.split("=", 2)
        if len(parts) != 3:
            sys.exit(f"handoff: --file {item} is not KIND=SOURCE=STAGE")
        kind, source, stage = parts
        if not os.path.isfile(source):
            sys.exit(f"handoff: {args.level} {args.state}: no {source} ({kind}, from {stage})")
        entries.append((kind, source, stage))
    if not entries:
        sys.exit("handoff: no file given")

    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    commit, dirty = commit_of(os.path.dirname(os.path.abspath(__file__)))
    lines = [
        f"# Hand-off of {args.level}, {args.state.replace('_', '-')}",
        f"# commit {commit}{' with uncommitted changes' if dirty else ''}",
        "# written by flow/handoff/manifest.py (make handoff)",
        "# kind  file  sha256  bytes  source  stage",
    ]
    for kind, source, stage in entries:
        name = os.path.basename(source)
        target = os.path.join(args.out, name)
        if os.path.exists(target):
            sys.exit(f"handoff: two files named {name}")
        shutil.copyfile(source, target)
        with open(target, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        lines.append(f"{kind}  {name}  {digest}  {os.path.getsize(target)}  {source}  {stage}")
    with open(os.path.join(args.out, "MANIFEST.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"handoff: {args.level} {args.state}: {len(entries)} files in {args.out}")


if __name__ == "__main__":
    main()
