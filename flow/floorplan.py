#!/usr/bin/env python3
"""Size the die from the synthesized netlist and write the floorplan script for the layout flow. With --outline,
the die, the core and the pins are those of a released outline (flow/outline.tcl), and the netlist must fit it."""

import argparse
import gzip
import math
import re
from pathlib import Path

UTILIZATION = 0.52
ASPECT = 1.5
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
MARGIN_Y = 1.08
CHANNEL = 16.5
HALO = 1.0
MIN_CHANNEL_ROW = 14.2
MACRO = "fakeram_256x128"
MACRO_COUNT = 9

# The macro's R0 pin edge is west; MX puts its address pins south, R180 also turns the pins east.
FACING_EAST = "R180"
FACING_WEST = "MX"

# IDCODE pairs: five rows of three east of the TAP's pins, version bits first, then the manufacturer code.
# Between columns and rows there is room for a bit's net to reach either cell on the lowest layers.
ID_ORIGIN = (145.800, 22.140)
ID_COLUMNS = 3
ID_COLUMN_PITCH = 1.080
ID_ROW_PITCH = 0.540
ID_TIE_WIDTH = 0.162
ID_KEEPOUT = 0.540
ID_BITS = [("u_tap.g_version[%d].u_bit" % index, "version", index, 28 + index) for index in (3, 2, 1, 0)] + \
          [("u_tap.g_manufacturer[%d].u_bit" % index, "manufacturer", index, 1 + index) for index in range(10, -1, -1)]

# M4 tracks, and the first address-side pin of a flipped macro below its top edge
M4_OFFSET = 0.012
M4_PITCH = 0.048
PIN_BELOW_TOP = 0.06


def read_areas(libraries):
    areas = {}
    for path in libraries:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\barea\s*:\s*([\d.]+)", text, re.S):
            areas[match.group(1)] = float(match.group(3))
    return areas


def read_macro_size(lef):
    text = lef.read_text()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % MACRO, text, re.S)
    return float(match.group(1)), float(match.group(2))


def cell_area(netlist, areas):
    # Every flop becomes its LVT scan twin right after the floorplan, so it is counted at the twin's area.
    total = 0.0
    counts = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", netlist.read_text(), re.M):
        master = match.group(1)
        if master in areas:
            flop = re.match(r"^DFF([HL])QNx(\d)_ASAP7_75t_(L|R|SL)$", master)
            twin = "SDF%sx%s_ASAP7_75t_L" % flop.group(1, 2) if flop else master
            total += areas.get(twin, areas[master])
            counts[master] = counts.get(master, 0) + 1
    return total, counts


def snap(value, grid):
    return round(value / grid) * grid


def plan(cells, macro_width, macro_height):
    macros = MACRO_COUNT * macro_width * macro_height
    core_area = (cells + macros) / UTILIZATION

    # Channels shrink from 16.5 um while their rows stay long enough for taps; below that the core is widened,
    # which lowers the utilization, and the summary says so.
    least_width = MACRO_COUNT * macro_width + 5 * (MIN_CHANNEL_ROW + 2 * HALO)
    width = max(math.sqrt(core_area * ASPECT), least_width)
    core_area = max(core_area, width * width / ASPECT)

    # Rows are counted so that the flipped macros' pins, flush with the core's top, land on M4 tracks.
    rows = int(round(width / ASPECT / ROW_HEIGHT))
    while True:
        top = MARGIN_Y + rows * ROW_HEIGHT
        tracks = (top - PIN_BELOW_TOP - M4_OFFSET) / M4_PITCH
        if abs(tracks - round(tracks)) < 1e-6:
            break
        rows += 1
    height = rows * ROW_HEIGHT
    width = max(snap(core_area / height, SITE_WIDTH), snap(least_width + SITE_WIDTH / 2, SITE_WIDTH))
    margin_x = snap((ASPECT * (height + 2 * MARGIN_Y) - width) / 2, SITE_WIDTH)
    channel = min(CHANNEL, (width - MACRO_COUNT * macro_width) / 5)
    row_width = 5 * channel + MACRO_COUNT * macro_width

    core = (margin_x, MARGIN_Y, margin_x + width, MARGIN_Y + height)
    die = (0.0, 0.0, 2 * margin_x + width, 2 * MARGIN_Y + height)

    # West to east: sub-tables 0..3 as way 0, channel, way 1, then the chain bank and its channel at the east edge.
    # Whatever is left of the core's width lies west of the row.
    x = core[2] - row_width
    macro_y = core[3] - macro_height
    slots = []
    for table in range(4):
        slots.append(("u_table%d_way0" % table, x, FACING_EAST))
        x += macro_width + channel
        slots.append(("u_table%d_way1" % table, x, FACING_WEST))
        x += macro_width
    slots.append(("u_chain", x, FACING_EAST))
    return {
        "cells": cells,
        "macros": macros,
        "die": die,
        "core": core,
        "macro_y": macro_y,
        "slots": slots,
        "leftover": (core[0], macro_y, core[2] - row_width, core[3]),
        "utilization": (cells + macros) / (width * height),
        "channel": channel,
    }


