import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "power_slack_check.py"

SIGNOFF = [
    ("setup", 0, 0.064117, "u_core.a_q$_DFF_P_/D", "u_core.b_q$_DFF_P_/CLK"),
    ("output setup", 1, 0.131640, "req_ready", "u_pipeline.u_input.ready_q$_DFF_P_/QN"),
    ("setup", 0, 0.077355, "u_core.u_icg.u_cell/ENA", "u_core.c_q$_DFF_P_/CLK"),
]


def write_signoff(path, records):
    lines = ["worst\tmax\t0.064117"]
    lines += [f"slack\tmax\t{role}\t{port}\t{slack:.6f}\t{pin}\t{start}" for role, port, slack, pin, start in records]
    lines.append(f"slack\tmin\thold\t0\t0.031886\t{records[0][3]}\tx")
    path.write_text("\n".join(lines) + "\n")


def write_run(path, records):
    lines = ["pin\trole\tslack_ps\tstartpoint"]
    lines += [f"{pin}\t{role}\t{1000.0 * slack:.3f}\t{start}" for role, _, slack, pin, start in records]
    path.write_text("\n".join(lines) + "\n")


def check(tmp_path, run_records, signoff_records=SIGNOFF):
    write_signoff(tmp_path / "sta.tsv", signoff_records)
    write_run(tmp_path / "endpoints.tsv", run_records)
    return subprocess.run([sys.executable, str(SCRIPT), "--run", str(tmp_path / "endpoints.tsv"), "--signoff",
                           str(tmp_path / "sta.tsv"), "--out", str(tmp_path / "agreement.json")],
                          capture_output=True, text=True)


def test_equal_timing_passes(tmp_path):
    result = check(tmp_path, SIGNOFF)
    assert result.returncode == 0, result.stderr
    assert "WNS 64.117 ps against sign-off's 64.117 ps" in result.stdout


def test_port_budget_from_the_ideal_edge_fails(tmp_path):
    shifted = [SIGNOFF[0], ("output setup", 1, -0.181513, "req_ready", SIGNOFF[1][4]), SIGNOFF[2]]
    result = check(tmp_path, shifted)
    assert result.returncode != 0
    assert "req_ready" in result.stderr


def test_missing_endpoint_fails(tmp_path):
    result = check(tmp_path, SIGNOFF[:2])
    assert result.returncode != 0
    assert "endpoints differ" in result.stderr


def test_missing_signoff_timing_fails(tmp_path):
    write_run(tmp_path / "endpoints.tsv", SIGNOFF)
    result = subprocess.run([sys.executable, str(SCRIPT), "--run", str(tmp_path / "endpoints.tsv"), "--signoff",
                             str(tmp_path / "none.tsv"), "--out", str(tmp_path / "agreement.json")],
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert "no timing to compare" in result.stderr
