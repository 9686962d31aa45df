#!/usr/bin/env python3
"""Find, in a routed netlist, the nets that revision C's clearing reads are joined to, and write the ECO's plan.

The counters' next-state logic shares one zeroing net tree (core reset or counter_clear) across all seven
counters, so each counter's pins on that tree are listed for the ECO to move onto the counter's own zeroing net.
Bit 0 restarts from the increment, so the net that carries each counter's increment is found by simulating the
netlist with random values: it is the net, outside the counter's own state, that equals bit 0's next value
XOR its present value while the counter is neither zeroed nor saturated.
"""

import argparse
import gzip
import itertools
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "CO", "S"}
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ICG", "fakeram")
SAMPLES = 1024
MASK = (1 << SAMPLES) - 1
COUNTERS = 7
WIDTH = 32
COUNTER = re.compile(r"u_regfile\.g_counter\[(\d)\]\.u_counter\.value\[(\d+)\]")


def read_functions(files):
    functions = {}
    for path in files:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    code = compile("(%s) & MASK" % expression, text, "eval")
    return lambda v: eval(code, {"MASK": MASK}, {"v": v})


def read_netlist(path):
    text = Path(path).read_text()
    cells = {}
    driver = {}
    loads = defaultdict(list)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUTS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, driver, loads


class Netlist:
    def __init__(self, netlist, liberty):
        self.cells, self.driver, self.loads = read_netlist(netlist)
        self.functions = read_functions(liberty)
        self.compiled = {}
        self.leaf_memo = {}

    def master(self, name):
        return self.cells[name][0]

    def plain(self, name):
        return name.lstrip("\\")

    def is_sequential(self, name):
        return self.master(name).startswith(SEQUENTIAL)

    def is_buffer(self, name):
        return self.master(name).startswith(("BUF", "INV")) and not self.plain(name).startswith("hold")

    def output(self, name):
        return [net for pin, net in self.cells[name][1].items() if pin in OUTPUTS and net]

    def inputs(self, name):
        return [(pin, net) for pin, net in self.cells[name][1].items() if pin not in OUTPUTS and net]

    def leaves(self, net):
        """Flops, ports and ties that a net's value is computed from."""
        if net in self.leaf_memo:
            return self.leaf_memo[net]
        stack, seen, found = [net], set(), set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None or self.is_sequential(source[0]) or self.master(source[0]).startswith("TIE"):
                found.add(source[0] if source else "port:" + current)
                continue
            stack.extend(net for _, net in self.inputs(source[0]))
        self.leaf_memo[net] = frozenset(found)
        return self.leaf_memo[net]

    def evaluate(self, net, leaf_values, memo):
        if net in memo:
            return memo[net]
        source = self.driver.get(net)
        if source is None:
            value = leaf_values.get("port:" + net)
        else:
            name, pin = source
            master = self.master(name)
            if master.startswith("TIEHI"):
                value = MASK
            elif master.startswith("TIELO"):
                value = 0
            elif self.is_sequential(name):
                value = leaf_values.get(name)
            else:
                key = (master, pin)
                if key not in self.compiled:
                    self.compiled[key] = compile_function(self.functions[master][pin])
                values = {p: self.evaluate(n, leaf_values, memo) for p, n in self.inputs(name)}
                value = self.compiled[key](values)
        if value is None:
            value = random.getrandbits(SAMPLES)
            leaf_values["port:" + net if source is None else source[0]] = value
        memo[net] = value
        return value

    def forward_flops(self, name, memo):
        if name in memo:
            return memo[name]
        memo[name] = set()
        if self.is_sequential(name):
            memo[name] = {name}
            return memo[name]
        found = set()
        for net in self.output(name):
            for load, _ in self.loads.get(net, []):
                found |= self.forward_flops(load, memo)
        memo[name] = found
        return found


def find_flop(netlist, pattern):
    found = [name for name in netlist.cells if re.search(pattern, netlist.plain(name)) and netlist.is_sequential(name)]
    if len(found) != 1:
        raise SystemExit("flop %s: %d matches" % (pattern, len(found)))
    return found[0]


def qn(netlist, flop):
    net = netlist.cells[flop][1].get("QN")
    if not net:
        raise SystemExit("flop %s has no QN net" % flop)
    return net


