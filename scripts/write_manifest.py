#!/usr/bin/env python3
"""Write manifest.txt in the hand-off folder: every file with its size and SHA-256."""

import argparse
import hashlib
import os
import subprocess
import sys

MANIFEST = "manifest.txt"


def checkout_state():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                                 check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "no git checkout"
    return f"commit {commit}" + (" with local changes" if changes else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--chip", required=True, help="chip name: sovite_txbf, sovite_txbf16 or sovite_txbf16_140")
    parser.add_argument("--layout", required=True, help="layout folder that the views came from")
    parser.add_argument("--gds", required=True, help="folder of the finished GDS")
    args = parser.parse_args()

    names = sorted(name for name in os.listdir(args.folder)
                   if name != MANIFEST and os.path.isfile(os.path.join(args.folder, name)))
    empty = [name for name in names if os.path.getsize(os.path.join(args.folder, name)) == 0]
    if not names or empty:
        print(f"manifest: {args.folder} holds {len(names)} files" + (f", empty: {empty}" if empty else ""))
        return 1

    width = max(len(name) for name in names)
    lines = [f"# Sovite-TXBF hand-off of {args.chip}, listed by scripts/write_manifest.py",
             f"# {checkout_state()}, layout {args.layout}, GDS {args.gds}",
             f"# {'file':<{width - 2}}  {'bytes':>11}  sha256"]
    for name in names:
        path = os.path.join(args.folder, name)
        lines.append(f"{name:<{width}}  {os.path.getsize(path):>11}  {sha256(path)}")
    with open(os.path.join(args.folder, MANIFEST), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
