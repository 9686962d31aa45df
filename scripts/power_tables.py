#!/usr/bin/env python3
"""Tables of the power baseline, in reStructuredText, from the summaries that power_breakdown.py writes."""
import argparse
import json
from pathlib import Path

GROUPS = ["clock buffers and inverters", "clock gates", "register clock pins", "registers", "combinational", "macros"]


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "0.0"


def difference(before, after):
    change = f"{after - before:+.3f}"
    return f"{change} ({100.0 * (after - before) / before:+.1f}%)" if before else change


def clocking_rows(summaries, key):
    """Registers behind a gate and clocked directly, with their clock pins' power, by unit or by Vt."""
    values = sorted({value for summary in summaries for value in summary["gating"]["clocking"][key]})
    rows = []
    for value in values:
        row = [value]
        for summary in summaries:
            entry = summary["gating"]["clocking"][key].get(value)
            if entry is None:
                row += ["", ""]
                continue
            row += [f"{entry['gated']} / {entry['gated_clock_pin_mw']:.3f}",
                    f"{entry['ungated']} / {entry['ungated_clock_pin_mw']:.3f}"]
        rows.append(row)
    return rows


def gate_rows(summaries):
    """Every gate of the first summary, with its enable's duty and toggles per cycle and its clocked share in each run."""
    rows = []
    for entry in summaries[0]["gating"]["gates"]:
        row = [entry["gate"], entry["unit"], entry["registers"], f"{entry['register_clock_pins_mw']:.3f}"]
        for summary in summaries:
            other = next((gate for gate in summary["gating"]["gates"] if gate["gate"] == entry["gate"]), None)
            row.append(f"{other['enable_probability']:.3f} / {other['enable_toggles_per_cycle']:.3f} / "
                       f"{other['clocked_share']:.3f}" if other else "")
        rows.append(row)
    return rows


