#!/usr/bin/env python3
"""Copy a netlist for the equivalence checker: scan_out off the ports, and optionally each scan lockup latch
as a buffer, so that the registers of two netlists pair one to one."""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--lockups-as-buffers", action="store_true")
    args = parser.parse_args()
    text = args.netlist.read_text()

    # SCAN OUTPUTS
    header = re.search(r"module\s+montbard_ft\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("%s: no module montbard_ft" % args.netlist)
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        sys.exit("%s: scan_out is not a port" % args.netlist)
    kept = ", ".join(port for port in ports if port != "scan_out")
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput\s+\[23:0\]\s+scan_out\s*;", "wire [23:0] scan_out;", text)
    if count != 1:
        sys.exit("%s: %d declarations of scan_out" % (args.netlist, count))

    # LOCKUP LATCHES
    # Each one feeds only the next chain's first scan input, which scan_en held at 0 deselects.
    if args.lockups_as_buffers:
        pattern = r"DLLx1_ASAP7_75t_\w+\s+(scan_lockup_\w+)\s*\(\s*\.CLK\([^)]*\),\s*\.D\(([^)]*)\),\s*\.Q\(([^)]*)\)\);"
        text, count = re.subn(pattern, r"BUFx2_ASAP7_75t_R \1 (.A(\2), .Y(\3));", text)
        if count == 0 or "DLLx1_ASAP7" in text:
            sys.exit("%s: lockup latches not all found (%d replaced)" % (args.netlist, count))
    args.out.write_text(text)


if __name__ == "__main__":
    main()
