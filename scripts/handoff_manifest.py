#!/usr/bin/env python3
# Lists the hand-off views with their checksums and the commit of the tree that built them

import argparse
import hashlib
import os
import subprocess
import sys

KINDS = [(".lvs.v", "netlist, supplies and physical cells"), (".v", "netlist"), (".gds", "GDS"),
         (".lef", "LEF abstract"), (".lib", "Liberty"), (".spef", "SPEF"), (".sdc", "SDC"),
         ("_spares.csv", "spare cell map")]
OWN_FILES = {"manifest.txt", "SHA256SUMS"}


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"manifest: git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Manifest of the hand-off views")
    parser.add_argument("folder")
    parser.add_argument("views", nargs="+")
    options = parser.parse_args()

    views = sorted(os.path.relpath(path, options.folder) for path in options.views)
    faults = []
    for view in views:
        path = os.path.join(options.folder, view)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"{view} is missing or empty")
    for root, folders, files in os.walk(options.folder):
        folders[:] = [folder for folder in folders if folder != "logs"]
        for name in files:
            found = os.path.relpath(os.path.join(root, name), options.folder)
            if found not in views and found not in OWN_FILES:
                faults.append(f"{found} is in the folder but is no listed view")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        sys.exit(f"manifest: {len(faults)} faults, nothing written")

    commit = git("rev-parse", "HEAD").strip()
    branch = git("rev-parse", "--abbrev-ref", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    if changes:
        untracked = sum(1 for line in changes if line.startswith("??"))
        state = f"tree dirty, {len(changes) - untracked} changed and {untracked} untracked files"
    else:
        state = "tree clean"

    rows = []
    for view in views:
        path = os.path.join(options.folder, view)
        kind = next(label for ending, label in KINDS if view.endswith(ending))
        rows.append((view, kind, os.path.getsize(path), checksum(path)))

    width = max(len(view) for view, _, _, _ in rows)
    kind_width = max(len(kind) for _, kind, _, _ in rows)
    with open(os.path.join(options.folder, "manifest.txt"), "w") as handle:
        handle.write(f"# Hand-off views, built by make handoff from commit {commit} ({branch}), {state}\n")
        handle.write(f"# {'view':{width - 2}s}  {'kind':{kind_width}s}  {'bytes':>11s}  sha256\n")
        for view, kind, size, digest in rows:
            handle.write(f"{view:{width}s}  {kind:{kind_width}s}  {size:11d}  {digest}\n")
    with open(os.path.join(options.folder, "SHA256SUMS"), "w") as handle:
        for view, _, _, digest in rows:
            handle.write(f"{digest}  {view}\n")
    total = sum(size for _, _, size, _ in rows)
    print(f"manifest: {len(rows)} views, {total / 1e6:.1f} MB, commit {commit[:12]}, {state}")


if __name__ == "__main__":
    main()
