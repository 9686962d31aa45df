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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("summaries", nargs="+")
    args = parser.parse_args()

    summaries = [json.loads(Path(path).read_text()) for path in args.summaries]
    names = [summary["name"] for summary in summaries]
    if len(set(names)) != len(names):
        raise SystemExit("two summaries of one name")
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
