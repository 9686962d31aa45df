#!/usr/bin/env python3
"""Write a grade's mode constraints, design description and test facts into its build folder.

Each mode file is the committed one with the grade's core period set ahead of it, so that both grades share
one set of constraints. A file is written only when its content changes.
"""
import argparse
import json
import pathlib
import re
import sys

MODES = ["func", "shift", "capture", "bist", "flow", "model"]


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period-ps", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--facts", default="doc/test_access.toml")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    period_ns = args.period_ps / 1000

    # CONSTRAINTS
    for mode in MODES:
        source = pathlib.Path("constraints") / f"{mode}.sdc"
        text = f"# Written by scripts/grade_files.py from {source}\nset core_period {args.period_ps}\n"
        write(out / "constraints" / f"{mode}.sdc", text + source.read_text())

    # DESIGN DESCRIPTION
    design = json.loads(pathlib.Path(args.design).read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit(f"{args.design}: no single clock on port clk")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    design["flow"]["sdc"] = [str(out / "constraints" / "func.sdc")]
    write(out / "design.json", json.dumps(design, indent=2) + "\n")

    # TEST FACTS
    facts = pathlib.Path(args.facts).read_text()
    facts, capture = re.subn(r"(?m)^capture_period_ns = .*$", f"capture_period_ns = {period_ns}", facts)
    facts, clock = re.subn(r"(?m)^clk = .*$", f"clk = {period_ns}", facts)
    if capture != 1 or clock != 1:
        sys.exit(f"{args.facts}: capture period or clk period not found once")
    write(out / "test_access.toml", facts)


if __name__ == "__main__":
    main()