def tree_of(netlist, root):
    """Nets reached from root through buffers and inverters, with their polarity against root."""
    tree = {root: 0}
    stack = [root]
    while stack:
        net = stack.pop()
        for load, _ in netlist.loads.get(net, []):
            if netlist.is_buffer(load):
                for out in netlist.output(load):
                    tree[out] = tree[net] ^ netlist.master(load).startswith("INV")
                    stack.append(out)
    return tree


FRONTIER_LIMIT = 10

# Cells that may compute an increment from the nets that cut bit 0's fan-in, with their functions
INCREMENT_CELLS = [
    ("INVx1_ASAP7_75t_R", ["A"], lambda a: 1 - a),
    ("AND2x2_ASAP7_75t_R", ["A", "B"], lambda a, b: a & b),
    ("OR2x2_ASAP7_75t_R", ["A", "B"], lambda a, b: a | b),
    ("NOR2x1_ASAP7_75t_R", ["A", "B"], lambda a, b: 1 - (a | b)),
    ("NAND2x1_ASAP7_75t_R", ["A", "B"], lambda a, b: 1 - (a & b)),
    ("AND3x1_ASAP7_75t_R", ["A", "B", "C"], lambda a, b, c: a & b & c),
    ("OR3x1_ASAP7_75t_R", ["A", "B", "C"], lambda a, b, c: a | b | c),
    ("NOR3x1_ASAP7_75t_R", ["A", "B", "C"], lambda a, b, c: 1 - (a | b | c)),
    ("AO21x1_ASAP7_75t_R", ["A1", "A2", "B"], lambda a, b, c: (a & b) | c),
    ("AOI21x1_ASAP7_75t_R", ["A1", "A2", "B"], lambda a, b, c: 1 - ((a & b) | c)),
    ("OA21x2_ASAP7_75t_R", ["A1", "A2", "B"], lambda a, b, c: (a | b) & c),
    ("OAI21x1_ASAP7_75t_R", ["A1", "A2", "B"], lambda a, b, c: 1 - ((a | b) & c)),
]


