#!/usr/bin/env python3
"""Power of the final netlist by group, unit and threshold voltage, and the state of its clock gating."""
import argparse
import gzip
import json
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402

CLOCK_PORTS = ("clk", "apb_pclk", "tap_tck")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
PASS_CELLS = ("BUF", "HB", "INV", "CKINV")
REGISTER_CELLS = ("SDF", "DFF", "DLL", "DHL")

# Registers hold their unit in their names. Synthesis names most other cells by number, so these are given the
# unit of the nearest register, gate enable, macro pin or output port that they feed.
UNITS = [
    (r"u_pipeline\.u_input\.g_hash_key", "hash units"),
    (r"u_pipeline\.u_s1\.data_out\[([0-9]|[12][0-9]|3[01])\]", "hash units"),
    (r"u_pipeline\.g_hash", "hash units"),
    (r"u_pipeline\.u_input", "input stage"),
    (r"u_pipeline\.(u_s1|u_s3|u_issue)", "stage registers and issue"),
    (r"u_pipeline\.(u_way0|g_way|g_channel_key)", "way comparators"),
    (r"u_pipeline\.u_window", "window"),
    (r"u_pipeline\.u_resolve", "resolve"),
    (r"u_pipeline\.u_walker", "chain walker"),
    (r"u_pipeline\.u_free_bitmap", "free bitmap"),
    (r"u_pipeline\.u_response", "response"),
    (r"u_pipeline\.", "pipeline control"),
    (r"u_regfile\.", "register file and counters"),
    (r"u_apb_(if|core)\.", "APB interface"),
    (r"(u_maint\.u_bist_ctrl|u_maint\.bist_|bist_running_q)", "BIST"),
    (r"u_maint\.", "clear and indirect access"),
    (r"u_(table\d_way\d|chain)\.u_ram$", "macros"),
    (r"u_(table\d_way\d|chain)\.", "memory wrappers"),
    (r"(u_tap\.|u_bist_event\.|u_scan_event\.)", "TAP"),
    (r"(scan_lockup|port_buffer_scan_in|scan_out_buffer)", "scan and test"),
    (r"u_reset_sync\.", "reset synchronizers"),
    (r"(scan_cg_force|scan_req_hold)", "TAP"),
]
PORT_UNITS = [("rsp_", "response"), ("req_ready", "input stage"), ("apb_", "APB interface"), ("tap_", "TAP"),
              ("scan_out", "scan and test")]
SCAN_PINS = {"SI", "SE"}

# Gating candidates: clocked in at least this share of cycles, with the output changing in at most this share
CANDIDATE_CLOCKED = 0.9
CANDIDATE_CHANGES = 0.02
GATE_GROUP = 32
# A low-Vt cell is counted for a swap to its RVT twin only with this much setup slack (ps) at its output
VT_SWAP_SLACK_PS = 50.0


def unit_of(name):
    name = clean(name)
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def vt_of(master):
    match = gate_netlist.VT_SUFFIX.search(master)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)] if match else "macro"


def kind_of(instance):
    cell = instance.cell
    if instance.master == gate_netlist.MACRO:
        return "macro"
    if cell.startswith("ICG"):
        return "gate"
    if cell.startswith(REGISTER_CELLS):
        return "register"
    return "logic"


def read_report(path):
    """The power report's instance list. Its names escape brackets and dollars, which JSON does not allow."""
    if not Path(path).is_file() or not Path(path).stat().st_size:
        raise SystemExit(f"{path}: missing or empty")
    text = re.sub(r"\\([^\"\\/bfnrtu])", r"\1", Path(path).read_text())
    table = {}
    for entry in json.loads(text):
        table[entry["name"]] = entry
    if not table:
        raise SystemExit(f"{path}: no instances")
    return table


def read_pins(path):
    pins = {}
    with open(path) as file:
        next(file)
        for line in file:
            name, density, duty = line.rstrip("\n").split("\t")
            pins[name.replace("\\", "")] = (float(density), float(duty))
    return pins