def pairs(summaries):
    """Each pair of summaries (before, after) of the same run side by side."""
    if len(summaries) % 2:
        raise SystemExit("summaries come in pairs, before and after")
    befores, afters = summaries[0::2], summaries[1::2]
    sections = []
    for before, after in zip(befores, afters):
        title = f"{before['name']} against {after['name']}"
        rows = [[group, f"{before['groups'].get(group, {}).get('total_mw', 0.0):.3f}",
                 f"{after['groups'].get(group, {}).get('total_mw', 0.0):.3f}",
                 difference(before["groups"].get(group, {}).get("total_mw", 0.0),
                            after["groups"].get(group, {}).get("total_mw", 0.0))] for group in GROUPS]
        rows.append(["total", f"{before['total_mw']:.3f}", f"{after['total_mw']:.3f}",
                     difference(before["total_mw"], after["total_mw"])])
        sections.append(table(f"Power by group, {title} (mW)", ["group", before["name"], after["name"], "difference"], rows))

        units = sorted(set(before["units"]) | set(after["units"]), key=lambda unit: -before["units"].get(unit, {}).get("total_mw", 0.0))
        rows = [[unit, f"{before['units'].get(unit, {}).get('total_mw', 0.0):.3f}",
                 f"{after['units'].get(unit, {}).get('total_mw', 0.0):.3f}",
                 difference(before["units"].get(unit, {}).get("total_mw", 0.0), after["units"].get(unit, {}).get("total_mw", 0.0))]
                for unit in units]
        sections.append(table(f"Power by unit, {title} (mW)", ["unit", before["name"], after["name"], "difference"], rows))

    header = []
    for summary in (befores[0], afters[0]):
        header += [f"{summary['name']}, behind a gate", f"{summary['name']}, clocked directly"]
    for key, label in (("unit", "unit"), ("vt", "threshold voltage")):
        sections.append(table(f"Registers and their clock pins' power by {label} (registers / mW)", [label] + header,
                              clocking_rows([befores[0], afters[0]], key)))

    for side in (befores, afters):
        sections.append(table(f"Clock gates of {side[0]['name'].split()[0]}: enable duty / enable toggles per cycle / "
                              "share of cycles clocked",
                              ["gate", "unit", "sinks", f"their registers' clock pins, {side[0]['name']} (mW)"]
                              + [summary["name"] for summary in side], gate_rows(side)))
    return sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--pairs", action="store_true", help="summaries in pairs of the same run, before and after")
    parser.add_argument("summaries", nargs="+")
    args = parser.parse_args()

    summaries = [json.loads(Path(path).read_text()) for path in args.summaries]
    names = [summary["name"] for summary in summaries]
    if len(set(names)) != len(names):
        raise SystemExit("two summaries of one name")
    if args.pairs:
        Path(args.out).write_text("\n".join(pairs(summaries)))
        return
    sections = []

    # TOTALS
    rows = []
    for summary in summaries:
        reference = summary.get("signoff_mw")
        rows.append([summary["name"], f"{summary['period_ns']:.3f}", f"{summary['total_mw']:.3f}",
                     f"{reference:.3f}" if reference is not None else "",
                     f"{summary['difference_mw']:+.4f} ({summary['difference_pct']:+.3f}%)" if reference is not None else ""])
    sections.append(table("Total power (mW)", ["run", "period (ns)", "total", "sign-off power_mw", "difference"], rows))

    # GROUPS
    header = ["group"] + names
    rows = []
    for group in GROUPS:
        row = [group]
        for summary in summaries:
            value = summary["groups"].get(group, {}).get("total_mw", 0.0)
            row.append(f"{value:.3f} ({share(value, summary['total_mw'])}%)")
        rows.append(row)
    clock = ["clock network, all"]
    for summary in summaries:
        value = sum(summary["groups"].get(group, {}).get("total_mw", 0.0) for group in GROUPS[:3])
        clock.append(f"{value:.3f} ({share(value, summary['total_mw'])}%)")
    rows.append(clock)
    rows.append(["total"] + [f"{summary['total_mw']:.3f}" for summary in summaries])
    sections.append(table("Power by group (mW)", header, rows))

    # UNITS
    units = sorted({unit for summary in summaries for unit in summary["units"]},
                   key=lambda unit: -summaries[0]["units"].get(unit, {}).get("total_mw", 0.0))
    rows = []
    for unit in units:
        row = [unit, str(summaries[0]["units"].get(unit, {}).get("cells", 0))]
        for summary in summaries:
            value = summary["units"].get(unit, {}).get("total_mw", 0.0)
            row.append(f"{value:.3f}")
        rows.append(row)
    sections.append(table("Power by unit (mW)", ["unit", "cells"] + names, rows))

    first = summaries[0]
    rows = []
    for unit in units:
        parts = first["units"].get(unit, {})
        rows.append([unit] + [f"{parts.get(key, 0.0):.3f}" for key in ("clock", "registers", "combinational", "macros",
                                                                       "leakage")])
    sections.append(table(f"Parts of each unit's power, {first['name']} (mW)",
                          ["unit", "clock (gates and clock pins)", "registers", "combinational", "macros",
                           "of which leakage"], rows))

    # THRESHOLD VOLTAGE
    rows = []
    for vt in ("RVT", "LVT", "SLVT", "macro"):
        row = [vt]
        for summary in summaries:
            entry = summary["vt"].get(vt, {"cells": 0, "leakage_mw": 0.0})
            row.append(f"{entry['cells']} / {entry['leakage_mw']:.4f}")
        rows.append(row)
    sections.append(table("Cells and leakage by threshold voltage (cells / mW)", ["class"] + names, rows))

    # CLOCK GATING
    rows = []
    for summary in summaries:
        gating = summary["gating"]
        rows.append([summary["name"], gating["registers"], gating["gated"], gating["ungated"],
                     len(gating["gates"]),
                     sum(entry["registers"] for entry in gating["candidates"].values()),
                     f"{sum(entry['clock_pin_mw'] for entry in gating['candidates'].values()):.3f}"])
    rule = first["gating"]["candidate_rule"]
    sections.append(table(
        f"Registers behind clock gates (candidates: clocked in at least {rule['clocked_share_min']:.0%} of cycles, "
        f"output changing in at most {rule['changes_per_cycle_max']:.0%})",
        ["run", "registers", "gated", "clocked directly", "gates", "candidates", "candidates' clock pins (mW)"], rows))

    rows = []
    by_unit = first["gating"]["by_unit"]
    candidates = first["gating"]["candidates"]
    for unit in sorted(set(by_unit) | set(candidates)):
        entry = by_unit.get(unit, {"gated": 0, "ungated": 0})
        candidate = candidates.get(unit, {"registers": 0, "clock_pin_mw": 0.0})
        rows.append([unit, entry["gated"], entry["ungated"], candidate["registers"], f"{candidate['clock_pin_mw']:.3f}"])
    sections.append(table(f"Gating by unit, {first['name']}",
                          ["unit", "gated", "clocked directly", "candidates", "candidates' clock pins (mW)"], rows))

    header = []
    for summary in summaries:
        header += [f"{summary['name']}, behind a gate", f"{summary['name']}, clocked directly"]
    sections.append(table("Registers and their clock pins' power by threshold voltage (registers / mW)",
                          ["threshold voltage"] + header, clocking_rows(summaries, "vt")))

    rows = []
    gates = {summary["name"]: {entry["gate"]: entry for entry in summary["gating"]["gates"]} for summary in summaries}
    for entry in first["gating"]["gates"]:
        row = [entry["gate"], entry["unit"], entry["registers"]]
        for summary in summaries:
            other = gates[summary["name"]].get(entry["gate"])
            row.append(f"{other['enable_probability']:.3f} / {other['clocked_share']:.3f}" if other else "")
        rows.append(row)
    sections.append(table("Clock gates: enable probability / share of cycles clocked",
                          ["gate", "unit", "registers"] + names, rows))

    # RECOVERY ESTIMATES
    rows = []
    for summary in summaries:
        recovery = summary["recovery"]
        rows.append([summary["name"], f"{recovery['register_gating_mw']:.3f}",
                     f"{share(recovery['register_gating_mw'], summary['total_mw'])}",
                     f"{recovery['macro_clock_gating_mw']:.3f}",
                     f"{share(recovery['macro_clock_gating_mw'], summary['total_mw'])}"])
    sections.append(table(f"Estimated savings (mW and %): candidates gated in groups of {first['recovery']['gate_group']}, "
                          "macro clocks gated by their chip enable",
                          ["run", "register gating", "%", "macro clock gating", "%"], rows))

    rows = []
    for name, entry in sorted(first["recovery"]["macros"].items()):
        row = [name]
        for summary in summaries:
            other = summary["recovery"]["macros"].get(name)
            row.append(f"{other['enable_probability']:.3f} / {other['saving_mw']:.3f}" if other else "")
        rows.append(row)
    sections.append(table("Macros: chip enable probability / estimated clock gating saving (mW)", ["macro"] + names,
                          rows))

    Path(args.out).write_text("\n".join(sections))


if __name__ == "__main__":
    main()
