#!/usr/bin/env python3
"""Switching activity of the final netlist over the power bench's measured window, as a SAIF file for each run."""
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402

BENCH = gate_netlist.PROJECT / "tb" / "montbard_ft_power_tb.sv"
REGISTER_MODELS = [gate_netlist.PROJECT / "tb" / "asap7_registers.sv",
                   *sorted((gate_netlist.PROJECT / "models").glob("ICG*_ASAP7_75t_R.sv"))]
BENCH_TOP = "montbard_ft_power_tb"
NET_LINE = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
DURATION_LINE = re.compile(r"^\(DURATION (\d+)\)$")


def cell_models():
    """The kit's models of its combinational cells. Registers, latches and clock gates come from REGISTER_MODELS."""
    files = [path for path in gate_netlist.cell_model_files() if "_SEQ_" not in path]
    if len(files) == len(gate_netlist.cell_model_files()):
        raise SystemExit("no register models of the kit found to leave out")
    return files


def build(netlist, work, threads):
    copy = work / "netlist.v"
    gate_netlist.simulation_copy(gate_netlist.Netlist(netlist), copy)
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "--x-initial", "unique", "--x-assign", "unique",
               "-O1", "--output-split", "20000", "-j", str(threads), "--build-jobs", str(threads),
               "--top-module", BENCH_TOP, "-Mdir", str(work / "obj"), "-o", "bench",
               *cell_models(), *map(str, REGISTER_MODELS), str(gate_netlist.MACRO_MODEL), str(copy), str(BENCH)]
    (work / "build.cmd").write_text(" ".join(command) + "\n")
    with open(work / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            raise SystemExit(f"simulator build failed, see {work / 'build.log'}")


def simulate(work, name, plusargs):
    command = [str(work / "obj" / "bench"), "+verilator+seed+1", "+verilator+rand+reset+2", *plusargs]
    log = work / f"{name}.log"
    (work / f"{name}.cmd").write_text(" ".join(command) + "\n")
    with open(log, "w") as output:
        code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=work).returncode
    text = log.read_text()
    if code or "BENCH FAIL" in text:
        raise SystemExit(f"{name}: the bench failed, see {log}")
    return text


def read_saif(path):
    lines = path.read_text().splitlines()
    duration = None
    for line in lines:
        match = DURATION_LINE.match(line.strip())
        if match:
            duration = int(match.group(1))
            break
    if duration is None:
        raise SystemExit(f"{path}: no DURATION")
    return lines, duration


def window(start_path, end_path, out_path):
    """Counts of the run that stops at the window's end less those of the run that stops at its start."""
    start_lines, start_time = read_saif(start_path)
    end_lines, end_time = read_saif(end_path)
    if len(start_lines) != len(end_lines) or end_time <= start_time:
        raise SystemExit(f"{start_path} and {end_path} do not come from one bench and model")
    duration = end_time - start_time
    nets = 0
    with open(out_path, "w") as out:
        for before, after in zip(start_lines, end_lines):
            match_after = NET_LINE.match(after)
            if not match_after:
                if DURATION_LINE.match(after.strip()):
                    after = after.replace(str(end_time), str(duration))
                elif before != after:
                    raise SystemExit(f"{start_path} and {end_path} differ in structure at {after!r}")
                out.write(after + "\n")
                continue
            match_before = NET_LINE.match(before)
            if not match_before or match_before.group(2) != match_after.group(2):
                raise SystemExit(f"{start_path} and {end_path} differ at net {match_after.group(2)}")
            high = int(match_after.group(4)) - int(match_before.group(4))
            toggles = int(match_after.group(8)) - int(match_before.group(8))
            if high < 0 or toggles < 0 or high > duration:
                raise SystemExit(f"net {match_after.group(2)}: the window's counts are negative or too long")
            out.write(f"{match_after.group(1)}({match_after.group(2)} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) "
                      f"(TB 0) (TC {toggles}))\n")
            nets += 1
    if not nets:
        raise SystemExit(f"{end_path}: no nets")
    return duration, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--rebuild", action="store_true")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if args.rebuild or not (work / "obj" / "bench").exists():
        began = time.time()
        build(Path(args.netlist), work, args.threads)
        print(f"built the netlist model in {time.time() - began:.0f} s")

    for run in args.runs:
        began = time.time()
        common = [f"+run={run}", f"+cycles={args.cycles}", f"+period_ns={args.period_ns}"]
        text = simulate(work, f"{run}_check", common)
        if "BENCH PASS" not in text:
            raise SystemExit(f"{run}: no BENCH PASS in {work / (run + '_check.log')}")
        figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.MULTILINE))
        simulate(work, f"{run}_start", common + [f"+dump={run}_start.saif", "+stop=start"])
        simulate(work, f"{run}_end", common + [f"+dump={run}_end.saif", "+stop=end"])
        duration, nets = window(work / f"{run}_start.saif", work / f"{run}_end.saif", work / f"{run}.saif")
        (work / f"{run}_start.saif").unlink()
        (work / f"{run}_end.saif").unlink()
        summary = " ".join(f"{key} {value}" for key, value in sorted(figures.items()))
        print(f"{run}: {nets} nets over {duration / 1000:.1f} ns ({summary}) in {time.time() - began:.0f} s")


if __name__ == "__main__":
    main()