def read_outline(path):
    text = path.read_text()
    die = re.search(r"^set outline_die \{([\d.]+) ([\d.]+)\}", text, re.M)
    core = re.search(r"^set outline_core \{([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)\}", text, re.M)
    pins = re.search(r"^(set outline_pins \{\n.*?^\})", text, re.M | re.S)
    if not (die and core and pins):
        raise SystemExit("%s: no die, core or pin list" % path)
    return (0.0, 0.0, float(die.group(1)), float(die.group(2))), tuple(float(v) for v in core.groups()), pins.group(1)


def plan_outline(cells, macro_width, macro_height, die, core):
    """The plan of a released outline: the same macro row and channels as plan() derives, in the given core."""
    width = core[2] - core[0]
    height = core[3] - core[1]
    tracks = (core[3] - PIN_BELOW_TOP - M4_OFFSET) / M4_PITCH
    if abs(height / ROW_HEIGHT - round(height / ROW_HEIGHT)) > 1e-6 or abs(tracks - round(tracks)) > 1e-6:
        raise SystemExit("outline: the core's rows do not put the flipped macros' pins on M4 tracks")
    channel = min(CHANNEL, (width - MACRO_COUNT * macro_width) / 5)
    if channel < MIN_CHANNEL_ROW + 2 * HALO:
        raise SystemExit("outline: channels of %.2f um are too narrow" % channel)
    row_width = 5 * channel + MACRO_COUNT * macro_width
    x = core[2] - row_width
    macro_y = core[3] - macro_height
    slots = []
    for table in range(4):
        slots.append(("u_table%d_way0" % table, x, FACING_EAST))
        x += macro_width + channel
        slots.append(("u_table%d_way1" % table, x, FACING_WEST))
        x += macro_width
    slots.append(("u_chain", x, FACING_EAST))
    macros = MACRO_COUNT * macro_width * macro_height
    return {
        "cells": cells,
        "macros": macros,
        "die": die,
        "core": core,
        "macro_y": macro_y,
        "slots": slots,
        "leftover": (core[0], macro_y, core[2] - row_width, core[3]),
        "utilization": (cells + macros) / (width * height),
        "channel": channel,
    }