def clock_network(netlist):
    """Buffers, inverters and gates of the clock trees, and the clock, gate and sink of each clock pin."""
    tree = {}
    sink_gate = {}
    sink_clock = {}
    for port in CLOCK_PORTS:
        pending = deque([(port, None)])
        seen = set()
        while pending:
            net, gate = pending.popleft()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in netlist.connections.get(net, []):
                cell = instance.cell
                if cell.startswith(PASS_CELLS) and pin == "A":
                    tree[instance.name] = (port, gate)
                    pending.append((instance.pins["Y"], gate))
                elif cell.startswith("ICG") and pin == "CLK":
                    tree[instance.name] = (port, gate)
                    pending.append((instance.pins["GCLK"], instance.name))
                elif pin == "CLK" or (instance.master == gate_netlist.MACRO and pin == "clk"):
                    sink_gate[instance.name] = gate
                    sink_clock[instance.name] = port
    return tree, sink_gate, sink_clock


def assign_units(netlist, tree):
    """Units of the cells without one, from the nearest endpoint that they feed, functional endpoints first."""
    unit = {}
    driver = {}
    for instance in netlist.instances:
        named = unit_of(instance.name)
        if named and kind_of(instance) != "logic":
            unit[instance.name] = named
        elif named:
            unit[instance.name] = named
        for pin, net in instance.pins.items():
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                for bit in net.strip("{}").split(","):
                    driver[bit.strip()] = instance
    instances = {instance.name: instance for instance in netlist.instances}
    for name in tree:
        if kind_of(instances[name]) != "gate":
            unit[name] = "clock tree"

    outputs = re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", netlist.text, re.MULTILINE)
    port_nets = []
    for high, low, name in outputs:
        bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        for prefix, port_unit in PORT_UNITS:
            if name.startswith(prefix):
                port_nets += [(bit, port_unit) for bit in bits]
                break

    functional = []
    scan = []
    for instance in netlist.instances:
        kind = kind_of(instance)
        if kind == "logic":
            continue
        target = "memory wrappers" if kind == "macro" else unit.get(instance.name, "unassigned")
        for pin, net in instance.pins.items():
            if pin in OUTPUT_PINS or pin.startswith("rd_out") or pin in ("CLK", "clk"):
                continue
            nets = [bit.strip() for bit in net.strip("{}").split(",")]
            if pin in SCAN_PINS:
                scan += [(bit, "scan and test") for bit in nets]
            elif kind == "gate" and pin != "ENA":
                continue
            else:
                functional += [(bit, target) for bit in nets]
    scan += [item for item in port_nets if item[1] == "scan and test"]
    functional += [item for item in port_nets if item[1] != "scan and test"]

    for endpoints in (functional, scan):
        pending = deque(endpoints)
        seen = set()
        while pending:
            net, target = pending.popleft()
            if net in seen:
                continue
            seen.add(net)
            instance = driver.get(net)
            if instance is None or kind_of(instance) != "logic" or instance.name in tree:
                continue
            if instance.name not in unit:
                unit[instance.name] = target
            elif unit[instance.name] != target:
                continue
            for pin, input_net in instance.pins.items():
                if pin not in OUTPUT_PINS:
                    pending.append((input_net, target))
    for instance in netlist.instances:
        unit.setdefault(instance.name, "unassigned")
    return unit


def library_leakage(paths):
    """Mean of each cell's state-dependent leakage, since the kit gives no cell_leakage_power."""
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            chunks = re.split(r"\n\s*cell\s*\(", file.read())
        for chunk in chunks[1:]:
            name = chunk.split(")", 1)[0].strip().strip('"')
            values = [float(value) for value in
                      re.findall(r"leakage_power\s*\(\s*\)\s*\{[^}]*?value\s*:\s*\"?([0-9.eE+-]+)", chunk)]
            if values:
                leakage[name] = sum(values) / len(values)
    if not leakage:
        raise SystemExit("no cell leakage in the libraries")
    return leakage


