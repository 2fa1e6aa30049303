#!/usr/bin/env python3
"""Copies the sources into the build folder and applies the given patches, if any, to the copy."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
COPIED = ["rtl", "model", "tb", "tests/cases", "design.json"]


def prefixed(path, prefix):
    return f"{prefix}/{path}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patches", nargs="*", default=[])
    parser.add_argument("--out", required=True, help="folder of the patched copy, relative to the project")
    args = parser.parse_args()

    out = ROOT / args.out
    if out.exists():
        shutil.rmtree(out)
    for name in COPIED:
        source = ROOT / name
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_dir():
            shutil.copytree(source, target)
        else:
            shutil.copy2(source, target)

    # A patch that does not apply exactly stops the build
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", str(out),
                                 "-i", str(ROOT / patch)], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "fuzz" in result.stdout or "offset" in result.stdout:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco sources: {patch} does not apply exactly")

    # The copy's design file names the copied sources, since sign-off reads paths from the project's root
    design = json.loads((out / "design.json").read_text())
    design["files"] = [prefixed(path, args.out) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [prefixed(path, args.out) for path in bench["files"]]
    bench["data"] = [prefixed(path, args.out) for path in bench["data"]]
    design["model"] = prefixed(design["model"], args.out)
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco sources: {len(args.patches)} patches applied in {args.out}")


if __name__ == "__main__":
    main()
