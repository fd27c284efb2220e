"""flow/handoff_ports.py on small reports: the table it gives, and each case that must fail."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "handoff_ports.py"

NETLIST = {
    "win0_ready": (13.1, 4.8),
    "win7_ready": (20.0, 5.0),
    "cam0_data[0]": (900.0, 30.0),
    "cam0_data[1]": (910.0, 31.0),
    "rst_core_n": (None, None),
}


def report(slacks, complete=True):
    lines = []
    for port, values in slacks.items():
        for check, slack in zip(("setup", "hold"), values):
            lines.append(f"port {port} {check} {'none' if slack is None else f'{slack:.2f}'}")
    if complete:
        lines.append(f"complete {len(slacks)} ports")
    return "\n".join(lines) + "\n"


def run(tmp_path, model, netlist=NETLIST, model_text=None):
    (tmp_path / "top_full_ff_model.txt").write_text(model_text if model_text is not None else report(model))
    (tmp_path / "top_full_ff_netlist.txt").write_text(report(netlist))
    table = tmp_path / "table.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), "--tolerance", "1", "--table", str(table),
                             str(tmp_path), "top_full_ff"], capture_output=True, text=True)
    return result, table.read_text() if table.exists() else ""


def with_slack(port, check, slack):
    model = dict(NETLIST)
    setup, hold = model[port]
    model[port] = (slack, hold) if check == "setup" else (setup, slack)
    return model


def test_pessimistic_model_passes(tmp_path):
    result, table = run(tmp_path, with_slack("win7_ready", "hold", 4.9))
    assert result.returncode == 0, result.stderr
    assert "win<i>_ready" in table and "cam<i>_data" in table
    assert "rst_core_n" not in table
    assert table.splitlines()[-1] == "4 passed, 0 failed"


def test_group_takes_its_worst_port(tmp_path):
    result, table = run(tmp_path, dict(NETLIST))
    row = next(line for line in table.splitlines() if "win<i>_ready" in line and " hold " in line)
    assert "+4.8" in row and "win0_ready" in row


def test_miss_through_the_model_alone_fails(tmp_path):
    result, _ = run(tmp_path, with_slack("win0_ready", "hold", -2.4))
    assert result.returncode == 1
    assert "misses" in result.stderr


def test_optimistic_model_fails(tmp_path):
    result, _ = run(tmp_path, with_slack("cam0_data[0]", "setup", 901.5))
    assert result.returncode == 1
    assert "optimistic" in result.stderr


def test_within_tolerance_passes(tmp_path):
    result, _ = run(tmp_path, with_slack("win0_ready", "setup", 14.0))
    assert result.returncode == 0, result.stderr


def test_report_cut_short_fails(tmp_path):
    result, _ = run(tmp_path, None, model_text=report(NETLIST, complete=False))
    assert result.returncode == 1
    assert "ends before its last line" in result.stderr


def test_unparsed_line_fails(tmp_path):
    result, _ = run(tmp_path, None, model_text=report(NETLIST) + "Error: something\n")
    assert result.returncode == 1
    assert "unparsed line" in result.stderr


def test_missing_report_fails(tmp_path):
    (tmp_path / "top_full_ff_netlist.txt").write_text(report(NETLIST))
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path), "top_full_ff"], capture_output=True, text=True)
    assert result.returncode == 1
    assert "missing" in result.stderr


def test_other_ports_fail(tmp_path):
    model = dict(NETLIST)
    del model["rst_core_n"]
    result, _ = run(tmp_path, model)
    assert result.returncode == 1
    assert "other ports" in result.stderr


def test_group_timed_on_one_side_fails(tmp_path):
    result, _ = run(tmp_path, with_slack("rst_core_n", "setup", 100.0))
    assert result.returncode == 1
    assert "alone" in result.stderr


def test_unjudged_check_is_tabulated_only(tmp_path):
    (tmp_path / "top_full_ff_model.txt").write_text(report(with_slack("win0_ready", "setup", 20.0)))
    (tmp_path / "top_full_ff_netlist.txt").write_text(report(NETLIST))
    result = subprocess.run([sys.executable, str(SCRIPT), "--unjudged", "setup:ff", str(tmp_path), "top_full_ff"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert "not judged" in result.stdout


def test_listed_netlist_only_group_passes(tmp_path):
    (tmp_path / "top_full_ff_model.txt").write_text(report(NETLIST))
    (tmp_path / "top_full_ff_netlist.txt").write_text(report(with_slack("rst_core_n", "setup", 100.0)))
    command = [sys.executable, str(SCRIPT), str(tmp_path), "top_full_ff"]
    assert subprocess.run(command, capture_output=True, text=True).returncode == 1
    result = subprocess.run(command[:2] + ["--netlist-only", "top:rst_core_n"] + command[2:], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert "netlist only" in result.stdout


def test_output_hold_at_ss_unjudged_at_outputs_only(tmp_path):
    for name, model, netlist in (("top_full_ss", 200.0, 100.0),):
        for side, slack in (("model", model), ("netlist", netlist)):
            (tmp_path / f"{name}_{side}.txt").write_text(
                f"port win0_data[0] setup 50.00 out\nport win0_data[0] hold {slack:.2f} out\n"
                f"port win0_ready setup 20.00\nport win0_ready hold {slack:.2f}\ncomplete 2 ports\n")
    run = lambda *extra: subprocess.run([sys.executable, str(SCRIPT), *extra, str(tmp_path), "top_full_ss"],
                                        capture_output=True, text=True)
    assert run("--unjudged", "hold:ss:outputs").returncode != 0
    (tmp_path / "top_full_ss_model.txt").write_text(
        "port win0_data[0] setup 50.00 out\nport win0_data[0] hold 200.00 out\n"
        "port win0_ready setup 20.00\nport win0_ready hold 100.00\ncomplete 2 ports\n")
    assert run("--unjudged", "hold:ss:outputs").returncode == 0
    assert run().returncode != 0