def vt_recovery(path, power, leakage):
    """Leakage saved by swapping each low-Vt cell with enough slack to its RVT twin."""
    recovery = {"LVT": [0, 0, 0.0], "SLVT": [0, 0, 0.0]}
    with open(path) as file:
        next(file)
        for line in file:
            name, cell, slack = line.rstrip("\n").split("\t")
            name = name.replace("\\", "")
            vt = vt_of(cell)
            twin = gate_netlist.VT_SUFFIX.sub("_ASAP7_75t_R", cell)
            if cell not in leakage or twin not in leakage:
                raise SystemExit(f"no leakage for {cell} or {twin} in the libraries")
            recovery[vt][0] += 1
            if slack != "INF" and float(slack) < VT_SWAP_SLACK_PS:
                continue
            recovery[vt][1] += 1
            recovery[vt][2] += power[name]["leakage"] * (1.0 - leakage[twin] / leakage[cell])
    if not recovery["LVT"][0] + recovery["SLVT"][0]:
        raise SystemExit(f"{path}: no low-Vt cells")
    return {vt: {"cells": cells, "with_slack": eligible, "saving_mw": milliwatts(watts)}
            for vt, (cells, eligible, watts) in recovery.items()}


def clean(name):
    """An instance name as the power reports give it, without the netlist's escape."""
    return name.lstrip("\\").rstrip()


