#!/usr/bin/env python3
"""Size, depth, start points and adder grouping of the logic cone in front of registers of gate netlists."""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK"}
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "fakeram")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell_type, name, body = match.groups()
        if cell_type in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        cells[name.lstrip("\\")] = (cell_type, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name.lstrip("\\")
    assigns = dict(re.findall(r"assign\s+(\S+)\s*=\s*(\S+);", text))
    if not cells:
        sys.exit(f"{path}: no cell instances read")
    return cells, drivers, assigns


def cone(netlist, register):
    cells, drivers, assigns = netlist
    levels = {}
    leaves = {}
    adders = []

    # Depth in cells, and the start points (registers or ports) behind each cell
    def walk(net):
        while net in assigns:
            net = assigns[net]
        name = drivers.get(net)
        if name is None:
            return 0, frozenset([net])
        cell_type, pins = cells[name]
        if cell_type.startswith(SEQUENTIAL):
            return 0, frozenset([re.sub(r"\$_DFF_\w+$", "", name)])
        if name not in levels:
            levels[name] = 0
            leaves[name] = frozenset()
            inputs = [walk(n) for p, n in pins.items() if p not in OUTPUT_PINS]
            levels[name] = 1 + max([level for level, _ in inputs] or [0])
            leaves[name] = frozenset().union(*[starts for _, starts in inputs])
            if cell_type.startswith("FA"):
                adders.append(leaves[name])
        return levels[name], leaves[name]

    depth, starts = walk(cells[register][1]["D"])
    kinds = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", cells[name][0]) for name in levels)
    return len(levels), depth, starts, kinds, adders


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--register", action="append", required=True, help="register name without the cell ending")
    args = parser.parse_args()

    netlists = {path: read_netlist(path) for path in args.netlists}
    for register in args.register:
        first = None
        for path, netlist in netlists.items():
            found = [name for name in netlist[0] if re.sub(r"\$_DFF_\w+$", "", name) == register]
            if len(found) != 1:
                sys.exit(f"{path}: {len(found)} flops named {register}")
            size, depth, starts, kinds, adders = cone(netlist, found[0])
            if first is None:
                first = (starts, set(adders))
                compared = ""
            else:
                same_starts = "same" if starts == first[0] else "other"
                grouped = sum(1 for adder in adders if adder in first[1])
                compared = f"\t{same_starts} starts, {grouped} adders grouped as in the first"
            top = ", ".join(f"{kind} {count}" for kind, count in kinds.most_common(5))
            print(f"{register}\t{path}\tcells {size}\tdepth {depth}\tstarts {len(starts)}\tfull adders {len(adders)}{compared}\t{top}")


if __name__ == "__main__":
    main()
