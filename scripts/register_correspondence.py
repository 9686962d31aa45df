#!/usr/bin/env python3
"""Write both netlists and the miter of a register correspondence proof between two copies of the RTL, with the
clock gates turned into load enables and the registers and macros cut out."""

import argparse
import json
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_GATE_CELLS = "ICG*_ASAP7_75t_R"
CLOCK_GATE_PINS = ("CLK", "ENA", "SE", "GCLK")
MACRO = "fakeram_256x128"


def clock_gate_models(source):
    return sorted((source / "models").glob(CLOCK_GATE_CELLS + ".sv"))


def read_copy(source, parameters, work, label):
    design = json.loads((source / "design.json").read_text())
    files = []
    for name in design["files"]:
        rest = name.partition("/rtl/")[2]
        if not rest:
            raise SystemExit("%s: %s is not under rtl/" % (source, name))
        files.append(str(source / "rtl" / rest))
    models = [str(path) for path in sorted((source / "models").glob("*.sv"))]
    black_boxes = [path.stem for path in clock_gate_models(source)] + [MACRO]
    options = " ".join(["-G %s" % parameter for parameter in parameters] +
                       ["--blackboxed-module %s" % name for name in black_boxes])
    netlist = work / (label + "_read.json")

    # Plain flops only, and no merging, so that every register keeps its own cell and names
    script = "; ".join([
        "read_slang %s --top %s %s %s" % (options, design["top"], " ".join(files), " ".join(models)),
        "hierarchy -top %s" % design["top"],
        "proc",
        "flatten",
        "opt_clean",
        "memory -nomap",
        "memory_map",
        "opt_expr -mux_undef",
        "dffunmap",
        "setundef -zero",
        "opt_clean",
        "write_json %s" % netlist,
    ])
    log = work / (label + "_read.log")
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], stdout=subprocess.DEVNULL)
    if result.returncode:
        raise SystemExit("reading %s failed, see %s" % (source, log))
    module = json.loads(netlist.read_text())["modules"][design["top"]]
    return Netlist(module, black_boxes[:-1])