def id_slots(core):
    slots = []
    for number, (wrapper, field, index, bit) in enumerate(ID_BITS):
        x = ID_ORIGIN[0] + (number % ID_COLUMNS) * ID_COLUMN_PITCH
        y = ID_ORIGIN[1] + (number // ID_COLUMNS) * ID_ROW_PITCH
        if not (core[0] <= x and x + 2 * ID_TIE_WIDTH <= core[2] and core[1] <= y and y + ROW_HEIGHT <= core[3]):
            raise SystemExit("IDCODE pair %s lies outside the core" % wrapper)
        slots.append((wrapper, field, index, bit, x, y))
    return slots


def id_keepout(slots):
    """Blockages over every free site of the group and a margin around it, the pairs left out."""
    left = min(slot[4] for slot in slots) - ID_KEEPOUT
    right = max(slot[4] for slot in slots) + 2 * ID_TIE_WIDTH + ID_KEEPOUT
    bottom = min(slot[5] for slot in slots)
    top = max(slot[5] for slot in slots) + ROW_HEIGHT
    rects = [(left, bottom - ID_KEEPOUT, right, bottom), (left, top, right, top + ID_KEEPOUT)]
    rows = sorted(set(slot[5] for slot in slots))
    for row in rows:
        edges = [left] + sorted(x for slot in slots if slot[5] == row for x in (slot[4], slot[4] + 2 * ID_TIE_WIDTH)) + [right]
        for start, end in zip(edges[0::2], edges[1::2]):
            if end - start > 1e-6:
                rects.append((start, row, end, row + ROW_HEIGHT))
        if row != rows[-1]:
            rects.append((left, row + ROW_HEIGHT, right, row + ID_ROW_PITCH))
    return rects


def id_table(slots):
    lines = [".. Generated by flow/floorplan.py from its IDCODE pair slots; make id-cells copies it here.", "",
             ".. list-table:: IDCODE pairs (lower-left corners in um)", "   :header-rows: 1", "",
             "   * - IDCODE bit", "     - field bit", "     - pair", "     - TIEHI x", "     - TIELO x", "     - y"]
    for wrapper, field, index, bit, x, y in slots:
        lines += ["   * - %d" % bit, "     - %s[%d]" % (field, index), "     - ``%s``" % wrapper,
                  "     - %.3f" % x, "     - %.3f" % (x + ID_TIE_WIDTH), "     - %.3f" % y]
    return "\n".join(lines) + "\n"


def tcl(floor, macro_width, macro_height, outline_pins=None):
    die = floor["die"]
    core = floor["core"]
    south = core[1]
    low = floor["macro_y"] - HALO
    centre = (die[0] + die[2]) / 2
    lines = []
    emit = lines.append
    emit("set block [ord::get_db_block]")
    emit("set tech [ord::get_db_tech]")
    emit("")
    emit("# MACROS")
    emit("# Each wrapper holds one macro; the wrapper's name gives its place in the row.")
    emit("set slots {")
    for name, x, orientation in floor["slots"]:
        emit("    %s {%.3f %.3f %s}" % (name, x, floor["macro_y"], orientation))
    emit("}")
    emit("set placed 0")
    emit("foreach inst [$block getInsts] {")
    emit("    if {[[$inst getMaster] getName] ne \"%s\"} continue" % MACRO)
    emit("    set wrapper [lindex [split [$inst getName] ./] 0]")
    emit("    if {![dict exists $slots $wrapper]} { error \"macro [$inst getName] has no slot in the row\" }")
    emit("    lassign [dict get $slots $wrapper] x y orientation")
    emit("    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact")
    emit("    $inst setPlacementStatus LOCKED")
    emit("    set halo [ord::microns_to_dbu %.3f]" % HALO)
    emit("    odb::dbBox_create $inst $halo $halo $halo $halo")
    emit("    incr placed")
    emit("}")
    emit("if {$placed != %d} { error \"found $placed %s macros, expected %d\" }" % (MACRO_COUNT, MACRO, MACRO_COUNT))
    emit("")
    emit("# LEFTOVER STRIP")
    emit("# Rows west of the macro row are too short for taps, so nothing is placed there. The blockage is soft")
    emit("# because the end caps of those rows stand inside it, and a hard one fails the placement check.")
    left = floor["leftover"]
    if left[2] - left[0] > 0.001:
        emit("set leftover [odb::dbBlockage_create $block [ord::microns_to_dbu %.3f] [ord::microns_to_dbu %.3f] [ord::microns_to_dbu %.3f] [ord::microns_to_dbu %.3f]]"
             % (left[0], low, left[2], left[3]))
        emit("$leftover setSoft")
    emit("")
    emit("# IDCODE PAIRS")
    emit("# Each programmable IDCODE bit has a tie-high and a tie-low cell side by side, fixed beside the TAP, so that")
    emit("# a revision moves the bit's net to the other cell with a short wire. Cells and nets are kept from repair.")
    emit("set id_slots {")
    for wrapper, field, index, bit, x, y in id_slots(floor["core"]):
        emit("    %s {%.3f %.3f}" % (wrapper, x, y))
    emit("}")
    emit("set id_cells 0")
    emit("set ::id_nets {}")
    emit("foreach inst [$block getInsts] {")
    emit("    set name [string map {\\\\ {}} [$inst getName]]")
    emit("    if {![regexp {^(u_tap\\.g_\\w+\\[\\d+\\]\\.u_bit)\\.(u_high|u_low)$} $name -> wrapper cell]} continue")
    emit("    if {![dict exists $id_slots $wrapper]} { error \"IDCODE cell $name has no slot\" }")
    emit("    lassign [dict get $id_slots $wrapper] x y")
    emit("    if {$cell eq \"u_low\"} { set x [expr {$x + %.3f}] }" % ID_TIE_WIDTH)
    emit("    set orientation \"\"")
    emit("    foreach row [$block getRows] {")
    emit("        if {[lindex [$row getOrigin] 1] == [ord::microns_to_dbu $y]} { set orientation [$row getOrient] }")
    emit("    }")
    emit("    if {$orientation eq \"\"} { error \"IDCODE cell $name: no row at y $y\" }")
    emit("    $inst setOrient $orientation")
    emit("    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]")
    emit("    $inst setPlacementStatus FIRM")
    emit("    $inst setDoNotTouch 1")
    emit("    foreach iterm [$inst getITerms] {")
    emit("        if {[$iterm isOutputSignal] && [$iterm getNet] ne \"NULL\"} {")
    emit("            [$iterm getNet] setDoNotTouch 1")
    emit("            lappend ::id_nets [[$iterm getNet] getName]")
    emit("        }")
    emit("    }")
    emit("    incr id_cells")
    emit("}")
    emit("if {$id_cells != %d} { error \"placed $id_cells IDCODE cells, expected %d\" }" % (2 * len(ID_BITS), 2 * len(ID_BITS)))
    emit("")
    emit("# Other cells stay out of the group's free sites and of one row around it, so that its M2 and M3 tracks")
    emit("# are left to the bit nets.")
    for low_x, low_y, high_x, high_y in id_keepout(id_slots(floor["core"])):
        emit("odb::dbBlockage_create $block [ord::microns_to_dbu %.3f] [ord::microns_to_dbu %.3f] [ord::microns_to_dbu %.3f] [ord::microns_to_dbu %.3f]"
             % (low_x, low_y, high_x, high_y))
    emit("")
    emit("# The bit nets keep to M2 and M3 in every build and revision, so that moving one changes no upper layer.")
    emit("# The router's own command for a net's layers is in the script that ID_NET_LAYERS_TCL names.")
    emit("source $::env(ID_NET_LAYERS_TCL)")
    emit("")
    emit("# M7 RESERVATION")
    emit("# One third of the M7 tracks is kept for the chip's north-south buses, in full-height bands over the macros.")
    emit("set m7 [$tech findLayer M7]")
    band = (die[2] - die[0]) / 3 / MACRO_COUNT
    emit("set band %.3f" % band)
    emit("foreach {name slot} $slots {")
    emit("    set centre [expr {[lindex $slot 0] + %.3f}]" % (macro_width / 2))
    emit("    odb::dbObstruction_create $block $m7 [ord::microns_to_dbu [expr {$centre - $band / 2}]] [ord::microns_to_dbu %.3f] [ord::microns_to_dbu [expr {$centre + $band / 2}]] [ord::microns_to_dbu %.3f]"
         % (die[1], die[3]))
    emit("}")
    emit("")
    if outline_pins is not None:
        emit("# PINS")
        emit("# Every signal pin stays where the released outline has it (flow/outline.tcl). place_pin marks each one")
        emit("# firm, so the pin placer of the placement stage leaves them.")
        emit(outline_pins)
        emit("set pinned 0")
        emit("foreach {name layer centre size} $outline_pins {")
        emit("    if {[$block findBTerm $name] eq \"NULL\"} { error \"outline pin $name is no port of the design\" }")
        emit("    place_pin -pin_name $name -layer $layer -location $centre -pin_size $size")
        emit("    incr pinned")
        emit("}")
        emit("foreach bterm [$block getBTerms] {")
        emit("    set net [$bterm getNet]")
        emit("    if {$net ne \"NULL\" && [$net getSigType] ne \"SIGNAL\"} continue")
        emit("    if {[$bterm getFirstPinPlacementStatus] ne \"FIRM\"} { error \"port [$bterm getName] has no pin in the outline\" }")
        emit("}")
        emit("puts \"outline: $pinned pins placed as released\"")
        return "\n".join(lines) + "\n"
    emit("# PINS")
    emit("# Requests west and responses east, below the macros; clock and reset at the centre of the south edge,")
    emit("# APB west of them, then TAP and test pins, then scan to the east.")
    emit("set_io_pin_constraint -region left:%.3f-%.3f -pin_names [get_ports req_*]" % (south + 2, low - 2))
    emit("set_io_pin_constraint -region right:%.3f-%.3f -pin_names [get_ports rsp_*]" % (south + 2, low - 2))
    emit("set_io_pin_constraint -region bottom:%.3f-%.3f -pin_names [get_ports {clk rst_n}]" % (centre - 1.5, centre + 1.5))
    emit("set_io_pin_constraint -region bottom:%.3f-%.3f -pin_names [get_ports apb_*]" % (centre - 60, centre - 3))
    emit("set_io_pin_constraint -region bottom:%.3f-%.3f -pin_names [get_ports {tap_* test_mode scan_en}]" % (centre + 3, centre + 15))
    emit("set_io_pin_constraint -region bottom:%.3f-%.3f -pin_names [get_ports {scan_in* scan_out*}]" % (centre + 15, centre + 75))
    emit("place_pins -hor_layers M4 -ver_layers M5")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("build", type=Path, help="folder for floorplan.tcl, floorplan.mk and floorplan.txt")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--outline", type=Path, help="a released outline: die, core and pins")
    args = parser.parse_args()

    libraries = sorted((args.platform / "lib" / "NLDM").glob("asap7sc7p5t_*_SS_nldm_*.lib*"))
    libraries = [path for path in libraries if "_SRAM_" not in path.name and "FAKE" not in path.name]
    areas = read_areas(libraries)
    macro_width, macro_height = read_macro_size(args.platform / "lef" / (MACRO + ".lef"))
    cells, counts = cell_area(args.netlist, areas)
    if not counts:
        raise SystemExit("no standard cells found in %s" % args.netlist)

    floor = plan(cells, macro_width, macro_height)
    outline_pins = None
    if args.outline:
        # The netlist must still fit the outline at the specification's utilization.
        die, core, outline_pins = read_outline(args.outline)
        floor = plan_outline(cells, macro_width, macro_height, die, core)
        if abs(floor["utilization"] - UTILIZATION) > 0.01:
            raise SystemExit("outline: utilization %.4f, not %.2f" % (floor["utilization"], UTILIZATION))
    args.build.mkdir(parents=True, exist_ok=True)
    (args.build / "floorplan.tcl").write_text(tcl(floor, macro_width, macro_height, outline_pins))
    (args.build / "id_cells.rst").write_text(id_table(id_slots(floor["core"])))
    die = floor["die"]
    core = floor["core"]
    (args.build / "floorplan.mk").write_text(
        "export DIE_AREA = %.3f %.3f %.3f %.3f\nexport CORE_AREA = %.3f %.3f %.3f %.3f\n" % (*die, *core))
    (args.build / "floorplan.txt").write_text(
        "standard cells %d\ncell area %.1f um2\nmacro area %.1f um2\ncore %.3f x %.3f um\ndie %.3f x %.3f um\n"
        "die aspect %.4f\nutilization %.4f\nchannel %.2f um\n"
        % (sum(counts.values()), cells, floor["macros"], core[2] - core[0], core[3] - core[1],
           die[2] - die[0], die[3] - die[1], (die[2] - die[0]) / (die[3] - die[1]), floor["utilization"], floor["channel"]))
    print((args.build / "floorplan.txt").read_text(), end="")


if __name__ == "__main__":
    main()