def column(position):
    """The value of the frontier's net at position in every row of the table, repeated to fill the samples."""
    period = 1 << (position + 1)
    block = ((1 << period) - 1) ^ ((1 << (period // 2)) - 1)
    value = 0
    for start in range(0, SAMPLES, period):
        value |= block << start
    return value & MASK


def counter_states():
    """Counts below saturation: zero, each single bit, all ones but one bit, and a few at random."""
    states = [0] + [1 << bit for bit in range(WIDTH)] + [0xFFFFFFFF ^ (1 << bit) for bit in range(WIDTH)]
    states += [random.getrandbits(WIDTH) for _ in range(16)]
    return [state for state in states if state != 0xFFFFFFFF]


def match_increment(table, frontier):
    rows = 1 << len(frontier)
    value = lambda row: (table >> row) & 1
    support = [position for position in range(len(frontier))
               if any(value(row) != value(row ^ (1 << position)) for row in range(rows))]
    if len(support) == 1 and all(value(row) == (row >> support[0]) & 1 for row in range(rows)):
        return {"net": frontier[support[0]]}
    for master, pins, function in INCREMENT_CELLS:
        if len(pins) != len(support):
            continue
        for order in itertools.permutations(support):
            if all(value(row) == function(*[(row >> position) & 1 for position in order]) for row in range(rows)):
                return {"cell": master, "pins": {pin: frontier[position] for pin, position in zip(pins, order)}}
    return None


def tcl(value):
    """A Tcl dict or list of braced words."""
    if isinstance(value, dict):
        return "{" + " ".join("%s %s" % (tcl(str(key)), tcl(item)) for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if "{" in text or "}" in text or "\\" in text:
        raise SystemExit("name %r can't be written as a braced Tcl word" % text)
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)
    netlist = Netlist(args.netlist, args.liberty)

    # COUNTER FLOPS
    flops = defaultdict(dict)
    for name in netlist.cells:
        match = COUNTER.search(netlist.plain(name))
        if match and netlist.is_sequential(name):
            flops[int(match.group(1))][int(match.group(2))] = name
    if sorted(flops) != list(range(COUNTERS)) or any(sorted(bits) != list(range(WIDTH)) for bits in flops.values()):
        raise SystemExit("counter flops found: %s" % {k: len(v) for k, v in flops.items()})
    clear_flop = find_flop(netlist, r"^u_regfile\.counter_clear\$")
    reset_flop = find_flop(netlist, r"^u_reset_sync\.rst\$")

    # ZEROING TREE
    # Its roots are the gates, not buffers or inverters, whose inputs are counter_clear and the core reset
    # through buffers and inverters alone. The layout may copy the root gate, and a root may give the zeroing
    # condition or its complement, so every polarity is taken against counter_clear or reset.
    clear_nets = tree_of(netlist, qn(netlist, clear_flop))
    reset_nets = tree_of(netlist, qn(netlist, reset_flop))
    roots = set()
    for net in clear_nets:
        for load, _ in netlist.loads.get(net, []):
            if netlist.is_buffer(load) or netlist.is_sequential(load):
                continue
            inputs = [n for _, n in netlist.inputs(load)]
            if len(inputs) == 2 and any(n in reset_nets for n in inputs):
                roots.update(netlist.output(load))
    if not roots:
        raise SystemExit("no zeroing root found")
    roots = sorted(roots)

    leaf_values = {}
    memo = {}
    clear = ~netlist.evaluate(qn(netlist, clear_flop), leaf_values, memo) & MASK
    reset = ~netlist.evaluate(qn(netlist, reset_flop), leaf_values, memo) & MASK
    either = clear | reset
    tree = {}
    for root in roots:
        root_value = netlist.evaluate(root, leaf_values, memo)
        if root_value not in (either, ~either & MASK):
            raise SystemExit("zeroing root %s is neither counter_clear or reset nor its complement" % root)
        inverted = root_value != either
        tree.update({net: polarity ^ inverted for net, polarity in tree_of(netlist, root).items()})
    root = " ".join(roots)
    for net, polarity in tree.items():
        expected = either ^ (MASK if polarity else 0)
        if netlist.evaluate(net, leaf_values, memo) != expected:
            raise SystemExit("zeroing tree net %s is not %scounter_clear or reset" % (net, "not " if polarity else ""))

    # PINS ON THE TREES, BY COUNTER
    # A counter's logic may also take counter_clear or the core reset apart from the shared tree. Each such pin
    # that reaches one counter's flops alone moves too: the counter's next value is 0 whenever either is 1, so
    # giving all those pins the zeroing condition with the strobe keeps every other case.
    owner_of = {}
    for index, bits in flops.items():
        for name in bits.values():
            owner_of[name] = index
    forward = {}
    pins = defaultdict(list)
    for net, polarity in tree.items():
        for load, pin in netlist.loads.get(net, []):
            if netlist.is_buffer(load):
                continue
            owners = {owner_of.get(flop, "other") for flop in netlist.forward_flops(load, forward)}
            if len(owners) != 1 or "other" in owners:
                raise SystemExit("zeroing pin %s/%s reaches %s" % (load, pin, sorted(map(str, owners))))
            pins[owners.pop()].append({"cell": netlist.plain(load), "pin": pin, "net": net, "polarity": polarity})
    root_gates = {netlist.driver[name][0] for name in roots}
    for source in (clear_nets, reset_nets):
        for net, polarity in source.items():
            for load, pin in netlist.loads.get(net, []):
                if netlist.is_buffer(load) or netlist.is_sequential(load) or load in root_gates:
                    continue
                owners = {owner_of.get(flop, "other") for flop in netlist.forward_flops(load, forward)}
                counters_reached = owners - {"other"}
                if not counters_reached:
                    continue
                if len(owners) != 1:
                    raise SystemExit("pin %s/%s of counter_clear or reset reaches %s" % (load, pin, sorted(map(str, owners))))
                # These trees start at the flops' QN, so a net of polarity 0 is the complement of its flop.
                pins[owners.pop()].append({"cell": netlist.plain(load), "pin": pin, "net": net, "polarity": polarity ^ 1})

    # INCREMENTS
    # With the counter neither zeroed nor saturated, bit 0's next value is its present value XOR the increment.
    # Bit 0's fan-in is cut at the nets that neither the counter's own flops nor the zeroing flops reach, and the
    # toggle is tabulated over every value of those nets, for several states of the counter. The increment is
    # then one of those nets, or one small gate over them.
    counters = []
    for index in range(COUNTERS):
        bit0 = flops[index][0]
        own = set(flops[index].values()) | {clear_flop, reset_flop}
        frontier = []
        stack, seen = [netlist.cells[bit0][1]["D"]], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = netlist.driver.get(net)
            if not netlist.leaves(net) & own:
                frontier.append(net)
                continue
            if source is None or netlist.is_sequential(source[0]):
                continue
            stack.extend(n for _, n in netlist.inputs(source[0]))
        frontier.sort()
        if len(frontier) > FRONTIER_LIMIT:
            raise SystemExit("counter %d: %d nets cut bit 0's fan-in, more than %d" % (index, len(frontier), FRONTIER_LIMIT))

        # A net that the synthesis or the layout duplicated, equal to another of the frontier or its complement
        # on random values of their leaves, takes that net's column, so the table runs over independent nets.
        probe_leaves, probe_memo = {}, {}
        probe = {net: netlist.evaluate(net, probe_leaves, probe_memo) for net in frontier}
        copies = {}
        independent = []
        for net in frontier:
            for other in independent:
                if probe[net] in (probe[other], ~probe[other] & MASK):
                    copies[net] = (other, probe[net] != probe[other])
                    break
            else:
                independent.append(net)
        frontier = independent
        columns = {net: column(position) for position, net in enumerate(frontier)}
        for net, (other, inverted) in copies.items():
            columns[net] = columns[other] ^ (MASK if inverted else 0)

        tables = set()
        for state in counter_states():
            leaf_values = {flops[index][bit]: (0 if (state >> bit) & 1 else MASK) for bit in range(WIDTH)}
            leaf_values[clear_flop] = MASK
            leaf_values[reset_flop] = MASK
            memo = dict(columns)
            present = MASK if state & 1 else 0
            toggle = netlist.evaluate(netlist.cells[bit0][1]["D"], leaf_values, memo) ^ present
            tables.add(toggle & ((1 << (1 << len(frontier))) - 1))
        if len(tables) != 1:
            raise SystemExit("counter %d: bit 0's toggle depends on the count below saturation" % index)
        table = tables.pop()
        increment = match_increment(table, frontier)
        if increment is None:
            raise SystemExit("counter %d: no net or small gate gives the increment over %s" % (index, frontier))
        counters.append({"index": index, "bit0": netlist.plain(bit0), "increment": increment, "zero_pins": pins[index]})
        print("counter %d: %d zeroing pins (%d of polarity 1), increment %s" % (
            index, len(pins[index]), sum(p["polarity"] for p in pins[index]),
            increment["net"] if "net" in increment else "%s %s" % (increment["cell"], increment["pins"])))

    # ADDRESS AND ACCESS FLOPS
    access = {"req_seen": netlist.plain(find_flop(netlist, r"^u_apb_core\.u_req_sync\.q\$")),
              "ack": netlist.plain(find_flop(netlist, r"^u_apb_core\.cmd_ack\$")),
              "write": netlist.plain(find_flop(netlist, r"^u_apb_if\.cmd_write\$"))}
    for bit in range(2, 12):
        access["addr%d" % bit] = netlist.plain(find_flop(netlist, r"^u_apb_if\.cmd_addr\[%d\]\$" % bit))

    # Loads of address bit 6 that the regfile's decode reads. The flop's own hold loop and scan stay.
    address6 = find_flop(netlist, r"^u_apb_if\.cmd_addr\[6\]\$")
    address6_loads = []
    for load, pin in netlist.loads.get(qn(netlist, address6), []):
        reached = netlist.forward_flops(load, forward)
        apb_side = {flop for flop in reached if netlist.plain(flop).startswith("u_apb_if.")}
        if pin == "SI" or (reached and reached <= apb_side):
            continue
        if apb_side:
            raise SystemExit("address bit 6 load %s/%s reaches both sides: %s" % (load, pin, sorted(apb_side)))
        address6_loads.append({"cell": netlist.plain(load), "pin": pin})

    plan = {"netlist": str(args.netlist), "zero_root": root, "tree": {n: p for n, p in tree.items()},
            "counters": counters, "access": access, "address6_loads": address6_loads}
    Path(args.out).write_text("# Written by scripts/counter_eco_plan.py from %s\nset ::plan %s\n" % (args.netlist, tcl(plan)))
    print("zeroing tree: root %s, %d nets; address bit 6: %d loads moved" % (root, len(tree), len(address6_loads)))


if __name__ == "__main__":
    main()
