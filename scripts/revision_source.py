#!/usr/bin/env python3
"""Copy the RTL, testbench and documents, apply a revision's patches to the copy in order, and write a design
description that names the copied files."""

import argparse
import json
import shutil
import subprocess
from pathlib import Path

COPIED = ["rtl", "tb", "doc", "models"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", type=Path, required=True, action="append",
                        help="a patch, applied after those given before it")
    parser.add_argument("--out", type=Path, required=True, help="folder of the copy, inside the project")
    args = parser.parse_args()

    if args.out.is_absolute():
        raise SystemExit("the copy's folder must be given relative to the project's root")
    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    for folder in COPIED:
        shutil.copytree(folder, args.out / folder)
    shutil.copy("design.json", args.out / "design.json")

    # A patch that does not apply in full stops here, with the copy left for inspection.
    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(args.out),
                                 "-i", str(patch.resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or list(args.out.rglob("*.rej")):
            raise SystemExit("%s does not apply: %s" % (patch, result.stderr.strip()))

    def moved(path):
        return str(args.out / path) if path.split("/")[0] in COPIED else path

    design = json.loads((args.out / "design.json").read_text())
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    design["spec"] = moved(design["spec"])
    (args.out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print("%s: %d RTL files, patched by %s" % (args.out / "design.json", len(design["files"]),
                                              " then ".join(str(patch) for patch in args.patch)))


if __name__ == "__main__":
    main()