class Netlist:
    def __init__(self, module, clock_gates):
        self.module = module
        self.clock_gates = clock_gates
        self.cells = module["cells"]
        self.names = defaultdict(list)
        self.next_bit = 2
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.next_bit = max(self.next_bit, bit + 1)
                    if not net.get("hide_name"):
                        self.names[bit].append((name, index))
        self.added = 0

    def bits(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add(self, kind, inputs, width, parameters=None):
        output = self.bits(width)
        connections = dict(inputs, Y=output)
        directions = {port: "input" for port in inputs}
        directions["Y"] = "output"
        cell_parameters = {"%s_SIGNED" % port: 0 for port in inputs if port in ("A", "B")}
        cell_parameters.update({"%s_WIDTH" % port: len(bits) for port, bits in inputs.items() if port in ("A", "B")})
        cell_parameters["Y_WIDTH"] = width
        if kind == "$mux":
            cell_parameters = {"WIDTH": width}
        cell_parameters.update(parameters or {})
        self.added += 1
        self.cells["$correspondence$%d" % self.added] = {
            "hide_name": 1, "type": kind, "parameters": cell_parameters, "attributes": {},
            "port_directions": directions, "connections": connections}
        return output

    def both(self, first, second):
        return self.add("$and", {"A": first, "B": second}, 1)

    def port(self, name, direction, bits):
        if name in self.module["ports"]:
            raise SystemExit("port %s exists already" % name)
        if direction == "output":
            bits = self.add("$pos", {"A": bits}, len(bits))
        self.module["ports"][name] = {"direction": direction, "bits": bits}
        self.module["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {}}

    def name(self, bit):
        if isinstance(bit, str):
            return "constant " + bit
        found = sorted(self.names.get(bit, []), key=lambda alias: (alias[0].count("."), alias[0], alias[1]))
        return "%s[%d]" % found[0] if found else "net %d" % bit


def open_gates(netlist):
    """Clock root and clock gate condition of every gated clock net"""
    # The gate's latch is open while the clock is low, so at a rising edge it holds enable or test enable as
    # they were before the edge, as a flop samples its D input.
    gates = {}
    for name, cell in list(netlist.cells.items()):
        if cell["type"] in netlist.clock_gates:
            clock, enable, test_enable, gated = (cell["connections"][pin] for pin in CLOCK_GATE_PINS)
            condition = netlist.add("$or", {"A": enable, "B": test_enable}, 1)
            gates[gated[0]] = (clock[0], condition)

    def resolve(clock):
        if clock not in gates:
            return clock, None
        root, condition = resolve(gates[clock][0])
        own = gates[clock][1]
        return root, own if condition is None else netlist.both(condition, own)

    return {clock: resolve(clock) for clock in gates}


def cut(netlist):
    gated = open_gates(netlist)
    clock_uses = set()
    registers = {}
    macros = {}

    # REGISTERS
    for name, cell in list(netlist.cells.items()):
        if cell["type"] != "$dff":
            continue
        connections = cell["connections"]
        clock = connections["CLK"][0]
        root, condition = gated.get(clock, (clock, None))
        clock_uses.add(clock)
        data = connections["D"]
        if condition is not None:
            data = netlist.add("$mux", {"A": connections["Q"], "B": data, "S": condition}, len(data))
        edge = "rising" if int(str(cell["parameters"]["CLK_POLARITY"]), 2) else "falling"
        if condition is not None and edge == "falling":
            raise SystemExit("register %s takes the falling edge of a gated clock, which the proof does not model" % name)
        for bit, next_bit in zip(connections["Q"], data):
            if not isinstance(bit, int):
                raise SystemExit("register %s has a constant output" % name)
            aliases = set(netlist.names.get(bit, []))
            if not aliases:
                raise SystemExit("register bit %d of %s has no name" % (bit, name))
            registers[bit] = (aliases, next_bit, netlist.name(root), edge)
        del netlist.cells[name]

    # MACROS
    # Read data is a free input shared by both copies. A macro clock edge with ce_in low neither reads nor writes,
    # so an edge that the gate holds back counts as one with ce_in low, and address and data count only where
    # the macro takes them.
    for name, cell in list(netlist.cells.items()):
        if cell["type"] != MACRO:
            continue
        connections = cell["connections"]
        clock = connections["clk"][0]
        root, condition = gated.get(clock, (clock, None))
        clock_uses.add(clock)
        enable = connections["ce_in"]
        if condition is not None:
            enable = netlist.both(enable, condition)
        write = netlist.both(enable, connections["we_in"])
        zero = ["0"] * len(connections["wd_in"])
        macros[name] = {
            "clock": netlist.name(root),
            "read": connections["rd_out"],
            "enable": enable,
            "write": write,
            "address": netlist.add("$mux", {"A": ["0"] * len(connections["addr_in"]), "B": connections["addr_in"],
                                            "S": enable}, len(connections["addr_in"])),
            "data": netlist.add("$mux", {"A": zero, "B": connections["wd_in"], "S": write}, len(zero)),
        }
        del netlist.cells[name]

    # GATES
    for name, cell in list(netlist.cells.items()):
        if cell["type"] in netlist.clock_gates:
            del netlist.cells[name]
    for name, cell in netlist.cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input" and set(bits) & set(gated):
                raise SystemExit("a gated clock reaches %s of %s, which is not a clock pin" % (port, name))
    for name, port in netlist.module["ports"].items():
        if port["direction"] == "output" and set(port["bits"]) & set(gated):
            raise SystemExit("a gated clock reaches the output %s" % name)
    return registers, macros


def correspond(gold, gate, gold_registers, gate_registers):
    """Pairs of register bits with the same name, grouped by the name that revision C's bit is known by"""
    by_alias = {}
    for bit, (aliases, _, _, _) in gate_registers.items():
        for alias in aliases:
            by_alias[alias] = bit
    groups = defaultdict(list)
    missing = []
    matched = set()
    for bit in gold_registers:
        name, index = sorted(gold_registers[bit][0], key=lambda alias: (alias[0].count("."), alias[0], alias[1]))[0]
        if (name, index) not in by_alias:
            missing.append("%s[%d]" % (name, index))
            continue
        other = by_alias[(name, index)]
        if other in matched:
            raise SystemExit("two registers of the reference are both named %s[%d] in the other copy" % (name, index))
        matched.add(other)
        groups[name].append((index, bit, other))
    extra = [gate.name(bit) for bit in gate_registers if bit not in matched]
    for label, names in (("without a register of that name in the other copy", missing),
                         ("without a register of that name in the reference", extra)):
        if names:
            print("%d register bits %s: %s" % (len(names), label, " ".join(sorted(names)[:40])), file=sys.stderr)
    if missing or extra:
        raise SystemExit("the registers do not correspond by name")
    return {name: sorted(bits) for name, bits in groups.items()}


def idcode(netlist):
    if "u_tap.idcode" not in netlist.module["netnames"]:
        return None
    bits = netlist.module["netnames"]["u_tap.idcode"]["bits"]
    if not all(bit in ("0", "1") for bit in bits):
        return None
    return int("".join(reversed(bits)), 2)


def write_netlist(netlist, module_name, path):
    json.dump({"creator": "register_correspondence.py", "modules": {module_name: netlist.module}}, open(path, "w"))


def write_miter(gold, path):
    lines = ["module \\miter"]
    inputs = [(name, port) for name, port in gold.module["ports"].items() if port["direction"] == "input"]
    outputs = [(name, port) for name, port in gold.module["ports"].items() if port["direction"] == "output"]
    for number, (name, port) in enumerate(inputs):
        lines.append("  wire width %d input %d \\%s" % (len(port["bits"]), number + 1, name))
    for name, port in outputs:
        for side in ("gold", "gate"):
            lines.append("  wire width %d \\%s.%s" % (len(port["bits"]), side, name))
        lines.append("  wire \\equal.%s" % name)
    for side in ("gold", "gate"):
        lines.append("  cell \\%s \\%s" % (side, side))
        lines += ["    connect \\%s \\%s" % (name, name) for name, _ in inputs]
        lines += ["    connect \\%s \\%s.%s" % (name, side, name) for name, _ in outputs]
        lines.append("  end")
    for name, port in outputs:
        width = len(port["bits"])
        lines += [
            "  cell $eq \\compare.%s" % name,
            "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
            "    parameter \\A_WIDTH %d" % width, "    parameter \\B_WIDTH %d" % width, "    parameter \\Y_WIDTH 1",
            "    connect \\A \\gold.%s" % name, "    connect \\B \\gate.%s" % name, "    connect \\Y \\equal.%s" % name,
            "  end",
            "  attribute \\src \"%s\"" % name,
            "  cell $assert \\%s" % name,
            "    connect \\A \\equal.%s" % name, "    connect \\EN 1'1",
            "  end",
        ]
    lines.append("end")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", type=Path, required=True, help="copy of the reference revision's sources")
    parser.add_argument("--reference-parameter", action="append", default=[],
                        help="NAME=VALUE for the reference's top, the only difference the proof allows")
    parser.add_argument("--revision", type=Path, required=True, help="copy of the revision's sources")
    parser.add_argument("--idcode", type=lambda text: int(text, 0), required=True,
                        help="IDCODE that both copies must give after the reference's parameters are set")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # Clock gate cells and the macro are black boxes here, so their models must be those the proof stands for: every
    # clock gate cell the latch and AND of the reference's first one, and the macro the reference's
    def body(path):
        text = path.read_text()
        return text[text.index("module ") + len("module " + path.stem):]

    reference_gates = clock_gate_models(args.reference)
    if not reference_gates:
        raise SystemExit("%s holds no clock gate model" % args.reference)
    for path in clock_gate_models(args.reference) + clock_gate_models(args.revision):
        if body(path) != body(reference_gates[0]):
            raise SystemExit("%s is not modelled as %s is" % (path, reference_gates[0]))
    macro = Path("models") / (MACRO + ".sv")
    if (args.reference / macro).read_bytes() != (args.revision / macro).read_bytes():
        raise SystemExit("%s differs between the copies" % macro)

    gold = read_copy(args.reference, args.reference_parameter, args.out, "gold")
    gate = read_copy(args.revision, [], args.out, "gate")
    for label, netlist in (("reference", gold), ("revision", gate)):
        value = idcode(netlist)
        if value != args.idcode:
            raise SystemExit("the %s's IDCODE is %s, not 0x%08x" % (label, value if value is None else "0x%08x" % value,
                                                                   args.idcode))

    gold_ports = {name: (port["direction"], len(port["bits"])) for name, port in gold.module["ports"].items()}
    gate_ports = {name: (port["direction"], len(port["bits"])) for name, port in gate.module["ports"].items()}
    if gold_ports != gate_ports:
        raise SystemExit("the ports differ: %s" % sorted(set(gold_ports.items()) ^ set(gate_ports.items())))

    gold_registers, gold_macros = cut(gold)
    gate_registers, gate_macros = cut(gate)
    groups = correspond(gold, gate, gold_registers, gate_registers)
    if sorted(gold_macros) != sorted(gate_macros):
        raise SystemExit("the macros differ: %s and %s" % (sorted(gold_macros), sorted(gate_macros)))

    # CLOCKS
    differing = []
    for name, bits in groups.items():
        for index, gold_bit, gate_bit in bits:
            if gold_registers[gold_bit][2:] != gate_registers[gate_bit][2:]:
                differing.append("%s[%d] (%s against %s)" % (name, index, " ".join(gold_registers[gold_bit][2:]),
                                                             " ".join(gate_registers[gate_bit][2:])))
    for name in gold_macros:
        if gold_macros[name]["clock"] != gate_macros[name]["clock"]:
            differing.append("macro %s" % name)
    if differing:
        raise SystemExit("clock root or edge differs: %s" % " ".join(differing[:40]))

    # CUT PORTS
    for netlist, registers, macros, side in ((gold, gold_registers, gold_macros, 1), (gate, gate_registers, gate_macros, 2)):
        for name, bits in sorted(groups.items()):
            own = [entry[side] for entry in bits]
            netlist.port("state:" + name, "input", own)
            netlist.port("next:" + name, "output", [registers[bit][1] for bit in own])
        for name, macro in sorted(macros.items()):
            netlist.port("read:" + name, "input", macro["read"])
            for pin in ("enable", "write", "address", "data"):
                netlist.port("%s:%s" % (pin, name), "output", macro[pin])

    write_netlist(gold, "gold", args.out / "gold.json")
    write_netlist(gate, "gate", args.out / "gate.json")
    write_miter(gold, args.out / "miter.il")
    with open(args.out / "registers.txt", "w") as listing:
        for name, bits in sorted(groups.items()):
            listing.write("%s %d %s\n" % (name, len(bits), " ".join(gold_registers[bits[0][1]][2:])))
    print("%d register bits in %d registers, %d macros, %d ports compared" % (
        sum(len(bits) for bits in groups.values()), len(groups), len(gold_macros),
        sum(1 for port in gold.module["ports"].values() if port["direction"] == "output")))


if __name__ == "__main__":
    main()
