#!/usr/bin/env python3
"""Compare the power slack run's setup slack at every endpoint with sign-off's timing of the same build."""
import argparse
import json
import re
from collections import defaultdict
from pathlib import Path


def endpoint_kind(pin, role):
    if role == "output setup" or "/" not in pin:
        return "output ports"
    instance, port = pin.rsplit("/", 1)
    if port == "ENA":
        return "clock gate enables"
    if port in ("ce_in", "we_in") or re.match(r"(addr_in|wd_in|w_mask_in)\[", port):
        return "macro pins"
    if role == "latch setup":
        return "lockup latches"
    return "register data pins"


def worst_by_pin(records):
    """Worst slack (ps) and role of each endpoint pin."""
    worst = {}
    for pin, role, slack in records:
        if pin not in worst or slack < worst[pin][0]:
            worst[pin] = (slack, role)
    return worst


def read_run(path):
    records = []
    with open(path) as handle:
        next(handle)
        for line in handle:
            pin, role, slack, _ = line.rstrip("\n").split("\t")
            records.append((pin, role, float(slack)))
    return records


def read_signoff(path):
    """Sign-off's facts: 'slack max ROLE PORT NS PIN START' for every setup endpoint."""
    records = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] == ["slack", "max"]:
                records.append((fields[5], fields[2], round(1000.0 * float(fields[4]), 3)))
    return records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="endpoints.tsv of flow/power_slack.tcl")
    parser.add_argument("--signoff", required=True, help="sta.tsv of sign-off's timing in func at SS")
    parser.add_argument("--tolerance-ps", type=float, default=0.5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.run, args.signoff):
        if not Path(path).is_file():
            raise SystemExit(f"no timing to compare: {path}")
    run = worst_by_pin(read_run(args.run))
    signoff = worst_by_pin(read_signoff(args.signoff))
    if not signoff:
        raise SystemExit(f"{args.signoff}: no setup slack")

    only_run = sorted(set(run) - set(signoff))
    only_signoff = sorted(set(signoff) - set(run))
    differences = sorted(((abs(run[pin][0] - signoff[pin][0]), pin) for pin in set(run) & set(signoff)), reverse=True)
    groups = defaultdict(lambda: {"endpoints": 0, "run_ps": None, "signoff_ps": None})
    for pin, (slack, role) in signoff.items():
        entry = groups[endpoint_kind(pin, role)]
        entry["endpoints"] += 1
        entry["signoff_ps"] = slack if entry["signoff_ps"] is None else min(entry["signoff_ps"], slack)
        if pin in run:
            entry["run_ps"] = run[pin][0] if entry["run_ps"] is None else min(entry["run_ps"], run[pin][0])
    worst = min(signoff, key=lambda pin: signoff[pin][0])
    summary = {
        "endpoints": {"run": len(run), "signoff": len(signoff), "only_run": only_run[:20], "only_signoff": only_signoff[:20]},
        "wns_ps": {"run": min(slack for slack, _ in run.values()), "signoff": signoff[worst][0], "endpoint": worst},
        "groups": dict(sorted(groups.items())),
        "largest_differences": [{"pin": pin, "run_ps": run[pin][0], "signoff_ps": signoff[pin][0]}
                                for _, pin in differences[:10]],
        "tolerance_ps": args.tolerance_ps,
    }
    Path(args.out).write_text(json.dumps(summary, indent=1) + "\n")

    for kind, entry in summary["groups"].items():
        print(f"{kind}: {entry['endpoints']} endpoints, worst {entry['run_ps']} ps against sign-off's {entry['signoff_ps']} ps")
    largest = differences[0][0] if differences else 0.0
    print(f"WNS {summary['wns_ps']['run']:.3f} ps against sign-off's {summary['wns_ps']['signoff']:.3f} ps, "
          f"largest difference at one endpoint {largest:.3f} ps")
    if only_run or only_signoff:
        raise SystemExit(f"endpoints differ: {len(only_run)} only in this run, {len(only_signoff)} only in sign-off's")
    if largest > args.tolerance_ps:
        pin = differences[0][1]
        raise SystemExit(f"{pin}: {run[pin][0]:.3f} ps against sign-off's {signoff[pin][0]:.3f} ps, "
                         f"{len([1 for value, _ in differences if value > args.tolerance_ps])} endpoints differ by more than "
                         f"{args.tolerance_ps} ps")


if __name__ == "__main__":
    main()
