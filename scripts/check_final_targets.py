#!/usr/bin/env python3
"""Hold the routed design to the specification's Vt share, M7 reservation, reported scan chain length and IDCODE
pairs."""

import argparse
import re
import sys
from pathlib import Path

SLVT_SHARE = 0.35
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
ID_CELL = re.compile(r"u_tap\.g_(version|manufacturer)\\?\[(\d+)\\?\]\.u_bit\.u_(high|low)$")
ID_LAYERS = {"M1", "M2", "M3"}
ID_VIAS = {"VIA12", "VIA23"}
ID_PAIRS = 15


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="DEF of the placed design, which holds the M7 blockages")
    parser.add_argument("--final", required=True, help="DEF of the routed design")
    parser.add_argument("--chains", required=True, help="chain report of the scan stitch")
    parser.add_argument("--rtl", required=True, help="top-level RTL that sets SCAN_CHAIN_LENGTH")
    args = parser.parse_args()
    misses = []
    final = Path(args.final).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", final).group(1))

    # VT SHARE
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section(final, "COMPONENTS"), re.M)
    cells = [master for master in masters if "_ASAP7_75t_" in master and not master.startswith(PHYSICAL)]
    slvt = sum(master.endswith("_ASAP7_75t_SL") for master in cells)
    share = slvt / len(cells) if cells else 1.0
    print("SLVT %d of %d cells, %.1f%% (at most %.0f%%)" % (slvt, len(cells), 100 * share, 100 * SLVT_SHARE))
    if share > SLVT_SHARE:
        misses.append("SLVT share %.1f%%" % (100 * share))

    # M7 RESERVATION
    # The final DEF has lost the blockages, so the bands come from the placed design's.
    placed = Path(args.placed).read_text()
    bands = []
    for match in re.finditer(r"-\s+LAYER M7(.*?);", section(placed, "BLOCKAGES"), re.S):
        for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(1)):
            bands.append((int(rect.group(1)), int(rect.group(3))))
    if not bands:
        misses.append("no M7 blockages in %s" % args.placed)
    inside = 0
    for segment in re.finditer(r"(?:ROUTED|NEW) M7 \( (-?\d+) (-?\d+)(?: \S+)? \)(?: \( (\S+) (\S+)(?: \S+)? \))?",
                               section(final, "NETS")):
        x1 = int(segment.group(1))
        x2 = x1 if segment.group(3) in (None, "*") else int(segment.group(3))
        low, high = min(x1, x2), max(x1, x2)
        if any(low < band_high and high > band_low for band_low, band_high in bands):
            inside += 1
    reserved = sum(high - low for low, high in bands) / units
    print("M7 reservation: %d bands, %.1f um wide in all, %d signal segments inside" % (len(bands), reserved, inside))
    if inside:
        misses.append("%d M7 signal segments inside the reserved bands" % inside)

    # SCAN CHAIN LENGTH
    # SCAN_CTRL reports the longest chain from an RTL parameter, which must match the stitched database.
    longest = re.search(r"^longest (\d+)", Path(args.chains).read_text(), re.M)
    parameter = re.search(r"parameter int SCAN_CHAIN_LENGTH = (\d+)", Path(args.rtl).read_text())
    if not longest or not parameter:
        misses.append("longest chain or SCAN_CHAIN_LENGTH not found")
    else:
        print("longest chain %s flops, SCAN_CHAIN_LENGTH %s" % (longest.group(1), parameter.group(1)))
        if longest.group(1) != parameter.group(1):
            misses.append("SCAN_CHAIN_LENGTH %s, stitched %s" % (parameter.group(1), longest.group(1)))

    # IDCODE PAIRS
    # Each pair is fixed, its bit's net is on one cell, and that net keeps to M1 to M3, so that a revision moves
    # it without touching an upper layer.
    fixed = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(\w+)", section(final, "COMPONENTS"), re.M):
        cell = ID_CELL.search(match.group(1))
        if cell:
            fixed[(cell.group(1), int(cell.group(2)), cell.group(3))] = match.group(3)
    values = {"version": 0, "manufacturer": 0}
    bit_nets = 0
    for key, status in sorted(fixed.items()):
        if status != "FIXED":
            misses.append("IDCODE cell %s[%d] %s is %s, not FIXED" % (key + (status,)))
    loaded = {}
    for net in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section(final, "NETS"), re.M | re.S):
        pins = re.findall(r"\( (\S+) (\w+) \)", net.group(2).split("+")[0])
        drivers = [ID_CELL.search(inst) for inst, _ in pins]
        drivers = [cell for cell in drivers if cell]
        if not drivers:
            continue
        if len(drivers) > 1:
            misses.append("IDCODE net %s is driven by %d tie cells" % (net.group(1), len(drivers)))
            continue
        if len(pins) < 2:
            continue
        field, index, cell = drivers[0].group(1), int(drivers[0].group(2)), drivers[0].group(3)
        loaded.setdefault((field, index), []).append(cell)
        values[field] |= (cell == "high") << index
        bit_nets += 1
        layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", net.group(2)))
        vias = set(re.findall(r"\) (VIA\w+)", net.group(2)))
        if not layers:
            misses.append("IDCODE bit net %s (%s[%d]) has no wire" % (net.group(1), field, index))
        if layers - ID_LAYERS or vias - ID_VIAS:
            misses.append("IDCODE bit net %s (%s[%d]) on %s" % (net.group(1), field, index,
                                                                ", ".join(sorted((layers - ID_LAYERS) | (vias - ID_VIAS)))))
    if len(fixed) != 2 * ID_PAIRS:
        misses.append("%d IDCODE tie cells, not %d" % (len(fixed), 2 * ID_PAIRS))
    for pair, cells in sorted(loaded.items()):
        if len(cells) != 1:
            misses.append("IDCODE %s[%d] has its bit on %d cells" % (pair + (len(cells),)))
    if len(loaded) != ID_PAIRS:
        misses.append("%d IDCODE pairs drive a load, not %d" % (len(loaded), ID_PAIRS))
    print("IDCODE pairs: %d cells, %d bit nets, version %d, manufacturer 0x%03x"
          % (len(fixed), bit_nets, values["version"], values["manufacturer"]))

    for line in misses:
        print("MISS", line)
    print("FINAL TARGETS %s" % ("FAIL" if misses else "PASS"))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