def milliwatts(watts):
    return round(watts * 1000.0, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True, help="folder of the power run: instances.json, clock_pins.json, pins.tsv")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--reference", help="sign-off's report.json for this configuration")
    parser.add_argument("--tolerance-pct", type=float, default=0.5)
    parser.add_argument("--macro-mw", action="append", default=[], metavar="MASTER=MW",
                        help="power that the sign-off configuration adds to each macro of a master (macro_mw)")
    parser.add_argument("--slack", help="worst setup slack of each low-Vt cell, from flow/power_slack.tcl")
    parser.add_argument("--libs", nargs="*", default=[], help="the typical corner's Liberty files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.power)
    netlist = gate_netlist.Netlist(args.netlist)
    by_name = {clean(instance.name): instance for instance in netlist.instances}
    power = read_report(folder / "instances.json")
    clock_pins = read_report(folder / "clock_pins.json")
    pins = read_pins(folder / "pins.tsv")
    clock_hz = 1e9 / args.period_ns

    missing = [name for name in by_name if name not in power]
    if missing:
        raise SystemExit(f"{len(missing)} netlist instances have no power, the first {missing[0]}")
    extra = [name for name, entry in power.items() if name not in by_name and entry["total"] > 0.0]
    if extra:
        raise SystemExit(f"{len(extra)} powered instances are not in the netlist, the first {extra[0]}")

    tree_raw, sink_gate_raw, sink_clock_raw = clock_network(netlist)
    tree = {clean(name): value for name, value in tree_raw.items()}
    sink_gate = {clean(name): clean(gate) if gate else None for name, gate in sink_gate_raw.items()}
    sink_clock = {clean(name): port for name, port in sink_clock_raw.items()}
    unit = {clean(name): value for name, value in assign_units(netlist, tree_raw).items()}

    # GROUPS
    groups = defaultdict(lambda: [0.0, 0.0, 0.0])
    units = defaultdict(lambda: defaultdict(float))
    unit_cells = defaultdict(int)
    vt_leakage = defaultdict(float)
    vt_cells = defaultdict(int)
    for name, instance in by_name.items():
        entry = power[name]
        internal, switching, leakage = entry["internal"], entry["switching"], entry["leakage"]
        kind = kind_of(instance)
        owner = unit[name]
        unit_cells[owner] += 1
        vt_leakage[vt_of(instance.master)] += leakage
        vt_cells[vt_of(instance.master)] += 1
        if kind == "macro":
            group = "macros"
        elif name in tree:
            group = "clock gates" if kind == "gate" else "clock buffers and inverters"
        elif kind == "gate":
            group = "clock gates"
        elif kind == "register":
            clock_pin = clock_pins[name]["internal"] if name in clock_pins else None
            if clock_pin is None:
                raise SystemExit(f"register {name} has no clock pin power")
            groups["register clock pins"][0] += clock_pin
            units[owner]["clock"] += clock_pin
            internal -= clock_pin
            group = "registers"
        else:
            group = "combinational"
        groups[group][0] += internal
        groups[group][1] += switching
        groups[group][2] += leakage
        share = {"clock gates": "clock", "clock buffers and inverters": "clock", "registers": "registers",
                 "combinational": "combinational", "macros": "macros"}[group]
        units[owner][share] += internal + switching + leakage
        units[owner]["leakage"] += leakage

    total = sum(sum(values) for values in groups.values())
    summary = {"name": args.name, "period_ns": args.period_ns, "total_mw": milliwatts(total)}
    summary["groups"] = {group: {"internal_mw": milliwatts(values[0]), "switching_mw": milliwatts(values[1]),
                                 "leakage_mw": milliwatts(values[2]), "total_mw": milliwatts(sum(values))}
                         for group, values in groups.items()}
    summary["units"] = {owner: {"cells": unit_cells[owner], **{key: milliwatts(value) for key, value in parts.items()},
                                "total_mw": milliwatts(sum(value for key, value in parts.items() if key != "leakage"))}
                        for owner, parts in units.items()}
    summary["vt"] = {vt: {"cells": vt_cells[vt], "leakage_mw": milliwatts(vt_leakage[vt])} for vt in vt_cells}

    # CLOCK GATING
    registers = [name for name, instance in by_name.items() if kind_of(instance) == "register"]
    gated = defaultdict(int)
    ungated = defaultdict(int)
    clocking = {key: defaultdict(lambda: {"gated": 0, "ungated": 0, "gated_clock_pin_mw": 0.0, "ungated_clock_pin_mw": 0.0})
                for key in ("unit", "vt")}
    behind_gate = defaultdict(lambda: [0, 0.0])
    candidates = defaultdict(lambda: [0, 0.0])
    for name in registers:
        owner = unit[name]
        gate = sink_gate.get(name)
        (gated if gate else ungated)[owner] += 1
        side = "gated" if gate else "ungated"
        for key, value in (("unit", owner), ("vt", vt_of(by_name[name].master))):
            clocking[key][value][side] += 1
            clocking[key][value][f"{side}_clock_pin_mw"] += clock_pins[name]["internal"]
        if gate:
            behind_gate[gate][0] += 1
            behind_gate[gate][1] += clock_pins[name]["internal"]
        clock = pins.get(f"{name}/CLK")
        output = pins.get(f"{name}/QN") or pins.get(f"{name}/Q")
        if clock is None or output is None:
            raise SystemExit(f"register {name} has no clock or output activity")
        if sink_clock.get(name) != "clk":
            continue
        clocked = clock[0] / (2.0 * clock_hz)
        changes = output[0] / clock_hz
        if clocked >= CANDIDATE_CLOCKED and changes <= CANDIDATE_CHANGES:
            candidates[owner][0] += 1
            candidates[owner][1] += clock_pins[name]["internal"]
    gates = []
    for name, instance in by_name.items():
        if kind_of(instance) != "gate":
            continue
        enable = pins.get(f"{name}/ENA")
        gated_clock = pins.get(f"{name}/GCLK")
        if enable is None or gated_clock is None:
            raise SystemExit(f"clock gate {name} has no enable or gated clock activity")
        behind = sum(1 for sink, gate in sink_gate.items() if gate == name)
        gates.append({"gate": name, "unit": unit[name], "registers": behind, "enable_probability": round(enable[1], 4),
                      "enable_toggles_per_cycle": round(enable[0] / clock_hz, 4),
                      "clocked_share": round(gated_clock[0] / (2.0 * clock_hz), 4),
                      "register_clock_pins_mw": milliwatts(behind_gate[name][1]),
                      "power_mw": milliwatts(power[name]["total"])})
    summary["gating"] = {
        "registers": len(registers),
        "gated": sum(gated.values()),
        "ungated": sum(ungated.values()),
        "by_unit": {owner: {"gated": gated[owner], "ungated": ungated[owner]} for owner in set(gated) | set(ungated)},
        "clocking": {key: {value: {field: milliwatts(number) if field.endswith("_mw") else number
                                   for field, number in entry.items()} for value, entry in sorted(table.items())}
                     for key, table in clocking.items()},
        "gates": sorted(gates, key=lambda entry: entry["gate"]),
        "candidates": {owner: {"registers": count, "clock_pin_mw": milliwatts(watts)}
                       for owner, (count, watts) in candidates.items()},
        "candidate_rule": {"clocked_share_min": CANDIDATE_CLOCKED, "changes_per_cycle_max": CANDIDATE_CHANGES},
    }
    summary["clock_tree"] = {"cells": sum(1 for name in tree if kind_of(by_name[name]) != "gate")}

    # RECOVERY ESTIMATES
    # A candidate group is taken as gated by one gate for every GATE_GROUP registers, each costing the mean power
    # of the existing gates. The macro figure is the clock pin's internal power in the cycles with the chip enable
    # low, which the macro's typical-only Liberty charges in every cycle.
    gate_power = sum(power[entry["gate"]]["total"] for entry in gates) / len(gates) if gates else 0.0
    candidate_saving = 0.0
    for owner, (count, watts) in candidates.items():
        candidate_saving += watts - -(-count // GATE_GROUP) * gate_power
    macro_saving = {}
    for name, instance in by_name.items():
        if kind_of(instance) != "macro":
            continue
        enable = pins.get(f"{name}/ce_in")
        if enable is None:
            raise SystemExit(f"macro {name} has no chip enable activity")
        macro_saving[name] = {"enable_probability": round(enable[1], 4),
                              "saving_mw": milliwatts(power[name]["internal"] * (1.0 - enable[1]))}
    summary["recovery"] = {
        "register_gating_mw": milliwatts(candidate_saving),
        "gate_group": GATE_GROUP,
        "mean_gate_mw": milliwatts(gate_power),
        "macro_clock_gating_mw": round(sum(entry["saving_mw"] for entry in macro_saving.values()), 4),
        "macros": macro_saving,
    }
    if args.slack:
        summary["recovery"]["vt"] = vt_recovery(args.slack, power, library_leakage(args.libs))
        summary["recovery"]["vt_swap_slack_ps"] = VT_SWAP_SLACK_PS

    if args.reference:
        reference = json.loads(Path(args.reference).read_text())["figures"]["power_mw"]

        # Sign-off counts each macro at its Liberty power plus the configuration's macro_mw, which this run leaves out.
        added = 0.0
        for entry in args.macro_mw:
            master, _, value = entry.partition("=")
            count = sum(1 for instance in by_name.values() if instance.master == master)
            if not count:
                raise SystemExit(f"{args.name}: no macro {master} in the netlist, for --macro-mw {entry}")
            added += count * float(value)
        if added:
            print(f"{args.name}: sign-off's power_mw less {added:.3f} mW added to the macros")
            reference -= added
            summary["signoff_added_macro_mw"] = round(added, 4)
        difference = total * 1000.0 - reference
        summary["signoff_mw"] = round(reference, 4)
        summary["difference_mw"] = round(difference, 4)
        summary["difference_pct"] = round(100.0 * difference / reference, 4)
        print(f"{args.name}: {total * 1000.0:.3f} mW against sign-off's {reference:.3f} mW ({difference:+.3f} mW)")
        if abs(difference) > reference * args.tolerance_pct / 100.0:
            raise SystemExit(f"{args.name}: total differs from sign-off's by more than {args.tolerance_pct}%")

    unassigned = unit_cells.get("unassigned", 0)
    Path(args.out).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"{args.name}: {total * 1000.0:.3f} mW, {len(by_name)} cells, {unassigned} without a unit, "
          f"{summary['gating']['gated']} of {len(registers)} registers gated")


if __name__ == "__main__":
    main()
